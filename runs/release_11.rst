Release 1.4 run on 7885703: the level rebuilt from the mended RTL
=================================================================

The nine defects of release 1.3 are mended in the RTL (the release 1.3 RTL,
that is release 1.2's with the patches in ``eco/``, is now ``rtl/``), and the
level was laid out again from synthesis with the release flow, constraints
and limits. ``make gds BUILD=build/flow`` ran on 42213eb, whose RTL, flow and
constraints 7885703 keeps, and ``make signoff BUILD=build/flow
SIGNOFF_THREADS=8`` followed on 7885703 in the same folder, with the stand-in
beside the whole run and the own checks after it. The bench then changed
(01b1cd7 and its merge): the new cases continue the twelve existing runs, and
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` ran again on
the same database with that bench.

Verdict of the whole run, with ``--record``::

    SIGNOFF FAIL bonobo_iwf (not signed off): 26 passed; failed: design, mutants;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

Both failures are of the bench at 7885703, which still ran the new cases as
six runs of their own:

- ``design``: ``fail bench/runs: 18 runs (at most 12)``.
- ``mutants``: ``fail all: 80 % (at least 85), 24 of 30 caught``.

With the bench that folds the new cases into the twelve runs, on the same
database::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      3 of 3 items passed
    PASS  gatesim      24 of 24 items passed

That is 26 of 30 mutants (the bar is 26) and 17 of 20 in control logic,
99.79% of lines and 99.30% of branches. Routing is open on its ``top_layer``
tool row alone, as in every release. The ``rtl`` check passed inside the whole
run, 7 of 7 items in 5,162 s with ``equiv`` beside it, and its stand-in passed
alone (3,745 s). Its two tool rows stay: the same check failed in the whole
runs on 1f363b3 and 61f26e6 (``runs/release_9.rst``, ``runs/release_10.rst``).
No single whole run has been made on the final bench, so the release is not
signed off.

The flow took 51 minutes to the GDS (synthesis 17 s, global placement 102 s,
placement 31 s, the tree 108 s, global routing 183 s, detailed routing 1,174 s
and the ECO stage 1,230 s on 12 threads, the GDS 213 s), and the sign-off with
its own checks 92 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (this run)
     - Release 1.2 database (``runs/release_10.rst``)
   * - cells, synthesis, counted by ``size``
     - 42,061 (31,472 logic)
     - 41,860 (31,355 logic)
   * - registers
     - 11,142
     - 11,007
   * - utilization at the floorplan
     - 53.3%
     - 52.8%
   * - setup at slow, func
     - +0.025 ns
     - +0.386 ns
   * - hold at fast, both modes
     - +0.066 ns
     - +0.033 ns
   * - transmit output hold at fast
     - +0.151 ns (``rp3_tx_data[7]``)
     - +0.161 ns
   * - hold cells (``scripts/hold_share.py``)
     - 5.03%
     - 3.70%
   * - control-word buffer read at slow
     - +8.68 ns
     - +8.794 ns
   * - ``core_clk`` tree at slow
     - 2.534 / 0.559 ns
     - 2.546 / 0.559 ns
   * - receive trees at fast (rp3, cpri)
     - 0.758 / 0.597 ns
     - 0.796 / 0.732 ns
   * - static IR drop, VDD / VSS
     - 0.291% / 0.237%
     - 0.36% / 0.25%
   * - power on the workload at typical
     - 84.04 mW
     - 83.07 mW
   * - scan shift
     - 8 of 8 chains, 11,142 flops, 16 lockups
     - 8 of 8 chains, 11,007 flops, 16 lockups
   * - spares' reach
     - 784 cells, farthest row 241 um
     - 784 cells, farthest row 245 um

Setup at slow fell from +0.386 to +0.025 ns. The ECO stage read +0.097 ns of
setup and -0.081 ns of hold before its repair and +0.025 / +0.066 ns after it.
The worst setup path after the repair runs from the RP3 receive FIFO's read
index into ``rp3_msg_parser.word_group`` at slow. The hold cells
rose from 3.70% to 5.03% of cell area, within the 8% target.

Own checks
----------

Every own check passed on the final database, and every bad case failed as it
must: ``scripts/clock_report.py`` (all limits met), ``scripts/cw_read_slack.tcl``
(+8.68 ns), ``scripts/hold_share.py`` (5.03%), ``scripts/current_density.py``,
``scripts/signal_layers.py``, ``scripts/list_lockups.py`` (16 latches, 0
mismatches), ``scripts/scan_shift_sim.py`` (2,876 shift cycles) and
``scripts/check_floorplan.py``.

The unpacker and the sweep
--------------------------

The first layout of the mended RTL (8254d5c) reached its ECO stage with setup
+0.160 ns and hold +0.068 ns, but the merged bench then stopped on
``sample_fifo: staging queue overflow`` in ``enable_pauses`` and
``ul_backlog``. The uplink unpacker took a waiting frame in every cycle
without a read, while the new uplink sweep added four zero writes per slot, so
the level of a staging queue never fell between a read and the sweep after
it. Its sign-off was stopped. On 42213eb the unpacker waits while any uplink
sample FIFO is read or swept in this cycle or the next, and while any enabled
staging queue holds more than two writes, so four zero writes always fit. At
``LINE_FIFO_DEPTH`` 16 and ``UL_OFFSET`` 8 that drain is too slow for the
newest frames of a 16 BF pause: ``tests/ul_backlog`` loses the four samples of
one slot::

    CHECK FAILED at 1526051.5 ns [line_errors]: RP3 transmit group 256 slot 9 sample 0
      (position 5128, carrier 1): 00000000, expected 294af24e

The same case failed with the unpacker pausing only for reads and sweeps, so
the drain rule is not the whole cause. It is listed as ``ul_backlog_depth16``,
and ``make known-misses`` in CI requires that exact failure.

Hand-off
--------

``make handoff BUILD=build/flow`` on cf82497 built every view from the final
database and the run's parasitics into ``build/flow/handoff/``, with a
manifest that begins ``Bonobo-IWF hand-off views, built from commit
cf82497``, and its view check passed (``handoff: every view is in
build/flow/handoff``). A first attempt on a tree with uncommitted edits
stopped, as it must, with ``handoff: built from a tree with changed inputs``.
