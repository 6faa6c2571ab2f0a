Bonobo-IWF specification
========================

Bonobo-IWF lets a legacy OBSAI baseband drive a CPRI radio unit. On the
downlink it receives an OBSAI RP3-01 link, takes the I/Q samples of four
antenna-carriers and the control and timing messages out of the RP3 message
groups, and sends them as CPRI line bit rate option 1 basic frames. On the
uplink it receives the radio's CPRI link, unpacks the same four carriers and the
vendor-specific control words, and rebuilds RP3 message groups for the
baseband. Both links are full in both directions.

The part is a packaged chip on IHP SG13G2: one flat level, ``bonobo_iwf``, with
the pad ring and one instance of ``iwf_core``, about 32,000 standard cells and
ten SRAMs. What can be seen at the pins (formats, frame timing, registers,
resets and shared resources) is specified in the interface specification,
*Bonobo-IWF interface*. This page is the plan behind it: rates, units, memories,
timing budgets, resets, test modes, floorplan, power and clocks. We refer to the
requirements as the specification's requirements.

Clocks and rates
----------------

All five clocks come from one board clock cleaner. Their frequencies are locked
and their phases are unknown, so every pair of them is asynchronous.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``core_clk``
     - 138.24 MHz
     - 7.2338 ns
     - corner pad, southwest
   * - ``rp3_rx_clk``
     - 76.8 MHz
     - 13.0208 ns
     - forwarded by the RP3 SerDes
   * - ``rp3_tx_clk``
     - 76.8 MHz
     - 13.0208 ns
     - reference pad, forwarded out as ``rp3_tx_fwd_clk``
   * - ``cpri_rx_clk``
     - 61.44 MHz
     - 16.2760 ns
     - recovered and forwarded by the CPRI SerDes
   * - ``cpri_tx_clk``
     - 61.44 MHz
     - 16.2760 ns
     - reference pad, forwarded out as ``cpri_tx_fwd_clk``

Each line carries one byte per clock. A carrier runs at 3.84 Msps, which is also
the CPRI basic-frame rate, so the core sees one sample per carrier and direction
every 138.24 / 3.84 = 36 core cycles. The RP3 link carries 76.8 / 3.84 = 20
bytes in the same time, and the CPRI link 61.44 / 3.84 = 16 bytes, which is one
basic frame (BF). The three rates are therefore in the ratio 36 : 20 : 16, or
9 : 5 : 4, and the testbench runs its clocks in exactly that ratio.

Four carriers need 4 x 3.84 Msps = 15.36 Msamples/s, or 80 samples in every
5.21 us. An RP3 message carries four samples, so 20 sample messages are needed in
each 400-byte group (76.8 MB/s / 400 = 192 kHz), and one slot is left for a
control or timing message. Twenty-one messages of 19 bytes and one idle byte
fill the group exactly. The frame sizes line up as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Basic frames
     - Core cycles
     - RP3 bytes
     - CPRI bytes
   * - basic frame
     - 1
     - 36
     - 20
     - 16
   * - RP3 message slot
     - 0.95
     - 34.2
     - 19
     - 15.2
   * - RP3 group
     - 20
     - 720
     - 400
     - 320
   * - CPRI hyperframe
     - 256
     - 9,216
     - 5,120
     - 4,096
   * - 10 ms frame
     - 38,400
     - 1,382,400
     - 768,000
     - 614,400

A 10 ms frame holds 1,920 groups and 150 hyperframes. A hyperframe spans 12.8
groups, so the RP3 link offers 12.8 control slots per hyperframe, and 64
groups equal exactly five hyperframes.

Units and data flow
-------------------

The line domains only capture, frame and serialize. Everything that needs
memory or arithmetic runs on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rp3_rx_framer``
     - rp3_rx
     - pad capture, K28.5 and K28.7 detection, group and frame alignment,
       19-byte message assembly, group start toggle to the core
   * - ``rp3_msg_parser``, ``address_map``
     - core
     - header parsing, 16-entry address table, sample writes by position,
       control and timing messages to the translator
   * - ``sample_fifo`` (eight)
     - core, gated per carrier
     - one hyperframe of 16-bit I/Q per carrier and direction, addressed by
       position, zero written after each read
   * - ``dl_frame_builder``
     - core
     - on each transmit request, reads the four downlink FIFOs, rounds to 15
       bits and packs the 120-bit I/Q field with its position tag
   * - ``dl_cw_translator``
     - core
     - control-message queue and 17-byte records, written into the downlink
       control-word buffer 32 BF behind the transmitter
   * - ``cpri_tx_framer``
     - cpri_tx
     - control-word select (sync byte, HFN, BFN, L1 in-band words, buffer,
       zero), 16-byte serializer, pad registers, requests to the core
   * - ``cpri_rx_framer``
     - cpri_rx
     - pad capture, hyperframe sync, HFN recovery, basic-frame assembly,
       control words into the uplink control-word buffer, received L1 words
   * - ``ul_sample_unpack``
     - core
     - 15-bit to 16-bit samples, writes to the four uplink FIFOs
   * - ``ul_cw_translator``
     - core
     - reads the uplink control-word buffer 128 entries behind the receiver,
       parses records into a queue of four
   * - ``rp3_msg_builder``
     - core
     - on each slot request, builds a sample message from the slot's carrier
       FIFO, or the control slot from the queue
   * - ``rp3_tx_framer``
     - rp3_tx
     - group and frame format, idle bytes, pad registers, slot requests to
       the core
   * - ``scheduler``
     - core
     - downlink and uplink frame timing, locks, marks to the transmit framers,
       alignment error
   * - ``spi_slave``, ``reg_file``
     - core
     - SPI mode 0 oversampled by the core clock, register map, interrupt
   * - ``reset_ctrl``
     - all
     - reset synchronizers, soft resets, line FIFO reset handshake, test bypass
   * - ``line_fifo`` (four)
     - two each
     - the only data crossings between a line domain and the core
   * - wrappers
     -
     - ``sram_sp_256x32``, ``sram_dp_256x16``, ``clock_gate``, ``sync_2ff``,
       ``output_delay``

On the downlink, a message leaves ``rp3_rx_framer`` as one word of the receive
crossing FIFO. The parser looks up the address, writes the four samples into
the carrier's FIFO at their positions and passes control and timing messages to
``dl_cw_translator``. The CPRI transmitter asks for each basic frame two frames
ahead. The core answers with the frame's I/Q, and the transmitter adds the
control word. On the uplink, ``cpri_rx_framer`` passes each basic frame with its
position to the core, where the samples go into the uplink FIFOs at that
position. The RP3 transmitter asks for each message slot two slots ahead, and
the core answers with a sample message or the control slot's message.

Line crossing FIFOs
~~~~~~~~~~~~~~~~~~~

Each crossing between a line domain and the core is a ``line_fifo`` whose entry
is one whole message or one whole basic frame. The storage is flip-flops
clocked by the write side, also when the core writes it, and the read side
takes the entry through a multiplexer (first-word fall-through). The plan puts
the storage near the pads of the FIFO's line side. The flow leaves its
placement to the placer, which puts the receive FIFOs' storage 750 to 1,180 um
from their clock pads, towards the readers (Clock trees).

.. list-table::
   :header-rows: 1

   * - Instance
     - From, to
     - Width
     - Word
   * - ``u_rp3_rx_fifo``
     - rp3_rx to core
     - 168
     - group[10:0], slot[4:0], message[151:0] (byte 0 in bits 151:144)
   * - ``u_cpri_tx_fifo``
     - core to cpri_tx
     - 136
     - position {HFN[7:0], W[7:0]}, I/Q[119:0]
   * - ``u_cpri_rx_fifo``
     - cpri_rx to core
     - 136
     - position {HFN[7:0], W[7:0]}, I/Q[119:0]
   * - ``u_rp3_tx_fifo``
     - core to rp3_tx
     - 168
     - group[10:0], slot[4:0], message[151:0]

The I/Q field has the layout of the CPRI basic frame, carrier *c* in bits
119 − 30\ *c* down to 90 − 30\ *c*. The position that follows {149, 255} is
{0, 0}.

Each pointer counts through 2\ *N* states for a depth *N*, and crosses as a Gray
code through two flops. A plain reflected Gray counter only changes one bit at
its wrap when 2\ *N* is a power of two. At *N* = 10 its 20th state, 11010, wraps
to 00000 and changes three bits, so the far side can see a pointer that never
existed. We use the centred range of the reflected code instead. With *n* =
⌈log2(2\ *N*)⌉ bits, the binary count *b* runs from 0 to 2\ *N* − 1 and the
pointer that crosses is the Gray code of *b* + 2\ :sup:`n−1` − *N*. The reflected
code is a mirror image about its middle, where Gray(2\ :sup:`n−1` − 1 − *j*) and
Gray(2\ :sup:`n−1` + *j*) differ only in the top bit. The range from
2\ :sup:`n−1` − *N* to 2\ :sup:`n−1` + *N* − 1 is symmetric about that middle, so
its two ends are such a pair, and the wrap changes one bit for any *N*. At *N* =
10 the count runs over codes 6 to 25, and the wrap goes from 10101 to 00101. The
depth parameter ``LINE_FIFO_DEPTH`` is therefore legal from 4 to 16, and an
elaboration check rejects other values.

Every other value that crosses between clocks is a synchronized level, a
Gray-coded count (the receivers' line error counts) or a held value with a
toggle. A sender keeps a held value stable from at least
4 of its cycles before it flips the toggle until at least 16 cycles after, and
the receiver samples it in the cycle where its synchronized toggle shows the
change. Every synchronizer is a ``sync_2ff``, whose first stage feeds only its
second.

The crossing paths are timed with ``set_max_delay -ignore_clock_latency`` at the
period of the faster of the two clocks, and their hold checks are removed path
by path, each with its reason above it. Clock groups are never used, so every
other path between domains stays timed.

Sample FIFOs
------------

Each sample FIFO is a 256 x 32 single-port SRAM holding one hyperframe of one
carrier, I in bits 31:16 and Q in bits 15:0. It has no pointers. Every sample is
stored at its position in the hyperframe, and every read names the position
that the transmitter is about to send. A reset, a lost line clock or a
realignment can therefore never shift a stream. The next sample that arrives
goes to its own place, and the next read takes the place that belongs to the
frame on the line.

Downlink. A sample message of group *g* with time stamp *m* holds positions *s*
= 20\ *g* + 4\ *m* + *k* for *k* = 0 to 3, and the parser writes sample *k* to
entry *s* mod 256 of the carrier that the address map gives. The read address is
the transmitted W itself. The CPRI transmitter sends the sample of position *s*
in the basic frame with 256 HFN + W = *s*, so it asks for position {HFN, W} and
``dl_frame_builder`` reads entry W of all four carriers. The offset between the
two links enters only in the scheduler's lock. It is never subtracted from an
address, because it is already in the W that the transmitter asks for.

Uplink. ``ul_sample_unpack`` writes the samples of the received basic frame
{HFN, W} to entry W of each uplink FIFO. The RP3 transmitter asks for slot *i* of
group *g*, and ``rp3_msg_builder`` reads entries (20\ *g* + 4\ *m* + *k*) mod 256
for *k* = 0 to 3 from the FIFO of carrier *i* mod 4, with *m* = *i* div 4.
The receiver gives 15-bit samples, so the LSB of I is free until the sample is
read. The unpacker stores the parity of the sample's HFN there, and the builder
sends zero for a sample whose parity is not that of the slot's position. Without
it, an entry written before the RP3 transmitter's first mark was never read, so
never zeroed, and went out one hyperframe late (the ``reset_cpri_rx`` bench run
showed this). The parity cannot tell hyperframes two apart, so the builder
also sweeps the four entries of each slot 13 cycles after its read window
closes, on the free clock. The unpacker stores every received basic frame,
whatever the hyperframe being read, so the frames received between a change
of the received timing and the uplink relock are at their positions when the
reads restart ``UL_OFFSET`` BF behind the receiver. The unpacker runs on the free core clock,
so it stores the received basic frames while ``UL_ENABLE`` is low too. No
frame waits for the enable: at the lowest ``UL_OFFSET`` of 8 the first reads
after the return come within about ten core cycles, for frames that would sit
behind up to ten older ones in a crossing FIFO of depth 16, which gives one
frame a cycle (``tests/ul_backlog`` runs that case). The unpacker pops a basic
frame as soon as the crossing FIFO shows it, so every frame that entered the
FIFO before core edge 0 of a ``SOFT_RESET.CPRI_RX`` write has left it before
the core side's reset at edge 3. It writes the frame in the first core cycle
in which no uplink sample FIFO is read or swept, in that cycle or the next,
and every enabled uplink staging queue holds at most two writes; until then,
for up to 13 cycles, the frame waits in the unpacker's write register and the
next one, 36 cycles behind, in the FIFO. The four zero writes of a read or a
sweep then find at most two writes queued, so the queue of six never overflows.

Each read is followed by a write of zero to the entry it read. A position that
has received nothing since it was last sent therefore goes out as zero, and a
stream that stops (a receive reset, a lost link, a carrier turned off) falls
silent within one hyperframe instead of repeating its last one. For example,
when carrier 1 misses its message with *m* = 2 in group 3, positions 68 to 71 of
carrier 1 are sent as zero in that hyperframe, and entries 68 to 71 are zero
again for the next one unless new samples arrive.

The SRAM has one port and three kinds of request. The read for the transmitter
goes first, the zero write of the entry it read goes next, and sample writes
wait in a staging queue of six entries that drains in order whenever the SRAM
is free. Per carrier there is at most one read and one zero write per basic
frame (36 cycles) against 20 sample writes per 720 cycles, so the queue never
holds more than a few entries. With a legal offset and no ``DL_ENABLE`` pause
a staged write never holds the entry that is being read. After a pause one
can, and the sample is then written after its read, cleared by the zero
write and never sent (interface, Shared resources). RTL assertions check in
every bench run that the queue never overflows and that reads and sweeps
never hold the port for more than four cycles running while a write waits.

After reset each FIFO clears its 256 entries (256 core cycles), and a carrier
that is turned on again is cleared first in the same way. Reads during a clear
return zero, and writes are dropped.

Entry sweep (release 1.3). A downlink entry that is never read was never
zeroed in release 1.2: with ``DL_ENABLE`` low, with the CPRI transmitter in
soft reset, or with its requests out of step with the core, the windows pass
without a read, and a sample left over that way went out one hyperframe late
whenever the next hyperframe's message for it was lost (design review V4).
The downlink has no spare bit for the uplink's parity mark, because its 16-bit
samples fill the word and are rounded only when read. Release 1.3 therefore
zeroes every entry at the end of its read window instead.
``dl_frame_builder`` registers ``expected_pos``, the scheduler's position plus
two, and serves a request only when its tag equals it. The register lags the
scheduler by one cycle, so the window of W + 2 runs from cycle 1 of basic
frame W to cycle 0 of W + 1. In cycle 0 of every basic frame, while the
scheduler is locked, the builder raises ``fifo_sweep``, and each downlink FIFO
whose carrier is on makes an access of entry ``expected_pos[7:0]`` exactly as
a read does (SRAM read, then a zero write through the staging queue) and
nobody uses the data. ``fifo_sweep`` is a register, set from the scheduler's
cycle 35 and lock, so that its long wires to the FIFOs start at a flop. The
count runs 34, 35, 0 after a load, so the register is high in cycle 0 of every
basic frame; only a load in cycle 35 itself, which a relock can make, gives
one sweep in cycle 34 of the entry that ``expected_pos`` then names. The FIFO address is ``expected_pos[7:0]`` for reads and
sweeps alike, which names the same entry as the tag whenever a read is served,
and the SRAM address is registered in the same cycle as the compare. The W
part of the word's tag (``word_pos[7:0]``) is taken from ``expected_pos`` too:
a served tag equals it, and an unserved one is replaced by HFN 255 in cycle 1,
before the word is written. That keeps the request tag's wires, which reach
the FIFOs and the tag register far from the compare, to one signal in the
metal fix. A read
and a sweep in one cycle are one access. ``expected_pos`` and the builder's
``locked`` register run on the free core clock, so that the sweep follows the
scheduler while ``DL_ENABLE`` is low, and the sample FIFOs' clocks stop only
with ``CARRIER_ENABLE``. The port takes one more access per basic frame and
carrier, two against one sample write on average, so the staging queue still
holds a few entries at most.

The next hyperframe's sample for an entry must not arrive before its sweep.
The upper offset limit already keeps it behind the start of the old sample's
basic frame at the pins, and the sweep comes about 1 BF + *L*\ :sub:`DL`
before that start, so even at the largest legal offset (236) the new sample
reaches the FIFO at least 1 BF after the sweep.

The interface specification (Enables) gives
what each position carries afterwards and the cases that the sweep cannot
reach: a sample of a message that waited out a long ``DL_ENABLE`` pause and is
written after its sweep, and the positions that a forward move of the
downlink timing jumps over. Both need a compare of the write address with the
scheduler or a move-wide clear, neither of which fits the spare cells
(Metal fix of release 1.3), so they stay as release 1.2 has them and software
clears a carrier's FIFO through ``CARRIER_ENABLE`` where they matter.

Frame timing and the scheduler
------------------------------

Each direction follows the link that it receives from, plus its own offset in
basic frames.

Downlink lock. Once the RP3 receiver is aligned, every group start crosses into
the core as a toggle with its group number *G*. At the first one the scheduler
loads its downlink counters with position (20\ *G* − ``DL_OFFSET``) mod 38,400
and a fixed cycle count within the basic frame, chosen so that the latency
*L*\ :sub:`DL` at the pins lies between 0 and 260 ns. At every later group start
it compares its counters with the value that it would load. An error of at most
4 core cycles leaves the timing alone. A larger one reloads the counters and
sets ``DL_RELOCK``. The last error goes to ``DL_ALIGN_ERROR``, saturated at
±127 cycles. Without group starts the counters run on.

Uplink lock. The RP3 transmit frame is timed from the CPRI receive frame, never
from the RP3 receive frame. At each CPRI receive hyperframe start with HFN *h*
(once HFN is known) the expected RP3 transmit position is *X* = (256\ *h* −
``UL_OFFSET``) mod 38,400 basic frames, so the group is *X* div 20 and the cycle
in the group is 36 (*X* mod 20) plus a fixed count. The slot in progress is the
largest *i* ≤ 20 with 171\ *i* ≤ 5 *t* for a cycle *t* in the group, because a
slot lasts 34.2 cycles. Tolerance, relock and ``UL_ALIGN_ERROR`` work as on the
downlink. Timing the uplink from the RP3 receive frame would tie the read
positions to the downlink and let the fibre delay decide where the uplink reads
fall against its writes. At some delays they would meet and mix two
hyperframes.

Marks. The scheduler sends each transmit framer a mark as a toggle with held
values. The downlink mark comes at W = 0 of every hyperframe with that
hyperframe's HFN and BFN, and the uplink mark at the start of every group whose
number is a multiple of five, with that number. BFN counts radio frames from 0
after the chip reset.

Free-running framers. After its reset a transmit framer starts its frame at
once and sends zero I/Q or zero samples, with control words and idle bytes in
their normal format. The first mark aligns it, with a constant that makes up
for the synchronizer. From then on it runs on its own counters and moves only
when a mark finds it more than two byte clocks away. The marks cross into a
line domain with one line cycle of uncertainty, and the clock phases wander by
a little jitter. A framer that reloaded at every mark would therefore make an
occasional basic frame 15 or 17 bytes long, and the radio would lose its
hyperframe sync.

Requests and tags. The CPRI framer asks for position W + 2 at byte 8 of basic
frame W, and the RP3 framer asks for slot *i* + 2 at byte 9 of slot *i*
(wrapping into the next group after slot 20). A request is a toggle with the
held tag ({HFN, W}, or {group, slot}). The core serves it only while it is
locked and the tag equals its own position plus two. Otherwise it answers with
zero I/Q, or with an empty control slot, so that the control queue is not
popped. Every answer carries its tag into the transmit crossing FIFO. At each
basic-frame or slot start the framer discards entries whose tag is older than
the current position, sends the matching one, or sends zero I/Q (CPRI) or an
empty message (RP3) when none matches. A reload can leave requests in flight
that belong to the old timing, and without the tags one such answer would stay
in the FIFO and shift every later frame by one.

Answers of the old timing. A position tag alone does not tell an answer of the
old timing from one of the new. After a move back, the old timing's last
requests name positions that the new timing sends again shortly after, so
their answers, which the core did not serve, would be sent with zero samples in
place of the real answers queued behind them. Each direction marks them in its
own way.

* A downlink answer that was not served carries HFN 255, which names no
  position, so the CPRI framer discards the word at once.
* The RP3 framer starts a new timing epoch (one bit) at every reload and sends
  it with each request. The core writes it back into the tag, and the framer
  pops an entry of the other epoch unread. The uplink cannot use an unserved
  tag as the downlink does, because before the first mark every answer is
  unserved and must still go out as a message with zero samples, not as an
  empty one.

After a move the first slot or basic frame that no request of the new timing
asked for is sent empty or with zero I/Q. That is slot 1 on the RP3 link, and
basic frames 1 and 2 on the CPRI link.

A request is early enough. At byte 8 the CPRI framer has 24 bytes (1.5 BF, 54
core cycles) before the frame starts. The request takes up to 3 core cycles to
synchronize, the read path takes 5 and the crossing FIFO about 3 core cycles and
2 line cycles, about 15 cycles in all. The RP3 framer asks 29 bytes (1.45 BF, 52
cycles) ahead with the same path.

Offset ranges
~~~~~~~~~~~~~

An offset is legal when every sample has reached its FIFO before it is read and
is read before the sample of the next hyperframe overwrites it. We count in
basic frames, with each group starting at 20\ *g* on the RP3 side. Slot *i*
ends 0.95 (*i* + 1) BF after its group starts. A latency counts in full where it
works against a limit and not at all where it helps.

.. list-table:: Terms of the derivation
   :header-rows: 1

   * - Term
     - Value (BF)
     - Basis
   * - last slot of a group complete
     - 19.95
     - 21 slots of 0.95
   * - downlink receive pipeline *p*\ :sub:`DL`, last byte at the pins to
       the fourth sample in the SRAM
     - 0.56 (estimate)
     - in core cycles, pad flop and assembly 3.6, crossing 1.8 + 3, parser
       and two-stage address map 5, four sample writes 4, staging 2, SRAM 1,
       total 20
   * - uplink receive pipeline *p*\ :sub:`UL`, last byte at the pins to the
       samples in the SRAM
     - 0.42 (estimate)
     - in core cycles, pad flop and assembly 4.5, crossing 2.3 + 3, unpack 2,
       staging 2, SRAM 1, total 15
   * - downlink read ahead
     - 1.625
     - 24 bytes from the request to the frame, 2 bytes of pad registers
   * - uplink read ahead
     - 1.55
     - 29 bytes from the request to the slot, 2 bytes of pad registers
   * - tolerance
     - 0.236 (DL), 0.211 (UL)
     - 4 core cycles of lock tolerance and 2 line bytes of framer tolerance
   * - *L*\ :sub:`DL`, *L*\ :sub:`UL`
     - 0 to 1
     - fixed latency at the pins, up to 260 ns

DL_OFFSET, lower limit. A carrier's five messages may come last in their group,
with *m* = 0 in slot 20. Positions 20\ *g* to 20\ *g* + 3 are then complete at
19.95 BF, and position 20\ *g* is sent at ``DL_OFFSET`` BF, so

    ``DL_OFFSET`` ≥ 19.95 + *p*\ :sub:`DL` + 1.625 + 0.236 = 21.81 + *p*\ :sub:`DL`.

With the estimated *p*\ :sub:`DL` of 0.56 BF this is 22.37, and the register
limit of 24 leaves 1.63 BF. The limit holds as long as the downlink receive
pipeline stays at or under 78 core cycles (2.17 BF), and the design must keep it
there.

DL_OFFSET, upper limit. A carrier's message with *m* = 4 may come first, in
slot 0. Position 20\ *g* + 19 then arrives at 0.95 BF and overwrites entry
(20\ *g* + 19) mod 256, whose previous sample, position 20\ *g* + 19 − 256, is
sent at 19 − 256 + ``DL_OFFSET`` + *L*\ :sub:`DL`. The old sample must go first,
so

    ``DL_OFFSET`` ≤ 256 − 19 + 0.95 − 1 − 0.236 = 236.71,

counting neither the receive pipeline nor the read ahead, both of which help.
The largest legal value is 236.

UL_OFFSET, lower limit. RP3 transmit group *g* starts ``UL_OFFSET`` BF after
CPRI basic frame 20\ *g* starts. Slot *i* = 4\ *m* + *c* starts 0.95 *i* BF into
the group and carries positions up to 20\ *g* + 4\ *m* + 3, whose basic frame
ends at 4\ *m* + 4. The read is earliest against its data in slot 16, which starts
at 15.2 BF and needs position 19, complete at 20 BF, 4.8 BF later. So

    ``UL_OFFSET`` ≥ 4.8 + *p*\ :sub:`UL` + 1.55 + 0.211 = 6.56 + *p*\ :sub:`UL`.

With the estimated 0.42 BF this is 6.98, and the limit of 8 leaves 1.02 BF. It
holds as long as the uplink receive pipeline stays at or under 51 core cycles
(1.42 BF).

UL_OFFSET, upper limit. Slot 3 reads position 20\ *g* at 2.85 BF into its group,
and the sample of position 20\ *g* + 256 reaches the same entry when its basic
frame ends, at 257 BF. So

    ``UL_OFFSET`` ≤ 257 − 2.85 − 1 − 0.211 = 252.94,

again without the pipeline or the read ahead, and the limit of 250 leaves 2.94
BF.

The reset value 40 lies well inside both ranges. The register rejects values
outside them, as the interface specification states in its section on frame
timing. The model computes the same four margins from these terms.

Control words
-------------

``cpri_tx_framer`` selects each control word from its own sources. It builds the
sync byte, HFN and BFN from the mark, and the L1 in-band words Z.2.0, Z.66.0,
Z.130.0 and Z.194.0 from ``L1_TX_VERSION_STARTUP``, ``L1_TX_CONTROL``,
``CW_POINTER`` and the receiver's loss of frame (LOF, which also drives RAI).
Subchannels 16 to *p*\ :sub:`e` − 1 come from the downlink control-word buffer,
and every other word is zero. None of them can come from the SRAM's power-up
content, because both buffers are cleared after reset and the buffer bytes stay
zero until the framer is aligned.

Vendor records
~~~~~~~~~~~~~~

The vendor-specific bytes of a hyperframe carry 17-byte records. Byte 0 is a
descriptor (valid, control or timing, time stamp) and bytes 1 to 16 are the
message's payload. The descriptor matters because the buffer is sent again in
every hyperframe. A record without it could not be told from the one before,
and a message written once would repeat until it was overwritten. The writer
therefore rewrites every record position in every hyperframe, with a new
message or with 17 zero bytes.

A hyperframe holds 4 (*p*\ :sub:`e` − 16) vendor bytes and ⌊4 (*p*\ :sub:`e` −
16) / 17⌋ records. At *p*\ :sub:`e` = 64 that is 192 bytes and 11 records, whose
first bytes lie at W = 16, 33, 50, 83, 100, 117, 150, 167, 184, 217 and 234. The
records come in threes in the first three quarters of the hyperframe and in a
pair in the last, so the gaps between them are 17, 17, 33, 17, 17, 33, 17, 17,
33, 17 and 38 basic frames. The capacity for each pointer is tabled in the
interface specification, section on vendor-specific records. The RP3 link offers
12.8 control slots per hyperframe, more than any pointer's capacity, so excess
messages are dropped, counted in ``DL_CW_DROPS`` and raise ``DL_CW_DROP``.

Downlink writer
~~~~~~~~~~~~~~~

``dl_cw_translator`` keeps the received control and timing messages in a queue
of four. It writes one buffer entry per basic frame, at W\ :sub:`write` =
W\ :sub:`sched` − 32 (mod 256), so every byte that it writes is sent 224 BF
later. When it reaches the first byte of a record, it takes the oldest waiting
message, or none, and writes that record's 17 bytes over the next entries of
the grid. The message stays at the head of the queue, and counts among the
four, until its last byte is written, and leaves the queue then. A message
that arrives while four wait is dropped, also in the cycle in which one
leaves. When ``DL_ENABLE``
falls, the waiting messages are dropped, but a record already begun is written
to its end, so the radio never receives a cut record.

At 11 messages per hyperframe spread evenly over the groups (one in 55 of every
64 groups, each in slot 20), the reference model finds no drop for any phase of
the pattern against the record grid. At most three messages wait at once, and
at most four if the one whose record is being written is counted, so the queue of four
is enough. At 12.8 messages per hyperframe, 9 of every 64 messages are dropped
in steady state.

The two-port SRAM has no conflict handling, so the writer stays clear of the
reader. The writer may write entry *j* only while (W\ :sub:`sched` − *j*) mod
256 lies in 16 to 240. Thirty-two behind leaves 16 entries of slack on the near
side for the framer's tolerance and the crossing, and an RTL assertion checks
the window on every write. After reset the writer clears all 256 entries
through port A before the scheduler starts.

Uplink reader
~~~~~~~~~~~~~

``cpri_rx_framer`` writes every control word that it receives in sync to entry
W of the uplink buffer, through port A on ``cpri_rx_clk``. The writer follows the
radio and cannot wait, so the core reads 128 entries behind it, half a
hyperframe. ``ul_cw_translator`` follows the receiver's W from the hyperframe
start strobes (36 core cycles an entry). After each sync acquisition it starts
to read entry 0 when the receiver is at entry 128, and at each later strobe it
checks that it is at 128 ± 1 and restarts otherwise. At a loss of sync it goes
on reading up to one entry short of the receiver's last entry, so the records
received in sync in the last half hyperframe still reach the baseband, and a
record that the loss cuts is dropped without a count. Sync acquisition takes
more than a hyperframe, so this drain always ends first, which an assertion
checks. The same window assertion (16 to 240) covers every read. The records parsed go into a queue of four, and
slot 20 of each RP3 group takes the oldest one. Slot 20 comes every 20 BF,
faster than any record rate, and the model finds at most two records waiting at
*p*\ :sub:`e` = 64, so uplink drops occur only while the RP3 transmitter is not
locked.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports and clocks
     - Size (um, from the kit's LEF)
   * - ``u_dl_fifo[0..3]``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one port, core clock gated per carrier; writes from the parser, reads
       for ``dl_frame_builder``
     - 416.64 x 118.78
   * - ``u_ul_fifo[0..3]``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one port, core clock gated per carrier; writes from
       ``ul_sample_unpack``, reads for ``rp3_msg_builder``
     - 416.64 x 118.78
   * - ``u_dl_cwbuf``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - port A core (write), port B ``cpri_tx_clk`` (read)
     - 419.95 x 136.97
   * - ``u_ul_cwbuf``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - port A ``cpri_rx_clk`` (write), port B core (read)
     - 419.95 x 136.97

Every macro has all its pins on one long edge. Bit masks are tied to ones, BIST
inputs off and ``*_DLY`` to one, so the driven inputs are address, data and the
three enables.

The SRAM clock-to-output is 5.1 to 5.3 ns at the slow corner, 5.6 ns with the 5%
derate, against 7.23 − 0.22 = 7.01 ns of core period after the setup
uncertainty. Each core-clock SRAM output therefore goes straight into a flop
placed at its pins, with no logic between, which leaves about 1.1 ns for the
wire and the flop's setup. In the layout a buffer stands at each read output
pin, because the macro allows only 64 fF of load there and the flop and its
wire can exceed it. The buffer costs about 0.15 ns of that margin at slow. The downlink buffer's read port is the exception. Its
output passes a 2:1 select (buffer byte or the framer's own word) into the
control-word register in one ``cpri_tx_clk`` cycle, because a flop at the pins
would make the read two cycles. That path has 16.28 − 0.49 = 15.79 ns for 5.6
ns of SRAM and one multiplexer, with no exception. The framer reads entry W in
the last byte of the basic frame before W.

On the input side the SRAM hold is 0.91 ns at slow and about 0.36 ns at fast,
against a launching flop's clock-to-output of about 0.5 ns and 0.2 ns. The SRAM
clock pins are balanced with their flops, and each SRAM input gets one delay
cell (0.47 ns at slow, 0.20 ns at fast), two in the worst case. In the release
1.2 run (commit ed25e3f, ``runs/release_7.rst``, hold report
``runs/hold_report_release.txt``) 227 of the 397 SRAM input pins had one repair
cell ahead of them, 161 had two and 9 none.

The inputs allow a slew of 0.595 ns at slow. A delay cell driving a long wire
to a pin exceeds that, so every driven input has a buffer of its own beside
the pin, and the delay cells always stand ahead of that buffer.

Core read path
~~~~~~~~~~~~~~

The downlink read path runs from the synchronized basic-frame request to the
write into the transmit crossing FIFO. It is fixed, because the radio measures
the link delay once for CPRI delay calibration.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - synchronized request seen, tag checked, read of all four FIFOs issued
   * - 1
     - address flop inside ``sample_fifo``
   * - 2
     - SRAM access
   * - 3
     - data flop at the SRAM pins
   * - 4
     - rounding and saturation flop
   * - 5
     - write into ``u_cpri_tx_fifo``

Five cycles are planned against the limit of 8 in the specification's
requirements. An RTL assertion checks that every write follows its request by
exactly 5 cycles, also when the answer is zero. The request detector and the
pipeline control run on the free core clock, so a request that comes while
``DL_ENABLE`` is low, or whose five cycles it cuts, gives no write, and the
transmitter sends zero I/Q for it. The project script
``tests/read_path/run.sh`` measures it.

Resets
------

``rst_n`` resets every domain. It is asserted asynchronously and released
through a two-flop synchronizer in each domain. Each line domain also has a
soft reset bit in ``SOFT_RESET``, and its raw reset is ``rst_n`` and not that
bit. The core has two resets. ``core_rst_n`` follows ``rst_n`` alone and
holds the SPI slave, the register file, the synchronizers that feed the
register file, the clears of the two control-word buffers and the sources of
the core's marks to the transmitters. ``core_path_rst_n`` also takes
``SOFT_RESET.CORE`` and holds the rest of the core datapath.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the chip
   * - ``rst_n``
     - every register at its reset value; after release the sample FIFOs and
       both buffers clear (256 core cycles) and the scheduler starts when all
       clears are done; both transmitters start their frames at once
   * - ``RP3_RX``
     - framer and receive FIFO held; no group starts reach the scheduler, so
       the downlink timing runs on; the downlink FIFOs send what they hold and
       then zeros, because every read leaves a zero
   * - ``CPRI_TX``
     - framer and transmit FIFO held; no requests reach the core, so no
       downlink FIFO entry is read; samples keep arriving at their positions;
       after release the next hyperframe mark aligns the framer
   * - ``CPRI_RX``
     - framer and receive FIFO held, LOF and RAI sent; the uplink timing runs
       on and the uplink FIFOs go to zero after one hyperframe; the uplink
       reader restarts at the next sync acquisition
   * - ``RP3_TX``
     - framer and transmit FIFO held; after release the next mark, within
       five groups, aligns the framer
   * - ``CORE``
     - scheduler, parser, sample FIFOs, builders and translators held, and
       all four crossing FIFOs held empty on both sides; the framers run on,
       so the transmitters send zero I/Q and empty messages in their frames;
       after release the sample FIFOs clear, the scheduler locks again at
       the first reference events, and the next marks find the transmitters
       in place

No port accepts a transfer while the logic behind it is in reset. A line domain
in reset ignores its pads, and its crossing FIFO is held empty on both sides.
The core side of that FIFO has its own reset in ``reset_ctrl``. It is asserted in
the cycle after the soft reset bit rises, and it is released only when the bit
is low again and the line side has come out of reset and reported back. The line
side reports through a flop that its reset clears and that then goes high, and
that flop crosses into the core through a ``sync_2ff``. Neither side of the FIFO
can therefore see a pointer of the other side in mid-reset. A byte in the first
line cycle after a receive domain's release is taken, and the bench checks it.

The toggles that a line domain sends into the core (the receivers' group and
hyperframe starts and the transmitters' requests) have a reset of their own,
``*_chip_rst_n`` from ``reset_ctrl``. Only ``rst_n`` asserts it, through a
second synchronizer in the line domain. A soft reset would otherwise return a
high toggle to 0, and the core would take that edge as one more event. For the
CPRI receiver that loaded its cleared L1 words into ``RX_L1_VERSION_STARTUP``
and ``RX_L1_CONTROL``. The values held beside a toggle (``group_number``,
``hf_hfn``, the L1 words and the transmitters' request tags) are also reset by
``rst_n`` alone. Each changes with its toggle or at least four source cycles
before it and holds at least four source cycles after it, so a soft reset
asserted between a toggle and the core's sampling of its values leaves them
as they were. The scheduler and the register file use a receiver's values
only while the aligned or sync status that the scheduler synchronizes beside
the toggle is high. ``RP3_RX_ALIGN_LOSS`` and ``STATUS`` take their RP3 bit
from the same synchronizer, so the status falls in the same core cycles as
the qualifier, and the L1 registers are loaded only while the synchronized
CPRI sync is high.

A receive domain's own bit is taken at an edge of its line clock, through
the data input of its reset synchronizer, because the receivers write the
uplink control-word buffer and load registers that outlive the reset. An
asynchronous assertion could land inside the setup or hold window of such a
write and store a partial word. If the line clock has stopped, the bit
asserts the reset at once after eight core cycles, by which time a running
clock has taken it. The address and data flops of the buffer's write port
have no reset. The transmit domains' own bits are asserted at once, since
their pins must go low at core edge 2.

A core reset has the same hazards in the other direction, and each is
answered in the design as follows.

* The crossing FIFOs. Each FIFO's line side has a reset of its own,
  ``fifo_line_rst_n`` from ``reset_ctrl``. It is asserted at once by
  ``rst_n`` or the line domain's bit. ``CORE`` asserts it at once on the
  receive FIFOs, and at a line clock edge on the transmit FIFOs (with the
  same eight-cycle fallback), so that a FIFO word being loaded into
  ``iq_shift`` or the RP3 message register is never cut. It is released
  through its own synchronizer in the line clock. The framer keeps its ``*_rst_n``, so a
  receiver stays aligned and a transmitter keeps its frame while the FIFO
  between it and the core is empty. Both pointers of a FIFO are in reset
  from core edge 2, so neither side can see the other's pointer in
  mid-reset, and the words left in its storage are never read. The flop that reports the
  line side's release now follows the FIFO's line-side reset, and the core
  side waits for it exactly as after a line reset.
* The core's marks to the transmitters. ``dl_mark_toggle``,
  ``ul_mark_toggle`` and their held HFN, BFN and group take ``core_rst_n``,
  and their arming flops take ``core_path_rst_n``. A core reset therefore
  leaves each toggle where it was, and the next toggle comes from the new
  timing. The BFN counter also takes ``core_rst_n``, so BFN runs on.
* The line domains' toggles into the core. The scheduler's and the message
  builder's edge detectors already take the synchronized level for three
  cycles after their reset. The frame builder's request detector did not,
  since its source was reset with it; it now settles the same way, or a
  high request toggle would be served as one more request after a core
  reset.
* Synchronizers into the core. The status and error-count synchronizers
  that feed the register file, and the scheduler's synchronizers of the
  receivers' aligned and sync status and toggles, take ``core_rst_n``. A
  core reset therefore raises no ``RP3_RX_ALIGN_LOSS`` or
  ``CPRI_RX_SYNC_LOSS``, and ``STATUS`` keeps the line status bits.
* The control-word buffers. Their clears after reset run only after
  ``rst_n``, because after a core reset the CPRI transmitter reads the
  downlink buffer and the CPRI receiver writes the uplink buffer, and a
  clear would meet them on the same entry. The sample FIFOs are used by the
  core alone and are cleared after either reset.
* The register file and the SPI slave take ``core_rst_n``, so the
  transaction that writes ``CORE`` completes, the bit stays set until it is
  written to 0, and ``irq`` and ``spi_miso`` work throughout.
* Clock gates. The enables come from the register file and keep their
  values, and every flop behind a gate has an asynchronous reset, so a core
  reset needs no running gated clock. A carrier that is off during the
  reset keeps its old samples in its memory, and the clear on turning it on
  removes them.
* Reset-domain crossings. Flops on ``core_path_rst_n`` feed flops on
  ``core_rst_n`` (the marks, the BFN counter, the register file's event
  inputs). The reset is asserted from ``soft_reset_q``, a core flop, so these
  paths are timed as ordinary core paths with no exception, and every
  memory write enable behind the datapath reset is a flop that the reset
  clears.

In test mode every domain reset is ``rst_n`` directly, bypassing the
synchronizers, and the soft resets are ignored. ``core_path_rst_n`` and
``fifo_line_rst_n`` follow ``rst_n`` there like the others, so the scan
chains and the lockup list are unchanged in kind. Scan therefore does not
test the soft reset gating, and the bench covers it.

Clock gating
------------

Ten clock gates, each a ``clock_gate`` wrapper around sg13g2_slgcp_1 with
``scan_en`` as its test enable, cut the core clock where a part of the design
has nothing to do.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock of
     - Enabled while
   * - ``u_gate_dl_carrier[0..3]``
     - downlink sample FIFO of the carrier
     - the carrier's downlink bit is set or its clear is running
   * - ``u_gate_ul_carrier[0..3]``
     - uplink sample FIFO of the carrier
     - the carrier's uplink bit is set or its clear is running
   * - ``u_gate_dl_path``
     - ``rp3_msg_parser``, ``address_map``, ``dl_frame_builder``
     - ``DL_ENABLE``
   * - ``u_gate_ul_path``
     - ``rp3_msg_builder``
     - ``UL_ENABLE``

The scheduler, the translators, the register file, the uplink sample unpacker
and the crossing FIFOs' core sides run on the free core clock. The gated branches reach their flops about
0.3 ns after the free ones (estimate), which the clock tree balances.

In the layout each gate is copied down to the tree's leaves, so that no gate
drives more than eight clock pins, and every register below a gate sees the
same number of cells. A gate copy therefore sees the clock a few cells ahead
of its registers, while its enable comes from a register at the leaves. We
give each enable a buffer tree of its own, one buffer beside each cluster of
copies, before the clock tree is built. In the release 1.2 run (commit
ed25e3f, ``runs/release_7.rst``) the clock-gating checks read +0.087 ns of
setup at slow at global route, with none of 1,931 below zero on the scaled
estimates. On the final database, with sign-off's extraction, the worst
read +0.426 ns, above the worst setup slack of the design in sign-off
(+0.386 ns, a core data path). In the release 1.1 run (commit d2e65a2) a gating check was
that worst path, at +0.014 ns. The first sign-off run, built before the enable
trees, had -0.089 ns on seven of them on its routed database
(``runs/signoff_first.rst``).

Modes
-----

The design has two modes, ``func`` and ``shift``. In ``shift`` all five clock
pads are driven at 20 MHz in phase, so a shift path between domains is timed
like any other path.

Full scan uses eight chains. In test mode the scan inputs come from line data
pads and the scan outputs leave through a ``test_mode`` multiplexer in front of
eight transmit data pads. The multiplexers stand in the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
   * - 0 to 3
     - ``rp3_rx_data[3:0]``
     - ``rp3_tx_data[3:0]``
   * - 4 to 7
     - ``cpri_rx_data[3:0]``
     - ``cpri_tx_data[3:0]``

Our own OpenDB scripts insert scan. After synthesis they swap each flop for its
scan flop, after global placement they stitch the chains by location, and once
the clock tree is built they reorder each chain by clock-tree leaf. Where a
chain changes clock domain it passes a lockup latch, sg13g2_dllrq_1 clocked by
the launching domain's clock on its active-low enable. The latch holds the old
value while the launching clock is high and passes the new one after its
falling edge, which gives every crossing shift path half a shift period (25 ns)
of hold margin against the difference between the long core tree and the short
line trees. A script lists the lockup latches, and the list must match the
chains. No chain ends on a synchronizer's first stage.

Pads and floorplan
------------------

The die is square inside a full pad ring. Every pad cell is 80 x 180 um, with
a 70 um bond pad and a 70 um seal offset outside it.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``core_clk`` (slot next to the southwest corner), ``rp3_rx_clk``,
       ``rp3_rx_data[7:0]``, ``rp3_rx_k``, ``test_mode``, ``scan_en`` (13)
     - core pair, IO pair
     - 17
   * - South
     - ``rp3_tx_clk``, ``rp3_tx_fwd_clk``, ``rp3_tx_data[7:0]``, ``rp3_tx_k``
       (11)
     - core pair, IO pair
     - 15
   * - North
     - ``cpri_tx_clk``, ``cpri_tx_fwd_clk``, ``cpri_tx_data[7:0]``,
       ``cpri_tx_k`` (11)
     - core pair, IO pair
     - 15
   * - East
     - ``cpri_rx_clk``, ``cpri_rx_data[7:0]``, ``cpri_rx_k``, four SPI pads,
       ``rst_n``, ``irq`` (16)
     - core pair
     - 18

``core_clk`` keeps the corner slot of the previous part's pinout, so that
boards carry over. Each line clock pad sits in the middle of its own data pads.
The east side gets only the core pair, and the ring's IO rails reach it through
the pad cells.

The size is an estimate until the first synthesis. About 700,000 um\ :sup:`2` of
standard cells after scan and 510,949 um\ :sup:`2` of SRAM (8 x 49,488 plus 2 x
57,520) at 53% utilization need 2.28 mm\ :sup:`2` of core, about 1,510 um
square. The ring adds 180 + 70 + 70 = 320 um per side, and the core ring with its
spacing about 50 um more, so the die is near 2,250 um square. Between the
corner cells that leaves 2,250 − 2 x 140 − 2 x 180 = 1,610 um per side, room for
20 pad cells, and the fullest side needs 18.

At RTL freeze the frozen netlist after scan, with its ten SRAMs, gave a core of
1,668.48 x 1,666.98 um at 53% starting utilization, and so a die of 2,409 um
square (5,803,281 um\ :sup:`2`). That outline is now a fixed setting of the
floorplan, so that a later netlist change cannot move it, and the floorplan
check reports the starting utilization against 53% within 2 points.

The fixed outline follows from the same rule with the real areas. The
utilization counts the standard cells and the SRAM macros against the core
area, as ``scripts/check_floorplan.py`` does. The core of 1,668.48 x 1,666.98
um is 2,781,323 um\ :sup:`2`, and 53% of it is 1,474,101 um\ :sup:`2`. Less
the 510,949 um\ :sup:`2` of SRAM, that leaves 963,152 um\ :sup:`2` for the
standard cells of the frozen netlist after scan. Each side of the die adds the
pad cell (180 um, ``IO_LENGTH``), the bond pad (70 um), the seal offset (70
um) and the gap for the core ring (50 um, ``IO_CORE_GAP``), 370 um in all. The
wider core side gives 1,668.48 + 2 x 370 = 2,408.48 um, rounded up to the 2,409
um of ``DIE_SIDE`` in ``flow/flow.mk``, with ``CORE_WIDTH`` and
``CORE_HEIGHT`` beside it. Between the corner cells a side then has 2,409 − 2
x 140 − 2 x 180 = 1,769 um, room for 22 pad cells of 80 um against the 18 of
the east side. In the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``)
the floorplan check read 52.8% at the floorplan on this outline.

The SRAMs stand in two columns in the middle of the core, each macro with its
pin edge horizontal, in back-to-back pairs whose pin edges face away from each
other. The downlink column holds the four downlink FIFOs with ``u_dl_cwbuf`` at
its north end, next to the CPRI transmitter, and stands west of centre. The
uplink column holds the four uplink FIFOs with ``u_ul_cwbuf`` at its south end
and stands east of centre. RP3 receive logic and its crossing FIFO lie along the
west edge, CPRI transmit along the north, CPRI receive, SPI and reset along the
east, and RP3 transmit along the south. The downlink thus flows from west to
north through its column, and the uplink from east to south through the other.

A channel that one pin edge faces is at least 60 um wide, and one that two pin
edges share is at least 120 um, so that the SRAM output flops fit at the pins
inside the 40 um halos. A column is then about 137 + 60 + 2 x 119 + 120 + 2 x
119 = 793 um tall and 420 um wide (estimate). Soft blockages keep other logic out
of the narrow channels.

The columns stand 120 um apart (``COLUMN_GAP``) about the core centre, so
together they take 960 um of the 1,668 um core width and leave about 354 um
of logic on each side, and about 437 um above and below. We place them from
the data flow. Every sample goes once into a FIFO and once out, so the FIFOs
belong between the unit that writes them and the unit that reads them. A
downlink sample enters at the west pads, is written by the parser and is read
for the CPRI transmitter at the north pads, so the downlink column stands on
the west half and its control-word buffer at the north end, where its port B
runs on ``cpri_tx_clk`` and its one-cycle read ends at the framer's pad
register. The uplink enters at the east pads and leaves at the south pads, so
its column stands on the east half and its buffer, written from
``cpri_rx_clk``, at the south end beside the reader in the core. The core clock
reaches the columns from the core centre, which is why the core tree runs its
trunk there first. No SRAM pin is then more than about 500 um of wire from
the logic that drives it or reads it (estimate), which matters because a
core-clock read has only about 1.1 ns after the SRAM. The floorplan script
finds every macro and pad by query, and a CI script holds the placed design to
these rules.

Left to itself, global placement pulls the receive capture flops towards the
framers they feed, up to 1,147 um from their pads in the build of commit
b9bc0da (``runs/capture_trial.rst``). So each of the 18 capture flops is fixed
in the core's first rows, level with its pad and 10 um inside the core edge,
before the rest of the logic is placed (``flow/global_place.tcl``). That puts
it about 160 um from the pad cell's centre (the pad cell, the 50 um gap and the
inset). In the release 1.2 run the farthest stood 162 um from its pad (hold
report, ``runs/hold_report_release.txt``). The transmit launch
flops need no such step, because the delay cells of each output pin are
placed at the pad and pull their flop there. The farthest of them stood 232 um
(RP3) and 316 um (CPRI) from its pad in the same run.

Spare cells
~~~~~~~~~~~

The part ships as a bare die, so a logic fix after tape-out must be made in
the metal layers alone. For that the core carries 49 spare groups on a 7 by 7
grid, placed after global placement by ``flow/spares.tcl``. They serve no
function until a fix connects them. Each group holds what a small fix needs:
two NAND2, two NOR2, two inverters, a buffer, an AOI21, an XOR2, a 2:1 mux and
two flops with asynchronous reset (``sg13g2_dfrbp_1``), with three low and one
high tie cell that tie every input. The flops have their clocks tied low, so
they are in no clock tree and no scan chain, and a fix joins one to any clock
domain by a connection to the nearest leaf of that tree. A group is 16 cells
and 225 um2, and the 784 cells take about 1% of the standard-cell area.

The grid follows from the wire that a fix can afford. A fix runs from the
logic to a group and back, so a group within 250 um of every row bounds the
detour at about 500 um. At slow that is about 0.4 kohm and 78 fF behind an x1
gate, about 0.5 ns or 7% of the core period, which leaves most near-critical
core paths fixable and every line-clock path. Seven groups a side is the
coarsest grid within 250 um. The script finds free rows near each grid point
by query and keeps the groups off the SRAMs, their halos and the capture
flops. Every spare cell and tie net is ``dont_touch``, so repair, the tree
builder and the ECO leave them alone, and the hold share leaves them out.
``scripts/check_floorplan.py`` holds the count, the contents, the ties and the
250 um reach on the final database, and a metal-only fix must clear the
``dont_touch`` mark of the cells that it uses first.

Metal fix of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the release 1.2 die with the entry sweep (Sample FIFOs) made in
the metal layers alone. The RTL change is ``eco/v4_rtl.patch`` and the bench
change ``eco/v4_bench.patch``; ``make`` applies both to a copy under
``build/eco1``, synthesizes it as the reference of the equivalence check, and
runs ``eco/sweep_eco.py`` and ``eco/route_eco.tcl`` on the release 1.2 final
database.

Synthesis did not keep the FIFO read enable or address as nets of their own.
The tag compare, the strobe, the lock and ``DL_ENABLE`` were folded into the
FIFOs' logic, 237 cells take nets that depend on those inputs alone, and the
W bits of the tag reach the FIFOs and the tag register through one tree of
buffers each. So the script finds the patch by query rather than by name. It
collects every net that depends only on the builder's request inputs (the tag
and ``expected_pos`` registers, ``locked``, and the registers behind the
strobe and ``DL_ENABLE``) and evaluates each one that feeds the FIFOs:

* a net that carries one W bit of the tag takes the same bit of
  ``expected_pos`` on its FIFO and tag side (12 nets in the release 1.2
  netlist), since a read is only issued when the two are equal;
* a net that carries the read enable takes the value that it has when the
  sweep forces a served request, whenever the sweep is high (3 nets: two
  forced high, one forced low), through a MUX2 whose other input is tied to
  that level and whose select is the sweep;
* the sweep register is a spare flop beside those MUX2s, and the decode of
  its next state (cycle 35, locked) is three NAND2 and three NOR2 beside the
  scheduler's cycle count. The flop is clocked from the nearest leaf of the
  free core clock with room under the fanout limit of 8, and reset from the
  nearest branch of the builder's own reset tree.

Where the buffer of a W bit's long wire had a compare gate beside it, that
gate moves to the buffer's input, which carries the same bit, and the buffer
takes ``expected_pos``, so the long wire keeps its route (2 nets). A delay
cell input (0.11 um2 of gate) that would end a new wire of over 100 um gets a
receiver beside it, a NAND2 with both inputs on the wire and an inverter,
because the wire alone broke the antenna ratio of 200 in a trial route. For
the same reason an inverted W bit at the end of a new wire of over 100 um is
made by a NAND2 or NOR2 with both inputs joined rather than an INV (an INV
there read 204 on Metal3 in a trial route). ``expected_pos`` and ``locked``
reach the free clock without a change to the tree: the five copies of the
downlink path's clock gate that clock nothing else get their enable tied high
from a spare group's tie cell, and ``expected_pos[14]``, the one bit on a copy
that it shares with other registers, keeps its two-buffer branch, whose first
buffer moves to the nearest freed leaf, so the branch keeps its depth and no
buffer is left without a sink. A spare group's tie cell whose inputs were all
taken keeps one input of a free spare of its group, so that no cell is left
unconnected. A spare whose output pin lies more than half under a Metal2 wire
of another net is not used (102 of the 588 free cells), since the router would
have to move that net to reach the pin. The equivalence check proves the
result against the patched RTL register by register.

``eco/route_eco.tcl`` routes only the nets that the netlist step touched and
keeps every other wire; the detailed router may still move a neighbour to
make room. It keeps a copy of every other net's wire, and a release 1.2 net
that breaks the antenna rule after routing gets its own wire back and is held
while the router routes its neighbours again, since a diode would be a new
cell.

.. list-table::
   :header-rows: 1

   * - Use
     - Spare cells
   * - sweep decode, beside the scheduler
     - 3 NAND2, 3 NOR2
   * - sweep register
     - 1 DFRBP
   * - inverted W bits of ``expected_pos``, at the end of long wires
     - 4 (a NAND2 or NOR2 with both inputs joined)
   * - receivers at five delay-cell inputs
     - 10 (NAND2 or NOR2, and an inverter)
   * - read enable patches
     - 3 MUX2
   * - total
     - 24 cells from 7 of the 49 groups

The figures are those of ``runs/eco_1.rst``, which also gives the wires, and
the release 1.3 run on commit 2d25c74 (``runs/release_8.rst``) repeats them. The
sweep register sits on no scan chain: it is a spare DFRBP without a scan
input, so every scan chain is as in release 1.2, the scan shift simulation and
the lockup list are unchanged, and the register and its decode are not
reached by scan tests. The spares used count as logic in the floorplan check
and the hold share. The longest new wire is the sweep itself, about 770 um
(half perimeter) from the register to the three MUX2s, over the 500 um detour
that the spare grid plans for but driven by the register alone; the decode's
wire to the register is about 260 um. The changed nets' timing is in
``runs/eco_1.rst``.

A first trial with the sweep decoded in cycle 0, without a register, ran the
decode's four x1 stages on long wires (4.9 ns) and missed setup by 1.862 ns at
slow; a second trial with the register and a NAND2 or NOR2 with an inverter at
each enable missed by 0.063 ns on the request compare's path through those two
stages to a FIFO clock gate (``runs/eco_1.rst``), which the single MUX2 now
replaces. With it the ECO database (trial 12, and the release 1.3 run on 2d25c74)
meets setup at slow by 0.194 ns, where
release 1.2 has 0.386 ns: the enable with the least slack in release 1.2
(0.426 ns) has its nearest free MUX2 100 um away.

Power
-----

Core power enters on TopMetal1 and TopMetal2 from a core ring fed by the four
core supply pairs of the pad ring. The ring's VDD and VSS rails are 10 um wide
and 5 um apart, the inner one 4 um from the core, with the horizontal sides on
TopMetal2 and the vertical sides on TopMetal1. The kit's rule TM2.bR asks for 5
um of space beside a TopMetal2 line wider than 5 um over a parallel run of more
than 50 um, and the ring's sides run the whole core, so 5 um is the least
space they can take. Metal1 rails are strapped up to the top
metals through stacked vias, and Metal5 straps cross each SRAM's Metal4 supply
pins. Signals use Metal1 to Metal5 only. The design is one flat level, so the
whole static IR drop limit of 3% per rail (36 mV at the nominal 1.2 V) belongs
to it, counted from the pads' feed points. The package and the board come
before those feed points and are not part of this budget. A project script
checks every grid segment and via against the DC current limits of the
technology LEF (its average DC current density, per um of width or per cut),
and the budget is 100% of that limit on every one of them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Budget
     - Release 1.2 run (commit ed25e3f, ``runs/release_7.rst``)
   * - static IR drop, VDD
     - 3%, 36 mV
     - 0.363%
   * - static IR drop, VSS
     - 3%, 36 mV
     - 0.248%
   * - DC current density, worst segment or via
     - 100% of the LEF limit
     - 30.8%, a Metal1 rail of VSS (``scripts/current_density.py``)

Both rails use about a tenth of their IR budget.

Sign-off's power check reads the workload run's activity at the typical corner
and splits the total by the kind of cell. Pads take over half, since every
transmit pad drives its 10 pF board load, and the clock trees take most of the
rest.

.. list-table:: Power on the workload at typical, release 1.3 run (commit 61f26e6, ``runs/release_10.rst``)
   :header-rows: 1

   * - Part
     - Release 1.2 database
     - Release 1.3 (ECO) database
   * - Clock network
     - 25.00 mW
     - 25.02 mW
   * - Sequential cells
     - 12.70 mW
     - 12.87 mW
   * - Combinational cells
     - 1.34 mW
     - 1.44 mW
   * - SRAM macros
     - 0.32 mW
     - 0.52 mW
   * - Pads
     - 43.71 mW
     - 43.71 mW
   * - Total (internal, switching, leakage)
     - 83.07 mW (33.66, 49.40, 0.017)
     - 83.56 mW (34.05, 49.49, 0.017)

Clock trees
-----------

The core tree starts at the southwest corner pad, runs a buffered trunk of
about 1.5 mm (estimate) to the core centre and fans out from there to the two SRAM columns
and the logic. Its insertion stays within 3.5 ns and its skew within 0.6 ns.

Both limits come from the specification's requirements, and we size the tree
against them as follows. The tree builder puts a buffer every 500 um along its
trunks (``CTS_BUF_DISTANCE``). In the final database of the release 1.1 run
(commit d2e65a2) the clock passes one buffer between the pad and the tree's
root at the core centre, three trunk buffers below the root, and then four or
five cells of gate copies and leaf buffers, 9 or 10 cells from the pad to a
register. At about 0.25 ns a
cell at slow that is near 2.5 ns (estimate), plus the pad's 0.13 ns, inside the
3.5 ns. Insertion costs nothing in ``func`` between clocks, because every
crossing is timed without clock latency. It does cost in ``shift``, where the
core tree arrives later than the short line trees by the difference of the
insertions on every path between domains, and at the SRAMs, whose input hold is
checked against their own clock pins. The 0.6 ns of skew is set by the SRAM
read paths. They have about 1.1 ns left after the derated SRAM access (see
Memories), and a capture flop whose clock came the whole 0.6 ns before its
SRAM's would still keep about 0.5 ns for the pin buffer (0.15 ns) and the wire.

Skew is the spread of clock arrival over the tree's sinks, which are the clock
pins of flip-flops, latches and SRAMs. A clock gate's clock pin is a node inside
the tree, like a buffer's input. Its arrival is what the gate's enable is timed
against, so the clock-gating checks judge it, and the clock report gives the
gate pins' arrival on a line of their own. Because each gate copy sits a few
cells above its registers, counting its pin as a sink would measure the depth
of the tree rather than the spread at the registers.

Each line tree starts at its pad in the middle of a side and stays local,
within 3.5 ns of insertion and 0.5 ns of skew. At the fast corner it must also
stay under about 0.85 ns from the pad to the capture flops. The clock and data
inputs use the same pad cell, so their rising delays cancel, and the 1.0 ns input
minimum must cover the tree, the 50 ps hold uncertainty and the flop's hold
time of up to about 0.1 ns at fast. The capture flops therefore sit at the pads.
With the pad delays of Port timing below, 1.0 + 0.049 − 0.055 − 0.05 − 0.1 =
0.84 ns is left for the tree at fast. The 0.5 ns of skew covers a tree that
reaches only one side's pads and the crossing FIFO storage, planned beside
them.
A project script measures insertion and skew of all five trees.

.. list-table:: Insertion and skew of the clock trees in the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``, ``scripts/clock_report.py``)
   :header-rows: 1

   * - Tree
     - Sinks
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 8,106
     - 3.5 ns, 0.6 ns
     - 2.546 ns, 0.559 ns
     - 1.598 ns, 0.341 ns
     - 1.077 ns, 0.247 ns
   * - ``rp3_rx_clk``
     - 1,189
     - 3.5 ns, 0.5 ns; 0.85 ns insertion at fast
     - 1.820 ns, 0.395 ns
     - 1.170 ns, 0.279 ns
     - 0.796 ns, 0.215 ns
   * - ``cpri_rx_clk``
     - 1,082
     - 3.5 ns, 0.5 ns; 0.85 ns insertion at fast
     - 1.647 ns, 0.282 ns
     - 1.067 ns, 0.207 ns
     - 0.732 ns, 0.161 ns
   * - ``rp3_tx_clk``
     - 404
     - 3.5 ns, 0.5 ns; 0.85 ns insertion at fast
     - 1.349 ns, 0.171 ns
     - 0.855 ns, 0.110 ns
     - 0.567 ns, 0.071 ns
   * - ``cpri_tx_clk``
     - 254
     - 3.5 ns, 0.5 ns; 0.85 ns insertion at fast
     - 1.644 ns, 0.291 ns
     - 1.043 ns, 0.198 ns
     - 0.696 ns, 0.137 ns

The sinks are the clock pins of flip-flops, latches and SRAMs (8,088, 8 and 10
on the core tree). The core tree's 1,371 clock-gate pins see the clock at 1.529
to 2.199 ns at slow, 0.962 to 1.398 ns at typical and 0.633 to 0.944 ns at
fast.

Every tree meets its limits. The first release 1.1 run (commit 78b8df5,
``runs/release_3.rst``) missed the 0.85 ns at fast on both receive trees and
the 0.5 ns of skew on ``cpri_rx_clk`` at slow. Its latest sinks were storage
flops of the receive crossing FIFOs, 750 to 1,180 um from the pads. The
placement fixes tried first are recorded in ``runs/release_3.rst`` and
``runs/release_4.rst``. The cause that could be fixed was the buffer spacing
of the tree. With a buffer every 200 um a stage cost about 0.05 ns at fast,
nearly all of it the buffer's own delay, because 200 um of clock wire adds
under 0.01 ns. The flow therefore spaces the buffers 500 um apart
(``CTS_BUF_DISTANCE``), which met every tree limit. In the release 1.2 run the
capture flops get their clock at 0.581 to 0.618 ns at fast (hold report,
``runs/hold_report_release.txt``), inside the 0.84 ns derived above, and every
receive pin meets hold.

The receive budgets of the specification's requirements already contain the
SerDes total jitter, peak to peak at 1e-12, so no jitter is added to the
uncertainty. A jitter figure must be known as peak to peak at a stated error
rate before it enters a budget. At 1e-12 the total jitter is about 14 times the
random RMS jitter, so a peak-to-peak figure taken for an RMS one overstates the
edge error about fourteenfold ("Gigabit Ethernet on Artix-7 without a vendor
toolchain", section on the dual-Dirac split). A forwarded-clock link
samples each edge afresh against the clock that travelled beside it, so its
jitter does not build up over a frame (same reference, section on the margin
law).

Port timing
-----------

The line budgets are given at the pins, so the pad cells sit inside them.
The table gives the kit's Liberty delays of the two pad cells that the line
ports use, for a sharp board edge (0.12 ns) into a capture flop (24 fF) on the
input side and for 10 pF on the output side. The 5% OCV derate of the
constraints applies to them like any other cell.

.. list-table:: Pad delays (ns)
   :header-rows: 1

   * - Pad cell, edge
     - Slow
     - Typical
     - Fast
   * - sg13g2_IOPadIn, rising
     - 0.13
     - 0.08
     - 0.05
   * - sg13g2_IOPadIn, falling
     - 0.68
     - 0.45
     - 0.30
   * - sg13g2_IOPadOut16mA at 10 pF, rising
     - 4.27
     - 2.60
     - 1.84
   * - sg13g2_IOPadOut16mA at 10 pF, falling
     - 4.05
     - 2.26
     - 1.50

Receive. Clock and data enter through sg13g2_IOPadIn, so a rising data bit
and the clock see the same pad delay. A falling bit is 0.55 ns later at slow
and 0.25 ns later at fast, which costs setup and helps hold. The setup window
inside the chip is 13.02 − 5.2 − 0.39 = 7.43 ns (RP3) or 16.28 − 6.5 − 0.49
= 9.29 ns (CPRI). A falling bit at slow takes 0.68 x 1.05 − 0.13 x 0.95 = 0.59
ns of it, which leaves 6.8 ns (RP3) and 8.7 ns (CPRI) for the wire and the
setup time of a flop at the pad. Hold is the harder side, and it sets the 0.85
ns limit on the line trees at fast (Clock trees).

Transmit. Data, K and the forwarded clock all leave through
sg13g2_IOPadOut16mA into 10 pF. The 16 mA cell is enough, because at slow a
rising data bit is late at 4.27 x 1.05 = 4.48 ns against an early clock at
4.27 x 0.95 = 4.05 ns, so it loses 0.43 ns, and the data path inside may be
longer than the clock path by up to 6.73 − 0.43 = 6.30 ns (RP3) or 8.49 − 0.43
= 8.06 ns (CPRI). The 4.4 ns planned below leaves 1.9 ns and 3.7 ns. In the
release 1.2 run (commit ed25e3f, ``runs/release_7.rst``) these pins kept a
setup slack of +1.658 ns (RP3) and +3.090 ns (CPRI) at slow
(``scripts/clock_report.py`` on sign-off's parasitics). At typical a rising bit loses
2.60 x 1.05 − 2.60 x 0.95 = 0.26 ns, and a falling bit gains 2.73 − 2.26 x 0.95 = 0.58 ns,
a little more than at fast. The inside difference is larger there, about
2.5 ns between the 1.7 ns at fast and the 4.4 ns at slow (estimate), so
typical is not the hold case.

Host pins. The SPI inputs and ``rst_n`` have no clock and go straight into
synchronizers, so their paths are held to one core period without hold
checks. ``spi_miso`` and ``irq`` use sg13g2_IOPadOut4mA, which takes about 8.7
ns into 10 pF at slow. ``spi_miso`` changes at most three core cycles (21.7
ns) after a falling ``spi_sclk`` edge, so its register-to-pin path gets 15 ns
and the pin is valid 36.7 ns after the edge, inside the 45 ns of the
interface specification.

TX output hold
--------------

The forwarded clock leaves through a short path from its reference pad, and its
data flops sit at the pads on the same tree. Clock and data use the same output
pad cell, 16 mA or 30 mA as the slow-corner output budget requires. The data
must change between 1.0 + 0.05 = 1.05 ns and 13.02 − 5.9 − 0.39 = 6.73 ns
(RP3) or 16.28 − 7.3 − 0.49 = 8.49 ns (CPRI) after the forwarded clock edge at
the pins.

At the fast corner a 10 pF pad rises in 1.84 ns and falls in 1.50 ns. With 5%
OCV the clock pin is late at 1.93 ns and a falling data pin early at 1.43 ns,
so a falling data bit gains 0.50 ns on the rising clock. If the data path inside
the chip is longer than the clock path by Δ, the data changes Δ − 0.50 after the
clock edge at the pins. With the natural Δ of about 0.95 ns this is 0.45 ns,
0.6 ns short of 1.05 ns, on all 18 TX data and K pins. We need Δ ≥ 1.55 ns and
plan 1.7 ns at fast, which leaves 0.15 ns. The extra delay comes from the tree
and placed delay cells in the ``output_delay`` wrapper: five on each CPRI pin
and six on each RP3 pin, 99 in all. The sixth RP3 cell adds about 0.33 ns at
fast and 0.73 ns at slow, because with five the RP3 slack sat at the plan's
0.15 ns. At slow Δ is then about 4.4 ns (CPRI) and 5.1 ns (RP3) (estimate),
inside both setup windows. The -1.0 ns output hold is thus met by design, and sign-off
checks it on every TX pin. The release 1.2 run (commit ed25e3f,
``runs/release_7.rst``, hold report ``runs/hold_report_release.txt``) placed 90
chain cells, five per pin, which took 1.257 to 1.284 ns at fast. The output
hold slack there was +0.161 ns (RP3) and +0.255 ns (CPRI). With the sixth RP3
cell the release 1.6 run (``runs/release_14.rst``) reads +0.381 ns (RP3,
``rp3_tx_data[4]``) and +0.253 ns (CPRI) at fast, and transmit setup at slow
+1.061 ns (RP3) and +2.815 ns (CPRI).

Hold budget
-----------

Hold buffers must stay under 8% of the standard-cell area over all corners and
modes together: about 56,000 um\ :sup:`2`, or 3,400 cells of sg13g2_dlygate4sd3_1
(16.3 um\ :sup:`2`). The estimate is 420 SRAM input pins (43 on each FIFO, 38
on each buffer) at one or two cells each, about 80 cells on the TX outputs, and
one cell on about 15% of the 7,500 scan hops once the chains follow the
clock-tree leaves. That is 1,600 to 2,100 cells, 4 to 5% of the area
(estimate). In the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``,
hold report ``runs/hold_report_release.txt``) the final database held 2,697
hold cells, 3.70% of the standard-cell area, of which 1,633 (2.24%) repair the
paths between domains that shift times.

Parasitics in the flow
----------------------

Sign-off extracts one nominal set of parasitics from the routed database and
reads it with the capacitance unit scaled: 1.12 at the slow corner and 0.88 at
the fast one. The flow times on the same scale. Its wire estimates before
routing (``CAP_SCALE`` in ``flow/flow.mk``, applied in ``flow/load.tcl``) and
the ECO stage's extraction are scaled per corner, so that every repair sees the
capacitance that sign-off will time. Unscaled, the first release run read
setup +0.062 ns at slow at global route, while sign-off found -0.272 ns on the
routed database (``runs/release_1.rst``). The scaled estimates read the same
global-route database at -0.28 ns (``runs/release_2.rst``).

Functional mode leaves the paths between clock domains without a hold check,
since they are synchronised crossings, while shift mode runs all five clocks in
phase and checks hold on them. The ECO stage therefore judges hold in both
modes, switching one session between them by the test inputs' case analysis and
the nine hold exceptions of ``constraints/crossings.tcl``, which are all that
the two modes' constraints differ in for hold (every clock rises at zero in
both). A shift miss lies on a path between domains, and its repair runs in the
functional case analysis with only the crossings' hold checks added, so that
each delay cell is weighed against functional setup. The stage writes no
database when any slack of either mode ends more than 5 ps below both zero and
its value on the routed database, or when an electrical violator is added.

Sizing
------

The four line crossing FIFOs set the size. Their words add up to 608 bits, so
each entry of depth costs 608 storage flops plus their share of the read
multiplexers. ``LINE_FIFO_DEPTH`` is 8 in the plan and may be set from 4 to 16
after the first synthesis to come nearest 32,000 cells. Throughput does not
depend on it, because the core reads each crossing FIFO once per basic frame or
slot. The first synthesis counted 34,309 logic cells at depth 8 and 32,430 at
depth 6, the nearest to 32,000, so the design uses depth 6. After the fixes that
followed the first bench runs the count at depth 6 is 32,686 (recorded in
``runs/synth_first.rst``). The standard cells take about 970,000 um2 after scan
rather than the 700,000 um2 of the first estimate, so the core was 1,672 um and
the die 2,412 um square at 53% in the first placement
(``runs/place_first.rst``). The netlist frozen later fixed the outline at
2,409 um (Pads and floorplan). In the release 1.2 run (commit ed25e3f,
``runs/release_7.rst``) the size check counted 31,355 cells, buffers and ties
aside.

Small-outline derivative
------------------------

The derivative is release 1.3's function on a die a tenth smaller, a cost-down
part that ships as a bare die like the level. It keeps the pinout (sides,
order, pad cells and supply pads), the registers, the timing budgets and every
mission target of the level, and its goal is a die of at most 5,223,000
um\ :sup:`2`, a square of at most 2,285 um. Its sources are the release 1.2 RTL
with the patches in ``eco/`` applied to a copy under ``build/small/src``, so
the downlink entry sweep (Sample FIFOs) is synthesized into the base layers
here rather than made from spare cells. Every flow setting is the level's
except the outline and the settings that follow from it, which
``flow/small.mk`` holds and ``make CONFIG=small`` reads after
``flow/flow.mk``. Its sign-off configuration is
``signoff/bonobo_iwf_small.toml``.

The requirements size the die at 53% starting utilization, and the level
starts at 52.8% (release 1.2 run). The same netlist on a 2,285 um die cannot
start below about 60%, and at 55% it would need a 2,355 um die, so the
derivative's goal and that rule cannot both hold. We follow the goal, and the
starting utilization stays listed as a miss of the rule in ``signoff/pending``
(``small_start_utilization``).

Outline
~~~~~~~

We take the largest square under the goal, 2,285 um (5,221,225 um\ :sup:`2`).
The pad ring keeps its depth of 320 um a side (pad cell, bond pad and seal
offset), and the gap from the pad cells to the core drops from 50 to 40 um.
The core ring needs 29 of them (4 um offset, two 10 um rings and a 5 um
space), which leaves 11 um clear of the pad cells. The core side is then 2,285 −
2 x 360 = 1,565 um, rounded down to whole sites and rows.

.. list-table:: Outline of the derivative against the level, read from the floorplan databases
   :header-rows: 1

   * - Quantity
     - Level
     - Derivative
   * - Die
     - 2,409 um, 5,803,281 um\ :sup:`2`
     - 2,285 um, 5,221,225 um\ :sup:`2`
   * - Core
     - 1,668.48 x 1,666.98 um, 2,781,323 um\ :sup:`2`
     - 1,564.80 x 1,564.92 um, 2,448,787 um\ :sup:`2`
   * - Core to pad cells
     - 50 um
     - 40 um
   * - Utilization at the floorplan (cells after scan and SRAMs over the core)
     - 52.9%
     - 60.1%
   * - SRAM halo, pin edges and column ends / short sides
     - 40 / 40 um
     - 40 / 20 um
   * - Gap between the SRAM columns
     - 120 um
     - 80 um
   * - Row area, of it under the soft blockage between the columns
     - 1,913,299 um\ :sup:`2`, 40,085 um\ :sup:`2`
     - 1,651,024 um\ :sup:`2`, 37,866 um\ :sup:`2`
   * - Rows in the SRAM channels
     - 63,496 um\ :sup:`2`
     - 63,496 um\ :sup:`2`
   * - Standard-cell density at the floorplan, cells after scan over the free rows
     - 51.2%
     - 59.4%
   * - The same at the end, with the level's 1,200,402 um\ :sup:`2` of cells
     - 64.1% (release 1.2 run)
     - 74.4% (estimate)

The cells after scan (957,691 um\ :sup:`2` in the floorplan database) and the
SRAMs (510,949 um\ :sup:`2`) are those of the derivative's synthesis, which
equal the level's within 0.1%. The same netlist in a 1,544.64 x 1,542.24 um
core, with the level's 50 um gap and 40 um halos on every edge, has 1,474,097
um\ :sup:`2` of free rows, so it would start at 65.0% of them and end near
81% (estimate). Its grid also failed: the 40 um strip of rows between the
columns caught no TopMetal1 strap at the 75.6 um pitch, and the power-grid
check found its Metal1 rails unconnected (PSM-0069, ``runs/small_trials.rst``).
The 40 um gap to the pads and the 20 um short-side halos win back 136,842
um\ :sup:`2` of rows, and with the narrower gap between the columns 139,061
um\ :sup:`2` of free rows. The short sides carry no pins, so their
halo only keeps the rows clear of the macro's edge and leaves a few tracks
beside it. The pin edges keep their 40 um, because the SRAM output flops, their
pin buffers and the hold cells at the SRAM inputs stand there.

Pads
~~~~

Between the corner cells a side has 2,285 − 2 x 140 − 2 x 180 = 1,645 um. The
floorplan script spreads each side's pads evenly from corner to corner, so the
east side's 18 pads stand at (1,645 − 80) / 17 = 92.06 um, with 12 or 13 um of
I/O filler between two pads (99.35 um on the level). The only supply pads on
that side are the core pair, and none abuts another pad. The west side's 17
pads stand at 97.8 um, and the south and north sides' 15 at 111.8 um.
``core_clk`` keeps the slot next to the southwest corner, each line clock
stays amid its own data pads, and the IO rails run through the pad cells as on
the level. Every pad and bond pad moves inward with the smaller die, and the
gap between two 70 um bond pads on the east side drops from 29 to 22 um. The
assembly house's minimum bond-pad pitch must admit 92 um (Integration notes).

SRAM columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The columns keep their order, orientations and channels. Every channel inside
a column is shared by two pin edges or is a back-to-back joint, so no channel
faces a single pin edge. A shared channel stays 120 um, 40 um of halo on each
edge and 40 um of rows between, ten rows where the macros end on row
boundaries and nine where they do not. Each SRAM has 186 signal pins on its
pin edge, of which 43 are driven inputs, 32 read-data outputs and 110 tied
inputs (the bit masks, BIST and delay pins). A shared channel holds, for its
two SRAMs, 64 read-data flops (4,064 um\ :sup:`2` of sg13g2_sdfrbpq_1), 150 pin
buffers (up to 1,361 um\ :sup:`2`), one or two hold cells at each driven
input (1,400 to 2,800 um\ :sup:`2`) and a tie cell at each tied input,
up to about 10,200 um\ :sup:`2` against 14,174 to 15,749 um\ :sup:`2` of rows,
65 to 72% (estimate). The columns are 862.7 (downlink) and 863.4 um (uplink)
tall and stand 80 um apart about the core centre under the soft blockage, so
they take 920 um of the core width and leave 302 to 305 um of rows west of the
downlink column and as much east of the uplink column, against 314 to 318 um
on the level. Below and above them the core keeps 319 and 302 um of rows (368
and 355 um on the level). The data flow is the level's: the downlink enters at
the west pads and leaves at the north, the uplink enters at the east and leaves
at the south, each through its own column.

The core loses 104 um of height, all of it from the bands below and above the
columns, so those bands stand about 1.2 times as dense as on the level, and
the bands beside the columns about 1.1 times (estimate, from band areas).
Global placement needs a target density above the movable cells' share of the
free area. That share (GPL-0019) is 74.9% in the first trial
(``runs/small_trials.rst``) against 62.7% on the level, so the target is 0.80
rather than 0.70.

The first trial kept the level's 120 um between the columns. At its global
route the bands beside the columns were the fullest, 79% (west) and 82% (east)
of their rows against 74% and 76% below and above and 25% in the channels and
the gap, and the worst setup paths ran through the east band (the CPRI receive
FIFO's read into the uplink unpack). The gap's rows take only repair buffers,
so the derivative gives 20 um of it to each side band. The 40 um of rows left
between the halos still meet a TopMetal1 strap at the 75.6 um pitch, which the
grid check confirms. At global route the second trial read -0.009 ns of setup
at slow against -0.244 ns (Trials below).

Clock trees
~~~~~~~~~~~

The core clock pad stands next to the southwest corner, 1,605 um of Manhattan
wire from the core centre where the tree's root stands (1,728 um on the
level). At one buffer every 500 um the trunk keeps its three buffers, and the
123 um saved is worth under 0.01 ns, so the insertion stays near the level's
2.546 ns at slow (estimate, limit 3.5 ns). The skew at slow was 0.559 ns on the
level against 0.6 ns, which leaves little room, and the first trial's clock
report is the stop for it. The line trees stay local to their sides. The
receive trees reach their crossing FIFO storage, which placement puts beside
the receive framers. At fast a receive tree may take 1.0 + 0.049 − 0.055 −
0.05 − 0.1 = 0.844 ns (Clock trees), and the level measured 0.796 ns
(``rp3_rx_clk``) and 0.732 ns (``cpri_rx_clk``) in the release 1.2 run, so one
more buffer stage on ``rp3_rx_clk`` would break it. In ``shift`` every path
between domains sees the difference between the core tree and a line tree,
a mean arrival of 2.29 ns against 1.27 to 1.58 ns at slow in the release 1.3
run. The shorter trunk does not change that difference, so the shift hold
repair needs about the level's 1,633 cells, and they stand at the core-side
registers of the crossings, in the dense bands.

Receive and transmit pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Each receive capture flop stays fixed 10 um inside the core edge, level with its
pad, so it now stands about 90 + 40 + 10 = 140 um from the pad cell's centre
(162 um at most on the level, hold report of the release 1.2 run). The
transmit delay chains stay at their pads, with the level's cells on each pin. The
output hold slack at fast was +0.161 ns (RP3) and +0.255 ns (CPRI) on the
level, against the 0.15 ns planned, and its part outside the chains follows the
transmit trees' arrival at the launch flops, so it is judged again on the
derivative's sign-off.

Spare cells
~~~~~~~~~~~

The 7 by 7 grid stays. On a 1,565 um core a tile is 223.5 um wide, so a point
of a row is at most about 224 um (Manhattan) from its tile's centre, and more
where an SRAM pushes a group aside. The binding rows are the middles of the SRAM
channels, 228 um from the rows beside a column. ``scripts/check_floorplan.py``
samples every row, the channels included, and measured 228 um at worst on the
first trial's placement (against 245 um on the level's).

Power grid
~~~~~~~~~~

The grid keeps its TopMetal1 and TopMetal2 straps of 4 um at a 75.6 um pitch,
its Metal1 rails and the Metal5 straps over the SRAMs, and the ring fits the
40 um gap as above. The power is the level's (83.56 mW at typical on the
release 1.3 database in the release 1.3 run, of which 43.71 mW are pads fed
from the IO rails). For a grid fed at its edge under a uniform load the drop
at the centre goes with the total current and the grid's sheet resistance, not
with the core's side, so it stays near the level's 0.366% on VDD (release 1.3
run), far inside the 3%. The worst Metal1 rail, 30.8% of its DC limit on the
level, is set by a local load, so the derivative's is read from its own run.

Trials
~~~~~~

Each idea is judged at global placement and global route: the overflow and the
congestion map, setup at slow with OCV, the clock-gating checks and the hold
estimate in both modes (``make congestion-map`` and ``make grt-shift-report``
beside the stage's own reports). Detailed routing starts only with no overflow
and timing nearly met. ``scripts/check_floorplan.py --outline small`` holds the
derivative to its die, its starting utilization (60.1% within 2 points), its
halos, channels, pin sides and spare reach, as it holds the level to its own.
The trials and their figures are in ``runs/small_trials.rst``, and the review of
this plan is in *Bonobo-IWF design review*, rows S1 and on.

Verification
------------

The Python reference model in ``model/`` is written from the interface
specification. It takes an RP3 receive byte stream and gives the CPRI basic
frames that must leave at each position, and takes a CPRI receive stream and
gives the RP3 groups. It also holds the record grid, the control-message
queues, the offset margins of this page and the register map. Its tests run
with ``python3 -m pytest -q tests/model``.

The self-checking testbench is written from the specification alone, apart
from the RTL. Its workload run keeps both links full and prints
``FIGURE core_cycles_per_sample``, the largest over the eight carrier streams,
measured after the FIFOs have filled and over a whole number of groups (720
core cycles). A window that cuts a carrier's five-message burst reads 36.28 on a
correct design, and over 26 groups every stream counts 520 samples, or 36.00.
The other runs and project scripts, and the design faults that each covers, are
listed in *Bonobo-IWF design review*.
