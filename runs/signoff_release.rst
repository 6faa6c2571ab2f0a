Release build and whole sign-off run
====================================

Verdict: ``SIGNOFF FAIL bonobo_iwf (not signed off): 25 passed; failed: rtl,
drc; open: routing, antenna``. The run took 105 minutes, 100 of them in the
front-end DRC deck.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on an empty build folder:
the flow from the RTL of 92dae17 with the stages of b9bc0da through the ECO,
the GDS with the fill of 627e501, and ``signoff run --record`` with the
configuration and open items of 0c9511b. The stages took 16 s for synthesis,
2 minutes for global placement, 2 for the tree, 2 for global routing, 31 for
detailed routing with its antenna rounds, 31 for the ECO and 4 for the GDS
(``build/flow/reports/stage_times.txt``).

Flow figures
------------

At global route the flow read core setup +0.056 ns at slow, hold +0.085 ns at
fast, the clock-gating checks +0.085 / +0.176 ns with none below zero, and one
fanout violator. On the extracted routes the ECO stage found::

    before the repair: setup 0.306 ns (TNS 0.000), hold -0.036 ns (TNS -0.038), 0 slew, 0 capacitance and 3 fanout violators
    after the repair: setup 0.330 ns (TNS 0.000), hold 0.088 ns (TNS 0.000), 0 slew, 0 capacitance and 0 fanout violators

with 62 cells added, resized or moved. Its antenna rounds went from 22 nets to
1, 1 and 1. The fill brought Metal2 from 17.3% to 37.8% globally, and every
800 um window of every layer passed ``scripts/density_map.py`` (lowest Metal2
window 33.58%, lowest Metal3 32.18%).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, crossings, macros,
       parasitics, corners, constrained, sdc, exceptions, clocks
     - pass (31,261 cells against the lock's 64,000)
   * - bench, coverage, gatesim, mutants, equiv
     - pass (19 of 19; 99.0% of lines and 97.8% of branches; 24 of 24; 27 of
       30 and 16 of 20 caught; 6 of 6)
   * - slack
     - pass, 39 of 39 items: worst setup +0.004 ns at slow (func, the
       clock-gating checks of ``enable_gate_243``), worst hold +0.083 ns at
       fast in both modes (SRAM data inputs)
   * - electrical
     - pass, 19 of 19 items, every SRAM pin included
   * - power, IR, LVS
     - pass (IR drop 0.27% on VDD, 0.25% on VSS)
   * - antenna
     - open, one net (see below)
   * - routing
     - 4 of 9 items: minimum-area and spacing violations (below) and the
       ``top_layer`` tool row
   * - rtl
     - fail, 5 of 6 items: 23 registers behind
       ``u_core.u_rp3_tx_framer.next_message[134]``, which has no partner
   * - drc, record, goals
     - drc fails on 4 Metal2 spacing (M2.b) and 39,921 Metal2, 3,144 Metal3 and 420 Metal4 minimum-area markers (M2.d, M3.d, M4.d) in the release build; no density marker (the lost patches, below); record
       not applicable, since this run recorded ``runs/signoff.csv``; goals
       pass (die 5,803,281 um2 against at most 5,803,300)

The rtl check on the floorplan netlist had passed (``runs/rtl_check.rst``),
and its random cycles there did not reach this difference. Bits 0 and 4 of the
RP3 message type are equal in every type the builder writes (0x00, 0x02, 0x0E
and the empty 0x1F), so synthesis merges ``next_message[134]`` into
``next_message[138]``. It is now listed under ``[[retimed]]`` with that reason
(commit cf267df). A new ``signoff run --only rtl`` on the same final netlist
(``build/signoff/rtl_release``, 18 minutes) then passed every item.

Cause and fix of the routing failure
------------------------------------

The routing check's lines were::

    fail rules/Min_Area/Metal2: 8767 in .../routing/violations.txt
    fail rules/Min_Area/Metal3: 668 ...
    fail rules/Min_Area/Metal4: 42 ...
    fail rules/Metal_Spacing/Metal2: 11 ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The closure version of the ECO stage wrote its database at its very end, after
the extraction that gives its after-figures, and that extraction drops the
router's patches from the wires in memory. The first run's ECO wrote before
extracting. The stage now writes the database ahead of the extraction and
keeps it only if nothing got worse, and with nothing to repair it copies the
routed file (commit a2a89e1). The open item under ``bonobo_iwf:routing`` for
the bond pads' top layer covered the whole check, so the verdict line shows
the check as open rather than failed. That row now names the ``top_layer``
item alone.

The fixed stage, run alone on the same routed database into
``build/rel2``, made the same repair (62 cells; before +0.306 / -0.036 ns,
after +0.330 / +0.088 ns, no violator) and the same three antenna rounds.
``signoff run --only routing,antenna,slack,electrical,placement`` on its GDS
(``build/signoff/rel2``) gave: routing 5 of 6 items, with only the
``top_layer`` tool row left, so no minimum-area or spacing violation; antenna
the same one net; slack and electrical pass with the same worst figures
(+0.004 ns setup, +0.083 ns hold). DRC and the whole run were not repeated on
it.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.py``
     - all limits met. Over flops, latches and SRAMs: core 2.985 / 0.533 ns
       at slow, 1.892 / 0.361 ns at typical, 1.270 / 0.253 ns at fast; line
       trees 1.46 to 1.72 ns and 0.12 to 0.20 ns at slow, 0.59 to 0.82 ns at
       fast. Core gate pins arrive 1.987 to 2.659 ns at slow.
   * - ``scripts/cw_read_slack.tcl``
     - control-word buffer read at slow: +8.612 ns over 8 endpoints
   * - ``scripts/hold_share.py``
     - pass, 3,143 cells, 4.32% of 1,187,619 um2: in-domain repair 0.15%,
       SRAM inputs 0.68%, scan D pins in shift 0.19%, paths between domains
       that shift times 3.10%, transmit delay chains 0.12%, ECO 0.08%
   * - ``scripts/current_density.py``
     - pass, highest use Metal1 28.1%
   * - ``scripts/signal_layers.py``
     - pass, 56,210 of 56,263 signal nets routed on Metal1 to Metal5; fails
       when Metal5 is taken away
   * - ``scripts/list_lockups.py``
     - 16 latches, 2 mismatches at first: repair had put a wire buffer on the
       long hop from a lockup beside its launch flop to its capturing flop.
       The script now follows plain buffers (commit e0dc9c1) and finds 0.
   * - ``scripts/scan_shift_sim.py``
     - pass, 8 of 8 chains, 10,975 flops, 2,824 shift cycles
   * - ``scripts/check_floorplan.py``
     - pass; die 2,409 um, 52.7% at the floorplan against 53% +- 2

Not checked or left open
------------------------

- One antenna net: ``u_core.u_rp3_rx_framer.pad_data[6]`` at the D pin of
  ``message[6]``, Metal2 cumulative ratio 299 against 200. Each of the ECO's
  antenna rounds added a diode and the ratio stayed. A stage that routed the
  net again from new guides, with the SRAM and pad pin nets whose off-grid
  wires a new session cannot read back (DRT-1010), stopped on a router
  connectivity error (DRT-0206) and was dropped.
- The ECO reports of this build (``10_eco.txt``, ``10_eco_after.txt``) were
  lost when a later ``make`` in the same folder started the changed ECO stage
  again and was stopped; the lines above come from the stage's log as read
  during the run.
- The project's own checks ran alone on the final database after the
  ``make signoff`` process was stopped for that reason; the commands are the
  Makefile's.
