Bonobo-IWF release notes
========================

Bonobo-IWF is an OBSAI RP3-01 to CPRI line converter on IHP SG13G2, built as
one flat level, ``bonobo_iwf``, inside a full pad ring. These notes keep its
releases and the runs that made them, newest first. Each run named here has
its record in ``runs/``, and the README gives the present state.

Release 1.7
-----------

Release 1.7 moves the core ring's VDD rail 1 um out, so that the two 10 um
rails stand 5 um apart, and lays the level out again from synthesis with the
release flow, constraints and limits. The function, the pads and the die are
those of release 1.6.

- In release 1.6 the ring's rails stood 4 um apart. Their south and north
  sides are TopMetal2 lines 10 um wide that run 1,702 um side by side, and
  the kit's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider
  than 5 um over a parallel run of more than 50 um. The layout broke it
  twice, at (1204.32, 354.44) and (1204.32, 2053.42).
- Sign-off's drc runs the kit's rule and did not mark these. The rule
  measures TopMetal2 against its own lines wider than 5 um, and KLayout's
  shielding, on by default, lets the neighbour's own edge hide it when both
  lines are wide. ``scripts/topmetal2_wide_space.py`` measures the rule
  without shielding on the final GDS and is now one of the own checks.

Release run on 486848b
~~~~~~~~~~~~~~~~~~~~~~

``make gds`` ran on e1a4366 and ``make signoff`` on 486848b, which adds the
own check and changes no stage's inputs (``runs/release_15.rst``). The whole
run gave **SIGNOFF OPEN**, 27 passed, open on routing's ``top_layer`` tool
row and on the ``rtl`` check's ``registers`` and ``macros`` tool rows. The
``rtl`` check failed inside the whole run, as on the release 1.2 and 1.3
databases, and its stand-in passed alone on the same database. Every own
check passed, and ``scripts/topmetal2_wide_space.py`` found no TM2.bR marker,
where it finds the two above on the release 1.6 ring. Setup at slow is +0.282
ns and hold at fast +0.058 ns, within a few picoseconds of release 1.6.

Release 1.6
-----------

Release 1.6 gives each RP3 transmit data and K pin a sixth delay cell, as
design review S12 planned, and lays the level out again from synthesis with
the release flow, constraints and limits. The function is that of release
1.5.

- The RP3 transmit output hold at fast, which had sat at the 0.15 ns that the
  specification plans (TX output hold), rises to +0.381 ns; the CPRI pins keep
  five cells and read +0.253 ns.
- Global routing repairs hold on the paths between domains that scan shift
  times, as the ECO stage does. On the six-cell level the routed database read
  -0.042 ns there, at the RP3 receive crossing FIFO, and the 47 cells that the
  ECO stage then added left the global grid over capacity.
- The bench expects the record of a control message that waits out a short
  ``DL_ENABLE`` pause among the six messages kept, as the interface
  specification (Enables) states. A probe run with the radio started at W =
  160 failed on it.
- The interface specification (Resets) states where the uplink control-word
  reader restarts after a ``CORE`` reset.

Release run on 916ca5b
~~~~~~~~~~~~~~~~~~~~~~

``make gds`` ran on 4652496 and ``make signoff`` on 916ca5b, which changes
only documents (``runs/release_14.rst``). The whole run gave **SIGNOFF OPEN**,
28 passed, open only on routing's ``top_layer`` tool row, as in every release.
The ``rtl`` check passed inside the whole run and its stand-in passed alone,
and every own check passed. Mutants are caught 26 of 30 and 16 of 20, and
coverage is 99.79% of lines and 99.30% of branches. Setup at slow is +0.277
ns and hold at fast +0.057 ns. The transmit output hold at fast is +0.381 ns
(RP3) and +0.253 ns (CPRI), and ``tx_output_hold`` is no longer listed.

Release 1.5
-----------

Release 1.5 mends two uplink losses that release 1.4 brought in, in the RTL,
and lays the level out again from synthesis with the release flow,
constraints and limits.

- Uplink frames received between a change of the received CPRI timing (a
  jump of the received HFN, a ``CPRI_RX`` reset with the link back at another
  phase, a stop of ``cpri_rx_clk``) and the uplink relock are stored again.
  Release 1.4 kept a frame only when its HFN led the hyperframe of the reads,
  which until the relock belonged to the old timing, so after the move those
  positions went out as zero. The sweep at the end of each read window is
  what keeps a sample from outliving its hyperframe.
- A ``SOFT_RESET.CPRI_RX`` no longer loses a basic frame that entered the
  receive FIFO before core edge 0 while the uplink sample FIFOs were read or
  swept. The unpacker pops each frame as soon as the FIFO shows it and holds
  it in its write register, for up to 13 core cycles, until the sample FIFOs
  are free.
- The global placement moves each synchronizer's first stage beside its
  second and keeps the repair off the net between them, which the
  timing-driven placer had buffered across 600 um on the mended netlist.

The bench checks both cases at the pins (``+test=offsets`` ends with an HFN
jump, ``+test=reset_rp3_tx`` with five CPRI receive resets just after a
frame's entry and a link back 124 BF later), and ``tests/ul_sample_unpack``
checks the unpacker's pop and write rule.

Release run on ce642fa
~~~~~~~~~~~~~~~~~~~~~~

``make gds`` and ``make signoff`` ran on ce642fa (``runs/release_13.rst``).
The whole run gave **SIGNOFF OPEN**, 28 passed, open only on routing's
``top_layer`` tool row, as in every release. The ``rtl`` check passed inside
the whole run and its stand-in passed alone, and every own check passed.
Mutants are caught 26 of 30 and 16 of 20, and coverage is 99.79% of lines and
99.30% of branches. Setup at slow is +0.264 ns and hold at fast +0.048 ns.
The transmit output hold at fast is 0.149977 ns on ``rp3_tx_data[7]``, 0.02
ps under the 0.15 ns planned, and stays listed as ``tx_output_hold``.

Release 1.4
-----------

Release 1.4 mends nine defects of release 1.3 that showed at the pins with
legal input, in the RTL, and lays the level out again from synthesis with
the release flow, constraints and limits. The release 1.3 RTL and bench (the
release 1.2 sources with the patches in ``eco/``) are now ``rtl/`` and ``tb/``.
The metal fix's recipe, ``eco/eco.mk`` and ``signoff/bonobo_iwf_eco1.toml``,
stays in the tree outside the build and CI, and runs at commit c67def2.

- A receive soft reset at a group or hyperframe start no longer relocks the
  other link's timing: the values held beside the line toggles take only
  ``rst_n``, and status and qualifier fall in the same cycles (design review
  V7 closes).
- A core reset no longer moves the RP3 transmitter twice: a mark waits for
  its direction's lock where the direction has a reference.
- An ``UL_ENABLE`` pause no longer leaves stale uplink samples: the uplink
  entries are swept at the end of their read windows, and frames older than
  the hyperframe being read are not stored.
- A ``DL_ENABLE`` or ``UL_ENABLE`` return just before a request no longer
  gives a second strobe, a lost slot or a neighbouring sample: the request
  detectors and read control run on the free core clock.
- A control record is no longer lost when ``UL_ENABLE`` falls at a slot-20
  request: it leaves the queue with its message.
- Records received before a ``CPRI_RX`` soft reset keep the ``CW_POINTER``
  of their hyperframe.
- A carrier turned off sends empty messages with a zero payload, and a slot or
  basic frame read as the bit changes carries its own samples or zero.
- The sample FIFO assertion no longer flags a legal late sample. The uplink
  sample unpacker runs on the free clock, so the frames received while
  ``UL_ENABLE`` is low are stored at their positions and none waits in the
  crossing FIFO, at any ``LINE_FIFO_DEPTH``.
- A receive soft reset and ``CORE`` on a transmit FIFO's line side are taken
  at a line clock edge, and the control-word buffer's write address and data
  have no reset, so no reset lands inside a write.

The interface specification states the behaviour at each of these cases, and
the bench checks each at the pins, or a unit test where the pins cannot show
it.

Release run on 1824f97
~~~~~~~~~~~~~~~~~~~~~~

``make gds`` ran on bb9e59a and ``make signoff`` on 1824f97, which changes
only documents (``runs/release_12.rst``). The whole run gave **SIGNOFF OPEN**,
28 passed, open only on routing's ``top_layer`` tool row, as in every release.
The ``rtl`` check passed inside the whole run and its stand-in passed alone,
and every own check passed. Mutants are caught 26 of 30 and 17 of 20, and
coverage is 99.79% of lines and 99.30% of branches. Setup at slow is +0.230
ns and hold at fast +0.051 ns. The transmit output hold at fast is +0.147 ns
on ``rp3_tx_k``, 3 ps under the 0.15 ns planned, and stays listed as
``tx_output_hold``.

An earlier layout of the mended RTL, on 7885703 (``runs/release_11.rst``), had
the unpacker on the gated path clock. Its whole run failed on ``design`` and
``mutants`` of the bench at that commit, which pass with the final bench on
the same database. At ``LINE_FIFO_DEPTH`` 16 and ``UL_OFFSET`` 8 it lost the
samples of one slot after a 16 BF uplink pause (``tests/ul_backlog``). That
layout is superseded.

Release 1.3
-----------

Release 1.3 is commit 61f26e6 with its release run on that commit. It fixes
design review V4 on the release 1.2 die, in the metal layers alone. In
release 1.2 a downlink FIFO entry whose basic frame passed unread (with
``DL_ENABLE`` low or the CPRI transmitter in reset) kept its sample, which
left one hyperframe late if the next message was lost. Every entry is now
cleared at the end of its read window (*Bonobo-IWF specification*, Sample
FIFOs, and *Bonobo-IWF interface*, Enables).

The release 1.2 RTL, bench, constraints and flow stay as they are. The RTL and
bench changes are the patches in ``eco/``, which ``make`` applies to a copy
under ``build/eco1``. ``eco/sweep_eco.py`` and ``eco/route_eco.tcl`` make the
change on the release 1.2 database from 24 spare cells in 7 groups, one of
them a flop that registers the sweep (*Bonobo-IWF specification*, Metal fix of
release 1.3). The sign-off configuration of the fix is
``signoff/bonobo_iwf_eco1.toml``, and ``make signoff`` runs it after release
1.2's, with every own check on the ECO database.

Release run on 61f26e6
~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 run was last made on commit 61f26e6 (``runs/release_10.rst``).
It was one ``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on a clean clone
with an empty build folder, alone on the machine and not restarted, with
``--record`` for both configurations, followed by ``make handoff`` on the ECO
database. Its verdicts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database
     - Verdict
     - Open
   * - ``signoff/bonobo_iwf.toml``
     - release 1.2's, rebuilt with release 1.2's figures to the last digit
     - **SIGNOFF OPEN**, 27 passed
     - ``rtl`` (its two tool rows) and routing (the ``top_layer`` tool row)
   * - ``signoff/bonobo_iwf_eco1.toml``
     - the ECO's
     - **SIGNOFF OPEN**, 29 passed
     - routing (the ``top_layer`` tool row) alone

On release 1.2's database the ``rtl`` check has failed in four whole runs
(d777588, 2d25c74, 1f363b3 and 61f26e6), each time with the same 66 registers
behind the same 42 RTL registers that it does not pair, and with no time-out.
It passed in release 1.2's run and in every run of its own on the same
database (``runs/rtl_check.rst``, ``runs/release_8.rst`` and
``runs/release_9.rst``). Changing ``patience`` changed only its time. The
cause is not known.

The check's ``registers`` and ``macros`` items are therefore ``tool:`` rows in
``signoff/pending``. The command's own ``rtl`` and ``equiv`` checks, run alone
on the same database with a pending list without those rows, stand in. ``make
signoff`` runs them beside each whole run (``make rtl-standin``, ``make
eco1-rtl-standin``, ``scripts/rtl_standin.sh``), and they must pass. In the run
on 61f26e6 both stand-ins passed, 7 of 7 items (3,896 s on release 1.2's
database, 3,852 s on the ECO's). In the ECO configuration the check passed
inside the whole run too (6,066 s), so nothing failed under its rows there.
The sign-off command notes such a row, and the rows stay, because the same
configuration failed the check in the run on 2d25c74.

Every own check passed on both databases, and ``make handoff`` built every
view from the ECO database, each naming commit 61f26e6. Release 1.2 stays as
history, buildable from its commit, and ``make handoff-1.2`` builds its views.
``signoff run --release`` was not run, since items stay open.

Figures of the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures were measured in the run on 61f26e6 on the ECO database, and
they equal those of the run on 2d25c74 to the last digit. The V4 check passes
in the sign-off bench (19 of 19) and in gatesim (24 of 24), and it fails on the
release 1.2 RTL (``runs/eco_1.rst``). The patched RTL keeps release 1.2's
mutant and coverage figures (26 of 30, 16 of 20, 99.343% of lines, 98.952% of
branches). ``equiv`` proves the ECO netlist equal to the patched RTL's
synthesis. ``frozen`` passes with the base layers, placement, clock tree and
top metals held, with the spare flop and the moved clock branch excepted.
The release 1.2 column gives the release run on ed25e3f
(``runs/release_7.rst``), which the run on 61f26e6 repeated on the rebuilt
release 1.2 database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database
     - Release 1.2 database
   * - setup at slow
     - +0.194 ns
     - +0.386 ns
   * - hold at fast
     - +0.035 ns
     - +0.033 ns
   * - transmit output hold at fast
     - +0.161 ns
     - +0.161 ns
   * - hold cells
     - 3.70%
     - 3.70%
   * - power
     - 83.56 mW
     - 83.07 mW
   * - IR drop
     - 0.366%
     - 0.36%
   * - cells added, removed, resized or moved
     - 0
     - does not apply
   * - nets rerouted
     - 92
     - does not apply
   * - DRC markers
     - 0
     - 0
   * - LVS, antenna
     - clean, clean
     - clean, clean

Setup at slow misses the aim of a few picoseconds. The three FIFO read enables
each take a MUX2 from the nearest spare group, and the one with the least
slack in release 1.2 (0.426 ns) keeps 0.194 ns (``signoff/pending``,
``eco1_setup``). The two earlier designs of the patch missed setup by 1.862
and 0.063 ns. Every figure equals that of trial 12's sign-off to the last
digit. The design review of the fix (rows E1 to E11) leaves three cases that
no metal change can reach, and the interface specification states each of
them with a software remedy.

.. figure:: ../runs/eco_routes.png

   The ECO's new routes (red) and used spare cells (blue) over the layout,
   from the release 1.3 runs on 2d25c74 and 61f26e6 (equal to the byte)

Earlier release 1.3 runs
~~~~~~~~~~~~~~~~~~~~~~~~

The earlier release 1.3 runs, on 2d25c74 (``runs/release_8.rst``) and 1f363b3
(``runs/release_9.rst``), failed the ``rtl`` check in the same way, before the
check had its tool rows.

The run on 2d25c74 was made alone on a machine 1.8 times slower. There the
check failed at ``patience = 2`` (4,739 s), and it passed on that run's
database at ``patience = 4`` (3,874 s) (``runs/release_8.rst``). At
``patience = 4`` it failed again in the whole run on 1f363b3 (5,898 s). On that
run's database it passed with ``--only rtl,equiv`` (3,856 s) and beside every
other check but ``equiv`` (6,119 s) (``runs/release_9.rst``). In the run on
61f26e6 it failed in the same way in release 1.2's whole run (6,098 s), while
its stand-in passed beside it (3,896 s) (``runs/release_10.rst``). Each of its
failures came inside a whole run, and the check names no time-out when it
fails.

Run times of the release 1.3 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - 2d25c74 (``runs/release_8.rst``), on a new machine 1.8 times slower
     - 5 hours with both configurations
   * - 1f363b3 (``runs/release_9.rst``)
     - 84 minutes to the GDS and 98 in release 1.2's sign-off
   * - 61f26e6 (``runs/release_10.rst``)
     - 5 hours 19 minutes in all: 80 minutes to the GDS, 102 in release 1.2's
       sign-off with the ``rtl`` stand-in beside it, 11 in its own checks, 13
       in the ECO stages, 101 in the ECO's sign-off with its stand-in beside
       it, and 13 (with the changed nets' timing) in its own checks

The ECO stages took 7 minutes on the release 1.2 database (netlist 34 s,
routing 162 s, GDS and the ECO picture 213 s), and the result equals trial
12's to the byte. A trial sign-off of the ECO took about 55 minutes, bounded
by the ``rtl`` check (3,206 s beside other work).

Commands at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The test command is ``make ci``, and ``.ci/run`` installs pytest and calls it.
It runs the unit tests under ``tests/``, the reference model's tests, the
lockup, current-density, density-map and ``rtl`` stand-in scripts on their own
cases, the four-state reset simulation, the flow through global placement with
its checks, the floorplan check, the lockup list against the stitched chains,
and ``signoff run --early`` on the placed database. Beside these it runs
``signoff run signoff/bonobo_iwf.toml --only
lock,design,bench,mutants,coverage`` and the same checks of the release 1.3
configuration, ``signoff/bonobo_iwf_eco1.toml``, on the patched copy of the RTL
and bench (``make eco1-function``).

``make signoff`` rebuilds the whole flow from the RTL to the final database
and GDS (``build/flow/final/``), runs ``signoff run --record`` with its own
output folder, and then the project's own checks on the final database. These
are the clock insertion and skew report at every corner on sign-off's
parasitics, the control-word buffer read slack, the hold-cell share by class,
the grid current density against the technology LEF, the signal-layer check,
the lockup list, the scan shift simulation through every chain, the
utilization and pin-side check, and the bad cases of the hold-share and
hold-report scripts. Beside the whole run it runs the stand-in for the ``rtl``
check's tool rows, the command's ``rtl`` and ``equiv`` checks alone on the
same database (``make rtl-standin``, 4 threads).

After release 1.2's checks, ``make signoff`` runs the release 1.3 ECO on the
final database (``make eco1-signoff``). That is the patched copy and its
synthesis, the netlist and routing steps, and the final database and GDS in
``build/eco1/final/``, then ``signoff run`` with
``signoff/bonobo_iwf_eco1.toml``, the changed nets' timing in both modes at
every corner (``make eco1-paths``, ``eco/eco_paths.tcl``, into
``build/eco1/reports/``), and the same own checks on the ECO's database.
``make record`` writes ``runs/signoff.csv`` from the slack, electrical, size
and IR checks alone.

``make handoff`` builds the hand-off views from the ECO's final database
(``make handoff-1.2`` from release 1.2's) and sign-off's parasitics into the
handoff folder beside it. The views are the GDS, a LEF abstract, Liberty
models for both modes at the three corners, the netlists, SPEF, the SDC of
both modes, the pad map (also kept as ``doc/pad_map.rst``) and the hold
report. The target fails when a view is missing or empty.

``make bench-run TEST=name`` runs one bench test on its own, for instance
``realign_back`` or ``realign_back_ul``, whose moves ``+test=offsets`` also
makes. The stages can be run one at a time (``make synth floorplan pdn
global_place place cts grt route eco gds``), each saving its database in
``build/flow/`` and running again only when the content of its inputs changes.

Release 1.2
-----------

Release 1.2 is commit ed25e3f. It is the base level of release 1.3.

Release run on ed25e3f
~~~~~~~~~~~~~~~~~~~~~~

The release run was one ``make signoff BUILD=build/flow SIGNOFF_THREADS=8`` on
a clean clone of that commit with an empty build folder, with nothing else
running on the machine and not restarted, followed by ``make handoff`` on the
same database (``runs/release_7.rst``). The sign-off command's verdict was
**SIGNOFF OPEN**: 28 checks passed, and only the routing check's ``top_layer``
tool row stayed open, as in every release. Every one of the project's own
checks passed, ``make signoff`` ended with exit status 0, and ``make handoff``
built every view on the release database, each naming commit ed25e3f. Its hold
report is kept as ``runs/hold_report_release.txt``.

On this machine the run took 121 minutes with the machine to itself. Of these,
59 went from synthesis to the GDS (21 of them in detailed routing and 25 in
the ECO stage), 56 to sign-off, which waited on the ``rtl`` check (3,351 s),
and the rest to the own checks (``runs/release_7.rst``).

The first release 1.2 run, on d777588 (``runs/release_6.rst``), had the same
RTL, constraints and flow and gave the same final DEF to the byte. It gave
SIGNOFF FAIL on the ``rtl`` check alone, with the figures of the release run
to the last digit (power aside, at 83.0734 against 83.0731 mW). The check found
66 registers behind 42 RTL registers that it did not pair, after 3,015 s with
a second whole run beside it. The same check passed alone on that run's own
final database in 1,080 s, and on its floorplan, tree and routed databases too
(``runs/rtl_check.rst``). Commit ed25e3f doubles every tool's time-out
(``patience = 2``), and its run had the machine to itself. There the ``rtl``
check passed in 3,351 s with 0 differences in its random runs.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is one base-layer revision, which adds a reset of the core domain
alone and spare cells for metal-only fixes.

- ``SOFT_RESET.CORE`` (bit 4) resets the core datapath alone: the scheduler,
  parser, sample FIFOs, builders and translators, and all four crossing FIFOs
  on both sides. The SPI port, the register file, the synchronizers that feed
  it and the core's marks to the transmitters keep running. So the write that
  sets or clears the bit completes, every register keeps its value, no
  ``IRQ_STATUS`` bit is set, and the transmitters keep their frames and send
  zero I/Q and empty messages until the core has locked again (*Bonobo-IWF
  interface*, Resets and Reset timing). The plan went through a review of its
  own before the RTL, and its twelve findings are rows C1 to C12 of
  ``doc/design_review.rst``. Design review V6 is closed.
- ``+test=reset_chip`` now also resets the core alone in mid-traffic after the
  chip reset, with a message and a basic frame entering their FIFOs at the
  first edge the specification allows after the release, and it fails on the
  1.1 RTL. ``tests/reset_ctrl`` and ``tests/fifo_reset`` check the release
  edge *C* exactly and fail on a one-flop synchronizer.
- 49 spare groups of 16 cells (gates, a mux, two reset flops, tie cells) sit on
  a 7 by 7 grid. ``flow/spares.tcl`` places them after global placement with
  inputs tied, outputs open and ``dont_touch``, so that a logic fix after
  tape-out needs only metal masks. Every row lies within 250 um of a group
  (*Bonobo-IWF specification*, Spare cells), and ``scripts/check_floorplan.py``
  holds the grid and fails on a 200 um reach.
- The hand-off views name the commit that they were built from, in a manifest
  beside them and in the pad map. ``runs/`` and the pad map, which the release
  steps rewrite, no longer mark the build dirty.
- Every bench run spends the first half of its chip reset in test mode, and
  checks there that each output but the scan-out nibbles stays low. This
  reaches the test-mode branches of the new resets (branch coverage 98.9%).

Figures that moved from 1.1 to 1.2 (worst setup and hold both come from the
ECO stage, which now repairs towards its margins):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - worst setup at slow
     - +0.014 ns
     - +0.386 ns
   * - worst hold at fast
     - +0.031 ns
     - +0.033 ns
   * - hold cells
     - 4.02%
     - 3.70%
   * - cells (spares aside)
     - 31,214
     - 31,355
   * - power
     - 82.72 mW
     - 83.07 mW
   * - IR drop
     - 0.277 / 0.269%
     - 0.36 / 0.25%
   * - core tree at slow
     - 2.485 / 0.566 ns
     - 2.546 / 0.559 ns
   * - receive trees at fast
     - 0.786 / 0.723 ns
     - 0.796 / 0.732 ns
   * - transmit output hold at fast (RP3)
     - +0.152 ns
     - +0.161 ns
   * - branch coverage
     - 98.0%
     - 98.9%
   * - mutants
     - 26 of 30 and 16 of 20
     - 26 of 30 and 16 of 20

Results of the release 1.2 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the release 1.2 run (commit ed25e3f, ``runs/release_7.rst``)
unless the row names another run.
The layout picture of the release build is ``runs/final.png``, and the routed
GDS with its wiring is shown in ``runs/final_routing.png``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 44 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Core cycles per sample, slowest stream
     - at most 36.0
     - 36.00
     - bench ``+test=workload``
   * - Bench runs, RTL and final netlist
     - all pass
     - 19 of 19 RTL items, 24 of 24 gate-level items. The core reset alone
       runs in ``+test=reset_chip``.
     - ``bench``, ``gatesim``
   * - Coverage
     - 90% lines and branches
     - pass, with 99.3% of lines and 98.9% of branches (98.0% in release 1.1)
     - ``coverage``
   * - Mutants caught
     - 85% of 30, 70% of 20
     - pass, with 26 of 30 (27 in release 1.0) and 16 of 20
     - ``mutants``
   * - Cells
     - about 32,000
     - 31,355 (sign-off's count, buffers and ties aside) at
       ``LINE_FIFO_DEPTH`` = 6
     - ``size``
   * - Spare cells
     - about 1% of the cell area, every row within 250 um of a group
     - 49 groups, 784 cells, 11,024 um2 (0.92% of the standard cells with
       them), farthest row 245 um from a group
     - ``scripts/check_floorplan.py``, ``scripts/hold_share.py``
   * - Die
     - at most 5,803,300 um2
     - 2,409 um square (5,803,281 um2), core 1,668.48 x 1,666.98 um, fixed in
       ``flow/flow.mk``
     - ``goals``, floorplan report
   * - Utilization
     - 53% at the floorplan
     - 52.8% at the floorplan, against 53% +- 2
     - ``scripts/check_floorplan.py``
   * - Setup, every mode and corner
     - met
     - met. Worst +0.386 ns at slow in the functional mode (RP3 receive FIFO
       read index to the message parser), +2.901 ns at typical, +3.352 ns at
       fast, and in shift +2.274 ns at slow.
     - ``slack``
   * - Hold, every mode and corner
     - met
     - met. Worst +0.033 ns at fast in both modes (a downlink SRAM data
       input), +0.067 at typical, +0.134 at slow.
     - ``slack``
   * - Slew, load, fanout
     - met
     - met, every SRAM pin included
     - ``electrical``
   * - Antenna
     - clean
     - clean
     - ``antenna``
   * - Clock edges at typical
     - 150 ps
     - met
     - ``clocks``
   * - Clock insertion and skew over flops, latches and SRAMs
     - core 3.5 / 0.6 ns, line 3.5 / 0.5 ns, line 0.85 ns at fast
     - met on all five trees (``runs/clock_report_release.txt``). core_clk
       2.546 / 0.559 ns at slow and 1.077 / 0.247 ns at fast. Receive trees
       0.796 ns (``rp3_rx_clk``) and 0.732 ns (``cpri_rx_clk``) at fast, skew
       0.395 and 0.282 ns at slow. Gate pins are on their own line.
     - ``scripts/clock_report.py``
   * - Hold cells
     - under 8% of cell area
     - 3.70% (2,697 cells, spares left out): in-domain 0.22%, SRAM inputs
       0.73%, scan D pins 0.36%, paths between domains in shift 2.24%,
       transmit delay chains 0.12%, ECO 0.02%
       (``runs/hold_report_release.txt``)
     - ``scripts/hold_share.py``, ``scripts/hold_report.py``
   * - Control-word buffer read (SRAM and 2:1 select in one cpri_tx cycle)
     - met
     - +8.794 ns at slow
     - ``scripts/cw_read_slack.tcl``
   * - Crossings, structure, equivalence
     - pass
     - pass
     - ``crossings``, ``structure``, ``equiv``
   * - Netlist against RTL
     - pass
     - pass, with 9,421 of 9,460 registers' next states and 1,592 of 1,592 macro
       inputs proved, and 39 of 29,862 compare points on 64 random runs of
       20,000 cycles with 0 differences
     - ``rtl``
   * - Static IR drop
     - 3% per rail
     - 0.36% (VDD), 0.25% (VSS), with 83.1 mW on the workload at typical
     - ``ir``, ``power``
   * - Grid current density
     - under the LEF's DC limits
     - met, every segment within its limit (highest use 30.8%, Metal1)
     - ``scripts/current_density.py``
   * - Routing
     - clean, Metal1 to Metal5
     - clean but the ``top_layer`` tool row. 56,326 of 56,379 signal nets are
       routed on Metal1 to Metal5.
     - ``routing``, ``scripts/signal_layers.py``
   * - DRC
     - clean
     - clean, with 591 rules of the kit's main deck and its density rules, 0
       markers counted. The extra rules are left out, as a release run does
       above 10,000 cells.
     - ``drc``
   * - Fill density
     - kit rules
     - every layer and 800 um window passes. Metal2 is at 37.82% globally,
       and the lowest Metal2 window at 33.61%.
     - ``scripts/density_map.py``, ``drc``
   * - LVS
     - clean
     - clean
     - ``lvs``
   * - Scan shift through every chain
     - pass
     - 8 of 8 chains, 11,007 flops, 16 lockups, 2,822 shift cycles
     - ``scripts/scan_shift_sim.py``
   * - Lockup list against the final netlist
     - matches
     - 16 latches, 0 mismatches
     - ``scripts/list_lockups.py``
   * - No unknown output after reset (four-state)
     - pass
     - pass on the RTL
     - ``make four-state``
   * - Core read path
     - at most 8 cycles, fixed
     - 5 cycles on every request
     - ``tests/read_path/run.sh``

The design is one flat level, so flat timing across a hierarchy does not
apply.

Open items of the release 1.2 configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's routing item ``top_layer`` counts the pins of the bond pads,
  which carry every signal port on TopMetal2 as the pad ring requires. It
  stays open as a tool row in ``signoff/pending``, and
  ``scripts/signal_layers.py`` stands in. No routed wire or via of a signal
  net lies above Metal5 in the final DEF, and the script fails when Metal5 is
  taken away.
- On one database sign-off's ``rtl`` check failed in a whole run and passed
  alone (``runs/release_9.rst``). Its ``registers`` and ``macros`` items stay
  open as tool rows in ``signoff/pending`` for both configurations, and
  ``scripts/rtl_standin.sh`` stands in. It runs the command's ``rtl`` and
  ``equiv`` checks alone on the same database, with a pending list without
  those rows, and they must pass (``make rtl-standin``, ``make
  eco1-rtl-standin``). ``make test-rtl-standin`` sees the stand-in fail on a
  missing database and on a missing configuration.
- 26 of 30 mutants are caught, against 27 in 1.0 (the bar is 26), as in 1.1.
  Two survivors of the control draw are new with the core reset, the
  ``cpri_rx`` FIFO line-side synchronizer's reset stuck inactive and a
  test-mode reset bypass stuck low. ``tests/reset_ctrl`` kills both, but the
  sign-off bench does not reach them at the pins.
- The kit's extra DRC rules are left out of ``make signoff``
  (``decks.extra_rules = false`` in ``signoff/bonobo_iwf.toml``), as a release
  run leaves them out above 10,000 cells. Their first deck ran flat on one
  thread and had not finished after sign-off's 180-minute time-out in the
  first release run (``runs/release_1.rst``). The main and density rules run
  in every whole run.

``signoff run --release`` was not run, since items stay open.

Known weaknesses of the release 1.2 level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were found in this work and are not yet closed.

- Hold is met by +0.033 ns at fast at a downlink SRAM data input, just above
  the 0.03 ns that this release keeps as its floor. The ECO stage repaired
  towards 0.05 ns, and the routes it added took back most of the gain.
  Transmit output hold at fast is +0.161 ns (RP3), above the 0.15 ns that the
  specification plans for the delay chains.
- The core reset's bench run checks the release edge of the line sides at the
  pins, but the core datapath's own release edge only in the unit tests
  (``tests/reset_ctrl``, ``tests/fifo_reset``). A pin-level probe was dropped
  because sign-off builds the bench on flat RTL and netlists. Its check that a
  message the core had not taken by core edge 2 is lost was seen to fail only
  on a planted bench input. No run resets the core with a receive link down
  (design review C8).
- ``+test=offsets`` pauses its downlink control messages for 0.6 hyperframe
  after the realignment moves, because it sends them at the record capacity
  and a move's backlog would not drain. Every record after the pause is
  judged as before.
- The ECO stage repairs shift hold in the functional case analysis with the
  crossings' hold checks added, so a shift-only miss elsewhere (a scan D pin)
  would be judged there but not repaired.
- The ``rtl`` check's random cycles never moved the 21 scheduler registers
  behind the folded bits listed under ``[[retimed]]``. They rest on the bench
  alone.
- On the same final database the ``rtl`` check failed beside a second whole
  run (3,015 s) and passed alone (1,080 s), with no time-out reported
  (``runs/rtl_check.rst``). The later runs on 2d25c74, 1f363b3 and 61f26e6 are
  described under release 1.3 above. Its items are tool rows, with the
  stand-in described there.
- A stale downlink FIFO entry can leave one hyperframe late after an enable
  pause and a lost message (design review V4). Release 1.2 keeps it, and the
  release 1.3 ECO fixes it.
- ``+test=reset_cpri_rx`` makes sure that the hyperframe toggle is high at
  some of its resets and low at others, and stops with a bench error
  otherwise. That guard has not been seen to fail on a bad input.
- A ``SOFT_RESET.CPRI_RX`` write whose bit rises within three core cycles after
  a received hyperframe start still clears ``RX_L1_VERSION_STARTUP`` and
  ``RX_L1_CONTROL`` (design review V7, *Bonobo-IWF interface*, Resets). No run
  hits that window.
- The ECO stage counts a slack as worse only when it falls below zero and
  below its value before, so a met slack may move by a few picoseconds.

Surviving mutants
~~~~~~~~~~~~~~~~~

These mutants survive the bench on the release 1.2 RTL (26 of 30 and 16 of 20
caught, one of the 20 proved equivalent, where release 1.0 caught 27 of 30).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``reset_ctrl`` FIFO core-side reset late, on the RP3 transmit line
     - Equivalent at the pins. The core only writes that FIFO, so the later
       reset reaches no output. ``tests/fifo_reset`` checks the exact reset
       edges on all four lines.
   * - clock gate test enable stuck low
     - ``scan_en`` is low in use, so function does not change.
   * - downlink control-word buffer read clock inverted
     - A zero-delay simulation gives the same data. Only timing shows the lost
       half cycle.
   * - ``rp3_msg_builder`` read index never reset
     - It is used only after it is loaded, and no behaviour changes.
   * - ``dl_cw_translator`` vendor byte count step inverted
     - The count is loaded before it is used either way, and no behaviour
       changes.
   * - ``reset_ctrl`` line-side FIFO synchronizer of ``cpri_rx`` never reset
     - New with the core reset. A stale entry of that FIFO reaches the core
       only while the sample FIFOs clear or with an old hyperframe's parity
       tag, so it is sent as zero. ``tests/reset_ctrl`` kills it.
   * - ``reset_ctrl`` test-mode reset bypass of a line domain stuck low
     - It shows only in test mode with ``rst_n`` high, which no functional run
       reaches. ``tests/reset_ctrl`` kills it.
   * - ``rp3_tx_framer`` four-slot limit of the early-answer wait inverted
     - New with the timing epoch. An answer of the current epoch now always
       reaches the head after the lookup for the slot before has ended, so the
       wait never starts in a run. ``tests/rp3_tx_framer`` kills it with
       answers put in early, and ``signoff/pending`` lists the lower count.
   * - ``cpri_tx_framer`` following position at byte 0
     - Caught by ``tests/cpri_tx_framer``. At the pins it shows only after a
       frame move with ``DL_ENABLE`` low, where the design sends zero.

Earlier releases
----------------

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit d2e65a2 (``runs/release_5.rst``). It gave SIGNOFF OPEN
with only the ``top_layer`` tool row open, and every own check passed, with
setup +0.014 ns, hold +0.031 ns and hold cells 4.02%. It builds again from its
commit (``git checkout d2e65a2 && make signoff``), and a repeat from an empty
folder gave the same figures to the last digit. It has no reset of the core
domain alone and no spare cells.

The first release 1.1 run, on commit 78b8df5 (``runs/release_3.rst``), gave
SIGNOFF OPEN with only the ``top_layer`` tool row open, setup +0.300 ns and
hold +0.0295 ns, but missed the three receive-tree limits. A second run on
bb38f05, with the receive flops held beside their pads, stopped in the ECO
stage (``runs/release_4.rst``).

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 2fc67cb (``runs/release_2.rst``). It gave SIGNOFF OPEN
with only the ``top_layer`` tool row open, and every own check passed, with
setup +0.052 ns and hold +0.039 ns. Its run was started on an empty folder at
e9f1d5f and restarted in the same folder after three ECO fixes. A later repeat
from an empty folder at 8124eee (the same flow inputs) gave the same figures.
It builds again from its commit (``git checkout 2fc67cb && make signoff``),
and its stages to global routing were rebuilt on this machine with the
recorded figures. Its known functional misses are design review V7 and V8.

An earlier release run on commit 0e1354f ended in SIGNOFF FAIL, on setup at
slow (-0.272 ns on 46 clock-gating checks) and a DRC time-out
(``runs/release_1.rst``). Its cause, the flow judging capacitance 12% below
sign-off's slow reading, is fixed in the flow (*Bonobo-IWF specification*,
Parasitics in the flow).
