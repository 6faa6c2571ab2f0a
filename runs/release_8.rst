Release 1.3 run on 2d25c74: the metal fix signed off, the ``rtl`` check failed
===============================================================================

Verdicts, each from ``signoff run --record``:

- ``signoff/bonobo_iwf.toml`` (the release 1.2 database, rebuilt):
  ``SIGNOFF FAIL bonobo_iwf (not signed off): 27 passed; failed: rtl; open:
  routing; not applicable: frozen, rebuilt, levels, faults, record``.
- ``signoff/bonobo_iwf_eco1.toml`` (the ECO's database):
  ``SIGNOFF FAIL bonobo_iwf_eco1 (not signed off): 28 passed; failed: rtl;
  open: routing; not applicable: rebuilt, levels, faults, record``.

Routing is open on the ``top_layer`` tool row alone in both, as in every
release; the row was tried again in this run with signoff 1.6d, with the same
result. The ``rtl`` check failed where release 1.2's run had passed it on the
same database (below). Every other check passed in both configurations, and
every own check that ``make signoff`` runs passed on both databases. So this
run is not the release 1.3 release; release 1.2 (commit ed25e3f,
``runs/release_7.rst``) stays the shipping release.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` ran once, on a clean clone
of commit 2d25c74 with an empty build folder, with nothing else running on the
machine until the release 1.2 configuration's verdict was in, and was not
restarted. The machine was a new one of the same kind, about 1.8 times slower
than the one of the release 1.2 run: the flow took 108 minutes to the GDS
(synthesis 43 s, global placement 235 s, the tree 206 s, global routing 315 s,
detailed routing 36 minutes, the ECO stage 48 minutes, the GDS 9 minutes;
release 1.2: 59 minutes), release 1.2's sign-off 79 minutes (``rtl`` 4,739 s;
release 1.2: 3,351 s), its own checks 12 minutes, the metal fix 14 minutes
(netlist 73 s, routing 386 s, GDS and picture 439 s; the trials took 7) and
its sign-off 75 minutes (``rtl`` 4,363 s), and its own checks 8. The whole
run took 5 hours.

What this run repeats
---------------------

The flow repeated the release 1.2 run (``runs/release_7.rst``) to the last
figure: the ECO stage read setup +0.301 and hold -0.036 ns before its repair
and +0.386 and +0.033 ns after it, global routing +0.067 and +0.022 ns, and
sign-off's figures line is release 1.2's to the last digit, so
``runs/signoff.csv`` kept its release 1.2 rows unchanged::

    figures: bench_core_cycles_per_sample=36 synth_cells=41860 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3715e+06 power_mw=83.073 period_ns=7.2338 setup_slack_ns=0.38579 hold_slack_ns=0.032851 timed_endpoints=52657 exceptions=25 excepted_endpoints=8802 max_delays_ns=88.51

Bench 19 of 19, coverage 99.341% of lines and 98.949% of branches, mutants 26
of 30 and 16 of 20, gatesim 24 of 24, equiv 6 of 6, slack 39 of 39, DRC 0
markers, LVS 25 of 25, power 83.07 mW and IR drop 0.363% / 0.248%, as in
release 1.2.

The metal fix repeated trial 12 of ``runs/eco_1.rst``: the netlist step's
report names the same 24 spare cells from 7 groups, the same 15 patched nets
and the same moved clock branch, and the routing step routed the same 80 nets
with 56,270 other wires kept::

    15 nets to patch: 12 address nets, 3 enable nets, 17 pins
    sweep register spare_2_5_10: reset from net9518
    enable _08944_: forced 1 through spare_2_6_9, 1 pins
    enable _08969_: forced 0 through spare_2_5_9, 1 pins
    enable _09124_: forced 1 through spare_1_4_9, 1 pins
    5 clock gate copies of the downlink path enabled for good
    u_core.u_dl_frame_builder.expected_pos[14]: clkbuf_level_14/A moved to the clock leaf u_core.dl_path_clk_leaf44
    route_eco: 80 nets to route, 56 old wires removed
    route_eco: 56270 other wires kept

The ``rtl`` check
-----------------

In release 1.2's configuration the check failed after 4,739 s::

    FAIL  rtl          4 of 6 items passed, 4739 s
        fail registers: 66 of 9423 registers' next states differ from the RTL: u_core.dl_cwbuf_wdata, u_core.g_ul_fifo[0].u_ul_fifo.stage_data[112], ... and 61 more
        fail macros: 5 of 1592 macro inputs differ from the RTL: u_core.u_dl_cwbuf.u_macro/A_DIN[5], u_core.g_dl_fifo[3].u_dl_fifo.u_sram.u_macro/A_CLK, ... and 3 more
        note: 42 registers of the RTL have no partner: u_core.dl_cwbuf_wdata[15], u_core.u_rp3_tx_fifo.storage[0][134], ... and 37 more
        note: 12 registers of the final netlist have no partner: u_core.g_carrier_gate[0].u_gate_dl_carrier.u_cell_leaf15, ... and 7 more

These are the figures of the first release 1.2 run's failure on d777588
(``runs/release_6.rst``, ``runs/rtl_check.rst``) to the last register, on a
database that is the release database: the same 42 RTL registers left without
a partner and the same 66 registers and 5 macro inputs behind them. The same
check, on the same database and the same RTL, passed in release 1.2's run
(3,351 s, 7 of 7 items) and in five runs of its own. It reports no time-out.
The verdict thus again follows how the machine runs the check, not the
design: a slower machine here, a second whole run beside it on d777588.

To see whether the time-outs bind, the check ran once more on this run's own
release 1.2 database, alone (``signoff run signoff/bonobo_iwf.toml --only rtl``
with its own ``--out``, from a scratch clone of 2d25c74 whose configuration
had ``patience = 4``), while the metal fix's sign-off ran beside it::

    PASS  rtl          7 of 7 items passed, 3874 s
        note: behind [[retimed]], and never changed in the random cycles: u_core.u_scheduler.ul_cycle_diff[0], ... and 16 more
        note: not a full proof: 39 of 29862 compare points rest on 20000 random cycles (u_core.u_cpri_tx_fifo.rd_gray_q[0], ... and 36 more)

with 9,421 of 9,460 registers' next states proved, 1,592 of 1,592 macro inputs
and 0 differences in 64 random runs of 20,000 cycles, as in release 1.2's run.
The passing runs compare 9,460 registers and the failing ones 9,423 or 9,424:
when the check fails, it has compared a second reading of the RTL, whose
optimisation merges the registers that it then cannot pair, and it says
nothing of a time-out. Both configurations now set ``patience = 4``
(commit after 2d25c74); the release 1.3 run is to be made again at that
commit, early in a session, from an empty folder.

Sign-off of the metal fix
-------------------------

``signoff run signoff/bonobo_iwf_eco1.toml --record`` (``runs/signoff.csv``
took its 14 rows from it)::

    figures: bench_core_cycles_per_sample=36 synth_cells=41758 die_area_um2=5.8033e+06 core_area_um2=2.7813e+06 cell_area_um2=1.2004e+06 wire_length_um=3.3773e+06 power_mw=83.56 period_ns=7.2338 setup_slack_ns=0.19444 hold_slack_ns=0.035163 timed_endpoints=52651 exceptions=25 excepted_endpoints=8788 max_delays_ns=88.51
    SIGNOFF FAIL bonobo_iwf_eco1 (not signed off): 28 passed; failed: rtl; open: routing; not applicable: rebuilt, levels, faults, record

    PASS  bench        19 of 19 items passed, 217 s
    PASS  slack        39 of 39 items passed, 228 s
    PASS  frozen       12 of 12 items passed, 338 s
    OPEN  routing      5 of 6 items passed, 578 s
    PASS  coverage     3 of 3 items passed, 618 s
    PASS  power        7 of 7 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1901 s
    PASS  lvs          25 of 25 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 2057 s
    PASS  equiv        6 of 6 items passed, 2695 s
    PASS  gatesim      24 of 24 items passed, 2750 s
    PASS  mutants      3 of 3 items passed, 2909 s
    FAIL  rtl          4 of 6 items passed, 4363 s
        fail registers: 66 of 9424 registers' next states differ from the RTL: u_core.dl_cwbuf_wdata, ... and 61 more
        fail macros: 11 of 1592 macro inputs differ from the RTL: u_core.u_dl_cwbuf.u_macro/A_DIN[0], ... and 6 more
        note: 42 registers of the RTL have no partner: u_core.dl_cwbuf_wdata[15], ... and 37 more
    PASS  goals        5 of 5 items passed, 0 s

The other checks (lock, design, size, structure, placement, crossings,
antenna, parasitics, electrical, corners, clocks, constrained, sdc,
exceptions, grid, macros) passed. The ``rtl`` failure has the same 42 RTL
registers without a partner as in the release 1.2 configuration above; the
ECO netlist is proved equal to the patched RTL's synthesis by ``equiv``.

The V4 check ran inside the sign-off bench (``+test=registers`` and
``+test=reset_cpri_tx``, 19 of 19 items) on the patched RTL, and on the ECO's
final netlist in ``gatesim`` (24 of 24). It failed on the release 1.2 RTL
(``runs/eco_1.rst``, Function).

The frozen check's figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 92. Base layers,
ports, pins, pin order, outline, placement, clock tree, TopMetal1, TopMetal2,
TopVia1 and TopVia2 show 0 changes, and both names under ``except`` match a
change. The goals ``cells_added``, ``cells_removed`` and ``cells_moved`` are
0 against at most 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (this run, release 1.2 configuration)
     - Release 1.3 (this run, ECO configuration)
   * - setup, slow, func
     - +0.386 ns (RP3 receive FIFO read index to the parser)
     - +0.194 ns (``req_pos[4]`` to ``enable_gate_62_leaf1/GATE``, through
       the MUX2 of ``_09124_``)
   * - setup, typical and fast, func; shift at slow
     - +2.901, +3.352 ns; +2.274 ns
     - +2.900, +3.352 ns; +2.274 ns
   * - hold, fast, func and shift
     - +0.033 ns
     - +0.035 ns
   * - the changed nets, worst setup / hold (table below)
     - the three read enables +0.736, +1.278, +0.426 ns of setup
       (``runs/eco_1.rst``)
     - +0.194 ns setup at slow (``_09124_``'s MUX2); +0.306 ns hold at fast
       (the moved clock branch)
   * - transmit output hold, fast
     - +0.161 ns (RP3), +0.255 ns (CPRI)
     - +0.161 ns (RP3), +0.255 ns (CPRI)
   * - cells (sign-off's synthesis count); spare cells free
     - 41,860; 784 spare cells
     - 41,758 in the patched RTL's synthesis; 757 spare cells free
       (10,756 um2), 24 used as logic and 3 tie cells driving them
   * - hold cells (``scripts/hold_share.py``)
     - 3.70% (2,697)
     - 3.70% (2,697)
   * - power, typical, workload
     - 83.07 mW
     - 83.56 mW
   * - IR drop, VDD / VSS
     - 0.363% / 0.248%
     - 0.366% / 0.250%
   * - current density, worst
     - 30.8% (Metal1, VSS)
     - 31.3% (Metal1, VSS)
   * - core tree at slow; receive trees at fast
     - 2.546 / 0.559 ns; 0.796, 0.732 ns
     - 2.546 / 0.559 ns (9,478 sinks, one more: the sweep register); 0.796,
       0.732 ns
   * - control-word read, slow
     - +8.794 ns
     - +8.80 ns
   * - DRC, LVS, antenna
     - 0 markers, clean, clean
     - 0 markers, clean, clean
   * - wire
     - 3,371 mm
     - 3,377 mm

Every figure of the ECO configuration equals that of trial 12's sign-off
(``runs/eco_1.rst``) to the last digit, and the picture that the GDS step
drew (``runs/eco_routes.png``) is the committed one, byte for byte.

Setup at slow stays 0.19 ns under release 1.2's, which misses the aim of a
few picoseconds (``signoff/pending``, ``eco1_setup``): the read enable with
the least slack in release 1.2 (0.426 ns) has its nearest free MUX2 100 um
from its driver. Hold is within 2 ps of release 1.2's, and transmit output
hold stays at 0.161 ns, above the 0.15 ns that the specification plans.

The changed nets' timing
------------------------

``make eco1-paths`` (``eco/eco_paths.tcl`` on the ECO sign-off's own layout
and parasitics, ``build/eco1/reports/paths_MODE_CORNER.tsv``): the worst
setup / hold slack, in ns, of the paths through each used spare cell's output
and the moved clock branch. The table equals trial 12's.

.. list-table::
   :header-rows: 1

   * - Cell, net
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - ``spare_1_5_0``, ``eco_expected_pos4_n``
     - +3.526 / +1.755
     - +4.989 / +0.966
     - +5.789 / +0.534
     - +45.009 / +1.755
     - +46.472 / +0.966
     - +47.272 / +0.534
   * - ``spare_1_5_3``, ``eco__08897__receiver_n``
     - +4.279 / +1.990
     - +5.427 / +1.140
     - +6.039 / +0.670
     - +45.762 / +1.990
     - +46.910 / +1.140
     - +47.522 / +0.670
   * - ``spare_1_5_5``, ``eco__08897__receiver``
     - +4.279 / +1.990
     - +5.427 / +1.140
     - +6.039 / +0.670
     - +45.762 / +1.990
     - +46.910 / +1.140
     - +47.522 / +0.670
   * - ``spare_1_5_2``, ``eco_expected_pos6_n``
     - +2.533 / +2.488
     - +4.425 / +1.334
     - +5.482 / +0.753
     - +44.017 / +2.488
     - +45.909 / +1.334
     - +46.965 / +0.753
   * - ``spare_2_5_0``, ``eco__08938__receiver_n``
     - +3.448 / +2.660
     - +4.943 / +1.509
     - +5.762 / +0.894
     - +44.931 / +2.660
     - +46.426 / +1.509
     - +47.245 / +0.894
   * - ``spare_2_5_4``, ``eco__08938__receiver``
     - +3.448 / +2.660
     - +4.943 / +1.509
     - +5.762 / +0.894
     - +44.931 / +2.660
     - +46.426 / +1.509
     - +47.245 / +0.894
   * - ``spare_2_5_3``, ``eco_u_core.cpri_tx_req_pos[2]_receiver_n``
     - +2.555 / +2.404
     - +4.372 / +1.370
     - +5.382 / +0.822
     - +44.038 / +2.404
     - +45.855 / +1.370
     - +46.865 / +0.822
   * - ``spare_2_5_7``, ``eco_u_core.cpri_tx_req_pos[2]_receiver``
     - +2.555 / +2.404
     - +4.372 / +1.370
     - +5.382 / +0.822
     - +44.038 / +2.404
     - +45.855 / +1.370
     - +46.865 / +0.822
   * - ``spare_3_5_0``, ``eco_u_core.cpri_tx_req_pos[3]_receiver_n``
     - +1.990 / +2.817
     - +4.088 / +1.584
     - +5.236 / +0.929
     - +43.473 / +2.817
     - +45.572 / +1.584
     - +46.719 / +0.929
   * - ``spare_3_5_4``, ``eco_u_core.cpri_tx_req_pos[3]_receiver``
     - +1.990 / +2.817
     - +4.088 / +1.584
     - +5.236 / +0.929
     - +43.473 / +2.817
     - +45.572 / +1.584
     - +46.719 / +0.929
   * - ``spare_1_6_3``, ``eco_u_core.cpri_tx_req_pos[7]_receiver_n``
     - +2.584 / +2.514
     - +4.425 / +1.425
     - +5.432 / +0.839
     - +44.068 / +2.514
     - +45.908 / +1.425
     - +46.915 / +0.839
   * - ``spare_1_6_4``, ``eco_u_core.cpri_tx_req_pos[7]_receiver``
     - +2.584 / +2.514
     - +4.425 / +1.425
     - +5.432 / +0.839
     - +44.068 / +2.514
     - +45.908 / +1.425
     - +46.915 / +0.839
   * - ``spare_2_5_1``, ``eco_expected_pos0_n``
     - +4.754 / +1.351
     - +5.719 / +0.749
     - +6.203 / +0.411
     - +46.237 / +1.351
     - +47.202 / +0.749
     - +47.686 / +0.411
   * - ``spare_2_6_3``, ``eco_expected_pos1_n``
     - +4.611 / +1.399
     - +5.599 / +0.801
     - +6.126 / +0.470
     - +46.094 / +1.399
     - +47.082 / +0.801
     - +47.609 / +0.470
   * - ``spare_2_6_9``, ``eco__08944__sweep``
     - +0.355 / +2.180
     - +3.035 / +1.241
     - +4.538 / +0.743
     - +41.957 / +1.455
     - +44.534 / +0.854
     - +45.962 / +0.520
   * - ``spare_2_5_9``, ``eco__08969__sweep``
     - +0.700 / +1.904
     - +3.311 / +1.080
     - +4.722 / +0.625
     - +42.238 / +1.298
     - +44.751 / +0.735
     - +46.125 / +0.417
   * - ``spare_1_4_9``, ``eco__09124__sweep``
     - +0.194 / +1.782
     - +2.956 / +0.996
     - +4.493 / +0.582
     - +41.665 / +1.365
     - +44.358 / +0.803
     - +45.856 / +0.463
   * - ``spare_4_5_0``, ``eco_sweep_not_51``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_4_5_2``, ``eco_sweep_low43``
     - +4.140 / +1.638
     - +5.324 / +0.988
     - +5.941 / +0.622
     - +45.623 / +1.638
     - +46.807 / +0.988
     - +47.424 / +0.622
   * - ``spare_4_5_3``, ``eco_sweep_high51_low2``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_4_5_1``, ``eco_sweep_not_high``
     - +4.085 / +1.605
     - +5.285 / +0.962
     - +5.917 / +0.608
     - +45.569 / +1.604
     - +46.768 / +0.962
     - +47.400 / +0.608
   * - ``spare_3_5_1``, ``eco_sweep_not_ready``
     - +5.004 / +1.003
     - +5.804 / +0.609
     - +6.228 / +0.392
     - +46.488 / +1.002
     - +47.288 / +0.609
     - +47.711 / +0.392
   * - ``spare_3_5_2``, ``eco_sweep_next``
     - +4.085 / +1.003
     - +5.285 / +0.609
     - +5.917 / +0.392
     - +45.569 / +1.002
     - +46.768 / +0.609
     - +47.400 / +0.392
   * - ``spare_2_5_10``, ``eco_sweep``
     - +1.992 / +1.782
     - +4.017 / +0.996
     - +5.158 / +0.582
     - +43.475 / +1.782
     - +45.500 / +0.996
     - +46.641 / +0.582
   * - ``clkbuf_level_14``, ``clknet_level_14``
     - +0.652 / +0.849
     - +3.193 / +0.502
     - +4.613 / +0.306
     - +42.135 / +0.850
     - +44.676 / +0.502
     - +46.096 / +0.306

In shift mode the core clock is the slow scan clock, so setup is wide. Hold
at the changed nets is at least +0.306 ns at fast.

Own checks
----------

``make signoff`` ran every own check on both databases; every one passed and
every bad case failed as it must. On the ECO's database:

- ``scripts/clock_report.py``: all limits met (figures above; the sweep
  register counts as a core clock flop).
- ``scripts/cw_read_slack.tcl``: +8.80 ns at slow.
- ``scripts/hold_share.py``: pass, 3.70% (under 8%); 757 free spare cells
  (10,756 um2) left out. It counts 27 spares as logic: the 24 that the fix
  uses and the three ``sg13g2_tiehi`` cells (``spare_2_5_tiehi0``,
  ``spare_2_6_tiehi0``, ``spare_3_5_tiehi0``) whose outputs now reach a pin
  outside their own group.
- ``scripts/current_density.py``: pass, highest use 31.3% (Metal1, VSS).
- ``scripts/signal_layers.py``: pass, 56,350 of 56,403 signal nets on Metal1 to
  Metal5; it failed as it must with Metal5 taken away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/scan_shift_sim.py``: 8 of 8 chains, 11,007 flops, 2,822 shift
  cycles; the sweep register sits on no chain.
- ``scripts/check_floorplan.py``: all targets met; it failed as it must at a
  200 um reach.
- The bad cases of the hold-share and hold-report scripts failed as they must.

On the release 1.2 database the same checks gave release 1.2's figures
(``runs/release_7.rst``).

Hand-off
--------

``make handoff BUILD=build/flow`` followed in the same clone and built every
view from the ECO database and its sign-off's parasitics into
``build/eco1/handoff/``: the GDS with seal ring and fill, the LEF abstract,
both netlists, the three SPEF files, six timing models (``func`` and ``shift``
at each corner, each written in a session with one corner loaded), both
modes' SDC, the pad map and the hold report, with a manifest that begins
``Bonobo-IWF hand-off views, built from commit 2d25c74``; its view check
passed (``handoff: every view is in build/eco1/handoff``). The first delay table of
``rp3_tx_data[0]`` runs from 3.06 to 4.22 ns in the fast ``func`` model and
from 7.31 to 9.81 ns in the slow one, so the fast view has its own delays. The
hold report reads the transmit pins' output hold at fast as +0.161 ns and
the SRAM inputs' as +0.035 ns. The pad map is release 1.2's but for its
source line, since the fix changes no pad; ``doc/pad_map.rst`` keeps the
release 1.2 map.
