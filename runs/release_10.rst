Release 1.3 run on 61f26e6: both configurations open on tool rows alone
========================================================================

Verdicts, each from ``signoff run --record``:

- ``signoff/bonobo_iwf.toml`` (the release 1.2 database, rebuilt):
  ``SIGNOFF OPEN bonobo_iwf (not signed off): 27 passed; open: rtl, routing;
  not applicable: frozen, rebuilt, levels, faults, record``.
- ``signoff/bonobo_iwf_eco1.toml`` (the ECO's database):
  ``SIGNOFF OPEN bonobo_iwf_eco1 (not signed off): 29 passed; open: routing;
  not applicable: rebuilt, levels, faults, record``.

Routing is open on the ``top_layer`` tool row alone, as in every release,
tried again with signoff 1.6d with the same result. The ``rtl`` check is open
on its ``registers`` and ``macros`` tool rows, added at 61f26e6 with the
evidence of ``runs/release_9.rst``: in release 1.2's configuration it
failed in the whole run with the same lines as in the three failing runs
before, while its stand-in, the command's
own ``rtl`` and ``equiv`` checks alone on the same database with a pending
list without those rows (``scripts/rtl_standin.sh``), passed beside it, 7 of
7 items.

In the ECO configuration the ``rtl`` check passed inside the whole run,
7 of 7 items in 6,066 s, with ``equiv`` taking 2,414 s beside it, so nothing
failed under its two tool rows; signoff 1.6d notes this (``nothing fails under
the pending row bonobo_iwf_eco1:rtl:registers in signoff 1.6d: remove the row
if its fault is mended``) and does not count it against the verdict. Its
stand-in passed as well. The rows stay: the same configuration failed the
check with the same 42 unpaired RTL registers in the run on 2d25c74
(``runs/release_8.rst``), so the fault is not mended, only not met in this
run.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit 61f26e6 with an empty build folder, with nothing else running on the
machine, and was not restarted; ``make handoff BUILD=build/flow`` followed in
the same clone. The flow took 80 minutes to the GDS (synthesis 28 s, global
placement 182 s, placement 46 s, the tree 143 s, global routing 212 s,
detailed routing 26 minutes, the ECO stage 36 minutes, the GDS 8 minutes),
release 1.2's sign-off 102 minutes with its stand-in beside it, and its own
checks 11. The metal fix's stages took 13 minutes (netlist 66 s,
routing 315 s, GDS and picture 408 s, the patched copy's synthesis 26 s), its
sign-off 101 minutes with its stand-in beside it, and its own checks
13 with the changed nets' timing. The whole run took 5 hours 19 minutes, and ``make signoff`` ended with exit status 0.

What this run repeats
---------------------

The flow repeated the release 1.2 run (``runs/release_7.rst``) to the last
figure: the ECO stage read +0.386 ns of setup and +0.033 ns of hold after its
repair, and sign-off's figures line is release 1.2's to the last digit, so
``runs/signoff.csv`` kept its rows unchanged::

    figures: bench_core_cycles_per_sample=36 synth_cells=41860 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3715e+06 power_mw=83.073 period_ns=7.2338 setup_slack_ns=0.38579 hold_slack_ns=0.032851 timed_endpoints=52657 exceptions=25 excepted_endpoints=8802 max_delays_ns=88.51

Every other check passed as in release 1.2: bench 19 of 19, gatesim 24 of 24,
equiv 6 of 6, slack 39 of 39, coverage 3 of 3, mutants 3 of 3, DRC 3 of 3,
LVS 25 of 25, IR 2 of 2, power 7 of 7.

The ``rtl`` check and its stand-in
----------------------------------

In the whole run (``-j 8``), with ``equiv`` taking 2,816 s beside it::

    OPEN  rtl          4 of 6 items passed, 6098 s
        fail registers: 66 of 9423 registers' next states differ from the RTL: u_core.dl_cwbuf_wdata, u_core.g_ul_fifo[0].u_ul_fifo.stage_data[112], ... and 61 more [open: tool: ...]
        fail macros: 5 of 1592 macro inputs differ from the RTL: u_core.u_dl_cwbuf.u_macro/A_DIN[5], u_core.g_dl_fifo[3].u_dl_fifo.u_sram.u_macro/A_CLK, ... [open: tool: ...]
        note: 42 registers of the RTL have no partner: u_core.dl_cwbuf_wdata[15], u_core.u_rp3_tx_fifo.storage[0][134], ... and 37 more
        note: 12 registers of the final netlist have no partner: u_core.g_carrier_gate[0].u_gate_dl_carrier.u_cell_leaf15, ... and 7 more

These are the lines of the runs on d777588, 2d25c74 and 1f363b3, to the
register. The stand-in (``make rtl-standin``: ``signoff run
signoff/bonobo_iwf.toml -D build=build/flow --only rtl,equiv -j 4`` with its
own ``--out``, from a scratch root whose pending list lacks the ``rtl`` rows)
ran beside the whole run on the same database and passed::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  rtl          7 of 7 items passed, 3896 s
        note: behind [[retimed]], and never changed in the random cycles: u_core.u_scheduler.ul_cycle_diff[0], ... and 16 more
        note: not a full proof: 39 of 29862 compare points rest on 20000 random cycles (u_core.u_cpri_tx_fifo.rd_gray_q[0], ... and 36 more)
    SIGNOFF PARTIAL bonobo_iwf (not signed off): 2 passed; not run: ...
    rtl-standin: PASS, rtl and equiv passed alone (signoff/bonobo_iwf.toml)

So a fourth time, on one database and one RTL, the check fails inside the
whole run and passes in a run of its own beside it, here at the same time on
the same machine.

Sign-off of the metal fix
-------------------------

``signoff run signoff/bonobo_iwf_eco1.toml --record`` (``runs/signoff.csv``
kept its 14 ECO rows, since every figure equals the run on 2d25c74)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41758 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3773e+06 power_mw=83.56 period_ns=7.2338 setup_slack_ns=0.19444 hold_slack_ns=0.035163 timed_endpoints=52651 exceptions=25 excepted_endpoints=8788 max_delays_ns=88.51
    SIGNOFF OPEN bonobo_iwf_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

    PASS  frozen       12 of 12 items passed, 261 s
    PASS  bench        19 of 19 items passed, 289 s
    OPEN  routing      5 of 6 items passed, 533 s
    PASS  ir           2 of 2 items passed, 1727 s
    PASS  lvs          25 of 25 items passed, 1739 s
    PASS  equiv        6 of 6 items passed, 2414 s
    PASS  gatesim      24 of 24 items passed, 2424 s
    PASS  drc          3 of 3 items passed, 2605 s
    PASS  mutants      3 of 3 items passed, 2611 s
    PASS  rtl          7 of 7 items passed, 6066 s
        note: nothing fails under the pending row bonobo_iwf_eco1:rtl:registers in signoff 1.6d: remove the row if its fault is mended
        note: nothing fails under the pending row bonobo_iwf_eco1:rtl:macros in signoff 1.6d: remove the row if its fault is mended
    PASS  goals        5 of 5 items passed, 0 s

The other checks (lock, design, size, structure, placement, antenna,
crossings, parasitics, electrical, slack, corners, coverage, grid, clocks,
constrained, exceptions, sdc, macros, power) passed. Its stand-in
(``make eco1-rtl-standin``) passed beside it: ``equiv`` 6 of 6 in 88 s,
``rtl`` 7 of 7 in 3,852 s.

So the ``rtl`` check passed inside a whole run with ``equiv`` taking 40
minutes beside it, which the earlier records had not seen: what decides its
verdict in a whole run is not the time of ``equiv`` alone, and stays unknown.

The V4 check ran inside the sign-off bench (``+test=registers`` and
``+test=reset_cpri_tx``, 19 of 19 items) on the patched RTL, and on the ECO's
final netlist in ``gatesim`` (24 of 24). It failed on the release 1.2 RTL
(``runs/eco_1.rst``, Function).

The frozen check's figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 92. Base layers,
ports, pins, pin order, outline, placement, clock tree, TopMetal1, TopMetal2,
TopVia1 and TopVia2 show 0 changes, and both names under ``except`` match a
change (``clock_tree: frozen.except allows 2 changes``). The goals
``cells_added``, ``cells_removed`` and ``cells_moved`` are 0 against at most
0.

The metal fix's stages repeated trial 12 of ``runs/eco_1.rst`` and the run on
2d25c74: the same 24 spare cells from 7 groups, 15 patched nets and moved
clock branch, 80 nets routed with 56,270 other wires kept, no net over the
antenna limit, and the picture of the new routes (``runs/eco_routes.png``)
equal to the committed one byte for byte::

    eco: 15 nets to patch: 12 address nets, 3 enable nets, 17 pins
    eco: sweep register spare_2_5_10: reset from net9518
    eco: enable _08944_: forced 1 through spare_2_6_9, 1 pins
    eco: enable _08969_: forced 0 through spare_2_5_9, 1 pins
    eco: enable _09124_: forced 1 through spare_1_4_9, 1 pins
    route_eco: 80 nets to route, 56 old wires removed
    route_eco: 56270 other wires kept
    route_eco: antenna round 1, 0 nets over the limit

Before and after
----------------

Both columns are from this run; every figure equals the run on 2d25c74
(``runs/release_8.rst``) to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 configuration
     - ECO configuration
   * - setup, slow, func
     - +0.386 ns
     - +0.194 ns (through the MUX2 of the read enable ``_09124_``)
   * - hold, fast
     - +0.033 ns
     - +0.035 ns
   * - cells (sign-off's synthesis count)
     - 41,860
     - 41,758 in the patched RTL's synthesis
   * - hold cells (``scripts/hold_share.py``)
     - 3.70%
     - 3.70%
   * - power, typical, workload
     - 83.07 mW
     - 83.56 mW
   * - wire
     - 3,371 mm
     - 3,377 mm
   * - DRC, LVS, antenna
     - 0 markers, clean, clean
     - 0 markers, clean, clean

Setup at slow stays 0.19 ns under release 1.2's, which misses the aim of a
few picoseconds (``signoff/pending``, ``eco1_setup``).

The changed nets' timing
------------------------

``make eco1-paths`` (``eco/eco_paths.tcl`` on this run's ECO sign-off layout
and parasitics): the six tables
(``build/eco1/reports/paths_MODE_CORNER.tsv``) equal those of the run on
2d25c74 byte for byte, so the table of ``runs/release_8.rst`` (The changed
nets' timing) stands for this run: the worst setup at a changed net is
+0.194 ns at slow in ``func`` (``spare_1_4_9``, the MUX2 of ``_09124_``), and
the worst hold +0.306 ns at fast (the moved clock branch ``clkbuf_level_14``).

Own checks
----------

``make signoff`` ran every own check on both databases; every one passed and
every bad case failed as it must. On the ECO's database:

- ``scripts/clock_report.py``: all limits met.
- ``scripts/cw_read_slack.tcl``: +8.80 ns at slow (8.798 ns over 8 endpoints).
- ``scripts/hold_share.py``: pass, 3.70% (under 8%); it counts the 27 spare
  cells that the fix uses, or whose tie outputs it uses, as logic.
- ``scripts/current_density.py``: pass, every segment within its limit.
- ``scripts/signal_layers.py``: pass; it failed as it must with Metal5 taken
  away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 11,007 flops, 16 lockup
  latches, 2,822 shift cycles; the sweep register sits on no chain.
- ``scripts/check_floorplan.py``: all targets met; it failed as it must at a
  200 um reach.
- The bad cases of the hold-share, hold-report and stand-in scripts failed as
  they must.

On the release 1.2 database the same checks gave release 1.2's figures
(``runs/release_7.rst``).

Hand-off
--------

``make handoff BUILD=build/flow`` followed in the same clone (exit status 0,
5 minutes) and built every view from the ECO database and its sign-off's
parasitics into ``build/eco1/handoff/``: the GDS with seal ring and fill, the
LEF abstract, both netlists, the three SPEF files, six timing models
(``func`` and ``shift`` at each corner, each written in a session with one
corner loaded), both modes' SDC, the pad map and the hold report, with a
manifest that begins ``Bonobo-IWF hand-off views, built from commit
61f26e6``; its view check passed (``handoff: every view is in
build/eco1/handoff``). The hold report reads the transmit pins' output hold at fast as
+0.161 ns and the SRAM inputs' as +0.035 ns.
