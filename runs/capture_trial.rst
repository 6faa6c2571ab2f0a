Capture flops at the pads, and two ECO faults
=============================================

The release build of ``runs/signoff_release.rst`` left one antenna net,
``u_core.u_rp3_rx_framer.pad_data[6]``, and the hold report showed why its
wire was long: global placement had pulled the receive capture flops towards
the framers, so that they stood 221 to 1,147 um from their pads (Manhattan,
from the pad cell's centre), while the specification puts them at the pads
(Pads and floorplan). A trial build in ``build/padflops`` ran the flow of
72f9e10 without the ``dl_frame_builder`` change of 5e7b1ba from global
placement to the ECO stage.

Capture flops fixed at their pads
---------------------------------

``flow/global_place.tcl`` now fixes each of the 18 receive capture flops in
the core's first rows, level with its pad and 10 um inside the core edge,
before global placement runs. Every one stands 158 to 163 um from its pad's
centre, which is the pad cell, the 50 um gap and the inset. Judged at global
route against the release build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (b9bc0da)
     - Trial
   * - Capture flop distance from its pad
     - 221 to 1,147 um
     - 158 to 163 um
   * - Core setup at slow / hold at fast
     - +0.056 / +0.085 ns
     - +0.061 / +0.079 ns
   * - Clock-gating checks, setup at slow / hold at fast
     - +0.085 / +0.176 ns
     - +0.064 / +0.103 ns
   * - Hold buffers (flow's count of ``hold*``)
     - 2,997 cells, 4.13%
     - 3,257 cells, 4.43%
   * - Delay cells between a receive pad and its capture flop
     - 20
     - 26
   * - Global route overflow, wire length
     - 0, 4.28 m
     - 0, 4.40 m

The receive inputs keep one or two delay cells each, because the line tree
reaches the capture flops about as late as the data does and the repair keeps
0.1 ns of margin. The other 254 new hold buffers come from a different global
placement and lie on the shift paths between domains.

Antenna: diodes that never join the wire
----------------------------------------

In the release build, each of the ECO's three antenna rounds put one more
diode on ``pad_data[6]``, and the Metal2 ratio at ``message[6]/D`` stayed at
299 against 200. The net ran 350 um on Metal2 up to the flop, and the router
reached both that run's far end and the diodes through Metal3 and Metal4, so
no diode joined the Metal2 piece, and only what joins a piece below the layer
counts. ``flow/eco.tcl`` now follows the diode rounds with up to two rounds
that put a ``sg13g2_buf_8`` beside each gate still over the limit, so the long
run ends on the buffer's input (0.73 um2 of gate against 0.23). In the trial
the diode rounds left one net (``sram_in_buf_33/A``, 23, 1, 1 nets over the
limit in rounds one to three), and the first buffer round cleared it::

    eco: antenna buffer round 1, 1 nets over the limit
    eco: sg13g2_buf_8 antenna_buffer_0 ahead of sram_in_buf_33/A
    eco: antenna buffer round 2, 0 nets over the limit

ECO hold repair against unrouted delay cells
--------------------------------------------

The same trial's ECO stopped, as it should, on a worse setup::

    before the repair: setup 0.064 ns (TNS 0.000), hold -0.022 ns (TNS -0.022), 0 slew, 0 capacitance and 6 fanout violators
    after the repair: setup -0.227 ns (TNS -0.227), hold 0.087 ns (TNS 0.000), 0 slew, 0 capacitance and 2 fanout violators
    Error: eco.tcl, 284 eco: the repair left setup setup_tns worse than the routed database, which stands; no database written

The stage wrote no database, so the repair was repeated on the routed one and
timed with the stage's own extraction after routing. The worst path, from
``u_core.u_rp3_rx_fifo.rd_index_q[0]`` to
``u_core.u_rp3_msg_parser.word_message[129]``, held five delay cells, four
of them new (``hold25761`` to ``hold25764``), although that endpoint's own
hold slack was +1.19 ns before the repair. Their nets had no parasitics while
the repair ran, so it saw the path fast, and routed they lost 0.29 ns. With
the 0.1 ns margin the repair took 59 endpoints, of which 4 were below 0.03 ns
and one below zero (-0.022 ns at an SRAM address pin). A second ECO with
``-setup_margin 0.3`` on the hold repair inserted the same 52 cells, so that
option does not guard this case and was dropped. The ECO's hold margin is now
0.03 ns, which takes the 4 endpoints only. The release build's whole run of
``runs/signoff_release.rst`` read hold within 5 ps of the ECO's own
extraction (+0.083 against +0.088 ns), so 0.03 ns still leaves margin at
sign-off. A stage that stops now prints its worst paths.

What was not checked
--------------------

The trial ran the RTL before the ``dl_frame_builder`` fix, and its ECO was
not repeated with the 0.03 ns margin. The release build is the first run of
the whole change.
