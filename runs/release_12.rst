Release 1.4 run on 1824f97: the level rebuilt with the uplink unpacker on the free clock
=======================================================================================

The run on 7885703 (``runs/release_11.rst``) left one case of the nine
release 1.3 defects open: at ``LINE_FIFO_DEPTH`` 16 and ``UL_OFFSET`` 8 the
samples of one slot after a 16 BF uplink pause were lost
(``tests/ul_backlog``). A trace of that case in the ``line_errors`` run showed
the cause. ``UL_ENABLE`` stopped the unpacker's clock, so sixteen frames
waited in the uplink crossing FIFO. Ten core cycles after the return, slot 9
of group 256 read positions 5128 to 5131 (carrier 1). Their frames were the
tenth to thirteenth in the queue, and each was popped 13 cycles after its
read. The
FIFO gives one frame a cycle, so no drain rate could have met those reads.

On bb9e59a the unpacker, the crossing FIFO's read and the sample FIFO writes
run on the free core clock whatever ``UL_ENABLE`` is. The gated uplink path
clock keeps only the message builder. The level was laid out again from
synthesis with the release flow, constraints and limits (``make gds
BUILD=build/flow`` on bb9e59a). ``make signoff BUILD=build/flow
SIGNOFF_THREADS=8`` followed on 1824f97, which changes only documents, in the
same folder. It ran the whole run with ``--record``, the ``rtl`` stand-in
beside it, and then the own checks.

Verdict of the whole run::

    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Routing is open on its ``top_layer`` tool row alone, as in every release: the
item counts the 51 bond-pad pins on TopMetal2, and ``scripts/signal_layers.py``
finds no signal wire above Metal5. Every other check passed, among them
``design`` (14 of 14), ``bench`` (19 of 19), ``coverage`` (99.79% of lines,
99.30% of branches), ``mutants`` (26 of 30 with the same four survivors as on
7885703, and 17 of 20 in control logic), ``gatesim`` (24 of 24) and ``rtl``
(7 of 7 in 5,358 s, with ``equiv`` beside it). The ``rtl`` stand-in passed
alone in 3,772 s. The ``rtl`` tool rows stay, since the check failed in the
whole runs on 1f363b3 and 61f26e6.

The flow took 51 minutes to the GDS: synthesis 16 s, global placement 94 s,
placement 31 s, the tree 101 s, global routing 124 s, detailed routing 1,115 s
and the ECO stage 1,389 s on 12 threads, and the GDS 227 s. The sign-off and
the own checks took 95 minutes.

Before this run, on the RTL and bench of bb9e59a: ``signoff run --only
lock,design,bench,coverage,mutants`` passed, ``make test-units`` passed with
``tests/ul_backlog``, and a probe of ``line_errors`` with fourteen uplink
pauses of 9 to 27 BF lost no sample at depth 6 or 16. The same test failed on
4a31190 with the four samples of that slot. ``.ci/run`` passed on a clean
clone of 1824f97 with an empty HOME in 678 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (1824f97)
     - Run on 7885703
   * - cells, synthesis, counted by ``size``
     - 42,306 (31,718 logic)
     - 42,061 (31,472 logic)
   * - registers
     - 11,142
     - 11,142
   * - utilization at the floorplan
     - 53.2%
     - 53.3%
   * - setup at slow, func
     - +0.230 ns
     - +0.025 ns
   * - setup at typical and fast, shift at slow
     - +2.840, +3.367 ns, shift +2.132 ns
     - +2.761, +3.391 ns, shift +1.645 ns
   * - hold at slow, typical, fast (both modes)
     - +0.126, +0.074, +0.051 ns
     - +0.194, +0.119, +0.066 ns
   * - transmit output hold at fast (``scripts/clock_report.py``)
     - +0.147 ns (``rp3_tx_k``), CPRI +0.240 ns
     - +0.151 ns (``rp3_tx_data[7]``)
   * - hold cells (``scripts/hold_share.py``)
     - 4.19%
     - 5.03%
   * - control-word buffer read at slow
     - +8.96 ns
     - +8.68 ns
   * - ``core_clk`` tree at slow, insertion / skew
     - 2.435 / 0.461 ns
     - 2.534 / 0.559 ns
   * - receive trees at fast (rp3, cpri), insertion
     - 0.724 / 0.573 ns
     - 0.758 / 0.597 ns
   * - static IR drop, VDD / VSS
     - 0.295% / 0.237%
     - 0.291% / 0.237%
   * - power on the workload at typical
     - 84.65 mW
     - 84.04 mW
   * - scan shift
     - 8 of 8 chains, 11,142 flops, 16 lockups
     - 8 of 8 chains, 11,142 flops, 16 lockups
   * - spares' reach
     - 784 cells, farthest row 241 um
     - 784 cells, farthest row 241 um

The ECO stage read +0.222 ns of setup and -0.074 ns of hold before its repair
and +0.230 / +0.051 ns after it, with 10 hold buffers. The worst setup path at
slow now runs from the uplink crossing FIFO's read index into the unpacker's
write data, which the free clock now times. The worst hold path at fast is
an uplink sample FIFO's SRAM data input.

The transmit output hold at fast is +0.147 ns on ``rp3_tx_k``, 3 ps under the
0.15 ns that the specification plans (TX output hold). Sign-off's bar, the
-1.0 ns budget, passes on every transmit pin. The item is listed as
``tx_output_hold`` in ``signoff/pending``.

Own checks
----------

Every own check passed on the final database, and every bad case failed as it
must: ``scripts/clock_report.py`` (all limits met), ``scripts/cw_read_slack.tcl``
(+8.96 ns), ``scripts/hold_share.py`` (4.19%), ``scripts/current_density.py``,
``scripts/signal_layers.py``, ``scripts/list_lockups.py`` (16 latches, 0
mismatches), ``scripts/scan_shift_sim.py`` (2,870 shift cycles) and
``scripts/check_floorplan.py``.

Hand-off
--------

``make handoff BUILD=build/flow`` on 56b9fcb, the commit that records this
run, built every view from the final database and the run's parasitics into
``build/flow/handoff/`` in 172 s, and its view check passed (``handoff: every
view is in build/flow/handoff``). The pad map (``doc/pad_map.rst``) was
written again from the final DEF; only the commit it names changed.
