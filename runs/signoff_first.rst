First whole sign-off run
========================

``make signoff BUILD=build/flow2 SIGNOFF_THREADS=8`` on commit 5eb8634: the
whole flow from the RTL through the ECO stage to GDS, ``signoff run`` with
every check in both modes at the three corners, and the project's own checks
on the final database. From the placement the stages took 2 minutes for the
tree, 2 for global routing, 37 for detailed routing with its three antenna
rounds (on a machine shared with other runs), 21 for the ECO and 3 for the
GDS; the sign-off run took 100 minutes, most of it in the front-end deck.

Results
-------

The verdict line reads SIGNOFF FAIL because the open-items file of the time
still listed checks that now pass (coverage, gatesim, equiv, structure,
crossings, placement, macros, grid, antenna, power, IR, LVS, corners,
parasitics, clocks), and sign-off fails a row under which nothing fails. The
file has been brought up to date since; the checks themselves are below. Power
at the workload is 82.6 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv
     - pass (31,837 cells; 99.0% of lines and 97.8% of branches; 26 of 30 and
       16 of 20 mutants caught)
   * - structure, crossings, placement, macros, grid, antenna, power, IR, LVS,
       parasitics, corners, constrained, sdc, exceptions, clocks
     - pass (IR drop 0.28% on VDD, 0.26% on VSS)
   * - slack
     - hold met in both modes at every corner; setup at slow -0.867 ns on 95
       clock-gating checks
   * - electrical
     - SRAM data-input slew up to 1.017 ns against 0.595 ns (13 pins at slow),
       SRAM output load up to 77.5 fF against 64 fF (2 pins)
   * - routing
     - no router violation, no open or short; ``top_layer`` counts the bond
       pads' pins on TopMetal2
   * - drc
     - density only: Metal2 30.0% globally against 35% (M2.j), 4 Metal2 and 3 Metal3
       800 um windows under 25% (MFil.h); the 755 recommended pad exit length
       markers where bond pads meet their I/O cells are not counted
   * - rtl
     - 887 of 9,430 registers (the uplink sample FIFOs' staging and SRAM write data) and 4 SRAM inputs (``A_DIN[0]`` of the uplink FIFOs) differ from the RTL over random cycles; the cause is not yet found (see ``signoff/pending``)
   * - record
     - no ``runs/signoff.csv`` at the start; ``make record`` wrote it afterwards from
       the slack, electrical, size and IR checks of the same database (hold
       slack +0.018 ns, setup -0.867 ns)

The transmit pins meet their budgets with margin: output hold at fast +0.221 ns
(RP3) and +0.251 ns (CPRI), setup at slow +1.449 ns and +2.958 ns.

Own checks on the final database, all on this run's parasitics where they
need them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.py``
     - core insertion 2.994 ns, skew 1.006 ns over every sink and 0.554 ns over
       the registers at slow (0.642 and 0.359 ns at typical); line trees 1.51
       to 1.83 ns and 0.38 to 0.49 ns at slow, 0.62 to 0.76 ns at fast; misses
       only the core skew at slow and typical
   * - ``scripts/hold_share.py``
     - 3,117 hold buffers, 50,899 um2, 4.28% of standard-cell area
   * - ``scripts/current_density.py``
     - pass; highest use Metal1 28.5%, TopVia2 7.7%
   * - ``scripts/signal_layers.py``
     - pass, 56,316 routed signal nets on Metal1 to Metal5
   * - ``scripts/list_lockups.py``
     - 16 lockup latches, 0 mismatches against the reordered chains
   * - ``scripts/scan_shift_sim.py``
     - pass, 8 of 8 chains, 10,975 flops, 2,840 shift cycles at 50 ns
   * - ``scripts/check_floorplan.py``
     - pass; die 2,409 um, core 1,668 x 1,667 um, 53.0% at the floorplan
       (61% at global route, 87% with filler cells)

The clock report's first try stopped on the antenna diodes that the repair had
put on clock nets; the script now passes over diodes as it does over bond pads.

The ECO
-------

The ECO stage made timing worse. Before it, on the same routed database
(``signoff run --only slack,electrical``), setup at slow was -0.089 ns on 7
clock-gating checks, hold was met everywhere, and 1 SRAM input missed its slew
limit (0.708 ns) and 3 SRAM outputs their load (77.4 fF). The ECO repairs on
extracted parasitics, but the nets it changes have none until they are routed
again, so its fanout repair hung the gate copies' enables on slow
``sg13g2_buf_1`` chains (-0.867 ns after routing), and its hold buffers at the
SRAM inputs broke their slew limit. A second version with those buffers barred
and hold repaired only where it missed took setup to -1.598 ns on 93 checks
while it cleared the slew misses (``signoff run --only
slack,electrical,clocks,antenna,placement,routing`` on its own database). The
enables need their buffer trees built before routing, where the gate copies
are made.

Known weaknesses
----------------

* The front-end fill puts each GatPoly square fully over an Activ square. No
  deck rule fires and LVS passes, but the kit's own filler uses crossing
  strips.
* ``scripts/list_lockups.py`` checks each lockup latch's launch and capture
  ends against the chain list, not the order of the flops between them; the
  scan shift simulation covers the order.
* Some lockup latches stand up to about 700 um from their flops, where the
  stitch after global placement put them, and the reorder keeps them there.
