First routed passes and sign-off runs
=====================================

Two routed databases were taken to GDS and through a whole ``signoff run``
each, to find what the last pass must fix. Both start from the placement of
commit d6bede0's flow (``make route``, 4 threads up to global route and 8 for
detailed routing), with the gate-copy clock tree of the third tree run.

* Run 1: the tree and repairs of commit d6bede0, chains as stitched after
  global placement, shift hold repaired on the scan inputs only.
* Run 2: as run 1, plus the scan reorder by leaf and shift hold repair on the
  scan flops' D pins (commit 8d880a0).

Detailed routing took 10 to 11 minutes and ended with no violation in both.
Antenna repair took three rounds (34, 4 and 2 nets in run 1; 35, 2 and 0 in
run 2), and each round reruns the router's first passes, so the stage took
about 25 minutes in all. Global routing had no overflow.

What sign-off found
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
     - Run 2
   * - structure, placement, crossings, antenna, grid, macros, power, IR,
       LVS, parasitics, corners, constraints, bench, coverage
     - pass
     - pass
   * - setup, every mode and corner
     - pass
     - pass
   * - hold, func
     - -0.140 ns at slow, 4 endpoints (SRAM data inputs)
     - -0.112 ns at slow, 5 endpoints; -0.044 ns at fast, 12
   * - hold, shift
     - -1.119 ns at slow, 414 endpoints (D pins across the line and core trees)
     - -0.112 ns at slow, 5 endpoints (the same SRAM inputs)
   * - electrical
     - SRAM data-input slew 0.750 ns against 0.595 ns (5 pins); SRAM output
       load 90 fF against 64 fF (13 pins)
     - the same, 0.672 ns and 90 fF
   * - clocks
     - clock slew at typical 329 ps against 150 ps on 8,443 of 10,991 pins
     - the same
   * - routing, top layer
     - 51 nets above Metal5, all of them the bond pads' own pins
     - the same

The shift repair on the D pins turned 414 shift hold misses into none, for
2,236 more hold buffers (4.13% of cell area at global route). The SRAM pins'
slew and load misses and the hold misses at the SRAM inputs come from
global-route estimates that read 12% and more below the extracted wires, so
the repair at global route now keeps 25% slew and load margins and 0.1 ns of
hold margin, and a scripted ECO on the extracted routed database repairs what
is left (``flow/eco.tcl``).

The clock slew miss came from the gate copies. A ``sg13g2_slgcp_1`` driving
eight registers over up to 200 um has a 0.3 ns edge at typical. Each gate copy
now drives its registers through an ``sg13g2_buf_8``, and a stand-in level
gets a buffer of the same kind, so that every register still sits the same
number of cells down. On the placed tree that left no register clock pin over
150 ps at typical (worst 52 ps), and the register skew at slow fell to 0.56 ns
for ``core_clk``.

The density rules of the GDS missed on the routed design, where the fill of
the first GDS stage found little room between wires. Metal2 came to 27.6%
globally against 35% (M2.j), and 18 Metal2 and 4 Metal3 windows stayed under
25% (MFil.h). The fill now keeps 0.5 um from metal, where it kept 1 um, and
adds 1.4 um squares on a 2 um grid in what is left. On run 1's routing that brought Metal2 to 30.0% (lowest window 21.2%) and Metal3's lowest window to 24.2%; a further 1.2 um grid added only 0.4 points.

The top-layer item counts the pins of the bond pads, which carry every
signal port on TopMetal2 by the pad ring's design. The routing itself stays
on Metal1 to Metal5, which ``scripts/signal_layers.py`` checks on the final
DEF (53,764 routed signal nets in run 2, none above Metal5).

Unchecked here
--------------

The deck run of the front-end rules had not finished after 80 minutes in
run 1 and was stopped. Run 1's other decks found only the recommended pad exit
length (Pad.fR, 755 markers where bond pads meet pad cells), NW.b1 inside the
SRAMs, and the density misses above.
