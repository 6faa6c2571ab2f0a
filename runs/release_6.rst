Release 1.2 run, core reset and spare cells
===========================================

Verdict: ``SIGNOFF FAIL bonobo_iwf (not signed off): 27 passed; failed: rtl;
open: routing; not applicable: frozen, rebuilt, levels, faults, record``.
Routing is open on the ``top_layer`` tool row only, as in every release. The
``rtl`` check failed (below). Every own check that ``make signoff`` runs after
the command passed, and ``make signoff`` ended with exit status 1 because the
command's run failed. ``make handoff`` followed on the same database, built
every view and named commit d777588 in each.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit d777588 with an empty build folder, and was not restarted. It took
122 minutes, with another run beside it for most of that time: 27 s for
synthesis, 172 s for global placement, 37 s for detailed placement and the
spare groups, 133 s for the tree, 172 s for global routing, 20 minutes for
detailed routing, 31 minutes for the ECO stage (12 cells, three antenna rounds
of 27, 2 and 0 nets) and 5 minutes for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took 51 minutes and the own
checks the rest.

How the run came about
----------------------

Two earlier starts were stopped, and one later run was made on a bench change. None of them is the release.

- b77d3c4: stopped in synthesis. An RTL-level check run beside it
  (``signoff run --only bench,coverage,mutants``) showed that the mutants
  check could not build the bench, whose new check probed the core datapath
  reset by a hierarchical name (``Can't find definition of 'u_core' in dotted
  scope``). Sign-off builds the bench on the flat RTL of the mutants and on
  netlists, where that net does not exist. The probe was dropped (c4e7603),
  and ``tests/reset_ctrl`` and ``tests/fifo_reset`` check the release edge
  exactly.
- c4e7603: ran to the ECO stage and stopped there after 37 minutes. The routed
  database read setup +0.301 ns and hold -0.036 ns at fast (downlink SRAM data
  inputs, 7 endpoints). The hold repair reached +0.030 ns, exactly the floor
  that this release keeps, and three antenna rounds left one net, whose
  antenna buffer round then stopped on ``invalid command name "NULL"``: the
  round looked the net up by its escaped name. Two fixes followed. The ECO
  repairs hold towards 0.05 ns and starts on any figure below its margins
  rather than below zero (3b470f5), and the antenna round maps the report's pin
  to its database net and instance (d777588). A trial of the new margin on the
  routed database of c4e7603 ended at setup +0.386 ns and hold +0.033 ns.
- dc49981, started while this run was in sign-off: branch coverage of this
  RTL is 97.7%, under the 98.0% of release 1.1, because the new resets'
  test-mode bypass branches are never reached, so the bench spent the first
  half of every chip reset in test mode. Its physical figures repeated this
  run's to the last digit, but 12 of 24 gate-level runs failed: on the final
  netlist the scan chains drive ``rp3_tx_data[2]`` in test mode, and the
  bench's own check that every output is low while ``rst_n`` is low does not
  leave the scan-out bits out. The run was stopped and the change reverted
  (80d6027).


Stage by stage
--------------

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
     - 12 cells; setup +0.386, hold +0.033, shift hold +0.033 ns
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
     - 31,355; 83.07 mW; 0.36 / 0.25%; 3,371 mm

Setup rose because the clock-gating checks no longer bind: the worst of them
reads +0.426 ns on the final database. Hold at the SRAM data inputs bound
instead, and the ECO stage repaired it for the first time in a release.

Sign-off
--------

``signoff run --record`` (``runs/signoff.csv`` written by it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41860 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3715e+06 power_mw=83.073 period_ns=7.2338 setup_slack_ns=0.38579 hold_slack_ns=0.032851 timed_endpoints=52657 exceptions=25 excepted_endpoints=8802 max_delays_ns=88.51
    SIGNOFF FAIL bonobo_iwf (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The ``rtl`` check::

    FAIL  rtl          4 of 6 items passed, 3016 s
        fail registers: 66 of 9423 registers' next states differ from the RTL: u_core.dl_cwbuf_wdata, u_core.g_ul_fifo[0].u_ul_fifo.stage_data[112], ...
        fail macros: 5 of 1592 macro inputs differ from the RTL: u_core.u_dl_cwbuf.u_macro/A_DIN[5], u_core.g_dl_fifo[3].u_dl_fifo.u_sram.u_macro/A_CLK, ...
        note: 42 registers of the RTL have no partner: u_core.dl_cwbuf_wdata[15], u_core.u_rp3_tx_fifo.storage[0][134], ...
        note: 12 registers of the final netlist have no partner: u_core.g_carrier_gate[0].u_gate_dl_carrier.u_cell_leaf15, ..., u_core.u_dl_cw_translator.cwbuf_wdata[0] and 7 more

Most differing registers lie behind registers that the check could not pair
by name. The downlink translator's write data is one case: the check's
reading of the RTL names it after the net in ``iwf_core``, the netlist after
the translator. ``equiv`` (6 of 6), ``gatesim`` (24 of 24) and the bench
passed on the same netlists, so we read it as a pairing problem that the reset
split brought, not as a logic fault, but this is not proved. It is listed in
``signoff/pending``.

The other checks: bench 19 of 19, coverage 99.3% of lines and 97.7% of
branches (1.1: 98.0%), mutants 26 of 30 and 16 of 20, slack 39 of 39,
electrical 19 of 19, antenna, LVS 25 of 25, DRC 0 markers (extra rules left
out as before), power 83.07 mW, IR 0.36% / 0.25%, crossings 12 of 12.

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

Not run: ``signoff run --release``, since items stay open.
