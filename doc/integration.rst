Bonobo-IWF integration
======================

Bonobo-IWF is a line converter die on IHP SG13G2. It takes an OBSAI RP3-01
link from a baseband, drives a CPRI option-1 link to a radio unit and carries
the radio's uplink back the other way. The die is one flat level,
``bonobo_iwf``, 2,409 um square inside a full ring of 65 pads. This page
gathers what its package and board must provide. The pins are specified in
*Bonobo-IWF interface* and the design in *Bonobo-IWF specification*.

Supplies and pads
-----------------

The core runs from VDD at a nominal 1.2 V and the pad ring from IOVDD at a
nominal 3.3 V, with the grounds VSS and IOVSS. The die is timed at the three
corners of the sign-off configuration: slow (``slow_1p08V_125C``, VDD 1.08 V,
IOVDD 3.0 V, 125 C), typical (``typ_1p20V_25C``, 1.20 V, 3.3 V, 25 C) and fast
(``fast_1p32V_m40C``, 1.32 V, 3.6 V, -40 C).

West, south and north each carry one core pair (VDD, VSS) and one IO pair
(IOVDD, IOVSS). The east side carries only a core pair, and its pad cells take
the IO rails from the ring. The die's static IR drop limit of 3% per rail
(36 mV at 1.2 V) counts from the pads' feed points, so the drop in package and
board comes on top of it. In the release 1.2 run (commit ed25e3f,
``runs/release_7.rst``) the drop was 0.363% on VDD and 0.248% on VSS, and
sign-off recorded 83.07 mW on the workload at typical, not split by supply.

Pad map
~~~~~~~

The generated table ``doc/pad_map.rst`` lists every pad with its side, order,
bond-pad position, net and pad cell, and names the build it was taken from.
``scripts/pad_map.py`` writes it from the final DEF together with the pad map
CSV of the hand-off. Every pad cell is 80 x 180 um with a 70 um bond pad
outside it. West and east count from the south end, south and north from the
west end.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals, in pad order
     - Supplies (order)
   * - West
     - 17
     - ``core_clk``, ``rp3_rx_k``, ``rp3_rx_data[3:0]``, ``rp3_rx_clk``,
       ``rp3_rx_data[7:4]``, ``test_mode``, ``scan_en``
     - IOVSS (2), VDD (13), VSS (14), IOVDD (17)
   * - South
     - 15
     - ``rp3_tx_data[3:0]``, ``rp3_tx_clk``, ``rp3_tx_fwd_clk``,
       ``rp3_tx_data[7:4]``, ``rp3_tx_k``
     - IOVDD (1), VSS (2), VDD (14), IOVSS (15)
   * - East
     - 18
     - ``rst_n``, ``irq``, ``cpri_rx_k``, ``cpri_rx_data[3:0]``,
       ``cpri_rx_clk``, ``cpri_rx_data[7:4]``, ``spi_sclk``, ``spi_cs_n``,
       ``spi_mosi``, ``spi_miso``
     - VSS (3), VDD (14)
   * - North
     - 15
     - ``cpri_tx_data[3:0]``, ``cpri_tx_clk``, ``cpri_tx_fwd_clk``,
       ``cpri_tx_data[7:4]``, ``cpri_tx_k``
     - IOVSS (1), VDD (2), VSS (14), IOVDD (15)

Inputs, the five clocks included, use ``sg13g2_IOPadIn``. The line outputs
and forwarded clocks use ``sg13g2_IOPadOut16mA``, and ``irq`` and ``spi_miso``
use ``sg13g2_IOPadOut4mA``. ``core_clk`` keeps the slot next to the southwest
corner from the previous part's pinout, so that boards carry over.

Clocks
------

All five clocks must come from one board clock cleaner, so that their
frequencies are locked in the exact ratio 9 : 5 : 5 : 4 : 4 (``core_clk``,
the RP3 pair, the CPRI pair). The throughput of one sample per carrier every
36 core cycles rests on that ratio. Their phases are unknown and may wander,
and no phase relation between any two of them is needed. Every pair is
asynchronous in the design, and data crosses only through synchronizers and
the line crossing FIFOs. A receive link whose phase moves by up to four core
cycles (28.9 ns) against the core is followed without a relock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 138.24 MHz
     - board clock cleaner
   * - ``rp3_rx_clk``
     - 76.8 MHz
     - forwarded by the RP3 SerDes with ``rp3_rx_data``
   * - ``cpri_rx_clk``
     - 61.44 MHz
     - recovered and forwarded by the CPRI SerDes with ``cpri_rx_data``
   * - ``rp3_tx_clk``
     - 76.8 MHz
     - reference from the cleaner, sent out again as ``rp3_tx_fwd_clk``
   * - ``cpri_tx_clk``
     - 61.44 MHz
     - reference from the cleaner, sent out again as ``cpri_tx_fwd_clk``

The receive clocks are the forwarded clocks of the line links, and the
transmit clocks are references that the die forwards with its own data. The
constraints time every clock at a 50% duty cycle (the default waveform in
``constraints/clocks.tcl``), with a setup uncertainty of 3% of its period and
a hold uncertainty of 50 ps. No duty-cycle tolerance is specified. In scan
shift all five clock pads are driven in phase at 20 MHz (see Scan test).

Resets
------

``rst_n`` is the chip reset, low active. It is asserted asynchronously in
every domain and released through a two-flop synchronizer in each, so each
domain leaves reset at its own second rising clock edge after ``rst_n``
rises. A domain whose clock is stopped stays in reset until that clock has
given two edges. While ``rst_n`` is low, the transmit data and K outputs,
``spi_miso`` and ``irq`` are low and the forwarded clocks keep running. After
release the sample FIFOs and control-word buffers clear in 256 core cycles,
both transmitters start their frames at once and both receivers search for
alignment. An SPI transaction may start at any time after ``rst_n`` rises, as
long as ``spi_sclk`` has no rising edge in the first 50 ns.

Each line domain also has a soft reset bit in ``SOFT_RESET`` (``0x03``): bit 0
``RP3_RX``, bit 1 ``CPRI_TX``, bit 2 ``CPRI_RX``, bit 3 ``RP3_TX``. A set bit
holds its domain in reset while the others run on. Bit 4 ``CORE`` holds the
core datapath and both sides of all four crossing FIFOs in reset, while the
configuration port and registers keep working (*Bonobo-IWF interface*, Resets).
``CW_POINTER`` and ``L1_TX_VERSION_STARTUP`` must be
written while the line domain that uses them is in soft reset.

A soft reset's latencies count core edges from edge 0, the first rising edge
of ``core_clk`` after the 24th rising edge of ``spi_sclk`` of the write. Edge
*R* is the line domain's own second rising edge after its bit clears, or after
``rst_n`` rises. The core side of the line domain's crossing FIFO enters reset
at core edge 3 and leaves it at the third core edge after *R* + 1. In silicon
a synchronizer that resolves late can add one edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - transmit domain enters reset, data and K low
     - core edge 2
   * - receive domain enters reset
     - its second or third clock edge after core edge 2, or core edge 10
       if its clock has stopped
   * - line domain leaves reset, first byte that a receiver takes
     - *R*, the byte launched at *R*
   * - byte 0 of the first RP3 transmit group
     - *R* + 1 of ``rp3_tx_clk``
   * - byte 0 (K28.5) of the first CPRI transmit hyperframe
     - *R* + 2 of ``cpri_tx_clk``

A receive domain in reset by itself ignores its bytes and keeps its crossing
FIFO empty. The timing of its direction runs on and sends the samples already
received, then zeros (``CPRI_RX`` also sends LOF and RAI), and samples resume
at their positions once the receiver is aligned again. A transmit domain in
reset by itself holds its data and K outputs low, restarts its frame at
release and is put back in place by the next mark (each hyperframe for CPRI,
within five groups for RP3). *Bonobo-IWF interface*, section Resets, gives
the full behaviour and the fate of data in flight.

Line interfaces
---------------

Each link carries 8 data bits and a K flag, single data rate on the rising
edge. The budgets hold at the die's pins, so package and board skew between a
clock and its data must fit inside them.

.. list-table::
   :header-rows: 1

   * - Link, clock at the pins
     - Budget (min, max)
     - Data changes after the rising clock edge
   * - RP3 receive, ``rp3_rx_clk``
     - input delay 1.0 ns, 5.2 ns
     - 1.0 to 5.2 ns
   * - CPRI receive, ``cpri_rx_clk``
     - input delay 1.0 ns, 6.5 ns
     - 1.0 to 6.5 ns
   * - RP3 transmit, ``rp3_tx_fwd_clk``
     - output delay -1.0 ns, 5.9 ns
     - 1.05 to 6.73 ns
   * - CPRI transmit, ``cpri_tx_fwd_clk``
     - output delay -1.0 ns, 7.3 ns
     - 1.05 to 8.49 ns

Receive. Each receive clock enters in the middle of its data pads on the same
pad cell as its data, so the pad delays cancel, and the capture flops are
planned at the pads. The line tree must stay under about 0.85 ns at fast for
the 1.0 ns minimum to hold. In the release 1.2 run (commit ed25e3f,
``runs/release_7.rst``, hold report ``runs/hold_report_release.txt``) no
capture flop stood more than 162 um from its pad, and the receive clocks
reached their capture flops in 0.581 to 0.618 ns at fast. The project's clock
report holds every sink of a line tree to the 0.85 ns, and both receive trees
met it, at 0.796 ns (``rp3_rx_clk``) and 0.732 ns (``cpri_rx_clk``). The
first release 1.1 run (commit 78b8df5, ``runs/release_3.rst``) missed it at
receive FIFO storage flops away from the pads, and a wider buffer spacing in
the tree met it (*Bonobo-IWF specification*, Clock trees). Every receive pin
met hold (table below).

The receive budgets already contain the SerDes total jitter, read as total
jitter peak to peak at a bit error rate of 1e-12, and the die adds no jitter
to its clock uncertainty. The board must therefore give its jitter in that
form and fit it, with its skew, inside the receive budgets. An RMS figure is
not comparable, because at 1e-12 a purely random jitter totals about 14
times its RMS value. A forwarded-clock link samples every edge afresh against
the clock that travelled beside it, so its jitter does not build up over a frame
("Gigabit Ethernet on Artix-7 without a vendor toolchain", section "The margin
law, and why 'jitter accumulates' is the wrong mechanism", and for the factor
its section on the dual-Dirac split).

Transmit. Each reference clock leaves again as its forwarded clock through a
short path, on the same 16 mA pad cell as its data. Every data and K output
passes a chain of delay cells, six on each RP3 pin and five on each CPRI pin,
that makes its path at least 1.7 ns longer than the clock path at fast, which
meets the -1.0 ns output hold with 10 pF on clock and data alike. In the
release 1.7 run the output hold at fast was +0.381 ns (RP3) and +0.253 ns
(CPRI), and transmit setup at slow +1.061 ns (RP3) and +2.818 ns (CPRI)
(``runs/release_15.rst``).

.. list-table:: Line pins in the release 1.2 run (commit ed25e3f), worst slack (ns)
   :header-rows: 1

   * - Pins, check
     - Slow
     - Typical
     - Fast
   * - receive, hold against the 1.0 ns minimum
     - +0.356
     - +0.582
     - +0.728
   * - RP3 transmit, output hold against -1.0 ns
     - +2.334
     - +0.902
     - +0.161
   * - CPRI transmit, output hold against -1.0 ns
     - +2.465
     - +1.009
     - +0.255
   * - RP3 transmit, setup
     - +1.658
     - +3.529
     - +4.547
   * - CPRI transmit, setup
     - +3.090
     - +5.077
     - +6.158

The receive row comes from the hold report and the transmit rows from
``scripts/clock_report.py``, both on sign-off's parasitics. Sign-off's own
slack check gives the same worst values (+1.658 ns setup at slow, +0.161 ns
hold at fast, both on RP3 pins).

Every output is timed with a 10 pF board load, the forwarded clocks,
``spi_miso`` and ``irq`` included. A forwarded clock must see the same load as
its data, because a lighter load moves its edge earlier at the pin. At 3 pF it
comes 0.56 ns earlier at fast (*Bonobo-IWF design review*, R9), more than the
hold margin above. The kit characterizes the 16 mA pads up to 15 pF and the
4 mA pads up to 10 pF, so a heavier load lies outside the timing models.

Configuration port
------------------

The SPI port works in mode 0 at up to 10 MHz. A transaction is 24 bits with
``spi_cs_n`` low, a command byte (bit 7 set for a read, bits 6:0 the address)
and 16 data bits, MSB first. The pins are oversampled by ``core_clk``, so the
port works only while ``core_clk`` runs. ``spi_miso`` is always driven and is
low outside the data bits of a read, so it needs an external buffer to share a
line with another device. ``irq`` is a high-active level. *Bonobo-IWF
interface* gives the pin timing in section Configuration port and the
register map in section Registers. ``ID`` at ``0x00`` reads ``0xB01F``.

Scan test
---------

``test_mode`` and ``scan_en`` must be held low in use. With ``test_mode`` high
every domain reset follows ``rst_n`` directly, which the tester holds high
while it shifts, and ``SOFT_RESET`` is ignored. ``scan_en`` selects shift and
enables every clock gate. The eight chains enter
on receive data pads and leave through a ``test_mode`` multiplexer in front of
each of eight transmit data pads, which passes the line data in functional
mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Flops, chain by chain
     - Lockup latches
   * - 0 to 3
     - ``rp3_rx_data[3:0]``
     - ``rp3_tx_data[3:0]``
     - 1,378, 1,376, 1,376, 1,373
     - 2 each
   * - 4 to 7
     - ``cpri_rx_data[3:0]``
     - ``cpri_tx_data[3:0]``
     - 1,376, 1,379, 1,379, 1,370
     - 2 each

The chain lengths are those of the final database in the release 1.2 run
(commit ed25e3f, ``runs/release_7.rst``). There ``scripts/scan_shift_sim.py``
shifted through all eight chains, 11,007 flops and 16 lockup latches in all,
in 2,822 shift cycles at 50 ns (twice the longest chain and 64 more), and
``scripts/list_lockups.py`` found the 16 latches with no mismatch. A lockup
latch (``sg13g2_dllrq_1``) stands where a chain changes clock domain, clocked
by the launching domain. It passes its data on the low phase of that clock and
adds no shift cycle, so the longest chain loads in 1,379 cycles.

Shift runs at 20 MHz with all five clock pads driven in phase. The scan pins
keep the budgets of their line interfaces against the same clocks, so scan-in
is timed against the receive clock pins and scan-out against the forwarded
clock pins, with 10 pF on every line output. The hand-off has constraints for
``func`` and ``shift`` only, and none for the capture cycle (``test_mode``
high, ``scan_en`` low).

Release 1.7
-----------

Release 1.7 is the level laid out again from synthesis with the core ring's
VDD rail 1 um further out, so that the ring's rails stand 5 um apart as the
kit's TopMetal2 rule TM2.bR asks. The pad ring, pad order, die, supplies,
clocks, timing budgets and function are those of release 1.6, and the
figures at the pins move by a few picoseconds at most. The ring lies between
the core and the pad cells, so nothing changes for the package or the board.

Release 1.6
-----------

Release 1.6 is the level laid out again from synthesis, with the same pad
ring, pad order, die, supplies, clocks and timing budgets as releases 1.2 to
1.5, so every mask is new but nothing changes on the board. Each RP3 transmit
data and K pin has a sixth delay cell, so at the pins the RP3 data and K
change about 0.3 ns later after the forwarded clock's edge at fast and about
0.7 ns later at slow, inside the window that the interface specification
gives. The CPRI transmit pins and the function are those of release 1.5. No
register, field or reset value changes. The interface specification states
more exactly, in Resets, where the uplink control-word reader restarts after
a ``CORE`` reset.

Release 1.5
-----------

Release 1.5 is the level laid out again from synthesis, with the same pad
ring, pad order, die, supplies, clocks and timing budgets as releases 1.2 to
1.4, so every mask is new but nothing changes on the board. It mends two
uplink losses of release 1.4 (release notes, Release 1.5). No register, field
or reset value changes. What software and the system see differently is
stated in the interface specification: the uplink stores every received
basic frame, whatever the hyperframe being read (Enables), so the frames
received between a change of the received timing and the relock go out at
their positions after the move, and a ``CPRI_RX`` reset delivers every basic
frame that entered the FIFO before core edge 0 (Reset timing).

Release 1.4 mended nine defects of release 1.3 at soft resets, enables,
carrier switches and pointer changes (release notes, Release 1.4), with the
changes it brought stated in the same sections of the interface
specification.

``make handoff`` builds the views below from the release 1.7 database, at
commit edb50b6. Its
run on 486848b (``runs/release_15.rst``) is SIGNOFF OPEN, on routing's
``top_layer`` tool row, as in every release, and on the ``rtl`` check's tool
rows, whose stand-in passed, so it is not signed off in the command's sense.
The release 1.6 views are built at commit 7041803, the release 1.5 views at
commit 5f4f994, the
release 1.4 views at commit 8c1e379 and the release 1.3 views at commit
61f26e6.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/handoff/`` from the final
database and sign-off's parasitics. None of them is committed. Each text view
begins with a line that names its generator and inputs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Generator
   * - GDS with seal ring and fill
     - ``bonobo_iwf.gds``
     - ``flow/gds.py`` (``make gds``), copied and compared byte for byte
   * - LEF abstract, netlists without and with physical-only cells (the
       latter with supply connections)
     - ``bonobo_iwf.lef``, ``bonobo_iwf.v``, ``bonobo_iwf.pg.v``
     - ``flow/handoff.tcl``
   * - Liberty models of ``func`` and ``shift`` at each corner, SDC of
       both modes
     - ``bonobo_iwf_<mode>_<corner>.lib``, ``bonobo_iwf_<mode>.sdc``
     - ``flow/handoff_model.tcl``
   * - SPEF at each corner
     - ``bonobo_iwf_<corner>.spef``
     - sign-off's extraction, copied from
       ``build/signoff/bonobo_iwf/parasitics``
   * - pad map
     - ``bonobo_iwf_pads.csv``
     - ``scripts/pad_map.py``
   * - hold report
     - ``bonobo_iwf_hold.txt``
     - ``scripts/hold_report.py``

Physical-only cells are those without a signal pin (fill, pad-ring fill,
corners and supply pads). Bond pads and antenna diodes stay in both netlists,
because they load nets in the SPEF. Each of the six timing models is written
in an OpenROAD session of its own, which loads only that corner's standard-cell,
I/O and SRAM libraries and its SPEF, so the fast model never picks up slow
delays. The kit's fast SRAM models are its -55 C ones. Each mode's SDC is
written in a session at the slow corner, with the clocks propagated as
sign-off times them and the units stated on its first lines.

To rebuild the views from a clean checkout::

    make signoff
    make handoff

``make handoff`` stops when a corner's SPEF is missing or older than the final
database. It also regenerates ``doc/pad_map.rst``, checks that every view is
there, not empty and holding its key text, and writes ``SHA256SUMS`` over
every file. In the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``) it
built every view from the release database and passed its own view check. Its
hold report is kept as ``runs/hold_report_release.txt``.

Small-outline derivative
------------------------

The derivative ``signoff/bonobo_iwf_small.toml`` is the same part on a die a
tenth smaller (*Bonobo-IWF specification*, Small-outline derivative). For a
board or an assembly that takes the release 1.3 die, the following changes
and the rest stays.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative
   * - Die
     - 2,409 um square, 5,803,281 um\ :sup:`2`
     - 2,285 um square, 5,221,225 um\ :sup:`2`
   * - Bond-pad centres from the die edge
     - 105 um
     - 105 um
   * - First and last bond-pad centre along each side
     - 360 and 2,049 um
     - 360 and 1,925 um
   * - Bond-pad pitch, west / south and north / east
     - 105 to 106 / 120 to 121 / 99 to 100 um
     - 97 to 98 / 111 to 112 / 92 to 93 um
   * - Gap between two 70 um bond pads on the east side
     - 29 um
     - 22 um
   * - Pad map
     - ``doc/pad_map.rst``, ``bonobo_iwf_pads.csv``
     - ``doc/pad_map_small.rst`` and ``bonobo_iwf_pads.csv``, both written
       by ``make handoff-small``, which has not run yet; the positions above
       come from ``scripts/pad_map.py`` on the first routed database

The assembly's minimum bond-pad pitch must admit 92 um, and the bond wires
and the board land on the new positions, so a board laid out for the release
die needs its land pattern or its interposer redone. What does not change:
every pad keeps its side, its order along the side, its net and its pad cell
(compared pad by pad with the release 1.3 pad map on the derivative's first
routed database, commit 1f9988b), so the pinout, the
supply pads and the IO rails are those of release 1.3. The function, the
registers and their reset values, the clocks and their budgets, the port
budgets of the line interfaces, the scan pins and the timing corners
are those of release 1.3 as this page gives them. The derivative carries the
downlink entry sweep in its base layers and has the same spare groups for a
later metal fix.
