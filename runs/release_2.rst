Release 1.0 run
===============

Verdict: ``SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open:
routing; not applicable: frozen, rebuilt, levels, faults, record``. The one
open item is the routing check's ``top_layer`` item, the tool row in
``signoff/pending``; every other check passed, slack and DRC among them.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on an empty build folder,
started on a clean checkout of commit e9f1d5f. Three ECO changes followed while
it ran, each a commit of its own (a6317c7, a66ce92, 2fc67cb), and ``make
signoff`` was started again in the same folder after each. The stage script
redoes a stage only when the content of its inputs changes, so synthesis to
detailed routing stand as built from the empty folder (their inputs are the same
at 2fc67cb: each rerun logged them ``up to date``), and the ECO, the GDS, sign-off
and the own checks ran on commit 2fc67cb. The stages took 40 s for synthesis,
5 minutes for global placement, 1 for detailed placement, 4 for the tree, 4
for global routing, 60 for detailed routing with its antenna rounds (47 nets to
3, 1 and 0), 54 for the ECO and 10 for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took 73 minutes, 49 of them
in the DRC decks.

What changed since the first release run
----------------------------------------

- Wire capacitance before routing is scaled per corner as sign-off reads its
  extraction, 1.12 at slow and 0.88 at fast (``CAP_SCALE``, ``flow/load.tcl``),
  so that placement, tree and global-route repair see sign-off's capacitance.
  On the first release build's global-route database the scaled estimates read
  setup -0.28 ns at slow, where the unscaled ones had read +0.06 ns and sign-off
  -0.272 ns on the routed database.
- The ECO stage reads its extraction on the same scale (from 8e3e245), judges
  and repairs hold in scan shift as well as in the functional mode, and counts
  a fanout violator as sign-off does, without the antenna diodes (below).
- Detailed routing and the ECO run on 12 threads instead of 8.
- Sign-off leaves out the kit's extra DRC rules (``decks.extra_rules =
  false``), as a release run leaves them out above 10,000 cells. In the first
  release run their first deck ran flat on one thread and had not finished
  after sign-off's 180-minute time-out; the other five extra decks had finished
  with no marker. The main and density rules run as before.

Global route
------------

On the scaled estimates (``build/flow/reports/7_grt_timing.txt``)::

    worst max slack of core_clk at slow: 0.032 ns
    worst min slack of core_clk at fast: 0.100 ns
    worst max slack of the clock-gating checks at slow: 0.044 ns, 0 of 1925 below zero
    worst min slack of the clock-gating checks at fast: 0.200 ns, 0 of 1737 below zero
    hold buffers: 2948 cells, 48140 um2, 4.03% of 1195312 um2 of standard cells

with no overflow. The repair there found 1,078 failing setup endpoints and left
none in the core (22 buffers, 22 cells sized up, 3 buffers removed); the
forwarded-clock output ports read -1.51 ns in this two-corner session, which
gives them the slow clock latency at fast, and are judged by sign-off one
corner at a time. The line trees read +3.9 to +7.7 ns.

Routed database, judged by sign-off
-----------------------------------

``signoff run --only slack,electrical -D build=build/judge_route --out
build/signoff/judge_route`` on a copy of the routed database, before the ECO::

    FAIL  slack        36 of 39 items passed
            fail hold/shift/slow_1p08V_125C: -0.016364 ns (at least 0), u_core.u_rp3_rx_framer.error_count_gray[1]$_DFF_PN0_/Q to u_core.u_sync_rp3_rx_errors.stage1_q[1]$_DFF_PN0_/D; 2 of 24083 endpoints miss
            fail hold/shift/typ_1p20V_25C: -0.000713 ns (at least 0), same path; 1 of 24083 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.019189 ns (at least 0), u_core.u_cpri_tx_framer.req_pos[4]$_DFF_PN0_/Q to u_core.g_dl_fifo[2].u_dl_fifo.stage_addr[44]$_DFF_P_/D; 3 of 24083 endpoints miss
    PASS  electrical   19 of 19 items passed
    figures: period_ns=7.2338 setup_slack_ns=0.035503 hold_slack_ns=-0.019189

Setup was met with the scaling (+0.036 ns at slow, on the clock-gating check of
``enable_gate_241_leaf8`` from ``u_reg_file.control_q[0]``), where the first
release build had missed it by 0.272 ns. Hold missed in scan shift on paths
between domains, which the functional constraints leave without a hold check
and which the ECO judged only in the functional mode.

ECO stage: three tries
----------------------

1. a6317c7 switched one session between the modes by the test inputs' case
   analysis and the nine hold exceptions of ``constraints/crossings.tcl``. Its
   figures matched sign-off's (shift hold -0.019 ns, TNS -0.049; setup
   +0.036 ns). The stage ended on::

       after the repair: setup -0.757 ns (TNS -11.435), hold 0.069 ns (TNS 0.000), shift hold 0.063 ns (TNS 0.000), 0 slew, 0 capacitance and 0 fanout violators
       eco: the repair left setup setup_tns worse than the routed database, which stands; no database written

   The failing path, ``u_rp3_rx_fifo.rd_index_q[0]`` to
   ``u_rp3_msg_parser.word_message[43]``, ran through ``fanout27007``, an
   ``sg13g2_buf_1`` with 0.95 ns of delay.
2. a66ce92 ran the shift repair in the functional case analysis with only the
   crossings' hold checks added. It gave the same 15 cells, so it was stopped;
   a timer session on the routed database showed the five delay cells of the
   shift repair all on the paths between domains (four at
   ``u_sync_rp3_rx_errors.stage1_q``, one on ``req_pos[4]``), the worst
   estimated at +0.10 ns of functional setup. The buffer came from the fanout
   repair: the six fanout violators that the stage counted were nets whose
   ninth to eleventh loads are antenna diodes, which sign-off counts as
   capacitance and not as fanout (the routed database passed its electrical
   check).
3. 2fc67cb counts fanout without the diodes. The stage found::

       before the repair: setup 0.036 ns (TNS 0.000), hold 0.072 ns (TNS 0.000), shift hold -0.019 ns (TNS -0.049), 0 slew, 0 capacitance and 0 fanout violators
       after the repair: setup 0.052 ns (TNS 0.000), hold 0.064 ns (TNS 0.000), shift hold 0.039 ns (TNS 0.000), 0 slew, 0 capacitance and 0 fanout violators
       worst max slack of the clock-gating checks at slow: 0.052 ns, 0 of 1925 below zero
       worst min slack of the clock-gating checks at fast: 0.205 ns, 0 of 1737 below zero

   with 5 delay cells, antenna rounds from 22 nets to 2, 2 and 0, and no
   antenna or fanout buffer. The GDS stage brought Metal2 from 17.5% to 37.6%
   globally and every window passed ``scripts/density_map.py``.

Sign-off
--------

``signoff run --record`` (``runs/signoff.csv`` written by it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41790 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.1961e+06 wire_length_um=3.3194e+06 power_mw=83.792 period_ns=7.2338 setup_slack_ns=0.052279 hold_slack_ns=0.039283 timed_endpoints=52464 exceptions=25 excepted_endpoints=8642 max_delays_ns=88.51
    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, parasitics,
       corners, exceptions, constrained, clocks, sdc, grid, macros, goals
     - pass (31,304 cells, buffers and ties aside, against the lock's 64,000)
   * - bench, coverage, gatesim, mutants, equiv, rtl
     - pass (19 of 19; 3 of 3; 24 of 24; 3 of 3; 6 of 6; 7 of 7)
   * - slack
     - pass, 39 of 39 items. Worst setup +0.052 ns at slow in the functional
       mode (clock-gating check), +2.884 ns at typical, +3.419 ns at fast;
       shift +1.971 ns at slow. Worst hold +0.039 ns at fast in shift, +0.064
       ns at fast in the functional mode, +0.131 ns at typical, +0.095 ns at
       slow (worst paths of each ``timing/MODE/CORNER/*.rpt``)
   * - electrical
     - pass, 19 of 19 items, every SRAM pin included
   * - antenna, LVS
     - pass (1 of 1; 25 of 25)
   * - drc
     - pass, 3 of 3 items: 591 KLayout rules and density, 0 markers counted
       (the kit's extra rules left out, as above)
   * - power, IR
     - pass: 83.79 mW on the workload at typical; IR drop 0.289% on VDD,
       0.239% on VSS
   * - routing
     - open, 5 of 6 items: ``top_layer`` counts the 51 signal ports' bond-pad
       pins on TopMetal2 (the tool row, tried again in this run); no open,
       short or rule violation; 3,319 mm of wire, none on TopMetal1 or
       TopMetal2

Own checks on the final database
--------------------------------

Run by ``make signoff`` after sign-off (all passed, exit 0; log
``build/runlogs/release2d.log``):

- ``scripts/clock_report.py``: all limits met at every corner; core_clk
  insertion 2.964 / 1.876 / 1.259 ns and skew 0.519 / 0.345 / 0.236 ns over
  its 9,442 sinks at slow / typical / fast.
- ``scripts/cw_read_slack.tcl``: +8.45 ns at slow.
- ``scripts/hold_share.py``: pass, 3,043 cells, 4.15% of 1,196,058 um2
  (paths inside one domain 0.07%, SRAM inputs 0.60%, scan D pins 0.19%, paths
  between domains in shift 3.17%, transmit delay chains 0.12%, ECO 0.01%).
- ``scripts/current_density.py``, ``scripts/signal_layers.py`` (56,623 of
  56,676 signal nets routed, on Metal1 to Metal5; fails when Metal5 is taken
  away), ``scripts/list_lockups.py`` (16 latches, 0 mismatches),
  ``scripts/check_floorplan.py`` (52.7% at the floorplan against 53 +- 2%):
  pass.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 10,975 flops, 16 lockups.
- The bad cases of the hold-share and hold-report scripts failed as they must.

``make handoff BUILD=build/flow`` then built every view into
``build/flow/handoff/`` and passed its own view check. Its hold report is
committed as ``runs/hold_report_release.txt``: hold met in every class, mode
and corner (worst +0.039 ns at fast on the paths between domains in shift),
and the pad map table in ``doc/pad_map.rst`` was written again from the final
DEF.

