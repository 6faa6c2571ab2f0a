Release 1.1 run, receive trees met
==================================

Verdict: ``SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open:
routing; not applicable: frozen, rebuilt, levels, faults, record``. The one
open item of the command is the routing check's ``top_layer``, the tool row in
``signoff/pending``, tried again in this run with the same result. Every own
check that ``make signoff`` runs after it passed, the clock report included,
and ``make signoff`` ended with exit status 0.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit d2e65a2 with an empty build folder, and was not restarted. It took
79 minutes on this machine: 26 s for synthesis, 101 s for global
placement, 31 s for detailed placement, 91 s for the tree, 114 s for global
routing, 19 minutes for detailed routing with its antenna rounds (52 nets,
then 2, then 0), 51 s for the ECO stage and 224 s for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took 45 minutes and
the own checks the rest. ``make handoff BUILD=build/flow`` followed on the same
database and built every view in 2.5 minutes.

This run replaces the first release 1.1 run on 78b8df5
(``runs/release_3.rst``) as the release, because that run missed three limits
of the project's clock report. The RTL, bench, constraints, floorplan and pad
ring are those of 78b8df5. One flow setting changed: the tree builder puts a
buffer every 500 um along its trunks instead of every 200 um
(``CTS_BUF_DISTANCE``).

The receive trees: third attempt
--------------------------------

The first release 1.1 run (``runs/release_3.rst``) missed three limits of
``scripts/clock_report.py``: ``rp3_rx_clk`` 0.868 ns and ``cpri_rx_clk``
0.855 ns of insertion at fast against 0.85, and ``cpri_rx_clk`` 0.513 ns of
skew at slow against 0.5. Two placement fixes had been tried and dropped
(``runs/release_3.rst``, ``runs/release_4.rst``). The third looked at the trees
themselves, on that run's database and sign-off's parasitics.

The late path of ``rp3_rx_clk`` at fast runs from the pad (0.182 ns at the
root's input, 1,000 um away) through a ``buf_16`` root at the centre of the
sinks, four ``buf_8`` stages of the tree builder's H-tree, a cluster buffer,
the clock gate and the gate's buffer (0.868 ns). Three of the H-tree stages
took 0.057 to 0.059 ns each, nearly all of it the buffer's own delay: sign-off
extracts about 0.8 ohm/um and 0.14 fF/um on these nets (1,124 ohm and 0.18 pF
on the 1,289 um of ``clknet_3_5_0_rp3_rx_clk_in``), so 200 um of wire adds
under 0.01 ns, and the builder put a buffer every ``CTS_BUF_DISTANCE``, then
200 um, along its trunks. The fourth, a bottom H-tree buffer whose share of
sink clusters, counted out by number rather than by place, lay up to 1,055 um
away, took 0.157 ns and left 0.197 ns of slew at the far end.

Tried, in this order:

.. list-table::
   :header-rows: 1

   * - Change
     - How it was judged
     - Result
   * - each receive-tree buffer whose farthest load stood over 400 um away
       moved halfway to its loads (16 buffers)
     - whole trial from the release placement to sign-off's parasitics
     - worse: ``rp3_rx_clk`` 0.923 ns at fast and 0.619 ns of skew at slow,
       since the parent buffers now drove both half-wires; dropped
   * - the same 16 buffers as ``buf_16``
     - on the release database with sign-off's SPEF (cells swapped in place)
     - ``cpri_rx_clk`` met (0.819 ns, 0.348 ns), ``rp3_rx_clk`` 0.859 ns at
       fast; 92 buffers (over 100 um) gave 0.846 ns, too thin to keep
   * - a repeater halfway along each such wire
     - new wires on placement estimates scaled to the extracted ohm/um and
       fF/um, the rest on sign-off's SPEF
     - no gain at fast (0.863 ns) and worse at slow
   * - tree-builder settings: clustering unbalance ratio 0.8 and 1.0,
       two clustering levels, cluster size 4 and 6, cluster diameter 30 and
       100 um, buffer distance 250 to 600 um
     - the tree rebuilt on the release placement, all five trees on the
       scaled estimates
     - the ratio and the levels changed nothing; clusters of 4 or 6 and a
       diameter of 30 um lengthened the receive trees, 100 um slightly; every
       buffer distance from 250 to 600 um shortened all five trees at fast
   * - ``CTS_BUF_DISTANCE`` 400 um
     - whole trial from the release placement to sign-off's parasitics
     - every limit met but ``cpri_rx_clk`` skew, 0.555 ns at slow; setup
       +0.313 ns, hold +0.049 ns
   * - ``CTS_BUF_DISTANCE`` 500 um
     - the same
     - every tree limit met (``rp3_rx_clk`` 0.786 ns and ``cpri_rx_clk``
       0.723 ns at fast, skews 0.468 and 0.374 ns at slow, core 2.485 /
       0.566 ns at slow); setup +0.014 ns, hold +0.031 ns

The 500 um setting went into the flow (commit d2e65a2) and this run, which
repeated the 500 um trial to the last digit. A trial
of 500 um with the long-wire buffers as ``buf_16`` as well was stopped before
its result, since 500 um alone met the limits.

Stage by stage
--------------

Synthesis and placement are those of 78b8df5 to the last digit, since their
inputs did not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - 78b8df5 (``runs/release_3.rst``)
     - d2e65a2 (this run)
   * - placement (ideal clocks)
     - core setup at slow, hold at fast; gating checks at slow
     - +0.175, -0.182 ns; +0.523 ns
     - the same
   * - clock tree
     - core setup, hold; gating checks at slow; hold buffers
     - -0.063, +0.023 ns; +0.078 ns; 3.64%
     - +0.021, +0.022 ns; +0.090 ns; 3.41%
   * - global route
     - core setup, hold; gating checks at slow; hold buffers
     - -0.012, +0.097 ns; -0.012 ns on 3 of 1,950; 4.13%
     - -0.014, +0.097 ns; -0.014 ns on 4 of 1,950; 3.90%
   * - routed, on sign-off's extraction (ECO stage's reading)
     - setup, hold, shift hold
     - +0.300, +0.038, +0.030 ns
     - +0.014, +0.031, +0.031 ns
   * - ECO stage
     - cells added
     - none
     - none: nothing failed on the extracted routes, and the routed database
       stands unchanged
   * - sign-off
     - worst setup (slow, func); worst hold
     - +0.300 ns; +0.0295 ns (fast, shift)
     - +0.014 ns; +0.031 ns (fast, both modes)
   * - final clock trees
     - core insertion / skew at slow, typical, fast
     - 2.891 / 0.502, 1.821 / 0.333, 1.214 / 0.230 ns
     - 2.485 / 0.566, 1.592 / 0.373, 1.077 / 0.256 ns
   * - final clock trees
     - receive trees, insertion at fast; skew at slow
     - 0.868, 0.855 ns; 0.420, 0.513 ns (three misses)
     - 0.786, 0.723 ns; 0.468, 0.374 ns (every limit met)
   * - hold cells
     - share of cell area, cells
     - 4.25%, 3,117
     - 4.02%, 2,941
   * - sign-off
     - cells; power; IR drop VDD / VSS; wire
     - 31,214; 83.55 mW; 0.281 / 0.249%; 3,343 mm
     - 31,214; 82.72 mW; 0.277 / 0.269%; 3,327 mm

The new trees cost setup margin. The worst setup path is the same
clock-gating check as before (``u_reg_file.control_q[0]`` to the gate copy
``enable_gate_235_leaf11``), whose enable fans out to many gate copies, and it
fell from +0.300 to +0.014 ns as the core tree's arrivals at the register and
at the gate pins moved. The transmit pins
lost hold margin with the shorter transmit trees (output hold at fast +0.216 to +0.152 ns on
RP3, +0.258 to +0.164 ns on CPRI), still above the 0.15 ns that the
specification plans for their delay chains.

Sign-off
--------

``signoff run --record`` (``runs/signoff.csv`` written by it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41713 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.1943e+06 wire_length_um=3.3274e+06 power_mw=82.717 period_ns=7.2338 setup_slack_ns=0.013993 hold_slack_ns=0.031352 timed_endpoints=52601 exceptions=25 excepted_endpoints=8692 max_delays_ns=88.51
    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, parasitics,
       corners, exceptions, constrained, clocks, sdc, grid, macros, goals
     - pass (31,214 cells, buffers and ties aside)
   * - bench, coverage, gatesim, mutants, equiv, rtl
     - pass (19 of 19; lines 99.3%, branches 98.0%; 24 of 24; 26 of 30 and
       16 of 20, the same survivors as in ``runs/release_3.rst``; 6 of 6;
       7 of 7)
   * - slack
     - pass, 39 of 39 items. Worst setup +0.014 ns at slow in the functional
       mode (the gating check above), +2.902 ns at typical, +3.458 ns at
       fast; shift +20.18 ns at slow. Worst hold +0.031 ns at fast in both
       modes (``g_dl_fifo[1]`` SRAM data input 27), +0.059 ns at typical,
       +0.109 ns at slow
   * - electrical, antenna, LVS
     - pass (19 of 19; 1 of 1; 25 of 25)
   * - drc
     - pass, 3 of 3 items, 0 markers counted (the kit's extra rules left out,
       as a release run does above 10,000 cells)
   * - power, IR
     - pass: 82.72 mW on the workload at typical; IR drop 0.277% on VDD,
       0.269% on VSS
   * - routing
     - open, 5 of 6 items: ``top_layer`` counts the 51 signal ports'
       bond-pad pins on TopMetal2 (the tool row); no open, short or rule
       violation

Own checks on the final database
--------------------------------

- ``scripts/clock_report.py`` (whole report in
  ``runs/clock_report_release.txt``): all limits met::

      rp3_rx_clk     1351   1183    164      0       4     1.861    1.393  0.468  3.5 / 0.5  met
      cpri_rx_clk    1238   1075    158      1       4     1.716    1.342  0.374  3.5 / 0.5  met
      rp3_rx_clk     1351   1183    164      0       4     0.786    0.567  0.218  0.85 / 0.5  met
      cpri_rx_clk    1238   1075    158      1       4     0.723    0.551  0.173  0.85 / 0.5  met
      clock_report: all limits met

- ``scripts/cw_read_slack.tcl``: +8.661 ns at slow.
- ``scripts/hold_share.py``: pass, 4.02%.
- ``scripts/current_density.py``: pass, highest use 25.6% (Metal1, VDD).
- ``scripts/signal_layers.py``: pass, 56,377 of 56,429 signal nets routed,
  on Metal1 to Metal5; it failed as it must with Metal5 taken away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 10,993 flops, 16 lockups,
  2,836 shift cycles.
- ``scripts/check_floorplan.py``: 52.8% at the floorplan against 53 +- 2%,
  all targets met.
- The bad cases of the hold-share and hold-report scripts failed as they must.

Not run: ``signoff run --release``, since the ``top_layer`` tool row stays
open.
