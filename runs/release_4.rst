Second release 1.1 run: receive placement boxes
===============================================

``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on a clean clone of
commit bb38f05 with an empty build folder. It stopped in the ECO stage, so
there is no sign-off verdict, and release 1.1 stays commit 78b8df5
(``runs/release_3.rst``). Commit 88eab61 takes the change out again.

Why it was run
--------------

The release 1.1 run missed three limits of the clock report on the receive
trees (0.868 and 0.855 ns at fast against 0.85, skew 0.513 ns at slow against
0.5), at receive FIFO storage flops that the placer had put 750 to 1,180 um
from their clock pads. bb38f05 sets the receive framer and FIFO write-side
flops (1,161 for RP3, 1,053 for CPRI) out on a grid in a box 380 um deep and
about 700 um long beside each receive clock pad, held there during global
placement, with the synchronizer first-stage nets kept from buffering in that
pass. It is the second fix tried; the first, mapping the same flops into such
boxes after global placement, took core setup at placement to -6.475 ns
(``runs/release_3.rst``). A box 600 um deep made the placer diverge
(GPL-0305).

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (78b8df5)
     - This run (bb38f05)
   * - placement, core setup at slow
     - +0.175 ns
     - +0.541 ns
   * - receive FIFO storage, farthest from the RP3 receive clock pad
     - 1,180 um east, 940 um north
     - 560 um east, 380 um south
   * - clock tree, core setup at slow
     - -0.063 ns
     - -0.668 ns
   * - global route, core setup at slow; gating checks
     - -0.012 ns; -0.012 ns on 3
     - -0.098 ns; -0.073 ns on 13 of 1,939
   * - receive trees on the global-route estimates (a trial of the same
       commit), insertion at fast and skew at slow
     - 1.353 / 1.238 ns, 0.730 / 0.708 ns
     - 0.624 / 0.617 ns, 0.198 / 0.170 ns
   * - detailed routing
     - 19 minutes, antenna rounds of 54, 2, 0 nets
     - 60 minutes, antenna rounds of 145, 14, 1 nets
   * - routed database on sign-off's extraction (ECO stage's reading)
     - setup +0.300, hold +0.038, shift hold +0.030 ns
     - setup -0.769 ns (TNS -11.5), hold -0.032 ns, shift hold -0.158 ns,
       4 slew violators

The receive trees came well inside their limits, but the read side of each
receive FIFO now reaches across the core: the worst setup path ends at
``u_rp3_msg_parser.word_message[121]``, and the ECO's buffering of
``u_cpri_rx_fifo.rd_index_q[0]`` failed (RSZ-0075). The ECO stage added,
resized or moved 145 cells (among them 89 buffers for slew, capacitance and
fanout, 44 cells resized for setup to +0.057 ns on its estimate, and 11 hold
cells), and its
incremental global route then stopped::

    eco: 145 cells added, resized or moved
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    eco: failed with exit code 1 after 577 s, see build/flow/logs/eco.log

What follows
------------

Keeping the write side beside the pads moves the long wires onto the FIFO read
paths in the core clock, which have 7.2 ns where the receive writes have 13 ns.
A fix along these lines would also need the read multiplexer beside the
storage and its output registered there, which is an RTL change and outside
this release. The receive-tree misses stay open in ``signoff/pending`` after
two attempts.
