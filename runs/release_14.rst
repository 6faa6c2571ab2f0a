Release 1.6 run on 916ca5b: the level rebuilt with six delay cells on each RP3 transmit pin
==========================================================================================

The RP3 transmit output hold at fast had sat at the 0.15 ns that the
specification plans (TX output hold): +0.161 ns in release 1.2, +0.147 ns in
release 1.4 and 0.149977 ns in release 1.5. On 5586ede each RP3 data and K pin
takes a sixth ``sg13g2_dlygate4sd3_1`` in its ``output_delay`` chain, the
remedy that design review S12 names; the CPRI pins keep five. The level was
laid out again from synthesis with the release flow, constraints and limits
(``make gds BUILD=build/flow``), and ``make signoff BUILD=build/flow
SIGNOFF_THREADS=8`` followed in the same folder on 916ca5b, which changes only
documents: the whole run with ``--record``, the ``rtl`` stand-in beside it, and
then the own checks.

The first layout of 5586ede stopped in the ECO stage. On the routes, hold in
shift read -0.042 ns on 19 paths from the RP3 receive crossing FIFO's storage
into the message parser (release 1.5: -0.008 ns at ``u_cpri_sync``), which
the tree's shift repair had judged on placement estimates only. The 47 delay
cells that the ECO stage put there left one Metal2 edge of the global grid over
its capacity, and the incremental global route stopped (GRT-0116). A second
trial on 913761c let the incremental route accept that edge: the detailed
route ended with no violation, but the antenna round's detailed route refused
the congested guides (DRT-0352) after 1,150 s. On 4652496 that allowance is
gone, and global routing repairs hold on the paths between domains that shift
times, with ``flow/crossing_hold.tcl`` shared with the ECO stage: it found 54
endpoints, the worst at -0.058 ns, and its cells were routed with the rest.
The ECO stage then found nothing to repair.

Verdict of the whole run::

    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Routing is open on its ``top_layer`` tool row alone, as in every release: the
item counts the 51 bond-pad pins on TopMetal2, and ``scripts/signal_layers.py``
finds no signal wire above Metal5. Every other check passed, among them
``design`` (14 of 14), ``bench`` (19 of 19), ``coverage`` (99.79% of lines,
99.30% of branches), ``mutants`` (26 of 30 and 16 of 20, the same eight
survivors as in release 1.5), ``gatesim`` (24 of 24) and ``rtl`` (7 of 7 in
6,764 s, with ``equiv`` beside it). The ``rtl`` stand-in passed alone in
3,784 s.

The flow took 34 minutes to the GDS: synthesis 25 s, global placement 147 s,
placement 43 s and the tree 148 s on 5586ede, then global routing 168 s,
detailed routing 1,119 s on 12 threads, the ECO stage 66 s and the GDS 302 s on
4652496. Global routing had no overflow, and setup at slow read +0.013 ns
and hold at fast +0.086 ns there. The sign-off and the own checks took 126
minutes.

Before this run, on 913761c, ``signoff run --only
lock,design,bench,mutants,coverage`` passed (26 of 30, 16 of 20) with the
bench that expects the record of a control message kept through a short
``DL_ENABLE`` pause. Beside the sign-off, CI on a clean clone of 916ca5b
with an empty HOME passed in 1,223 s, and after it on 20cd4ec, the commit that
records this run, in 1,407 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (916ca5b)
     - Release 1.5 run (ce642fa)
   * - cells, synthesis, counted by ``size``
     - 41,945 (31,405 logic)
     - 42,057 (31,526 logic)
   * - registers
     - 11,085
     - 11,085
   * - utilization at the floorplan
     - 53.0%
     - 53.1%
   * - setup at slow, func
     - +0.277 ns
     - +0.264 ns
   * - setup at typical and fast, shift at slow
     - +2.867, +3.391 ns, shift +2.453 ns
     - +2.848, +3.343 ns, shift +2.325 ns
   * - hold at slow, typical, fast (both modes)
     - +0.167, +0.096, +0.057 ns
     - +0.211, +0.110, +0.048 ns
   * - transmit output hold at fast (``scripts/clock_report.py``)
     - +0.381 ns (``rp3_tx_data[4]``), CPRI +0.253 ns
     - +0.150 ns (``rp3_tx_data[7]``, 0.149977 ns), CPRI +0.266 ns
   * - transmit setup at slow (``scripts/clock_report.py``)
     - +1.061 ns (``rp3_tx_data[0]``), CPRI +2.815 ns
     - not recorded
   * - hold cells (``scripts/hold_share.py``)
     - 4.17%
     - 3.83%
   * - control-word buffer read at slow
     - +8.62 ns
     - +8.86 ns
   * - ``core_clk`` tree at slow, insertion / skew
     - 2.411 / 0.441 ns
     - 2.560 / 0.494 ns
   * - receive trees at fast (rp3, cpri), insertion
     - 0.743 / 0.644 ns
     - 0.738 / 0.728 ns
   * - static IR drop, VDD / VSS
     - 0.290% / 0.227%
     - 0.280% / 0.224%
   * - power on the workload at typical
     - 83.84 mW
     - 83.87 mW
   * - scan shift
     - 8 of 8 chains, 11,085 flops, 16 lockups
     - 8 of 8 chains, 11,085 flops, 16 lockups
   * - spares' reach
     - 784 cells, farthest row 242 um
     - 784 cells, farthest row 246 um

The worst hold in shift at fast, +0.057 ns, is on the path from
``u_rp3_rx_fifo.storage[3][45]`` to the parser's ``word_message[45]``, among
the paths that global routing now repairs.

The transmit output hold at fast is +0.381 ns on ``rp3_tx_data[4]``, against
the 0.15 ns that the specification plans (TX output hold): the sixth cell took
0.315 ns on ``rp3_tx_data[7]``, where it drives the pad. The CPRI pins read
+0.253 ns. The item ``tx_output_hold`` leaves ``signoff/pending``.

Own checks
----------

Every own check passed on the final database, and every bad case failed as it
must: ``scripts/clock_report.py`` (all limits met), ``scripts/cw_read_slack.tcl``
(+8.62 ns), ``scripts/hold_share.py`` (4.17%, six chain cells on each RP3 pin
and five on each CPRI pin), ``scripts/current_density.py``,
``scripts/signal_layers.py``, ``scripts/list_lockups.py`` (16 latches, 0
mismatches), ``scripts/scan_shift_sim.py`` (2,854 shift cycles) and
``scripts/check_floorplan.py``.

Hand-off
--------

``make handoff BUILD=build/flow`` on 7041803, which changes only documents
after 916ca5b, built every view from the final database and the run's
parasitics into ``build/flow/handoff/``, and its view check passed
(``handoff: every view is in build/flow/handoff``). The pad map
(``doc/pad_map.rst``) was written again from the final DEF; only the commit it
names changed.
