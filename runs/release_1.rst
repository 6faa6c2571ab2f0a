First release run
=================

Verdict: ``SIGNOFF FAIL bonobo_iwf (not signed off)``, with one check failed:
slack, on 46 clock-gating checks at slow in the functional mode; and DRC,
whose deck ``extra0`` had not finished after sign-off's 180-minute time-out.
The full line: ``SIGNOFF FAIL bonobo_iwf (not signed off): 26 passed; failed:
drc, slack; open: routing``.

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on an empty build folder,
from a clean checkout of commit 0e1354f, run once from synthesis to sign-off
without a stop. The stages took 35 s for synthesis, 4 minutes for global
placement, 3 for the tree, 4 for global routing, 62 for detailed routing with
its antenna rounds, 63 for the ECO and 11 for the GDS
(``build/flow/reports/stage_times.txt``); sign-off took about 200 minutes, most of it in the DRC decks.

Flow figures
------------

At global route the flow read core setup +0.062 ns at slow and hold +0.065 ns
at fast, the clock-gating checks +0.161 / +0.107 ns with none below zero, and
no overflow. Detailed routing took its antenna rounds from 50 nets to 2 and
to 0. On the extracted routes the ECO stage found::

    before the repair: setup 0.200 ns (TNS 0.000), hold 0.032 ns (TNS 0.000), 0 slew, 0 capacitance and 5 fanout violators
    after the repair: setup 0.193 ns (TNS 0.000), hold 0.031 ns (TNS 0.000), 0 slew, 0 capacitance and 0 fanout violators

with 8 buffers on 6 nets, then two antenna rounds (31 nets to 0) and one
fanout round, in which 2 cells split the two nets that the diodes had taken
past the fanout limit; no antenna buffer was needed. The fill brought Metal2
from 17.5% to 37.6% globally, and every 800 um window of every layer passed
``scripts/density_map.py`` (lowest Metal2 window 33.51%).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, parasitics,
       corners, exceptions, constrained, clocks, sdc, grid, macros
     - pass (31,304 cells against the lock's 64,000)
   * - bench, coverage, gatesim, mutants, equiv, rtl
     - pass (19 of 19; 24 of 24 gate-level items; 3 of 3 mutant items; 6 of
       6; 7 of 7)
   * - electrical
     - pass, 19 of 19 items, every SRAM pin included
   * - antenna
     - pass, 1 of 1 item (the receive capture flops at their pads and the
       ECO's antenna rounds left no net over the limit)
   * - power, IR, LVS
     - pass (IR drop 0.27% on VDD, 0.23% on VSS; 82.6 mW)
   * - routing
     - open, 5 of 6 items: only the ``top_layer`` tool row
   * - slack
     - fail, 38 of 39 items::

           fail setup/func/slow_1p08V_125C: -0.27191 ns (at least 0), u_core.u_reg_file.carrier_enable_q[4]$_DFF_PN1_/Q to enable_gate_154/GATE; 46 of 24128 endpoints miss, by 4.931 ns in all

       Hold passes in both modes at every corner.
   * - drc
     - error, 2 of 3 items: ``klayout had not finished after 180 minutes`` on
       deck ``extra0``; the finished decks marked only Pad.fR inside the
       bond-pad and pad cells and NW.b1, as in earlier runs

Cause of the setup failure
--------------------------

The ECO stage judged the routed database at +0.200 ns (clock-gating checks
+0.220 ns) and left setup alone, while sign-off found -0.272 ns on the same
routes. Both read the same extraction: the ECO's SPEF and sign-off's slow SPEF
carry the same net capacitances (554.96 pF in all, 0.1144 pF on the net of
``_30993_/Y``). Sign-off's slow SPEF differs in one line, ``*C_UNIT 1.12 PF``,
and its fast SPEF in ``*C_UNIT 0.88 PF``: slow is read with 12% more
capacitance and fast with 12% less. The ECO read its nominal SPEF into both
corners. The failing path runs from ``carrier_enable_q[4]`` through an
``sg13g2_inv_1`` driving 135 fF (slew 0.85 ns) and an ``sg13g2_nand3_1`` at
1.14 ns of slew to the enable of ``enable_gate_154``, a gate whose clock comes
through a carrier gate and so arrives 0.48 ns before the launch flop's clock.
The weak cells on long wires make the path's delay grow faster than the 12%
of capacitance, and the gap came to 0.47 ns. The release build before this one
had shown the same gap, +0.330 ns at the ECO against +0.004 ns at sign-off,
which left too little margin to see it as a cause. A standalone timer session
on the final database with sign-off's slow SPEF gives the same -0.27 ns, and
on the routed database with the ECO's nominal SPEF gives +0.22 ns, which is
how the cause was found.

Fix, and its trial
------------------

The ECO stage now writes its extraction twice more with the capacitance unit
that sign-off uses, 1.12 pF at slow and 0.88 pF at fast, and reads each into its
corner, so that it judges and repairs on sign-off's figures (``flow/eco.tcl``,
the commit after this record's run). It stops with an error if the SPEF has no nominal
``*C_UNIT`` line to scale. It was tried outside the flow on the release
build's routed database (``build/eco_trial``, 8 threads)::

    before the repair: setup -0.246 ns (TNS -4.368), hold 0.012 ns (TNS 0.000), 0 slew, 0 capacitance and 5 fanout violators
    after the repair: setup -0.047 ns (TNS -0.093), hold 0.018 ns (TNS 0.000), 0 slew, 0 capacitance and 0 fanout violators
    worst max slack of the clock-gating checks at slow: -0.047 ns, 2 of 1966 below zero

Its before-figure now agrees with sign-off's reading of the same paths (the
release ECO's own small changes moved the worst to -0.272 ns). The setup repair
found 78 failing endpoints, resized two cells and swapped pins on one, and
could not buffer the ``sg13g2_nand3_1`` driver ``_32336_`` (RSZ-0075,
makeBufferedNet failed); it estimated +0.069 ns at ``enable_gate_168_leaf1``,
and once routed the two worst gating checks came to -0.047 ns. So the fix
removes 44 of the 46 failing checks and 98% of the total, but does not close
setup alone. What is left points at the path itself: an ``sg13g2_inv_1`` and an
``sg13g2_nand3_1`` driving long wires from the register file to the gate
enables, which the repair should size before routing rather than after. The
next attempt judges global routing on the same 1.12 capacitance scale, so that
repair there sees these paths as sign-off does, and keeps the ECO change.
Neither the trial's GDS nor a sign-off run on it was made.

Own checks on the final database
--------------------------------

Run with the Makefile's own targets on the final database while the
DRC deck ran (``make -o gds ...``); the log is ``build/runlogs/own_checks.log``.

- ``scripts/clock_report.py``: all limits met at every corner; fast: core
  1.171 / 0.224 ns; transmit hold +0.216 ns (RP3) and +0.332 ns (CPRI).
- ``scripts/cw_read_slack.tcl``: +8.75 ns at slow.
- ``scripts/hold_share.py``: pass, 3,073 cells, 4.20% of 1,194,850 um2.
- ``scripts/current_density.py``: pass, highest use 26.5% (Metal1).
- ``scripts/signal_layers.py``: pass, 56,584 of 56,638 signal nets on Metal1
  to Metal5; fails when Metal5 is taken away.
- ``scripts/list_lockups.py``: 16 latches, 0 mismatches.
- ``scripts/check_floorplan.py``: pass, 52.7% at the floorplan.
- ``scripts/scan_shift_sim.py``: pass, 8 of 8 chains, 10,975 flops.

``make handoff`` was not run on this database.

Not checked or left open
------------------------

- The setup failure above. The fix is committed and tried on the release
  build's routed database; the whole run has not been repeated on it.
- The top-layer item of the routing check, a tool row: it counts the bond
  pads' own pins on TopMetal2. ``scripts/signal_layers.py`` stands in.
- ``+test=realign_back_ul`` fails (design review V8), a listed miss outside the
  sign-off bench.
