Bonobo-IWF design review
========================

The plan was held against the specification's requirements before any
design work. Each fault below was shown
with a concrete failing case and has been fixed in the plan, or kept with its
reason. Bench runs are runs of ``tb/bonobo_iwf_tb.sv`` named by their
``+test=`` argument, and unit tests and project scripts are named by their
path. Sign-off checks are those of the ``signoff`` command, named by the
check. The states come from the release 1.2 run (commit ed25e3f,
``runs/release_7.rst``), that is its bench and mutant runs, the whole sign-off
run and the project's scripts that ``make signoff`` runs on the final
database. That run's verdict is SIGNOFF OPEN, with only the routing
check's ``top_layer`` tool row open (release notes, Release 1.2). The states of V1 to V5 come from ``signoff run --only
lock,design,bench,coverage``, the mutant check and ``make test-units`` on the
present bench. The states of V5, V7 to V10 come
from the sign-off bench runs ``+test=offsets`` and ``+test=reset_cpri_rx``
on the release 1.2 RTL, and from the same runs on the release 1.0 RTL
(commit 2fc67cb) for the failures before the fix.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - At fast, the data pad falls 0.50 ns faster than the clock pad rises
       (10 pF, 5% OCV), so TX data changes 0.45 ns after the forwarded clock
       edge against 1.05 ns required, on all 18 TX pins.
     - serious
     - Data path 1.7 ns longer than the clock path at fast (about 4.4 ns at
       slow), same pad cell for clock and data, about 80 delay cells.
     - ``make signoff``, sign-off check ``slack``: output hold in func at
       fast and setup in func at slow on every TX pin
     - met in the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``): output hold at fast +0.161 ns (RP3) and +0.255 ns (CPRI), setup at slow +1.658 ns and +3.090 ns (per link from ``scripts/clock_report.py``)
   * - R2
     - Transmit framers counted from their own reset, so the radio frame
       landed 0 to 260 ns late (RP3 groups up to 5.2 us), differently after
       every reset.
     - serious
     - Scheduler marks align each transmit framer; the remaining error is
       reported in core cycles.
     - ``+test=reset_cpri_tx``, ``+test=reset_rp3_tx``, ``+test=reset_chip``
       (frame alignment at the pins before and after the reset)
     - passes
   * - R3
     - No source for the CPRI L1 in-band words, so version 0 or a set reset
       bit could go out and hold the radio in setup or reset it.
     - serious
     - ``cpri_tx_framer`` builds them from registers and the receiver's LOF;
       the buffer carries only subchannels 16 to *p*\ :sub:`e` − 1; received
       words go to status registers; both buffers cleared after reset.
     - ``+test=control_words``, ``+test=reset_chip`` (words straight after
       reset)
     - passes
   * - R4
     - 12.8 control messages per hyperframe against at most 192 vendor bytes,
       with no account of the loss.
     - serious
     - Capacity stated per pointer (11 records of 17 bytes at
       *p*\ :sub:`e` = 64 after S5); excess dropped, counted and raised on
       ``irq``; empty slots not translated.
     - ``+test=control_rate`` (at capacity and above it)
     - passes
   * - R5
     - A throughput window of two hyperframes cuts a carrier's burst and
       reads 36.28 cycles per sample on a correct design.
     - serious
     - Measure after the FIFOs fill, over whole RP3 groups (720 core cycles).
     - ``+test=workload``, ``FIGURE core_cycles_per_sample``
     - passes, 36.00
   * - R6
     - A 20-state reflected Gray pointer at depth 10 wraps from 11010 to
       00000, three bits at once.
     - serious
     - Centred range of the reflected code; depth 4 to 16 checked at
       elaboration.
     - ``tests/line_fifo/run.sh`` at a depth that is not a power of two, at
       both clocks' ratios
     - passes
   * - R7
     - A 10 us ``cpri_tx`` reset lets 38 extra samples into each downlink
       FIFO, shifting the stream for good and overwriting unread samples near
       the top of the offset range.
     - serious
     - FIFOs addressed by position; opposite side sends zero until new
       samples arrive.
     - ``+test=reset_rp3_rx``, ``+test=reset_cpri_tx``,
       ``+test=reset_cpri_rx``, ``+test=reset_rp3_tx`` (positions in the first
       frame after release)
     - passes
   * - R8
     - At offset 5 a sample is needed before it arrives; at 250 early
       samples wait 268 frames in 256 entries.
     - serious
     - Legal ranges derived in the specification (24 to 236, 8 to 250); the
       register rejects others and flags them.
     - ``+test=offsets`` (both ends and one step past each)
     - passes
   * - R9
     - No load was given for the forwarded clocks; at 3 pF the clock edge is
       0.56 ns earlier at fast and hides most of R1.
     - serious
     - Locked limits give both forwarded clocks 10 pF in func and every line
       output 10 pF in shift. The cell ceiling stays at twice the estimate,
       because the depth parameter sets the real count.
     - ``make signoff``, sign-off checks ``sdc`` and ``slack``
     - sdc passes (24 of 24) in the release 1.2 run, both modes; the 10 pF loads stand in every port timing item
   * - R10
     - SRAM clocks planned early spend most of the 0.6 ns skew and save no
       delay cells.
     - serious
     - SRAM clock pins balanced with their flops; skew measured over every
       sink; one or two delay cells per SRAM input.
     - ``scripts/clock_report.py`` (``make clock-report-final``); ``make
       signoff``, sign-off check ``slack``, hold at slow and fast
     - met in the release 1.2 run: SRAM clock pins sit on the gate copies and stand-in levels of their flops, and arrive at 2.018 to 2.359 ns at slow against the core flops' median of 2.293 ns; each SRAM port's clock less the median of its launching flops is -0.239 to 0.082 ns at slow and -0.132 to 0.021 ns at fast (hold report); hold, SRAM inputs included, met in both modes at every corner (worst +0.033 ns at fast, an SRAM data input); core skew 0.559 ns at slow against 0.6 ns. The clock report meets every limit of all five trees (*Bonobo-IWF specification*, Clock trees)
   * - R11
     - A flop at the control-word buffer's outputs makes its read two
       ``cpri_tx`` cycles.
     - minor
     - The output rule applies to core-clock ports; the buffer read goes
       through the 2:1 select into the register in one cycle.
     - ``make signoff``, sign-off check ``slack``, setup in func at slow on
       that path, no exception; ``scripts/cw_read_slack.tcl`` (``make
       cw-read-slack``)
     - met: +8.794 ns of setup at slow on that path in the release 1.2 run, with no exception
   * - R12
     - After a resync the uplink buffer's writer can sit under 16 entries
       from the reader until the next reset.
     - minor
     - Reader restarts 128 entries behind the writer at each sync
       acquisition.
     - ``+test=line_errors`` (sync loss and reacquisition) with the window
       assertion
     - passes
   * - R13
     - Two pin edges facing one 60 um channel leave no room for the output
       flops inside the halos.
     - minor
     - 120 um where two pin edges share a channel.
     - ``scripts/check_floorplan.py`` (``make check-floorplan``, ``make
       check-floorplan-final``); ``make signoff``, sign-off check ``slack``,
       setup in func at slow on the SRAM read paths
     - floorplan script passes (52.8% at the floorplan); the SRAM read paths meet setup in the release 1.2 run, whose worst setup in func at slow is +0.386 ns
   * - R14
     - Chains were to be ordered by clock-tree leaf before the tree existed.
     - minor
     - Reorder the chains once the tree is built.
     - ``scripts/list_lockups.py`` (``make lockups-final``);
       ``scripts/hold_share.py`` (``make hold-share``)
     - done in the release 1.2 run: chains reordered by leaf after the tree (2,535 of 10,999 hops change leaf, from 8,471), lockup list matches the final netlist (16 latches); hold buffers 3.70% of cell area
   * - R15
     - Wrong figures for SRAM input hold, derated SRAM read and the place of
       the core-written crossing FIFO storage.
     - minor
     - Corrected to 0.91 ns, 5.6 ns and near the line side's pads. No test of
       its own, since the figures only feed the budgets.
     - ``make signoff``, sign-off check ``slack`` (the budgets that use them)
     - sign-off check

Further cases from reading the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Transmit framers reloaded at every frame start slip the line frame by
       one byte when a mark crosses with one cycle of jitter, making a basic
       frame 15 or 17 bytes long.
     - serious
     - Free-run once aligned; reload only when a mark finds the framer more
       than two bytes away.
     - ``+test=jitter``
     - passes
   * - S2
     - The downlink offset was applied twice, once in the scheduler's W and
       once more in the read address.
     - serious
     - The read address is the transmitted W itself.
     - ``+test=offsets``
     - passes
   * - S3
     - Uplink FIFOs mix old and new samples at some fibre lengths, because
       the RP3 transmit frame followed the RP3 receive frame.
     - serious
     - RP3 transmit frame timed from the CPRI receive frame plus its own
       ``UL_OFFSET``.
     - ``+test=offsets`` over several radio delays
     - passes
   * - S4
     - Sample FIFOs replay the last hyperframe for ever when new samples
       stop.
     - serious
     - Zero written after each read.
     - ``+test=reset_rp3_rx``, ``+test=reset_cpri_rx``
     - passes
   * - S5
     - Control messages repeat every hyperframe and carry no valid mark or
       type.
     - serious
     - 17-byte records with a descriptor, every record position rewritten
       every hyperframe.
     - ``+test=control_words``
     - passes
   * - S6
     - A reload can leave a stale answer in the transmit FIFO, which then
       shifts every later frame by one.
     - serious
     - Request tags; each framer discards entries older than its position.
     - ``+test=reset_cpri_tx`` with a sweep of the release phase
     - passes

Review of the release 1.3 entry sweep
-------------------------------------

The fix of V4 (specification, Sample FIFOs and Metal fix of release 1.3) went
through the same review before it was made. The review had the requirements,
the interface specification and the plan of the fix, and worked pauses of 1 to
16 basic frames with and without a lost message at offsets 24, 40 and 236, a
CPRI transmitter reset, ``SOFT_RESET.CORE``, ``CARRIER_ENABLE`` during a pause,
``DL_OFFSET`` moves, test mode and the staging queue through it. Its findings
and what became of them follow. The covering runs are those of the ECO's
sign-off configuration, ``signoff/bonobo_iwf_eco1.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - E1
     - At ``DL_OFFSET`` = 24 a message that completes just before an 8 BF
       ``DL_ENABLE`` pause is parsed after the pause, after the sweep of its
       first positions, so those samples stay and leave one hyperframe late
       if the next message is lost.
     - serious
     - None in the metal layers: dropping such a write needs a compare of
       the write address with the scheduler (an 8-bit subtractor and a range
       test, about 25 gates at the parser, against the 16-cell groups). The
       interface specification (Enables) states the rule (pauses longer than
       about ``DL_OFFSET`` − 23 BF) and the software remedy of turning the
       carrier off and on, which clears its FIFO.
     - no run: the bench pauses at offset 40 only
     - open, documented
   * - E2
     - The interface specification said that ``DL_ENABLE`` low stops the
       direction's datapath clock, and listed the scheduler and the sample
       FIFOs in the core datapath, so a reader could not tell that the sweep
       runs in a pause.
     - serious
     - The specification (Enables) names what keeps its clock: the
       scheduler, the sample FIFOs (gated by ``CARRIER_ENABLE`` alone) and
       the builder's position registers.
     - the V4 check in ``+test=registers`` (a pause, then a lost message)
     - passes on the patched RTL and on the ECO's netlists
   * - E3
     - If the read enable were registered before the SRAM address, a read
       served in the last cycle of its window would address W + 3.
     - minor
     - None needed: the FIFO registers the address and the read in the same
       cycle as the compare; the specification says so.
     - sign-off ``equiv`` on the ECO (the patched RTL's registers), bench
     - passes
   * - E4
     - A sweep one or two cycles after a read could change the data that
       the read returns.
     - minor
     - None needed: the read's data is taken at the SRAM pins at the edge
       after its access, before the sweep's access changes the output.
     - bench runs with the sweep on every basic frame, gate-level runs
     - passes
   * - E5
     - The RTL assertion and the interface specification said that a staged
       sample for an entry being read occurs only with an illegal offset; a
       message that waited out a pause makes it legal.
     - minor
     - The interface specification (Shared resources) names both cases; the
       assertion keeps to reads, and no bench run makes the case.
     - bench (the assertion in every run)
     - passes, documented
   * - E6
     - The sample FIFO's port order was stated in two ways (zero write
       ahead of staged samples, or in order).
     - minor
     - The interface specification (Shared resources) states one staging
       queue in order, with the outcome of a sweep over a staged sample.
     - bench
     - documented
   * - E7
     - A relock that jumps the scheduler forward past a frame boundary never
       opens the window of the positions jumped over.
     - minor
     - None in the metal layers; stated with the forward moves (E10). The
       sweep register adds one case, stated there too: a relock loaded in
       the last cycle of a basic frame sweeps the entry whose window the old
       timing was closing.
     - no run
     - open, documented
   * - E8
     - The plan's margin of 2 BF between a sweep and the next hyperframe's
       sample was not derived; from the offset limit it is at least 1 BF.
     - minor
     - The specification (Sample FIFOs) gives the bound from the upper offset
       limit.
     - ``+test=offsets`` (moves to both ends of the range)
     - passes
   * - E9
     - A sample written between its read and its sweep is cleared, not
       sent, which the plan did not say.
     - minor
     - The interface specification (Enables) states the three cases.
     - bench
     - documented
   * - E10
     - A ``DL_OFFSET`` decrease by *d* leaves the *d* jumped-over entries
       unswept, up to 212 at once.
     - minor
     - None in the metal layers (a clear of a range of entries); the
       interface specification states the set and the remedy through
       ``CARRIER_ENABLE``.
     - no run
     - open, documented
   * - E11
     - A spare flop for the sweep would sit on no scan chain, and moving
       ``expected_pos`` to the free clock could change its skew and hold.
     - minor
     - The sweep was planned combinational from the scheduler, with no flop;
       a trial missed setup by 1.862 ns on its decode, so it is a register
       after all (specification, Metal fix of release 1.3). The spare flop
       has no scan input and sits on no chain: every chain, the lockup list
       and the scan shift simulation are as in release 1.2, and the register
       and its decode are not reached by scan tests, which the specification
       states. It is clocked from a free core clock leaf and reset by the
       builder's own reset. ``expected_pos`` and ``locked`` keep their own
       clock gate copies, whose enable is tied high, so their insertion delay
       is unchanged; one bit's two-buffer branch moves to a sibling leaf of
       the same kind.
     - sign-off ``slack`` in both modes, ``frozen``, ``make signoff`` scan
       shift simulation
     - closed: ``slack``, ``frozen`` and the scan shift simulation pass on
       the ECO database in the release 1.3 run on 2d25c74
       (``runs/release_8.rst``)

Cases found in verification
---------------------------

These cases came up while the bench and the unit tests were extended for the
resets and the mutant survivors. They are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - V1
     - The reset runs placed the first byte after a release only within a few
       cycles of it, and the plan gave no edge for the release. A receiver
       that took a byte in its last cycle in reset, or ignored its first
       cycle out of reset, passed every run.
     - serious
     - Release edges given in the interface specification (Reset timing).
       Each line domain is reset alone in mid-traffic and released at an
       exact edge. Each receiver gets its sync character once in the last
       cycle of the reset, where it must be ignored, and once in the first
       cycle after, where it must be taken. Each transmitter's first byte is
       checked at its edge, and the chip reset is followed by an SPI read
       that starts at the release.
     - ``+test=reset_chip``, ``+test=reset_rp3_rx``, ``+test=reset_cpri_rx``,
       ``+test=reset_cpri_tx``, ``+test=reset_rp3_tx``
     - passes; each check seen to fail with the line resets released two
       cycles early or one cycle late
   * - V2
     - No latency was given from a ``SOFT_RESET`` write to the core side of
       the crossing FIFO, so which message in flight is lost was undefined,
       and a core side that entered reset two cycles late passed every run.
     - serious
     - The core side enters reset at core edge 3, one cycle after the bit,
       and data that entered the FIFO before core edge 0 is delivered
       (interface specification, Reset timing).
     - ``tests/fifo_reset/run.sh`` (edge 3 on all four lines, set and
       release); ``+test=reset_rp3_rx`` and ``+test=reset_cpri_rx`` (the
       message or basic frame entering just after edge 0 is lost, the one
       before it delivered)
     - passes; the unit test reads edge 5 and both runs fail with the
       late reset
   * - V3
     - Messages that waited in the receive crossing FIFO across a
       ``DL_ENABLE`` change were never judged, so a parser that overlapped
       them passed every run.
     - minor
     - The interface specification states that the FIFO keeps six and that
       they are parsed first. The bench models short pauses and checks
       their samples at their positions.
     - ``+test=registers`` (two pauses of ten basic frames)
     - passes; fails with the parser's done flag stuck
   * - V4
     - A downlink FIFO entry whose basic frame passes while ``DL_ENABLE`` is
       low, or while the CPRI transmitter is in reset, is not read and so
       not cleared. If the next hyperframe's sample for it is lost, the old
       sample leaves one hyperframe late.
     - minor
     - Release 1.2: none; the behaviour is stated in the interface
       specification (Enables). Release 1.3: the entry sweep zeroes every
       entry at the end of its read window (specification, Sample FIFOs),
       made in metal from the spare groups (Metal fix of release 1.3), with
       the cases that it cannot reach kept as E1, E7 and E10 below. The
       small-outline derivative synthesizes the same patched RTL, so it
       carries the sweep in its base layers, with the same function. It
       keeps release 1.3's function exactly, so E1, E7 and E10 stay open
       there too, each with its software remedy, although a base-layer
       change could reach them.
     - the V4 check in ``+test=registers`` (a ``DL_ENABLE`` pause) and
       ``+test=reset_cpri_tx`` (a CPRI transmitter reset), each followed by
       a lost message and the position judged at the pins one hyperframe
       later, in the ECO's sign-off configuration; both fail on the release
       1.2 RTL (``runs/eco_1.rst``)
     - closed, fixed in metal: passes on the patched RTL (bench, 19 of 19)
       and on the ECO's final netlist (gatesim, 24 of 24) in the release 1.3
       run on 61f26e6 (``runs/release_10.rst``), whose ECO configuration
       gave SIGNOFF OPEN on its ``top_layer`` tool row alone; the earlier
       runs on 2d25c74 and 1f363b3 failed on the ``rtl`` check, since listed
       as a tool row (``runs/release_8.rst``, ``runs/release_9.rst``)
   * - V5
     - ``DL_OFFSET`` raised by two moves the CPRI transmit frame two basic
       frames back, with the reload at byte 4 of the old frame. The answers
       to the old timing's last two requests carry the tags of frames 3 and
       4 of the new timing and zero I/Q, reach the transmit FIFO first, and
       are sent, while the real answers behind them are dropped as repeats.
       Frames 1 to 4 after the move carry zero I/Q, one more than the
       interface specification allows (Lock and realignment).
     - minor
     - ``dl_frame_builder`` gives an answer that it did not serve the tag
       HFN 255, which names no position, so the transmitter discards it and
       sends the real answers behind it. Frames 1 and 2 after the move still
       carry zero I/Q, because no request of the new timing asked for them.
     - ``+test=offsets`` (``DL_OFFSET`` from 40 to 42, before the moves to
       the ends of the range), also run alone as ``+test=realign_back``;
       ``tests/read_path/run.sh`` (the tag of every unserved word, among them
       requests for a real position two frames ahead)
     - passes with two zero frames among the eight after the move, against
       four before; the unit test fails on the old builder, whose unserved
       words keep their own tags
   * - V6
     - The requirements ask for each clock domain to be reset alone in
       mid-traffic, with an access in the first cycle after the reset ends.
       The core domain had no reset of its own, so it could not be reset
       alone and no run did so.
     - minor
     - ``SOFT_RESET.CORE`` resets the core datapath alone (review C1 to C12
       below; interface specification, Resets). ``+test=reset_chip`` resets
       it in mid-traffic after the chip reset, with the first transfers
       after the release at *R* + 1.
     - ``+test=reset_rp3_rx``, ``+test=reset_cpri_rx``,
       ``+test=reset_cpri_tx``, ``+test=reset_rp3_tx``, ``+test=reset_chip``
     - passes for every domain (release 1.2 run, commit ed25e3f,
       ``runs/release_7.rst``); ``+test=reset_chip`` fails on the release
       1.1 RTL (commit d2e65a2), which has no ``CORE`` bit
   * - V7
     - A ``SOFT_RESET.CPRI_RX`` returns the receiver's hyperframe toggle to
       its reset value. When the toggle was high, the core takes that as
       one more hyperframe and loads the receiver's cleared L1 words, so
       ``RX_L1_VERSION_STARTUP`` and ``RX_L1_CONTROL`` read 0 after about
       half of such resets. Timing is not affected, since sync falls in the
       same cycle.
     - minor
     - Fixed at the cause. The hyperframe toggle has a reset of its own,
       asserted only by ``rst_n`` through a second synchronizer in the
       line domain (``reset_ctrl``), so a soft reset leaves it where it
       is and the core sees no extra hyperframe. The interface
       specification (Resets) states what the registers read after the
       reset. The held L1 words, like every value held beside a toggle,
       are also reset by ``rst_n`` alone, and the register file loads
       them only while the synchronized sync is high, so no reset
       clears them.
     - ``+test=reset_cpri_rx`` (both registers read before each of its four
       ``CPRI_RX`` resets, in the reset, before and after sync, and after the
       first hyperframe in sync, with other L1 words sent after each reset;
       the toggle is high at some resets and low at others, whether it is
       counted from the chip reset or from the soft reset before)
     - passes on the release 1.2 RTL; on the release 1.0 RTL it fails with
       both registers at 0 at the three resets that follow an odd number
       of hyperframe starts, eight checks in all. ``+test=reset_cpri_tx``
       also writes ``CPRI_RX`` resets whose core edge 2 falls 56 to 70 ns
       after a received hyperframe start; it passes on the release 1.4 RTL
       and fails on the release 1.3 RTL (commit 8ecd44d) with both
       registers at 0
   * - V8
     - ``UL_OFFSET`` raised by *n* moves the RP3 transmit frame 20 *n*
       bytes back at the next mark, with the reload at byte 3 of slot 0.
       The answers to the old timing's last requests were not served but
       keep their tags, and the one for slot *n* + 1 reaches the transmit
       FIFO ahead of the real answers. The transmitter waits behind it
       while it is at most four slots ahead, so slots 1 to *n* carry empty
       messages, and then sends it with zero samples in slot *n* + 1 and
       drops the real answer behind it as stale. Steps of three and four
       basic frames give four and five such messages after the move, where
       the interface specification allows three (Lock and realignment).
     - minor
     - Fixed at the cause. The fix of V5 does not carry over: an uplink
       answer with a tag that names no position would also turn the
       zero-sample messages sent before the first mark into empty ones,
       which the interface specification does not allow. Instead the RP3
       transmitter starts a new timing epoch (one bit) at every reload and
       sends it with each request; the builder writes it back into the
       tag, and the transmitter pops an entry of the other epoch unread.
       Only slot 1 stays empty after a move, because no request of the new
       timing asks for it. ``tests/rp3_tx_framer`` puts an old-epoch
       answer ahead of the new one and checks that the new one is sent.
     - ``+test=offsets`` (steps of one to five basic frames from 40, the 39
       sample messages after slot 0 of the moved group judged from the pins,
       the later groups by the monitor), also run alone as
       ``+test=realign_back_ul``. The run also counts the messages with zero
       samples between the write and the move (27 to 90 in this run, since
       the span from the relock to the move can last up to five groups),
       which the interface specification does not bound and the run does not
       judge.
     - passes on the release 1.2 RTL with one empty message (slot 1) after
       every step; on the release 1.0 RTL it fails with four and five zero
       messages after steps of three and four (two, three and one after
       steps of one, two and five); the check was seen to fail on every
       step with no zero message allowed, and on the samples with every
       expected position moved on by one. To reach the range ends after
       these moves the run pauses its downlink control messages for 0.6
       hyperframe, because it sends them at the record capacity and the
       backlog of a move would not drain; every record after the pause is
       judged as before
   * - V9
     - The RP3 receiver's group toggle is reset by ``SOFT_RESET.RP3_RX``
       in the same way as V7's toggle. When it was high, the core takes
       its return to 0 as one more group start.
     - minor
     - Fixed as V7: the toggle is reset by ``rst_n`` only. Before the fix
       the extra event changed nothing, because the scheduler takes a group
       start only while the synchronized aligned status is high, and both
       cross in one two-bit synchronizer, so the status falls in the same
       core cycle as the toggle's edge or one cycle apart.
     - ``+test=reset_rp3_rx``; ``tests/reset_ctrl`` (the chip-only resets
       follow ``rst_n`` and never a soft reset)
     - passes
   * - V10
     - The CPRI and RP3 transmitters' request toggles are reset by their
       soft resets. When one was high, the core takes its return to 0 as a
       request for the reset value of the held position ({HFN 0, W 0}, or
       group 0 slot 0) and builds an answer for it.
     - minor
     - Fixed as V7: both toggles are reset by ``rst_n`` only. Before the
       fix the extra answer changed nothing, because it reaches a transmit
       FIFO whose core side is held in reset until the line side has come
       out of reset and reported back, and is lost there. A soft reset
       lasts at least one SPI write, far longer than the answer's 15 core
       cycles.
     - ``+test=reset_cpri_tx``, ``+test=reset_rp3_tx``; ``tests/reset_ctrl``
     - passes

Review of the core reset
------------------------

The reset of the core domain alone (``SOFT_RESET.CORE``) changes the reset
architecture, so its plan went through a review of its own before the RTL.
The plan was held against the requirements alone, and each case was worked
through it edge by edge. Every finding below was fixed in the plan (interface
specification, Resets and Reset timing; specification, Resets) or kept with its
reason. The states come from the sign-off bench runs and ``make test-units``
of the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``), and from
``+test=reset_chip`` on the release 1.1 RTL for the failure before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - C1
     - The plan named the line-side FIFO reset's raw reset wrongly, as
       ``rst_n`` without the bits. Read that way, ``CORE`` reaches the line
       side only through a synchronizer, two or three line cycles after core
       edge 2. The line side of the CPRI transmit FIFO then reads words of a
       write pointer caught in mid-reset, and a receive message written in
       those cycles enters a FIFO whose core side is already in reset.
     - major
     - ``fifo_line_rst_n`` is asserted at once by ``rst_n``, the line bit or
       ``CORE`` and released through its own synchronizer. Both pointers of
       every FIFO are in reset from core edge 2, and a FIFO leaves reset
       only when both bits are clear.
     - ``tests/fifo_reset`` (both sides in reset at the bit's edge, release
       edges), ``tests/reset_ctrl`` (a core reset released while
       ``CPRI_RX`` is held), ``+test=reset_chip``
     - passes
   * - C2
     - Receive traffic reaches the core a few cycles after *C*, while the
       sample FIFOs are still clearing for 256 cycles. After ``rst_n`` this
       cannot happen, since alignment takes longer, and the plan gave no
       outcome.
     - major
     - Stated: a sample FIFO drops writes while it clears, so those samples
       are sent as zero the first time round. Nothing else meets the clear.
     - ``+test=reset_chip`` (samples after the release at their positions
       or zero)
     - passes
   * - C3
     - A relock at a new place after a core reset (``DL_OFFSET`` written
       during it) lets the downlink writer work relative to a timing that
       the transmitter takes only at the next mark, so its window to the
       transmitter's reads is not kept by position alone.
     - minor
     - Kept. The writer writes only while the downlink is locked, so
       nothing is written between the release and the lock. With the offset
       unchanged the timing comes back within one core cycle, and the window
       holds. An offset written during the reset behaves as one written
       outside it (Lock and realignment), which the bench run
       ``+test=offsets`` covers with the window assertion.
     - ``+test=reset_chip`` (window assertion in every run)
     - passes
   * - C4
     - The uplink reader restarts only at a sync acquisition. ``CPRI_RX``
       stays in sync across a core reset, so the plan left no restart.
     - major
     - The reader's state takes the datapath reset while the scheduler's
       sync synchronizer keeps its level, so the reader starts again at the
       first hyperframe start after the release as after an acquisition.
       Stated in the plan.
     - ``+test=reset_chip`` (uplink control messages after the release)
     - passes
   * - C5
     - A carrier that is off during the core reset keeps its old samples in
       its memory, since its clock is stopped.
     - minor
     - Stated: turning a carrier on clears its FIFO first, as before, and
       the scheduler's start does not wait for a carrier that is off.
     - ``+test=workload`` (carrier turned on again)
     - passes
   * - C6
     - BFN restarted from 0 in the first plan, so the first mark after the
       reset would move the CPRI transmitter to another BFN.
     - minor
     - The BFN counter takes ``core_rst_n`` and runs on. It misses a step
       only when the reset or the lock spans the end of a radio frame, and
       the first mark then moves the transmitter as for a relock.
     - ``+test=reset_chip`` (no move of the CPRI frame after the release)
     - passes
   * - C7
     - A transmitter's soft reset released during a core reset could take
       the core's high mark toggle as one more mark.
     - note
     - None needed: the transmitters' mark detectors already take the
       synchronized level for three cycles after their own reset.
     - ``+test=reset_cpri_tx``, ``+test=reset_rp3_tx``
     - passes
   * - C8
     - Without a reference after the release, the scheduler's free-running
       timing sends marks that move the transmitters.
     - minor
     - Kept and stated, as after ``rst_n``: a direction with no reference
       runs on from position 0, and its marks align the transmitter there.
     - stated only; no run resets the core with a receive link down
     - kept
   * - C9
     - ``CORE`` and a line bit in one write: the two rules disagree on the
       data lost, the FIFO's reset edge and the lock bits.
     - minor
     - Stated: ``CORE`` decides the FIFOs, the data lost and the lock bits,
       and the line bit its status and interrupt bits.
     - ``tests/reset_ctrl``
     - passes
   * - C10
     - Edges missing from the plan: whether core edge 2 itself still takes a
       message, the core side's release when *R* + 1 comes before *C*, when
       the scheduler starts, the relock times.
     - minor
     - Given in the Reset timing table and the text below it.
     - ``tests/fifo_reset`` (*C* and each core side's release edge),
       ``+test=reset_chip``
     - passes
   * - C11
     - The downlink control-word buffer is not cleared after a core reset,
       so its words repeat until the core writes them again.
     - minor
     - Stated: the writer rewrites every vendor entry within one hyperframe
       of the lock.
     - ``+test=reset_chip``
     - passes
   * - C12
     - Flops on the datapath reset feed flops that keep running (marks,
       BFN, register file events) and memory write enables.
     - note
     - The reset is asserted from a core flop, so these are ordinary core
       paths, timed with no exception, and the write enables are flops that
       the reset clears.
     - sign-off checks ``slack`` and ``crossings``
     - passes in the release 1.2 run

Resets of one domain alone
--------------------------

Each run below starts with both links full and resets its domain while
traffic runs. The first-cycle access is the one that the run checks at the
release edge given in the interface specification (Reset timing).

.. list-table::
   :header-rows: 1

   * - Domain
     - Run
     - Reset in mid-traffic
     - Access in the first cycle after the reset
   * - ``rp3_rx``
     - ``+test=reset_rp3_rx``
     - ``SOFT_RESET.RP3_RX`` set while a sample message enters the crossing
       FIFO; that message must be lost and the one before it delivered
     - a K28.7 launched at the release edge *R* must align the receiver; in
       a first pass a K28.7 one cycle earlier, in the last cycle of the
       reset, must be ignored
   * - ``cpri_rx``
     - ``+test=reset_cpri_rx``
     - ``SOFT_RESET.CPRI_RX`` set while a basic frame enters the crossing
       FIFO; that frame must be lost and the one before it delivered
     - a K28.5 launched at *R* must become the sync candidate; in a first
       pass a K28.5 in the last cycle of the reset must be ignored
   * - ``cpri_tx``
     - ``+test=reset_cpri_tx``
     - ``SOFT_RESET.CPRI_TX`` set and released four times, at four release
       phases ahead of a hyperframe mark
     - K28.5 must be launched at *R* + 2, and the frame must be back in place
       after the next mark
   * - ``rp3_tx``
     - ``+test=reset_rp3_tx``
     - ``SOFT_RESET.RP3_TX`` set for 1.5 hyperframes
     - byte 0 of the first group must be launched at *R* + 1, and the frame
       must be back in place within five groups
   * - all, with the core
     - ``+test=reset_chip``
     - ``rst_n`` low for about 1 us
     - an SPI read of ``ID`` with ``spi_cs_n`` falling at the release, then
       ``DL_OFFSET`` and ``IRQ_STATUS`` at their reset values; both
       transmitters' first bytes checked as above
   * - core alone
     - ``+test=reset_chip`` (second part)
     - ``SOFT_RESET.CORE`` set with both links full, its core edge 2 half a
       core cycle to one and a half after an RP3 control message entered its
       crossing FIFO; that message must be lost, and for the 20 us of the
       reset the transmitters must send zero I/Q and empty messages in
       frames that do not move
     - the release edge *C* exactly in ``tests/fifo_reset`` and
       ``tests/reset_ctrl``; in the run, an RP3 control message and a CPRI
       basic frame entering their FIFOs at *R* + 1 must be taken (the
       message's record is sent, the frame's samples are dropped by the
       clear); the next SPI read (``STATUS``), then the kept registers, the
       relock of both directions and the first samples at their positions

Review of the small-outline derivative's floorplan
--------------------------------------------------

The derivative's plan (specification, Small-outline derivative) went through a
review before placement. The review had only the requirements, the
specification's memory, floorplan, spare-cell, power, clock-tree, port-timing,
transmit output hold and hold-budget sections, the derivative's plan and
``flow/small.mk``, and worked each case with the kit's LEF and Liberty data.
Its findings and what became of them follow. The plan text was corrected where
a row says so. The covering runs are those of the derivative's configuration,
``signoff/bonobo_iwf_small.toml``, and its trials (``runs/small_trials.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - S1
     - East side: 18 pads at 92.06 um leave 12 or 13 um of I/O filler on the
       1 um site, and the only supply pads there (the core pair) abut no
       other pad.
     - holds
     - none
     - the floorplan check's pad order and abutment tests; DRC at sign-off
     - holds: the floorplan check passed and DRC found no pad rule in the
       first sign-off on 63dbf9c (``runs/small_1.rst``)
   * - S2
     - A shared 120 um channel holds 9 or 10 rows, not the 16,600
       um\ :sup:`2` of the first plan, and must take the 64 read-data flops,
       150 pin buffers, input hold cells and tie cells of two SRAMs, up to
       about 10,200 um\ :sup:`2` or 72% of its rows (estimate), where the
       plan counted 40%.
     - minor
     - plan corrected with the pin counts from the SRAM LEF; the channels are
       unchanged from the level, which routed and met hold at the SRAM pins
     - placement and global route of the first trial; sign-off hold at
       fast on the SRAM inputs
     - holds: no overflow at global route, hold at the SRAM inputs met in
       the first sign-off (+0.056 ns at fast at worst, 436 cells)
   * - S3
     - A 60 um channel facing one pin edge would reach 81% of its rows.
     - none
     - no channel of either column faces a single pin edge (every one is
       shared or back to back), so the case does not arise; the plan says so
     - the floorplan check's channel test
     - does not apply
   * - S4
     - North-south wiring past the columns needs about 300 of the 500
       tracks of the 120 um gap (estimate).
     - holds
     - none; the congestion map shows the gap and the channel openings
     - global route and congestion map of the first trial
     - holds: no overflow at global route in the first trial; the map's
       one hot strip in the gap stands at its south end
   * - S5
     - The plan kept the level's soft-blocked area of 103,656
       um\ :sup:`2`, the blockage's box, while the rows under it grow with
       the shorter side halos.
     - minor
     - plan corrected from the floorplan databases: 71,851 um\ :sup:`2` of
       rows under the blockage (40,085 on the level), 1,579,173 free, 60.6%
       at the floorplan and about 76% at the end over the free rows
     - the floorplan databases of the first trial and the level
     - closed
   * - S6
     - The core loses its height from the bands below and above the
       columns, so those bands were expected densest, and the 0.80 target
       might not hold there.
     - serious
     - measured instead of estimated: at the first trial's global route the
       bands beside the columns are the densest (79% west, 82% east, against
       68% and 72% on the level), and the bands below and above take 74%
       and 76% (62% and 63%); a second trial narrows the gap between the
       columns from 120 to 80 um to give the side bands 20 um each
     - global route and congestion map of the first and second trials
     - closed: the second trial read -0.009 ns at global route and +0.212
       ns at sign-off
   * - S7
     - The 74.9% that set the 0.80 target had no source and was compared
       with an end density.
     - minor
     - plan corrected: it is the placer's movable share of the free area
       (GPL-0019) in the first trial, against 62.745% in the same line of
       the level's release 1.3 run
     - global placement logs
     - closed
   * - S8
     - The first plan's area sums and its 793 um column did not add up.
     - minor
     - plan corrected from the databases: 136,842 um\ :sup:`2` of rows won
       back against a 1,544.64 um core with the level's gap and halos, of
       them 105,076 free; columns 862.7 and 863.4 um tall
     - the floorplan report
     - closed
   * - S9
     - The core tree keeps its three trunk buffers and about 2.55 ns of
       insertion, but the level's skew at slow had only 0.041 ns to spare.
     - serious
     - the first trial's clock report is the stop (0.655 ns at global route
       on estimated wires, against 0.773 ns on the level's, which met at
       sign-off)
     - clock report of the routed database (``make signoff``'s
       clock-report-final)
     - holds: 2.385 ns and 0.539 ns at slow in the first sign-off
   * - S10
     - The plan said the shorter trunk makes the shift-mode difference
       between the core and line trees smaller; it does not.
     - minor
     - plan corrected: about the level's 1,633 shift hold cells, at the
       core-side registers of the crossings
     - shift hold at global route (+0.019 ns in the first trial, +0.016 ns
       on the level), the hold share and hold report of the final database,
       the scan shift simulation
     - holds: shift hold +0.056 ns at fast, 1,933 cells between domains
       (1,627 on release 1.3), 3.65% in all, scan shift 8 of 8 chains
   * - S11
     - The receive tree may take 0.844 ns at fast, not 0.85, and
       ``rp3_rx_clk`` took 0.796 ns on the level, so one more buffer stage
       breaks it; nothing holds the crossing FIFO storage nearer its pads.
     - serious
     - plan corrected to 0.844 ns; the first trial reads 0.897 ns at global
       route on estimated wires, against 1.322 ns on the level's, which met
       at sign-off
     - clock report at fast and sign-off hold on the 18 receive pins
     - holds: 0.616 ns (``rp3_rx_clk``) and 0.611 ns at fast in the first
       sign-off
   * - S12
     - Transmit output hold had +0.161 ns (RP3) on the level against 0.15
       ns planned, and its part outside the delay chains follows the
       transmit trees, so a change of 0.011 ns brings it under the plan.
     - serious
     - each RP3 pin takes a sixth cell (about 0.33 ns at fast), since
       sign-off read under 0.15 ns on the level too (+0.147 ns in release
       1.4, 0.149977 ns in release 1.5); the CPRI pins keep five
     - sign-off hold at fast on the 18 transmit pins, and the hold report
     - met on the level: +0.381 ns (RP3) and +0.253 ns (CPRI) in the
       release 1.6 run (``runs/release_14.rst``); the derivative, +0.137 ns
       on ``rp3_tx_k`` in its first sign-off, has not been rebuilt with the
       sixth cell (``small_tx_output_hold``)
   * - S13
     - Spare groups pushed off the SRAMs could leave the channel middles up
       to about 340 um from a group (estimate).
     - serious
     - none needed: the grid's groups stand at the column sides, and the
       check samples every row, the channels included
     - ``scripts/check_floorplan.py`` on the placed database
     - holds: 228 um at worst on the first trial's placement, against 250
   * - S14
     - The core ring in the 40 um gap (29 um deep, 28 um in the first
       sign-off), and the grid's DC current limits.
     - holds
     - none
     - ``scripts/current_density.py`` and sign-off's grid check
     - holds: 26.1% at worst, grid check passed
   * - S15
     - The plan scaled the IR drop with the core's side, which a grid fed at
       its edge does not follow.
     - minor
     - plan corrected: the drop stays near the level's 0.366%
     - sign-off's static IR drop
     - holds: 0.248% on VDD and 0.207% on VSS, lower than the level's, so
       the corrected reasoning still overstated the drop
   * - S16
     - The requirements size the die at 53% starting utilization, which the
       derivative's 2,285 um goal cannot meet (60.1%; 55% would need a
       2,355 um die).
     - serious
     - none in the design: the goal is followed, and
       ``small_start_utilization`` in ``signoff/pending`` lists the miss of
       the rule
     - the floorplan check (``--outline small``)
     - open, listed
   * - S17
     - The first plan spoke of a package although the part ships as a bare
       die, and the east bond pads stand 22 um apart.
     - minor
     - plan corrected; the integration notes give the bond-pad positions and
       ask for the assembly's minimum pitch to be checked against 92 um
     - the hand-off's pad map
     - open until the hand-off of the derivative
   * - S18
     - The first plan gave row taps as the reason for the 20 um short-side
       halos, and the kit's cells need no tap cell.
     - minor
     - plan corrected: the halo keeps the rows clear of the macro's edge and
       leaves tracks beside it; DRC and routing judge it
     - DRC at sign-off
     - holds: no marker near the SRAMs in the first sign-off; its one
       marker was the global GatPoly density (``runs/small_1.rst``)
   * - S19
     - The derivative's settings emptied a variable of the level's sign-off
       target without a reason.
     - minor
     - the sign-off targets were rebuilt: ``signoff-one`` runs the whole
       sign-off and every own check for each configuration, and the level's
       ECO follows in ``signoff-level``
     - ``make CONFIG=small signoff``
     - closed
   * - S20
     - Found in the first sign-off, not by the review: the front-end fill
       left GatPoly at 14.91% of the smaller die against GFil.g's 15%,
       since the die has a fifth less room free of cells.
     - serious
     - the fill's first passes draw GatPoly 5.5 um wide on the derivative
       (``FILL_GATPOLY_WIDTH``, 5 um on the level): 15.52% GatPoly and
       35.92% Activ on the same DEF
     - sign-off's DRC; the GDS stage's density map
     - fixed in the flow: ``signoff run --only drc`` on the refilled GDS
       passed; open until a whole run shows it
   * - S21
     - Found in the first routed database: one net kept a Metal4 antenna
       ratio of 345 against 200, and the ECO stage copies a database that
       needs no timing repair without its antenna rounds.
     - serious
     - ``flow/eco_antenna.tcl`` repairs antennas on such a database and
       leaves a clean one as it is
     - sign-off's antenna check
     - closed: one diode, 0 nets over the limit, antenna check passed in
       the first sign-off
