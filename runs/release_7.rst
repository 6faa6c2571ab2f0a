Release 1.2 run, core reset and spare cells
===========================================

Verdict: ``SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. Routing is open on
the ``top_layer`` tool row only, as in every release. Every own check that
``make signoff`` runs after the command passed, and ``make signoff`` ended
with exit status 0. ``make handoff`` followed on the same database, built
every view and named commit ed25e3f in each.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit ed25e3f with an empty build folder, with nothing else running on
the machine, and was not restarted. It took 121 minutes: 22 s for synthesis,
137 s for global placement, 36 s for detailed placement and the spare groups,
110 s for the tree, 144 s for global routing, 21 minutes for detailed
routing, 25 minutes for the ECO stage and 5 minutes for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took 56 minutes, bounded by
the ``rtl`` check (3,351 s), and the own checks the rest.

What this run repeats
---------------------

Commit ed25e3f has the RTL, constraints, flow scripts and settings of d777588,
the first release 1.2 run (``runs/release_6.rst``). It differs in three
things that are not inputs of the flow:

- The bench spends the first half of every chip reset in test mode and
  checks that each output but the scan-out nibbles stays low there; its
  reset monitor leaves the scan-out nibbles out while ``test_mode`` is high
  (880be26). This reaches the test-mode branches of the new resets.
- The sign-off configuration doubles every tool's time-out (``patience =
  2``).
- The ``rtl`` rows are gone from ``signoff/pending``.

The flow repeated d777588's run to the last byte: the floorplan, tree and
global-route reports and the final DEF are identical, and so are the
pictures. Every sign-off figure but power repeats; power moved from 83.0734
to 83.0731 mW, since the workload's run now starts in test mode.

The ``rtl`` check
-----------------

In the d777588 run the ``rtl`` check failed after 3,015 s, while a second
whole run shared the machine: 66 registers behind 42 RTL registers that it
did not pair. Run alone on the same final database it passed in 1,080 s
(``runs/rtl_check.rst``). Here it passed::

    PASS  rtl          7 of 7 items passed, 3351 s
        note: compared only with scan_en = 0
        note: behind [[retimed]], and never changed in the random cycles: u_core.u_scheduler.ul_cycle_diff[0], ... and 16 more
        note: not a full proof: 39 of 29862 compare points rest on 20000 random cycles (u_core.u_cpri_tx_fifo.rd_gray_q[0], ... and 36 more)

with 9,421 of 9,460 registers' next states proved, 1,592 of 1,592 macro
inputs, and 0 differences in 64 random runs of 20,000 cycles.

Stage by stage
--------------

The stages are those of d777588 to the last digit; the table is that of
``runs/release_6.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - 1.1 (d2e65a2, ``runs/release_5.rst``)
     - 1.2 (this run)
   * - synthesis
     - cells (sign-off's synthesis count)
     - 41,713
     - 41,860
   * - clock tree
     - core setup, hold; gating checks at slow; hold buffers
     - +0.021, +0.022 ns; +0.090 ns; 3.41%
     - +0.010, +0.015 ns; +0.084 ns; 2.89%
   * - global route
     - core setup, hold; gating checks at slow; hold buffers
     - -0.014, +0.097 ns; -0.014 ns on 4 of 1,950; 3.90%
     - +0.067, +0.022 ns; +0.087 ns, none of 1,931 below zero
   * - routed, on sign-off's extraction (ECO stage's reading)
     - setup, hold, shift hold
     - +0.014, +0.031, +0.031 ns
     - +0.301, -0.036, -0.036 ns (7 downlink SRAM data inputs)
   * - ECO stage
     - cells added; after
     - none
     - 12 hold cells and 51 antenna diodes; setup +0.386, hold +0.033, shift hold +0.033 ns
   * - sign-off
     - worst setup (slow, func); worst hold (fast)
     - +0.014 ns; +0.031 ns
     - +0.386 ns (RP3 receive FIFO read index to the parser); +0.033 ns
       (``g_dl_fifo[2]`` SRAM data input, both modes)
   * - final clock trees
     - core insertion / skew at slow; receive trees at fast; their skew at slow
     - 2.485 / 0.566 ns; 0.786, 0.723 ns; 0.468, 0.374 ns
     - 2.546 / 0.559 ns; 0.796, 0.732 ns; 0.395, 0.282 ns
   * - hold cells
     - share (``scripts/hold_share.py``)
     - 4.02% (2,941)
     - 3.70% (2,697), spares left out
   * - whole design
     - cells; power; IR drop VDD / VSS; wire
     - 31,214; 82.72 mW; 0.277 / 0.269%; 3,327 mm
     - 31,355; 83.07 mW; 0.363 / 0.248%; 3,371 mm

Setup rose from 1.1 because the clock-gating checks no longer bind: the worst
of them reads +0.426 ns on the final database. Hold at the SRAM data inputs
binds instead, and the ECO stage repaired it.

Sign-off
--------

``signoff run --record`` (``runs/signoff.csv`` written by it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41860 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3715e+06 power_mw=83.073 period_ns=7.2338 setup_slack_ns=0.38579 hold_slack_ns=0.032851 timed_endpoints=52657 exceptions=25 excepted_endpoints=8802 max_delays_ns=88.51
    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

    OPEN  routing      5 of 6 items passed, 342 s
        fail top_layer: 51 nets above Metal5: core_clk on TopMetal2 at 105.000 360.000 um, ... and 46 more

The other checks: bench 19 of 19, coverage 99.3% of lines and 98.9% of
branches (1.1: 98.0%), mutants 26 of 30 and 16 of 20, gatesim 24 of 24, equiv
6 of 6, slack 39 of 39 (output hold at fast +0.161 ns), electrical 19 of 19,
antenna, LVS 25 of 25, DRC 0 markers (extra rules left out as before), power
83.07 mW, IR 0.363% / 0.248%, crossings 12 of 12.

Own checks on the final database
--------------------------------

- ``scripts/clock_report.py`` (``runs/clock_report_release.txt``): all limits
  met; transmit output hold at fast +0.161 ns (RP3) and +0.255 ns (CPRI).
- ``scripts/cw_read_slack.tcl``: +8.794 ns at slow.
- ``scripts/hold_share.py``: pass, 3.70%; 784 spare cells (11,024 um2) left out.
- ``scripts/current_density.py``: pass, highest use 30.8% (Metal1, VSS).
- ``scripts/signal_layers.py``: pass, 56,326 of 56,379 signal nets on Metal1 to
  Metal5; it failed as it must with Metal5 taken away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 11,007 flops, 2,822 shift cycles.
- ``scripts/check_floorplan.py``: all targets met, 49 spare groups, farthest
  row 245 um from a group; it failed as it must at a 200 um reach.
- The bad cases of the hold-share and hold-report scripts failed as they must.

Not run: ``signoff run --release``, since the routing item stays open.
