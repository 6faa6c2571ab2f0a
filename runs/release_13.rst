Release 1.5 run on ce642fa: the level rebuilt with every received uplink frame stored
=====================================================================================

Release 1.4 lost uplink data in two cases that release 1.3 did not. The message
builder kept a received basic frame only when its HFN led the hyperframe of
the reads (5 g / 64 of the scheduler's group) by 0 to 2, and until a relock g
belonged to the old timing, so after a jump of the received HFN or a
``CPRI_RX`` reset with the link back at another phase the frames of the new
timing went out as zero after the move. And the unpacker popped a frame from
the receive crossing FIFO only while no uplink sample FIFO was read or swept,
so a frame that entered before core edge 0 of a ``CPRI_RX`` reset could wait
past core edge 3, when the core side of the FIFO enters reset.

On 65a5731 the builder's filter is gone, and the unpacker pops each frame as
soon as the FIFO shows it and holds it in its write register until the
sample FIFOs are free. On ce642fa the global placement moves each
synchronizer's first stage beside its second: on 65a5731 the timing-driven
placer had put them 600 um apart and buffered the net between them, and the
scan stitch stopped. The level was laid out again from synthesis with the
release flow, constraints and limits (``make gds BUILD=build/flow`` on
ce642fa), and ``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` followed in
the same folder: the whole run with ``--record``, the ``rtl`` stand-in beside
it, and then the own checks.

Verdict of the whole run::

    SIGNOFF OPEN bonobo_iwf (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

Routing is open on its ``top_layer`` tool row alone, as in every release: the
item counts the 51 bond-pad pins on TopMetal2, and ``scripts/signal_layers.py``
finds no signal wire above Metal5. Every other check passed, among them
``design`` (14 of 14), ``bench`` (19 of 19), ``coverage`` (99.79% of lines,
99.30% of branches), ``mutants`` (26 of 30 with the same four survivors as in
release 1.4, and 16 of 20 in control logic, one more proved equivalent),
``gatesim`` (24 of 24) and ``rtl`` (7 of 7 in 6,417 s, with ``equiv``
beside it). The ``rtl`` stand-in passed alone in 3,776 s.

The flow took 53 minutes to the GDS: synthesis 23 s, global placement 104 s,
placement 33 s, the tree 100 s, global routing 151 s, detailed routing 1,435 s
and the ECO stage 1,075 s on 12 threads, and the GDS 258 s. Global routing
had no overflow, and setup at slow read +0.006 ns and hold at fast +0.059 ns
there. The global placement moved 82 synchronizer first stages, the farthest
from 1,038 um. The sign-off and the own checks took 115 minutes.

Before this run, on the RTL and bench of 65a5731: ``signoff run --only
lock,design,bench,mutants,coverage`` passed (26 of 30, 16 of 20), every bench
run passed at ``LINE_FIFO_DEPTH`` 6 and the three of ``tests/ul_backlog`` at
16. On the release 1.4 RTL (8c1e379) with the new bench, ``+test=offsets``
failed 41 checks (zero samples after the move that follows the HFN jump, from
position 4220 on) and ``+test=reset_rp3_tx`` 12 (position 1791 zero after the
reset just after the frame of W = 255 entered, and messages 4 to 11 zero after
the move that follows the link's return 124 BF later), at depth 6 and 16
alike, and ``tests/ul_sample_unpack`` failed 20 checks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (ce642fa)
     - Release 1.4 run (1824f97)
   * - cells, synthesis, counted by ``size``
     - 42,057 (31,526 logic)
     - 42,306 (31,718 logic)
   * - registers
     - 11,085
     - 11,142
   * - utilization at the floorplan
     - 53.1%
     - 53.2%
   * - setup at slow, func
     - +0.264 ns
     - +0.230 ns
   * - setup at typical and fast, shift at slow
     - +2.848, +3.343 ns, shift +2.325 ns
     - +2.840, +3.367 ns, shift +2.132 ns
   * - hold at slow, typical, fast (both modes)
     - +0.211, +0.110, +0.048 ns
     - +0.126, +0.074, +0.051 ns
   * - transmit output hold at fast (``scripts/clock_report.py``)
     - +0.150 ns (``rp3_tx_data[7]``, 0.149977 ns), CPRI +0.266 ns
     - +0.147 ns (``rp3_tx_k``), CPRI +0.240 ns
   * - hold cells (``scripts/hold_share.py``)
     - 3.83%
     - 4.19%
   * - control-word buffer read at slow
     - +8.86 ns
     - +8.96 ns
   * - ``core_clk`` tree at slow, insertion / skew
     - 2.560 / 0.494 ns
     - 2.435 / 0.461 ns
   * - receive trees at fast (rp3, cpri), insertion
     - 0.738 / 0.728 ns
     - 0.724 / 0.573 ns
   * - static IR drop, VDD / VSS
     - 0.280% / 0.224%
     - 0.295% / 0.237%
   * - power on the workload at typical
     - 83.87 mW
     - 84.65 mW
   * - scan shift
     - 8 of 8 chains, 11,085 flops, 16 lockups
     - 8 of 8 chains, 11,142 flops, 16 lockups
   * - spares' reach
     - 784 cells, farthest row 246 um
     - 784 cells, farthest row 241 um

The ECO stage read +0.029 ns of setup and +0.052 ns of hold (shift hold
-0.008 ns, at the first stage of ``u_cpri_sync``) before its repair and
+0.264 / +0.048 ns after it, with one cell resized and one hold buffer. The
worst setup path at slow before the repair ended at the unpacker's write
data.

The transmit output hold at fast is 0.149977 ns on ``rp3_tx_data[7]`` (four
decimals of ``scripts/clock_arrivals.tcl`` read 0.1500), 0.02 ps under the
0.15 ns that the specification plans (TX output hold). Sign-off's bar, the
-1.0 ns budget, passes on every transmit pin. The item stays listed as
``tx_output_hold`` in ``signoff/pending``.

Own checks
----------

Every own check passed on the final database, and every bad case failed as it
must: ``scripts/clock_report.py`` (all limits met), ``scripts/cw_read_slack.tcl``
(+8.86 ns), ``scripts/hold_share.py`` (3.83%), ``scripts/current_density.py``,
``scripts/signal_layers.py``, ``scripts/list_lockups.py`` (16 latches, 0
mismatches), ``scripts/scan_shift_sim.py`` (2,860 shift cycles) and
``scripts/check_floorplan.py``.

Hand-off
--------

``make handoff BUILD=build/flow`` on 5f4f994, the commit that records this
run, built every view from the final database and the run's parasitics into
``build/flow/handoff/`` in 228 s, and its view check passed (``handoff: every
view is in build/flow/handoff``). The pad map (``doc/pad_map.rst``) was
written again from the final DEF; only the commit it names changed.
