Bonobo-IWF interface
====================

Bonobo-IWF takes an OBSAI RP3-01 link from a baseband and drives a CPRI
option-1 link to a radio unit, and carries the radio's uplink back the other
way. This page gives everything that can be seen at the pins: the ports, the
two line formats as this part uses them, the timing between the links, the
register map, the resets and the cases where two requests meet on one
resource. The plan of the design is in the specification.

Figures in this page are exact unless a range is given. One basic frame
(BF) lasts 260.417 ns: 36 ``core_clk`` cycles, 16 ``cpri_*`` byte clocks
and 20 ``rp3_*`` byte clocks.

Ports
-----

All line ports are single data rate, sampled or launched on the rising edge
of their clock. Every input, the clocks included, uses ``sg13g2_IOPadIn``.
The transmit data, K and forwarded clock outputs use ``sg13g2_IOPadOut16mA``
and ``spi_miso`` and ``irq`` use ``sg13g2_IOPadOut4mA``, all rated for 10 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 138.24 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``rp3_rx_clk``
     - in
     - 
     - RP3 receive clock from the SerDes, 76.8 MHz
   * - ``rp3_rx_data[7:0]``, ``rp3_rx_k``
     - in
     - ``rp3_rx_clk``
     - RP3 receive byte and its K flag
   * - ``rp3_tx_clk``
     - in
     - 
     - RP3 transmit reference, 76.8 MHz
   * - ``rp3_tx_fwd_clk``
     - out
     - 
     - ``rp3_tx_clk`` forwarded with the data
   * - ``rp3_tx_data[7:0]``, ``rp3_tx_k``
     - out
     - ``rp3_tx_fwd_clk``
     - RP3 transmit byte and its K flag
   * - ``cpri_rx_clk``
     - in
     - 
     - CPRI recovered clock from the SerDes, 61.44 MHz
   * - ``cpri_rx_data[7:0]``, ``cpri_rx_k``
     - in
     - ``cpri_rx_clk``
     - CPRI receive byte and its K flag
   * - ``cpri_tx_clk``
     - in
     - 
     - CPRI transmit reference, 61.44 MHz
   * - ``cpri_tx_fwd_clk``
     - out
     - 
     - ``cpri_tx_clk`` forwarded with the data
   * - ``cpri_tx_data[7:0]``, ``cpri_tx_k``
     - out
     - ``cpri_tx_fwd_clk``
     - CPRI transmit byte and its K flag
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - async
     - configuration port, SPI mode 0
   * - ``spi_miso``
     - out
     - async
     - configuration read data
   * - ``irq``
     - out
     - ``core_clk``
     - interrupt, high active
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - scan test; both must be low in use

With ``test_mode`` high, every clock domain's reset follows ``rst_n``
directly, ``SOFT_RESET`` is ignored, scan-in 0 to 3 enter on
``rp3_rx_data[3:0]`` and 4 to 7 on ``cpri_rx_data[3:0]``, and scan-out 0 to 3
leave on ``rp3_tx_data[3:0]`` and 4 to 7 on ``cpri_tx_data[3:0]``. ``scan_en``
selects shift and also enables every clock gate.

The SerDes on each side does the 8b/10b coding. A byte with its K flag set is
a K character: only K28.5 (``0xBC``) and K28.7 (``0xFC``) are used. A K flag on
any other byte value is a line error.

All five clocks come from one clock cleaner, so their frequencies are in the
exact ratio 9:5:5:4:4 (``core_clk`` : RP3 : CPRI), while their phases are
unknown and may wander. A receive link whose phase moves by up to four core
cycles (28.9 ns) against the core is followed without a relock.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay at the pins (min, max)
     - Output delay at the forwarded clock pin (min, max)
   * - RP3 receive
     - 1.0 ns, 5.2 ns after ``rp3_rx_clk`` rises
     -
   * - CPRI receive
     - 1.0 ns, 6.5 ns after ``cpri_rx_clk`` rises
     -
   * - RP3 transmit
     -
     - -1.0 ns, 5.9 ns against ``rp3_tx_fwd_clk``
   * - CPRI transmit
     -
     - -1.0 ns, 7.3 ns against ``cpri_tx_fwd_clk``

Each output drives a 10 pF board load, the forwarded clocks included. A
transmit byte therefore changes between 1.05 ns and 6.73 ns (RP3) or 8.49 ns
(CPRI) after the rising edge of its forwarded clock at the pins, which is the
window the receiving SerDes samples around.

RP3 receive link
----------------

The baseband sends 10 ms frames of 1,920 message groups. A group is 400
bytes: 21 messages of 19 bytes each (slots 0 to 20, slot *i* in bytes 19\ *i*
to 19\ *i* + 18) and one idle byte. The idle byte is K28.5 in groups 0 to
1,918 and K28.7 in group 1,919, so a K28.7 ends every frame.

.. list-table:: Message layout
   :header-rows: 1

   * - Byte
     - Content
   * - 0 to 2
     - header, 24 bits, byte 0 first: address (bits 23:11), type (bits 10:6),
       time stamp (bits 5:0)
   * - 3 to 18
     - payload

.. list-table:: Message types
   :header-rows: 1

   * - Type
     - Name
     - Handling
   * - ``5'h00``
     - control
     - to the CPRI vendor-specific control words
   * - ``5'h02``
     - sample
     - four I/Q samples to the carrier that the address map gives
   * - ``5'h0E``
     - timing
     - to the CPRI vendor-specific control words
   * - ``5'h1F``
     - empty
     - ignored
   * - others
     - 
     - dropped, counted as malformed

A sample message carries four samples. Sample *k* (0 to 3) is in payload
bytes 4\ *k* to 4\ *k* + 3 as I[15:8], I[7:0], Q[15:8], Q[7:0], two's
complement. The time stamp of a sample message is its sequence number *m*
(0 to 4) among the five messages of its carrier in the group. A sample
message with a time stamp above 4 is dropped and counted as malformed. The
sample's position in the 10 ms frame is

    *s* = 20 *g* + 4 *m* + *k*

where *g* is the group number (0 to 1,919). Positions count basic frames, so
position *s* belongs to CPRI hyperframe *s* div 256 and basic frame *s* mod
256. The slot that carries a message does not matter, and any slot may hold
any type. Five messages per carrier per group keep all four carriers at
3.84 Msps.

Alignment
~~~~~~~~~

After its reset the receiver looks for K28.7 in any position. The byte after
a K28.7 is byte 0 of group 0. From then on it expects a K character in
every idle position: a K28.7 there starts a new frame (group 0 follows,
whatever the group count was), and a K28.5 continues the count. A data byte
in the idle position is an alignment error, and four alignment errors in
consecutive groups lose alignment (``RP3_RX_ALIGN_LOSS``). After group 1,919
a K28.5 continues with group 0. A message that contains a K character is
dropped and counts one line error. A K character other than K28.5 and K28.7
in the idle position, or any such K character while not aligned, counts one
line error and, in the idle position, one alignment error.

Address map
~~~~~~~~~~~

Registers ``MAP0`` to ``MAP15`` map RP3 addresses to antenna-carriers 0 to
3. A sample message takes the carrier of the lowest-numbered valid entry
whose address equals the message's address. A sample message that matches no
valid entry is dropped and counted (``UNMAPPED_COUNT``, ``IRQ_STATUS.UNMAPPED``).
A sample message for a downlink carrier that ``CARRIER_ENABLE`` turns off is
dropped without a count.

CPRI transmit link
------------------

Bonobo-IWF sends CPRI line bit rate option 1 (614.4 Mbit/s). A basic frame
is 16 bytes: byte 0 is the control word, bytes 1 to 15 hold 120 bits of I/Q,
*B*\ [119:0], with byte 1 = *B*\ [119:112] and byte 15 = *B*\ [7:0].
Carrier *c* occupies *B*\ [119 − 30\ *c* : 90 − 30\ *c*] as {I[14:0],
Q[14:0]}. There are 256 basic frames (W = 0 to 255) to a hyperframe, 150
hyperframes (HFN = 0 to 149) to a 10 ms radio frame, and the radio frame
number BFN counts 0 to 4,095.

A downlink sample of 16 bits becomes 15 bits as (*x* + 1) >> 1 with an
arithmetic shift, and *x* = 32,767 gives 16,383 (rounding half up, with
saturation).

The downlink sample at RP3 position *s* is sent in the CPRI basic frame at
position *P* = 256 HFN + W = *s*. A position that has received no sample
since it was last sent is sent as zero I/Q.

Control words
~~~~~~~~~~~~~

The control word of basic frame W is control word X = W of the hyperframe,
in subchannel Ns = W mod 64 at index Xs = W div 64. Only the sync byte has
the K flag set.

.. list-table::
   :header-rows: 1

   * - Ns
     - Xs
     - Content
   * - 0
     - 0
     - K28.5
   * - 0
     - 1
     - HFN
   * - 0
     - 2
     - BFN[7:0]
   * - 0
     - 3
     - {4'b0, BFN[11:8]}
   * - 1
     - any
     - 0 (slow C&M is not used)
   * - 2
     - 0
     - Z.2.0, protocol version, ``L1_TX_VERSION_STARTUP[7:0]``
   * - 2
     - 1
     - Z.66.0, start-up information, ``L1_TX_VERSION_STARTUP[15:8]``
   * - 2
     - 2
     - Z.130.0: bit 0 reset (``L1_TX_CONTROL.RESET``), bit 1 RAI, bit 2
       SDI (``L1_TX_CONTROL.SDI``), bit 3 LOS, bit 4 LOF, bits 7:5 zero
   * - 2
     - 3
     - Z.194.0: {2'b0, p} from ``CW_POINTER``
   * - 3 to 15
     - any
     - 0
   * - 16 to *p*\ :sub:`e` − 1
     - any
     - vendor-specific byte
   * - *p*\ :sub:`e` to 63
     - any
     - 0

LOF is set while the CPRI receiver has no hyperframe sync. The part has no
signal-detect input, so LOS is always 0. RAI is set while LOF is set.
*p*\ :sub:`e` is the pointer ``CW_POINTER`` or 64 when that is 0 (no fast
C&M).

Vendor-specific records
~~~~~~~~~~~~~~~~~~~~~~~

The vendor-specific bytes of a hyperframe, in the order they are sent, are
numbered *v* = (*p*\ :sub:`e` − 16) Xs + (Ns − 16), from 0 to
4 (*p*\ :sub:`e` − 16) − 1. They hold records of 17 bytes: record *r* takes
*v* = 17 *r* to 17 *r* + 16, and the bytes after the last whole record are
zero. A hyperframe therefore carries *R* = ⌊4 (*p*\ :sub:`e` − 16) / 17⌋
records.

.. list-table:: Record capacity
   :header-rows: 1

   * - *p*\ :sub:`e`
     - Vendor bytes per hyperframe
     - Records per hyperframe
     - Records per 10 ms
   * - 64 (``CW_POINTER`` = 0)
     - 192
     - 11
     - 1,650
   * - 48
     - 128
     - 7
     - 1,050
   * - 32
     - 64
     - 3
     - 450
   * - 21
     - 20
     - 1
     - 150
   * - 20
     - 16
     - 0
     - 0

Record byte 0 is the descriptor: bit 7 valid, bit 6 set for a timing message
and clear for a control message, bits 5:0 the message's time stamp. Bytes 1
to 16 are the message's payload bytes 3 to 18. An unused record is 17 zero
bytes. The RP3 address of a downlink control or timing message is not
carried.

The RP3 link offers one control slot per group, 12.8 per hyperframe, which
is more than any *R*. Received control and timing messages wait in a queue
of four. Each record position of the hyperframe takes the oldest waiting
message, or stays unused, when the writer of the control-word buffer reaches
it, 32 basic frames behind the transmitter. Every record is sent once. A move
of the downlink timing while a record is written sends that message again
whole at the next record position, and the hyperframe that the move cuts may
carry it cut. A
message that arrives while four are waiting is dropped: ``DL_CW_DROPS``
counts it and ``IRQ_STATUS.DL_CW_DROP`` is set. Rates up to *R* per
hyperframe, spread over the groups, therefore pass without loss, and
rates above *R* lose the excess.

CPRI receive link
-----------------

The receiver uses the same basic frame, hyperframe and record layout, with
the same ``CW_POINTER``.

Hyperframe sync
~~~~~~~~~~~~~~~

Out of sync, the receiver takes any K28.5 as byte 0 of W = 0, and a later
K28.5 restarts that candidate. When the next K28.5 comes exactly 4,096 bytes
later, the receiver is in sync. In sync, a
missing K28.5 at byte 0 of W = 0 is a miss, and three misses in consecutive
hyperframes lose sync (``IRQ_STATUS.CPRI_RX_SYNC_LOSS``). In sync, any other
K character, a K28.5 elsewhere included, is a line error. A received HFN of
149 or more is followed by 0. HFN is read from the control word at W = 64. Basic
frames of a hyperframe before its HFN byte take the previous HFN plus one,
modulo 150. The receiver forwards nothing until it has read one HFN in sync.

Uplink samples
~~~~~~~~~~~~~~

The uplink sample of carrier *c* in the basic frame at position *P* is
*B*\ [119 − 30\ *c* : 90 − 30\ *c*] = {I[14:0], Q[14:0]} and becomes 16
bits as {I[14:0], 1'b0} and {Q[14:0], 1'b0}.

Received control words
~~~~~~~~~~~~~~~~~~~~~~

The L1 in-band words Z.2.0, Z.66.0, Z.130.0 and Z.194.0 of every hyperframe
in sync are shown in ``RX_L1_VERSION_STARTUP`` and ``RX_L1_CONTROL``. Each
valid vendor-specific record becomes one RP3 message for the control slot of
a later transmit group: type control or timing from descriptor bit 6, the
descriptor's time stamp, the address ``UL_CTRL_ADDR`` and the record's 16
bytes as payload. The records wait in a queue of four, and one that arrives
while four wait is dropped (``UL_CW_DROPS``, ``IRQ_STATUS.UL_CW_DROP``).
Records are read half a hyperframe after they arrive, with the
``CW_POINTER`` of the hyperframe in which they arrived, also after a
``SOFT_RESET.CPRI_RX``. At a loss of sync the records received in sync are
still read, and a record cut by the loss is dropped without a count. After each sync
acquisition, records are used from the first hyperframe that starts after
HFN has been read.

RP3 transmit link
-----------------

The transmitter sends the group and frame format of the receive link. Slot
*i* of group *g*, for *i* from 0 to 19, is a sample message of carrier
*c* = *i* mod 4 with sequence number *m* = *i* div 4: address
``UL_ADDRc``, type sample, time stamp *m*, and the uplink samples at
positions 20 *g* + 4 *m* + *k* for *k* = 0 to 3. A position gives zero I/Q
unless its sample arrived in the same hyperframe and has not been sent yet. Slot 20 carries
the oldest waiting control or timing message, or an empty message. An empty
message has address 0, type ``5'h1F``, time stamp 0 and a zero payload. The
slots of an uplink carrier that ``CARRIER_ENABLE`` turns off carry empty
messages.

Frame timing
------------

Both directions follow the timing of the link they receive from, plus an
offset counted in basic frames.

Downlink. Basic frame *P* of the CPRI radio frame (*P* = 256 HFN + W) starts
at ``cpri_tx_data`` *L*\ :sub:`DL` after RP3 group *G* starts at
``rp3_rx_data``, where 20 *G* = *P* + ``DL_OFFSET`` (mod 38,400). BFN
counts radio frames on its own from 0 after the chip reset.

Uplink. RP3 group *g* starts at ``rp3_tx_data`` *L*\ :sub:`UL` after CPRI
basic frame *P* starts at ``cpri_rx_data``, where *P* = 20 *g* +
``UL_OFFSET`` (mod 38,400).

A byte starts at the pins at the rising edge of its clock after which the
sender drives it: the receive clock for the receive links, the forwarded clock
for the transmit links. A group or basic frame starts with its byte 0.

*L*\ :sub:`DL` and *L*\ :sub:`UL` are fixed latencies between 0 and 260 ns.
Once locked, each stays within two byte clocks of its transmit link of the
same value across resets of any domain, across realignments and from one
radio frame to the next. Both offsets are limited so that every sample has
arrived before it is sent and is sent before the next hyperframe's sample
overwrites it.

.. list-table::
   :header-rows: 1

   * - Register
     - Legal range
     - Reset value
     - Limit below
     - Limit above
   * - ``DL_OFFSET``
     - 24 to 236
     - 40
     - a carrier's five messages may come last in their group
     - a carrier's first message of a group may come first
   * - ``UL_OFFSET``
     - 8 to 250
     - 40
     - the last message of a group reads samples 4 BF after the first
     - one hyperframe of storage

A write outside the range leaves the register unchanged and sets
``IRQ_STATUS.CONFIG_REJECT``.

Lock and realignment
~~~~~~~~~~~~~~~~~~~~

The core checks the timing of each direction at every reference event: each
RP3 receive group start (once aligned) for the downlink and each CPRI receive
hyperframe start (once HFN is known) for the uplink. The first event after the
chip reset locks the direction, and a soft reset of a line domain leaves the
lock as it was. Later events leave the timing alone while the
error is at most 4 core cycles, and relock it otherwise
(``IRQ_STATUS.DL_RELOCK`` or ``UL_RELOCK``). The last error, in core cycles,
is in ``DL_ALIGN_ERROR`` and ``UL_ALIGN_ERROR``. Without a reference the
timing runs on as it was.

Each transmitter runs on its own counters and is aligned to the core's
timing at the first mark after its reset: once per hyperframe for the CPRI
transmitter and once every five groups for the RP3 transmitter. After that
it runs free and only moves again when a mark finds it more than two byte
clocks away, or finds another HFN or BFN (CPRI). The hyperframe or group in
which such a move happens is cut short or lengthened, its first sync byte
may be missing, and up to three basic frames or messages after it carry zero
samples. Between a jump of the received HFN and the RP3 transmitter's move, a
slot carries the samples received at its W, or zero. So once aligned, every CPRI basic frame is 16 bytes and every
RP3 group 400 bytes. Before its first mark, a transmitter starts its frame at
its reset release and sends zero I/Q (CPRI) or zero samples (RP3), with its
control words and idle bytes in the normal format.

Configuration port
------------------

The SPI port works in mode 0 (clock idle low, data sampled on the rising
edge and changed on the falling edge) at up to 10 MHz, and is sampled by
``core_clk``. A transaction is 24 bits with ``spi_cs_n`` low: a command byte
(bit 7 set for a read, bits 6:0 the register address) and 16 data bits, MSB
first. A read returns the register's value at the 8th rising edge on
``spi_miso``, each bit driven after a falling edge, bit 15 after the 8th.
``spi_miso`` is low outside the data bits of a read. A transaction that ends
before 24 bits writes nothing. Bits after the 24th are ignored.

Write timing is counted in core clock edges from edge 0, the first rising
edge of ``core_clk`` after the 24th rising edge of ``spi_sclk``. A write takes
effect at edge 2, so 2 to 3 core cycles after the edge at the pin. In silicon
a first synchronizer stage that resolves late adds one edge, which a
zero-delay simulation never shows. The resets that follow a write to
``SOFT_RESET`` are counted from the same edge 0 (see Resets).

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Value
   * - ``spi_sclk`` high and low time
     - at least 45 ns
   * - ``spi_cs_n`` low to first rising edge
     - at least 50 ns
   * - last falling edge to ``spi_cs_n`` high
     - at least 50 ns
   * - ``spi_cs_n`` high between transactions
     - at least 100 ns
   * - ``spi_miso`` valid after the falling edge
     - at most 45 ns

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes, as
do unlisted bits. RW1C bits clear where a 1 is written. Counters are 16 bits
and stop at ``0xFFFF``, and a write of any value to a counter clears it. The
range checks of ``DL_OFFSET``, ``UL_OFFSET`` and ``CW_POINTER`` look at the
listed field bits only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xB01F``
     - identification
   * - ``0x01``
     - ``CONTROL``
     - RW
     - ``0x0003``
     - bit 0 ``DL_ENABLE``, bit 1 ``UL_ENABLE``
   * - ``0x02``
     - ``CARRIER_ENABLE``
     - RW
     - ``0x00FF``
     - bits 3:0 downlink carriers 0 to 3, bits 7:4 uplink carriers 0 to 3
   * - ``0x03``
     - ``SOFT_RESET``
     - RW
     - ``0x0000``
     - bit 0 ``RP3_RX``, bit 1 ``CPRI_TX``, bit 2 ``CPRI_RX``, bit 3
       ``RP3_TX``, bit 4 ``CORE``; a set bit holds that line domain, or the
       core datapath, in reset
   * - ``0x04``
     - ``DL_OFFSET``
     - RW
     - 40
     - bits 7:0, basic frames, 24 to 236
   * - ``0x05``
     - ``UL_OFFSET``
     - RW
     - 40
     - bits 7:0, basic frames, 8 to 250
   * - ``0x06``
     - ``CW_POINTER``
     - RW
     - 0
     - bits 5:0, pointer *p*: 0, or 20 to 63; other values are rejected
       like an illegal offset
   * - ``0x07``
     - ``L1_TX_VERSION_STARTUP``
     - RW
     - ``0x0001``
     - bits 7:0 Z.2.0, bits 15:8 Z.66.0
   * - ``0x08``
     - ``L1_TX_CONTROL``
     - RW
     - 0
     - bit 0 ``RESET``, bit 2 ``SDI``
   * - ``0x09``
     - ``UL_CTRL_ADDR``
     - RW
     - 0
     - bits 12:0, address of uplink control and timing messages
   * - ``0x0A`` to ``0x0D``
     - ``UL_ADDR0`` to ``UL_ADDR3``
     - RW
     - 0
     - bits 12:0, address of uplink sample messages of carrier 0 to 3
   * - ``0x10``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RP3_RX_ALIGNED``, bit 1 ``CPRI_RX_SYNC``, bit 2
       ``DL_LOCKED``, bit 3 ``UL_LOCKED``, bit 4 ``CPRI_TX_ALIGNED``, bit 5
       ``RP3_TX_ALIGNED``
   * - ``0x11``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``DL_CW_DROP``, bit 1 ``CONFIG_REJECT``, bit 2
       ``RP3_RX_ALIGN_LOSS``, bit 3 ``CPRI_RX_SYNC_LOSS``, bit 4
       ``UNMAPPED``, bit 5 ``MALFORMED``, bit 6 ``DL_RELOCK``, bit 7
       ``UL_RELOCK``, bit 8 ``UL_CW_DROP``, bit 9 ``RP3_RX_LINE_ERROR``,
       bit 10 ``CPRI_RX_LINE_ERROR``
   * - ``0x12``
     - ``IRQ_ENABLE``
     - RW
     - ``0x0001``
     - one enable per ``IRQ_STATUS`` bit
   * - ``0x13``
     - ``DL_CW_DROPS``
     - counter
     - 0
     - downlink control and timing messages dropped
   * - ``0x14``
     - ``UL_CW_DROPS``
     - counter
     - 0
     - uplink records dropped
   * - ``0x15``
     - ``UNMAPPED_COUNT``
     - counter
     - 0
     - sample messages that matched no map entry
   * - ``0x16``
     - ``DL_ALIGN_ERROR``
     - RO
     - 0
     - signed core cycles, sign-extended, saturating at ±127; positive when
       the reference event came later than the timing expected
   * - ``0x17``
     - ``UL_ALIGN_ERROR``
     - RO
     - 0
     - as ``DL_ALIGN_ERROR``
   * - ``0x18``
     - ``RX_L1_VERSION_STARTUP``
     - RO
     - 0
     - bits 7:0 received Z.2.0, bits 15:8 received Z.66.0
   * - ``0x19``
     - ``RX_L1_CONTROL``
     - RO
     - 0
     - bits 7:0 received Z.130.0, bits 13:8 received pointer
   * - ``0x1A``
     - ``LINE_ERRORS``
     - RO
     - 0
     - bits 7:0 RP3 receive, bits 15:8 CPRI receive; each stops at 255
       and is cleared only by its domain's reset
   * - ``0x1B``
     - ``MALFORMED_COUNT``
     - counter
     - 0
     - messages dropped as malformed
   * - ``0x20`` to ``0x2F``
     - ``MAP0`` to ``MAP15``
     - RW
     - 0
     - bit 15 ``VALID``, bits 14:13 carrier, bits 12:0 RP3 address

``irq`` is high while any ``IRQ_STATUS`` bit is set with its enable. It
follows the register by one core cycle, so it rises two core edges after the
event and falls at core edge 3 of the write that clears the bit or its
enable. A write to a read-only register is ignored, and the hardware value
stands. ``RX_L1_VERSION_STARTUP`` and ``RX_L1_CONTROL`` are loaded once per
received hyperframe in sync, with the words of the hyperframe that has just
ended.
``RP3_RX_LINE_ERROR`` and ``CPRI_RX_LINE_ERROR`` are set when the count of
that receiver changes, which includes the return to zero at that domain's
reset. ``RP3_RX_ALIGN_LOSS`` and ``CPRI_RX_SYNC_LOSS`` are set whenever the
status bit falls, so a soft reset of an aligned receiver sets them too.
``STATUS`` bits 0, 1, 4 and 5 come from the line domains through
synchronizers, so they follow the line by a few core cycles.

Configuration that a line domain uses (``CW_POINTER`` and
``L1_TX_VERSION_STARTUP``) must be written while that domain is in soft reset,
or the first hyperframe after the write may carry a mix of old and new
values. The other registers can be written at any time.

Enables
~~~~~~~

``DL_ENABLE`` or ``UL_ENABLE`` low stops the clock of that direction's core
datapath. The scheduler and the sample FIFOs keep their clocks
(``CARRIER_ENABLE`` alone stops a sample FIFO's), and so do the request
detectors, read control and entry sweeps of the downlink frame builder and
the uplink message builder, and the uplink sample unpacker. With
``DL_ENABLE`` low the downlink takes nothing out of its receive crossing
FIFO. With ``UL_ENABLE`` low the uplink goes on storing the samples of every
basic frame it receives, so a slot requested after ``UL_ENABLE`` returns
carries its samples like any other. With ``DL_ENABLE`` low the CPRI
transmitter sends zero I/Q and unused records. With ``UL_ENABLE`` low the RP3 transmitter sends empty messages in
every slot. A basic frame or slot whose request reaches the core while its
direction is off, or whose message is being built when ``UL_ENABLE`` falls,
is sent as zero I/Q or an empty message. A control record leaves the uplink
queue only with the message that carries it, so the records that wait while
``UL_ENABLE`` is low go out in the first slots 20 after it returns. Control messages waiting for a record when ``DL_ENABLE`` falls are
dropped without a count, but a record already begun is completed.

The downlink's receive crossing FIFO keeps taking messages while
``DL_ENABLE`` is low, until it holds six (``LINE_FIFO_DEPTH``). Each later one
finds the FIFO full and is lost without a count. A message that the
parser had already taken when ``DL_ENABLE`` fell stays there. A message that
entered the FIFO less than three core cycles before the write's edge 2 is not
yet taken and counts among the six. When the
direction is turned on again, that message and then the waiting ones are used
first, in order of arrival, and their samples go to their own positions like
any others. For example, with ``DL_OFFSET`` = 40 and ``DL_ENABLE`` low for
10 basic frames, the six messages that waited are parsed within about 60 core
cycles of the write and every one of their samples is still sent in its own
basic frame, at least 20 basic frames after its message arrived.

Every uplink entry is cleared at the end of its slot's read window, read or
not, and every received basic frame is stored at its W, whatever the
hyperframe being read. Uplink entries also
carry the parity of their hyperframe, so a sample that was never sent goes
out as zero one hyperframe later.

Downlink entries carry no such mark. From release 1.3, every downlink FIFO
entry is cleared at the end of its read window, whether it was read or not
(the entry sweep). The window of position *P* is the time in which the core
serves a request for *P*, and it ends about 1 BF + *L*\ :sub:`DL` before BF
*P* starts at ``cpri_tx_data`` (in core cycle 0 of the scheduler's basic frame
*P* − 1). The read for BF *P* comes earlier in the same window, at the
transmitter's request, about 1.5 BF before BF *P* starts at the pins. The
sweep runs whenever the downlink is locked, so it also clears the entries of
basic frames that pass while ``DL_ENABLE`` is low, while the CPRI transmitter
is in soft reset, and while the transmitter's requests do not match the core
(after a move, before the next mark). It does not run for a carrier that
``CARRIER_ENABLE`` turns off, whose FIFO is cleared when it is turned on.

What a position *P* that was not sent carries one hyperframe later depends on
when its sample was written:

.. list-table::
   :header-rows: 1

   * - Sample of *P* written
     - Next hyperframe's sample arrives
     - Next hyperframe's message lost
   * - before the sweep of *P* (release 1.3)
     - the new sample
     - zero I/Q
   * - after the sweep of *P* (a message that waited out a ``DL_ENABLE``
       pause, see below)
     - the new sample
     - the old sample
   * - before a forward move of the downlink timing skipped *P*
     - the new sample
     - the old sample
   * - any time, release 1.2
     - the new sample
     - the old sample

A sample that is written after its read but before its sweep is not sent
and is cleared. The waiting messages are written one every 8 core cycles
from edge 2 of the write that sets ``DL_ENABLE`` again, so the last within
about 60 core cycles at ``LINE_FIFO_DEPTH`` 6 and 130 at 16. Their positions
whose windows ended during the pause are written after their sweeps and stay.
That can happen once a pause lasts longer than about ``DL_OFFSET`` − 23 BF at
depth 6 and ``DL_OFFSET`` − 25 BF at depth 16, the margin of the lower offset
limit less those 60 or 130 cycles, so at the reset value of 40 pauses of up to
16 BF (14 BF at depth 16) leave nothing behind, while at the lowest offset of
24 a pause of more than about one basic frame can. A move that makes the downlink timing jump forward by *d*
positions (a lower ``DL_OFFSET``, or a relock) never opens the windows of the
*d* positions it jumps over, so their entries keep what they held. A relock
whose load falls in the last core cycle of a basic frame also sweeps, in the
next cycle, the entry whose window the old timing was closing; if the new
timing reads that entry later, a sample already written there is sent as
zero. Where
any of these cases matters, software turns each downlink carrier off and on in
``CARRIER_ENABLE`` once the pause or the move is over, which clears its FIFO
(256 core cycles).

Release 1.2 clears an entry only when it is read, so every position whose
basic frame passes unsent keeps its sample, which leaves one hyperframe
later if the next message for it is lost.

A carrier's bit in ``CARRIER_ENABLE`` stops the clock of its sample FIFO. A
carrier that is turned on again has its FIFO cleared first, which takes 256
core cycles, and sends zero I/Q until new samples reach it. A slot or basic
frame read while its carrier's bit changes carries that carrier's samples of
its own positions or zero.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect while held
     - After release
   * - ``rst_n`` low
     - every domain in reset; every register at its reset value;
       ``cpri_tx_data``, ``rp3_tx_data``, the K outputs, ``spi_miso`` and
       ``irq`` low; forwarded clocks keep running
     - sample FIFOs and control-word buffers are cleared (256 core cycles);
       both transmitters start their frames at once (Reset timing); the
       receivers start to look for alignment
   * - ``SOFT_RESET.RP3_RX``
     - RP3 receiver not aligned, its crossing FIFO empty, every RP3 byte
       ignored; the downlink timing runs on; downlink samples already
       received are sent and then zero
     - alignment at the next K28.7; samples resume at their positions
   * - ``SOFT_RESET.CPRI_TX``
     - ``cpri_tx_data`` and ``cpri_tx_k`` low; no basic frame is read from
       the core, but each downlink FIFO entry is still cleared at the end of
       its read window (release 1.2: no entry is cleared); downlink samples
       keep arriving
     - frame starts at release; the next hyperframe mark puts it back in
       place, and samples leave at their positions from then on
   * - ``SOFT_RESET.CPRI_RX``
     - no sync, its crossing FIFO empty, every CPRI byte ignored; LOF and RAI
       sent; the uplink timing runs on; uplink samples already received are
       sent and then zero
     - sync search; samples and records resume once HFN is read
   * - ``SOFT_RESET.RP3_TX``
     - ``rp3_tx_data`` and ``rp3_tx_k`` low; no message is read from the
       core
     - frame starts at release; the next mark, within five groups, puts it
       back in place
   * - ``SOFT_RESET.CORE``
     - core datapath in reset (scheduler, parser, sample FIFOs, frame and
       message builders, control-word translators); all four crossing FIFOs
       empty on both sides; DL and UL unlocked; both receivers stay aligned
       but every message and basic frame they finish is lost; both
       transmitters keep their frames and send zero I/Q (CPRI) and empty
       messages (RP3), with control words and idle bytes as before; the
       configuration port and every register keep working
     - sample FIFOs clear (256 core cycles); the scheduler locks each
       direction at its first reference event, and samples and control
       messages resume at their positions; BFN runs on

Each clock domain can be reset alone in this way. A line bit resets its
line domain and the core side of its crossing FIFO. ``SOFT_RESET.CORE``
resets the core clock domain except its configuration port, its register
file and the synchronizers that feed them, and it also resets the line sides
of all four crossing FIFOs. The transaction that sets or clears ``CORE``
completes, and the bit is cleared by writing it to 0 like the others.

Several bits may be set by one write, and each domain then
behaves as if it were reset alone. Where a line bit and ``CORE`` are set
together, ``CORE`` decides the crossing FIFOs, the data lost and the lock
bits, and the line bit decides its line status and ``IRQ_STATUS`` bits. A
crossing FIFO leaves reset only when both bits are clear. A soft reset leaves every register as it
was, with these exceptions:

.. list-table::
   :header-rows: 1

   * - Register
     - Change at a soft reset of the domain named
   * - ``STATUS``
     - ``RP3_RX_ALIGNED``, ``CPRI_RX_SYNC``, ``CPRI_TX_ALIGNED`` or
       ``RP3_TX_ALIGNED`` of that domain falls a few core cycles later;
       ``DL_LOCKED`` and ``UL_LOCKED`` stay set
   * - ``IRQ_STATUS``
     - ``RP3_RX_ALIGN_LOSS`` or ``CPRI_RX_SYNC_LOSS`` is set if the receiver
       was aligned; ``RP3_RX_LINE_ERROR`` or ``CPRI_RX_LINE_ERROR`` is set if
       its count was not zero
   * - ``LINE_ERRORS``
     - the byte of that receiver returns to 0
   * - ``RX_L1_VERSION_STARTUP``, ``RX_L1_CONTROL`` (``CPRI_RX``)
     - keep the words of the last hyperframe received before the reset;
       they load again at the end of the first whole hyperframe received
       after sync and HFN are regained
   * - ``STATUS`` (``CORE``)
     - ``DL_LOCKED`` and ``UL_LOCKED`` fall at core edge 2 and rise again at
       each direction's first reference event after the sample FIFOs have
       cleared; the four line status bits stay as they are
   * - ``DL_ALIGN_ERROR``, ``UL_ALIGN_ERROR`` (``CORE``)
     - read 0 until the direction locks again

A core reset sets no ``IRQ_STATUS`` bit, since the lock that follows it is a
first lock and not a relock. Every other register, the counters included,
keeps its value across a core reset, and ``irq`` and ``spi_miso`` work
throughout.

The hyperframe and group starts of the receivers and the requests of the
transmitters reach the core as toggles, and only ``rst_n`` resets them. A
soft reset therefore stops them where they are, and the core never sees it as
one more hyperframe, group start or request. In the other direction the
core's hyperframe and group marks, with their held HFN, BFN and group, are
also reset only by ``rst_n``, so a core reset never gives a transmitter one
more mark. A transmitter sees the first mark of the new timing after the
core has locked again. BFN runs on across a core reset, and it misses a step
only when the reset or the lock after it spans the end of a radio frame. The
first mark then finds the CPRI transmitter one BFN ahead and moves it, as
described in Lock and realignment.

While a line domain or the core datapath is in reset, the crossing FIFO
between them is held empty on both sides, so the receive port accepts
nothing into the core and the transmitter reads nothing from it. The core
side of a crossing FIFO stays in reset until the line side has been released
and has reported back. An SPI transaction may
start at any time after ``rst_n`` rises, as long as ``spi_sclk`` has no
rising edge in the first 50 ns.

Reset timing
~~~~~~~~~~~~

A ``SOFT_RESET`` write is timed from core edge 0 as in the configuration
port section, and its bit changes at core edge 2. Edge *R* below is the
release edge of the line domain, its second rising clock edge after the bit
clears, or after ``rst_n`` rises. For ``SOFT_RESET.CORE``, edge *R* is the
line side's release edge of each crossing FIFO, counted the same way in that
line clock. The core domain leaves reset at its own second edge after
``rst_n`` rises, and the core datapath at core edge *C*, its second edge after
the ``CORE`` bit clears (core edge 4 of the clearing write).

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - transmit domain enters reset (bit set)
     - core edge 2, at once; transmit data and K outputs low from then on
   * - receive domain enters reset (bit set)
     - the second or third rising edge of its clock after core edge 2, or
       core edge 10 if that clock has stopped
   * - core side of its crossing FIFO enters reset
     - core edge 3 (core edge 0 plus 3 core cycles, 21.7 ns)
   * - line domain leaves reset (bit cleared, or ``rst_n`` high)
     - *R*
   * - first byte that a receiver takes
     - the byte launched at *R* (sampled at *R* + 1); every earlier byte is
       ignored
   * - byte 0 of the first RP3 transmit group
     - launched at *R* + 1 of ``rp3_tx_clk``
   * - byte 0 (K28.5) of the first CPRI transmit hyperframe
     - launched at *R* + 2 of ``cpri_tx_clk``
   * - core side of the crossing FIFO leaves reset
     - third core edge after *R* + 1

The core side's reset latency decides which receive data in flight is lost.
A message enters the receive crossing FIFO at the third ``rp3_rx_clk`` edge
after its last byte is launched, and a basic frame at the fourth
``cpri_rx_clk`` edge after its byte 15. The core needs three core cycles to
see a new entry. When ``SOFT_RESET.RP3_RX`` or ``SOFT_RESET.CPRI_RX`` is set,
every message or basic frame that entered the FIFO before core edge 0 is
delivered, and every later one is lost. Messages that wait out a ``DL_ENABLE``
pause (Enables) and are still in the FIFO at core edge 3 are lost as well. For example, a message that enters
one core cycle after edge 0 is stored, but the core side is in reset from
edge 3, before the message could be read. In silicon a synchronizer that
resolves late can move this boundary by one core cycle.

On the transmit side the core only writes its crossing FIFO, so the core
side's reset does not change what is sent. A transmitter sends low bytes
from core edge 2 until its first frame starts as in the table.

``SOFT_RESET.CORE`` follows this table:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - core datapath and the core sides of all four crossing FIFOs enter
       reset
     - core edge 2, at once
   * - line side of each receive crossing FIFO enters reset
     - core edge 2, at once
   * - line side of each transmit crossing FIFO enters reset
     - the second or third rising edge of its line clock after core edge 2,
       or core edge 10 if that clock has stopped
   * - core datapath leaves reset (bit cleared)
     - *C*, core edge 4 of the clearing write
   * - line side of each crossing FIFO leaves reset
     - *R* of its line clock
   * - first message or basic frame that a receive FIFO takes
     - the one that enters at *R* + 1 or later; every one that the core
       had not taken by core edge 2 is lost
   * - core side of each crossing FIFO leaves reset
     - third core edge after *R* + 1, or *C* + 3 if that is later
   * - sample FIFOs cleared, scheduler started
     - 256 core cycles after *C*
   * - first lock of each direction
     - its first reference event after the start; the transmitters' next
       marks follow within one hyperframe (CPRI) or five groups (RP3)

The configuration port is not reset, so the write that sets or clears
``CORE`` completes, and the next transaction is served as soon as the port's
own timing allows one (``spi_cs_n`` can fall again about 27 core cycles after
*C*). Nothing received before core edge 2 survives the reset: every message
or basic frame that the core has not finished by then is lost, and the
samples already stored are cleared after the release. A transmitter's request that the core answers while the core side of its
transmit FIFO is still in reset is lost like any other word written then,
and its position is sent as zero I/Q or an empty message.

Traffic reaches the core again a few cycles after *C*, while the sample FIFOs
are still clearing. Samples that arrive before a FIFO's clear has ended are
dropped, so their positions are sent as zero I/Q the first time round. A
carrier that is off during the reset is cleared when it is turned on again,
as usual. The downlink locks at the first RP3 group start after the clears
and the uplink at the first CPRI hyperframe start with HFN known, so within
one group (5.2 us) and one hyperframe (66.7 us) when both links are
aligned. The uplink control-word reader restarts at the first hyperframe
start with HFN known after *C*, as after a sync acquisition, and a record
that the reset cut is dropped without a count. When that start comes before
the clears end, the records that the reader takes before the lock wait in
the queue for the first slots 20 after it, and one that finds four waiting
is dropped and counted. The downlink timing comes back within one core cycle of
where it was, which the transmitters' two-byte-clock tolerance absorbs, so
their frames do not move. A ``DL_OFFSET`` or ``UL_OFFSET`` written during the
reset takes effect at this lock, and the frame moves at the next mark as for
any relock. A direction with no reference runs on from position 0 as after
``rst_n``, and its marks then align the transmitter there. After ``rst_n`` or
a ``CORE`` reset, a direction with a reference sends no mark before its first
lock, and its first mark within one hyperframe (CPRI) or five groups (RP3)
after it. A direction without one sends its first mark within the same time
after the scheduler starts.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - downlink control-word buffer (two-port)
     - core write of entry *j*, ``cpri_tx`` read of entry *j*
     - cannot meet: the core writes only entries that the transmitter has
       passed at least 16 basic frames before and will not reach for another
       16. An RTL assertion holds the window in every bench run. The macro
       gives no defined data for a read of an entry in the cycle it is
       written, which is why the window is kept.
   * - downlink control-word buffer, after ``rst_n``
     - the clear of all 256 entries through port A, ``cpri_tx`` reads
     - cannot meet: the transmitter reads the buffer only once a mark has
       aligned it, and the first mark comes after the clear has ended
   * - both control-word buffers, ``SOFT_RESET.CORE``
     - a clear by the core, the line domain's reads or writes
     - cannot meet: the buffers are cleared only after ``rst_n``. A core
       reset leaves them as they are, because the CPRI transmitter and
       receiver keep using them. The core writes the downlink buffer only
       while the downlink is locked, so until then each hyperframe repeats
       the words last written, a record that the reset cut included. Once
       locked, every vendor entry is written again within one hyperframe.
   * - uplink control-word buffer (two-port)
     - ``cpri_rx`` write of entry *j*, core read of entry *j*
     - cannot meet while ``cpri_rx_clk`` runs: the core reads 128 entries
       behind the receiver, and the same assertion holds the window. Once
       ``cpri_rx_clk`` has stopped for more than about 112 BF with the
       receiver in sync, the records read until the end of the first
       hyperframe after it runs again may be mixed from two hyperframes, or
       repeat a record of the hyperframe before.
   * - uplink control-word buffer, after ``rst_n``
     - the clear through port B (core), ``cpri_rx`` writes through port A
     - cannot meet: the receiver writes only in sync, which takes more than
       one hyperframe after its release, and the clear takes 256 core cycles
   * - uplink control-word buffer
     - ``SOFT_RESET.CPRI_RX`` set or sync lost, the core reading behind the
       receiver
     - the core reads on up to the entry before the receiver's last one;
       a record that the stop cuts is dropped without a count
   * - sample FIFO (single port)
     - a read for the transmitter or a sweep, the zero write after it, a
       sample write
     - the read or sweep takes the port first; its zero write and the sample
       writes wait in one staging buffer of six and drain in order whenever
       the port is free; with a legal offset and no ``DL_ENABLE`` pause a
       staged sample never holds the entry being read
   * - sample FIFO, one entry
     - a read and a sweep of entry *j* in the same cycle
     - one access: the read returns the entry and one zero write follows
   * - sample FIFO, one entry
     - a read of entry *j* and a new sample for entry *j* in the same cycle
     - the read returns the old contents, the zero write goes in first and
       the sample after it, so the new sample stays for the next hyperframe
   * - sample FIFO, one entry
     - a read of entry *j* while a sample for *j* waits in the staging buffer
       (with an illegal offset, which the register rejects, or for a message
       that waited out a ``DL_ENABLE`` pause)
     - the read returns the old contents and the waiting sample is then
       overwritten by the zero write, so it is never sent
   * - sample FIFO, one entry
     - a sweep of entry *j* while a sample for *j* waits in the staging
       buffer (a sample written after its read)
     - the waiting sample drains first and the sweep's zero write clears it
   * - sample FIFO, during a clear
     - a read or a sweep in the 256 cycles of a clear
     - the read returns zero and neither writes zero
   * - address map
     - SPI write of an entry, lookup of a message
     - the lookup compares address and ``VALID`` in one core cycle and takes
       the carrier field in the next. A write that takes effect between the
       two gives a message the old entry's match with the new entry's
       carrier. Otherwise the message uses the old or the new entry, and
       the order is free. To move an address without the mixed case, first
       clear ``VALID`` and keep the carrier, then write the new entry.
   * - ``DL_OFFSET``, ``UL_OFFSET``
     - SPI write, traffic
     - each reference event takes the offset in the register in its own
       cycle, so a new value applies from the next event (or the one after,
       when the write takes effect at the event's edge) and relocks that
       direction if the value changed
   * - ``CW_POINTER``, ``L1_TX_VERSION_STARTUP``, ``L1_TX_CONTROL``
     - SPI write, traffic
     - used by the line domains at once, without a lock; a write outside the
       domain's soft reset may give one hyperframe a mix of old and new
       values (Registers)
   * - read-only registers
     - SPI write, a hardware update in the same cycle
     - the write is ignored and the hardware value stands
   * - counters
     - SPI clear, an increment in the same cycle
     - the clear wins and the increment is lost
   * - counters at ``0xFFFF``
     - an increment
     - the counter stays at ``0xFFFF``; the ``IRQ_STATUS`` bit of the event
       is still set
   * - ``IRQ_STATUS``
     - RW1C write, a new event on that bit in the same cycle
     - the event wins and the bit stays set; ``irq`` stays high if the bit
       is enabled
   * - ``IRQ_STATUS``
     - RW1C write, a new event on another bit in the same cycle
     - the written bits clear and the other bit is set
   * - counters, ``IRQ_STATUS``, ``STATUS``
     - SPI read, a change in the cycle that the read samples (the 8th rising
       edge of ``spi_sclk`` plus the synchronizer)
     - the read returns the value before the change, and the next read shows it
   * - receive crossing FIFO
     - ``SOFT_RESET`` of its receiver set, a message or basic frame in flight
     - delivered when it entered the FIFO before core edge 0 of the write,
       lost otherwise (Reset timing)
   * - receive crossing FIFO
     - ``SOFT_RESET`` of its receiver cleared, bytes at the pins
     - the byte launched at the release edge *R* is the first taken
   * - receive crossing FIFO (six entries)
     - a new message or basic frame while six wait (direction turned off)
     - the new one is lost without a count; the six are used first when the
       direction is turned on again. The receiver sees the core's reads
       about three of its cycles late, so a message or basic frame that
       ends within that time of the core's read is lost as well.
   * - transmit crossing FIFO (six entries)
     - a core write while six wait
     - cannot happen in normal operation, since the core writes one word
       per request and the transmitter takes one per basic frame or slot. If
       it did, the word would be dropped and that position sent as zero I/Q
       (CPRI) or an empty message (RP3); a control message in that word
       would be lost without a count.
   * - transmit crossing FIFO
     - core writes while its core side is in reset
     - the words are lost; the transmitter is in reset then and sends low
       bytes
   * - RP3 message parser
     - ``DL_ENABLE`` falls while it holds a message
     - the message is held and completed when ``DL_ENABLE`` returns
   * - downlink control-message queue (four)
     - a new control or timing message while four wait, the one whose
       record is being written included, also in the cycle in which one
       leaves
     - the new one is dropped, counted in ``DL_CW_DROPS`` and raises
       ``IRQ_STATUS.DL_CW_DROP``
   * - downlink control-message queue
     - ``DL_ENABLE`` falls while messages wait or a record is being written
     - the waiting messages are dropped without a count, and the record
       already begun is written to its end
   * - uplink record queue (four)
     - a new valid record while four wait, also in the cycle in which the
       oldest leaves for slot 20
     - the new one is dropped, counted in ``UL_CW_DROPS`` and raises
       ``IRQ_STATUS.UL_CW_DROP``
   * - uplink record queue
     - new records while ``UL_ENABLE`` is low
     - the queue keeps taking records; once four wait, each later one is
       dropped and counted as above, and the four go out first when
       ``UL_ENABLE`` returns
   * - sample FIFO of a carrier turned on again
     - the 256-cycle clear, a sample write or a read
     - writes are dropped and reads return zero until the clear ends
   * - ``SOFT_RESET``
     - a write that sets or clears a bit, traffic of that line domain
     - the domain enters or leaves reset at the edges of Reset timing, other
       domains are not disturbed
