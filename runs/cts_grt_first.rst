First clock tree and global route
=================================

A trial of the two stages after placement, ``make cts grt clock-report
THREADS=8`` from commit d092202's scripts on the placement of the first run.
The tree took 135 s, global routing 167 s and the clock report 99 s. It is
recorded because it decided how the trees are built; the limits are still
missed.

Tree
----

With the tree builder's defaults (buffers every 100 um) the core tree had 5.20
ns of insertion and 2.92 ns of skew at slow, setup after repair was -1.41 ns and
repair added 4,000 hold buffers. The late flops sat behind
``u_gate_dl_path``, a die-wide gate with 183 sinks that the placer had put on
the north edge: its branch crossed the die twice with a 1.05 ns output slew.
We now feed the two die-wide datapath gates from the core trunk, space the tree
buffers 200 um apart, take the SRAM clock pins off before the tree and hang
each SRAM on a copy of the nearest leaf buffer of its own flops (design review
R10), and keep the forwarded clocks pad to pad. Two other tries were dropped:
``-no_insertion_delay`` made the trees worse, and delay cells on the early
register trees added 500 cells without reducing skew.

.. list-table:: Insertion / skew in ns over every sink, global-route parasitics
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 4.82 / 3.80
     - 3.31 / 2.54
     - 2.53 / 1.91
   * - ``rp3_rx_clk``
     - 2.33 / 1.03
     - 1.61 / 0.67
     - 1.19 / 0.46
   * - ``rp3_tx_clk``
     - 1.89 / 0.97
     - 1.22 / 0.63
     - 0.83 / 0.43
   * - ``cpri_rx_clk``
     - 2.10 / 1.04
     - 1.40 / 0.71
     - 1.02 / 0.55
   * - ``cpri_tx_clk``
     - 2.28 / 1.17
     - 1.60 / 0.87
     - 1.21 / 0.70

The limits are 3.5 ns and 0.6 ns (core) and 3.5 ns and 0.5 ns (line clocks).
Over the registers alone, leaving out the gate pins, the core skew is 2.59 ns at
slow. Two levels of gating (a carrier or datapath gate, then the gates that
synthesis infers on register enables behind it) each add a gate delay and a
subtree, which the tree builder does not balance.

Timing
------

Setup at slow and hold at fast after repair, before and after global route::

    core_clk      setup +0.073 -> -0.318 ns   hold +0.019 -> -0.223 ns
    rp3_rx_clk    setup  5.61  ->  5.59       hold +0.030 -> +0.012
    rp3_tx_clk    setup  6.27  ->  5.76       hold +0.033 -> +0.027
    cpri_rx_clk   setup  7.62  ->  7.57       hold +0.038 -> -0.138
    cpri_tx_clk   setup  7.92  ->  7.37       hold +0.022 -> -0.020
    hold buffers: 2199 cells, 35900 um2, 3.09% of 1160670 um2 of standard cells

The core setup miss after global route is a clock-gating check on one of the
inferred gates. With one corner loaded, propagated clocks and global-route
parasitics, the transmit pins (design review R1) hold at fast with +0.150 ns
(RP3) and +0.659 ns (CPRI) and meet setup at slow with +1.649 ns and +2.370 ns.
The stage reports, which load both corners, show -2.8 ns on the forwarded
clocks; that figure mixes the corners' latencies and is not used.

Global routing has no overflow, with Metal2 28%, Metal3 20%, Metal4 2.9% and
Metal5 0.9% used and 3.81 m of wire.

Open
----

- Core insertion and skew, and the line clocks' skew, miss their limits.
- ``scan_en`` drives 11,271 pins unbuffered since placement (189 ns slew).
- In shift mode the scan flops' data-pin hold checks between the line and core
  trees miss by up to 3.5 ns; they are left out of the flow's repair and stay
  for sign-off to judge.
- The chains are not yet reordered by clock-tree leaf (R14), nothing is repaired
  after global route, and no antenna cells guard the SRAM inputs.
