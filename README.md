# Bonobo-IWF

Bonobo-IWF is an OBSAI RP3-01 to CPRI line converter on IHP SG13G2. It lets a
legacy OBSAI baseband drive a CPRI option-1 radio unit: four antenna-carriers
at 3.84 Msps each way, control and timing messages carried as vendor-specific
control words, and the CPRI frame locked to the RP3 frame plus a programmable
offset. The chip is one flat level, `bonobo_iwf`, with a full pad ring, about
31,000 standard cells and ten SRAMs, five asynchronous clocks and a scan shift
mode.

![Layout of the release build: pads, SRAMs, channels and placed cells](runs/final.png)

The routed GDS with its wiring is in [runs/final_routing.png](runs/final_routing.png).

## Release 1.3

Release 1.3 fixes design review V4 on the release 1.2 die, in the metal layers
alone: a downlink FIFO entry whose basic frame passed unread (with `DL_ENABLE`
low or the CPRI transmitter in reset) kept its sample, which left one
hyperframe late if the next message was lost. Every entry is now cleared at the
end of its read window (specification, Sample FIFOs; interface specification,
Enables). The release 1.2 RTL, bench, constraints and flow stay as they are;
the RTL and bench changes are the patches in `eco/`, which `make` applies to a
copy under `build/eco1`, and `eco/sweep_eco.py` and `eco/route_eco.tcl` make the
change on the release 1.2 database from 24 spare cells in 7 groups, one of them
a flop that registers the sweep (specification, Metal fix of release 1.3). Its
sign-off configuration is `signoff/bonobo_iwf_eco1.toml`, and `make signoff`
runs it after release 1.2's, with every own check on the ECO database.

The release 1.3 run was last made on commit 61f26e6
([record](runs/release_10.rst)): one `make signoff BUILD=build/flow
SIGNOFF_THREADS=8` on a clean clone with an empty build folder, alone on the
machine and not restarted, with `--record` for both configurations, then `make
handoff` on the ECO database. Its verdicts:

- `signoff/bonobo_iwf.toml` (release 1.2's database, rebuilt with release
  1.2's figures to the last digit): **SIGNOFF OPEN**, 27 passed; open:
  `rtl` (its two tool rows) and routing (the `top_layer` tool row).
- `signoff/bonobo_iwf_eco1.toml` (the ECO's database): **SIGNOFF OPEN**, 29 passed;
  open: routing (the `top_layer` tool row) alone.

The `rtl` check's verdict follows the order and speed of the sign-off
command's own checks within one run, not the design: on release 1.2's
database it has failed in four whole runs (d777588, 2d25c74, 1f363b3,
61f26e6), each time with the same 66 registers behind the same 42 RTL
registers that it does not pair and no time-out, and passed in release 1.2's
run and in every run of its own on the same database
([records](runs/rtl_check.rst), [2d25c74](runs/release_8.rst),
[1f363b3](runs/release_9.rst)); `patience` changes only its time. Its
`registers` and `macros` items are therefore `tool:` rows in
`signoff/pending`, and the command's own `rtl` and `equiv` checks, run alone
on the same database with a pending list without those rows, stand in: `make
signoff` runs them beside each whole run (`make rtl-standin`, `make
eco1-rtl-standin`, `scripts/rtl_standin.sh`), and they must pass. In the run
on 61f26e6 both stand-ins passed, 7 of 7 items (3,896 s on release 1.2's
database, 3,852 s on the ECO's). In the ECO configuration the check passed inside the
whole run too (6,066 s), so nothing failed under its rows there; signoff notes
such a row, and the rows stay, since the same configuration failed the check in
the run on 2d25c74. Every own check passed on both databases, and `make
handoff` built every view from the ECO database naming commit 61f26e6.
Release 1.3 is commit 61f26e6 with this run; release 1.2 below stays as
history, buildable from its commit, and `make handoff-1.2` builds its views.

The earlier release 1.3 runs, on 2d25c74 ([record](runs/release_8.rst)) and
1f363b3 ([record](runs/release_9.rst)), failed the `rtl` check the same way
before it had its tool rows.

Measured in the run on 61f26e6 on the ECO database, equal to the run on 2d25c74 to the last digit: the V4 check passes in the sign-off
bench (19 of 19) and in gatesim (24 of 24), and fails on the release 1.2 RTL
([record](runs/eco_1.rst)); the patched RTL keeps release 1.2's mutant and
coverage figures (26 of 30, 16 of 20, 99.343% lines, 98.952% branches);
`equiv` proves the ECO netlist equal to the patched RTL's synthesis; `frozen`
passes with the base layers, placement, clock tree and top metals held: 0
cells added, removed, resized or moved, 92 nets rerouted, the spare flop and
the moved clock branch excepted; no DRC marker, LVS and antenna clean. Hold
at fast is +0.035 ns (release 1.2: +0.033), transmit output hold +0.161 ns,
hold cells 3.70%, power 83.56 mW, IR drop 0.366%. Setup at slow is +0.194 ns
against release 1.2's +0.386 ns, which misses the aim of a few picoseconds:
the three FIFO read enables each take a MUX2 from the nearest spare group, and
the one with the least slack in release 1.2 (0.426 ns) keeps 0.194 ns
(`signoff/pending`, `eco1_setup`; the two earlier designs of the patch missed
setup by 1.862 and 0.063 ns). Every figure equals that of trial 12's sign-off
to the last digit. The design review of the fix (rows E1 to E11) leaves three
cases that no metal change can reach, stated with a software remedy in the
interface specification.

![The ECO's new routes (red) and used spare cells (blue) over the layout, from the release 1.3 runs on 2d25c74 and 61f26e6 (equal to the byte)](runs/eco_routes.png)

## Release 1.2

Release 1.2 is commit ed25e3f. Its release run is one `make signoff
BUILD=build/flow SIGNOFF_THREADS=8` on a clean clone of that commit with an
empty build folder, with nothing else running on the machine, not restarted,
followed by `make handoff` on the same database
([record](runs/release_7.rst)). The sign-off command's verdict is **SIGNOFF
OPEN**: 28 checks passed, and only the routing check's `top_layer` tool row
stays open, as in every release. Every one of the project's own checks
passed, `make signoff` ended with exit status 0, and `make handoff` built
every view, each naming commit ed25e3f.

The first release 1.2 run, on d777588 ([record](runs/release_6.rst)), had
the same RTL, constraints and flow and gave the same final DEF to the byte,
but failed the `rtl` check: 66 registers behind 42 RTL registers that the
check did not pair, after 3,015 s with a second whole run beside it. The same
check passed alone on that run's own final database in 1,080 s, and on its
floorplan, tree and routed databases too
([record](runs/rtl_check.rst)). Commit ed25e3f doubles every tool's time-out
(`patience = 2`), and its run had the machine to itself; there the `rtl`
check passed in 3,351 s with 0 differences in its random runs.

What changed from 1.1 is one base-layer revision: a reset of the core domain
alone, and spare cells for metal-only fixes.

- `SOFT_RESET.CORE` (bit 4) resets the core datapath alone: the scheduler,
  parser, sample FIFOs, builders and translators, and all four crossing FIFOs
  on both sides. The SPI port, the register file, the synchronizers that feed
  it and the core's marks to the transmitters keep running, so the write
  that sets or clears the bit completes, every register keeps its value, no
  `IRQ_STATUS` bit is set, and the transmitters keep their frames and send
  zero I/Q and empty messages until the core has locked again (*Bonobo-IWF
  interface*, Resets and Reset timing). The plan went through a review of
  its own before the RTL, and its twelve findings are rows C1 to C12 of
  [doc/design_review.rst](doc/design_review.rst); design review V6 is closed.
- `+test=reset_chip` now also resets the core alone in mid-traffic after the
  chip reset, with a message and a basic frame entering their FIFOs at the
  first edge the specification allows after the release, and fails on the
  1.1 RTL. `tests/reset_ctrl` and `tests/fifo_reset` check the release edge
  *C* exactly and fail on a one-flop synchronizer.
- 49 spare groups of 16 cells (gates, a mux, two reset flops, tie cells) on a
  7 by 7 grid, placed by `flow/spares.tcl` after global placement with
  inputs tied, outputs open and `dont_touch`, so that a logic fix after
  tape-out needs only metal masks. Every row lies within 250 um of a group
  (*Bonobo-IWF specification*, Spare cells); `scripts/check_floorplan.py`
  holds the grid and fails on a 200 um reach.
- The hand-off views name the commit that they were built from, in a
  manifest beside them and in the pad map; `runs/` and the pad map, which
  the release steps rewrite, no longer mark the build dirty.
- Every bench run spends the first half of its chip reset in test mode, and
  checks there that each output but the scan-out nibbles stays low; this
  reaches the test-mode branches of the new resets (branch coverage 98.9%).


Figures that moved (1.1 to 1.2): worst setup +0.014 to +0.386 ns at slow,
worst hold +0.031 to +0.033 ns at fast (both from the ECO stage, which now
repairs towards its margins), hold cells 4.02% to 3.70%, cells 31,214 to
31,355 (spares aside), power 82.72 to 83.07 mW, IR drop 0.277 / 0.269% to
0.36 / 0.25%, core tree at slow 2.485 / 0.566 to 2.546 / 0.559 ns, receive
trees at fast 0.786 / 0.723 to 0.796 / 0.732 ns, transmit output hold at fast
+0.152 to +0.161 ns (RP3), branch coverage 98.0% to 98.9%; mutants stay at 26
of 30 and 16 of 20.

What is open:

- Sign-off's routing item `top_layer` counts the pins of the bond pads, which
  carry every signal port on TopMetal2 as the pad ring requires. It stays
  open as a tool row in `signoff/pending`, and `scripts/signal_layers.py`
  stands in: no routed wire or via of a signal net lies above Metal5 in the
  final DEF, and the script fails when Metal5 is taken away.
- Sign-off's `rtl` check gives a verdict that follows the order and speed of
  the command's own checks within one run, not the design: on one database it
  failed in a whole run and passed alone (`runs/release_9.rst`). Its
  `registers` and `macros` items stay open as tool rows in `signoff/pending`
  for both configurations, and `scripts/rtl_standin.sh` stands in: the
  command's `rtl` and `equiv` checks alone on the same database, with a pending
  list without those rows, which must pass (`make rtl-standin`, `make
  eco1-rtl-standin`; `make test-rtl-standin` sees it fail on a missing database
  and a missing configuration).
- Mutants: 26 of 30 caught against 27 in 1.0 (the bar is 26), as in 1.1.
  Two survivors of the control draw are new with the core reset: the
  `cpri_rx` FIFO line-side synchronizer's reset stuck inactive, and a
  test-mode reset bypass stuck low. Both are killed by `tests/reset_ctrl`;
  the sign-off bench does not reach them at the pins.
- The kit's extra DRC rules are left out of `make signoff`
  (`decks.extra_rules = false` in `signoff/bonobo_iwf.toml`), as a release run
  leaves them out above 10,000 cells: their first deck ran flat on one thread
  and had not finished after sign-off's 180-minute time-out in the first
  release run ([record](runs/release_1.rst)). The main and density rules run
  in every whole run.

`signoff run --release` was not run, since items stay open.

## Earlier releases

- The first release 1.2 run, on commit d777588 ([record](runs/release_6.rst)),
  gave SIGNOFF FAIL on the `rtl` check alone, with the figures of the
  release run to the last digit (power aside: 83.0734 against 83.0731 mW);
  the check passed alone on the same database (above).
- Release 1.1 is commit d2e65a2 ([record](runs/release_5.rst)): SIGNOFF OPEN
  with only the `top_layer` tool row, every own check passed, setup +0.014 ns
  and hold +0.031 ns, hold cells 4.02%. It builds again from its commit
  (`git checkout d2e65a2 && make signoff`); a repeat from an empty folder gave
  the same figures to the last digit. It has no reset of the core domain alone
  and no spare cells.
- The first release 1.1 run, on commit 78b8df5 ([record](runs/release_3.rst)),
  gave SIGNOFF OPEN with only the `top_layer` tool row, setup +0.300 ns and
  hold +0.0295 ns, but missed the three receive-tree limits above. A second
  run on bb38f05, with the receive flops held beside their pads, stopped in
  the ECO stage ([record](runs/release_4.rst)).
- Release 1.0 is commit 2fc67cb ([record](runs/release_2.rst)): SIGNOFF OPEN
  with only the `top_layer` tool row, every own check passed, setup +0.052 ns
  and hold +0.039 ns. Its run was started on an empty folder at e9f1d5f and
  restarted in the same folder after three ECO fixes; a later repeat from an
  empty folder at 8124eee (the same flow inputs) gave the same figures. It
  builds again from its commit (`git checkout 2fc67cb && make signoff`); its
  stages to global routing were rebuilt on this machine with the recorded
  figures. Its known functional misses are V7 and V8 above.
- An earlier release run on commit 0e1354f ended in SIGNOFF FAIL, on setup at
  slow (-0.272 ns on 46 clock-gating checks) and a DRC time-out
  ([record](runs/release_1.rst)). Its cause, the flow judging capacitance 12%
  below sign-off's slow reading, is fixed in the flow (*Bonobo-IWF
  specification*, Parasitics in the flow).

## Targets and results

Figures come from the release 1.2 run (commit ed25e3f, [record](runs/release_7.rst))
unless the row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core cycles per sample, slowest stream | at most 36.0 | 36.00 | bench `+test=workload` |
| Bench runs, RTL and final netlist | all pass | 19 of 19 RTL items, 24 of 24 gate-level items; the core reset alone runs in `+test=reset_chip` | `bench`, `gatesim` |
| Coverage | 90% lines and branches | pass: 99.3% of lines, 98.9% of branches (release 1.1: 98.0%) | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | pass: 26 of 30 (27 in release 1.0) and 16 of 20 | `mutants` |
| Cells | about 32,000 | 31,355 (sign-off's count, buffers and ties aside) at `LINE_FIFO_DEPTH` = 6 | `size` |
| Spare cells | about 1% of the cell area, every row within 250 um of a group | 49 groups, 784 cells, 11,024 um2 (0.92% of the standard cells with them); farthest row 245 um from a group | `scripts/check_floorplan.py`, `scripts/hold_share.py` |
| Die | at most 5,803,300 um2 | 2,409 um square (5,803,281 um2), core 1,668.48 x 1,666.98 um, fixed in `flow/flow.mk` | `goals`, floorplan report |
| Utilization | 53% at the floorplan | 52.8% at the floorplan, against 53% +- 2 | `scripts/check_floorplan.py` |
| Setup, every mode and corner | met | met; worst +0.386 ns at slow in the functional mode (RP3 receive FIFO read index to the message parser), +2.901 ns at typical, +3.352 ns at fast; shift +2.274 ns at slow | `slack` |
| Hold, every mode and corner | met | met; worst +0.033 ns at fast in both modes (a downlink SRAM data input), +0.067 at typical, +0.134 at slow | `slack` |
| Slew, load, fanout | met | met, every SRAM pin included | `electrical` |
| Antenna | clean | clean | `antenna` |
| Clock edges at typical | 150 ps | met | `clocks` |
| Clock insertion and skew over flops, latches and SRAMs | core 3.5 / 0.6 ns, line 3.5 / 0.5 ns, line 0.85 ns at fast | met on all five trees ([report](runs/clock_report_release.txt)): core_clk 2.546 / 0.559 ns at slow, 1.077 / 0.247 ns at fast; receive trees 0.796 ns (`rp3_rx_clk`) and 0.732 ns (`cpri_rx_clk`) at fast, skew 0.395 and 0.282 ns at slow; gate pins on their own line | `scripts/clock_report.py` |
| Hold cells | under 8% of cell area | 3.70% (2,697 cells, spares left out): in-domain 0.22%, SRAM inputs 0.73%, scan D pins 0.36%, paths between domains in shift 2.24%, transmit delay chains 0.12%, ECO 0.02% ([hold report](runs/hold_report_release.txt)) | `scripts/hold_share.py`, `scripts/hold_report.py` |
| Control-word buffer read (SRAM and 2:1 select in one cpri_tx cycle) | met | +8.794 ns at slow | `scripts/cw_read_slack.tcl` |
| Crossings, structure, equivalence | pass | pass | `crossings`, `structure`, `equiv` |
| Netlist against RTL | pass | pass: 9,421 of 9,460 registers' next states and 1,592 of 1,592 macro inputs proved, 39 of 29,862 compare points on 64 random runs of 20,000 cycles with 0 differences | `rtl` |
| Static IR drop | 3% per rail | 0.36% (VDD), 0.25% (VSS); 83.1 mW on the workload at typical | `ir`, `power` |
| Grid current density | under the LEF's DC limits | met, every segment within its limit (highest use 30.8%, Metal1) | `scripts/current_density.py` |
| Routing | clean, Metal1 to Metal5 | clean but the `top_layer` tool row; 56,326 of 56,379 signal nets routed on Metal1 to Metal5 | `routing`, `scripts/signal_layers.py` |
| DRC | clean | clean: 591 rules of the kit's main deck and its density rules, 0 markers counted; the extra rules left out, as a release run does above 10,000 cells | `drc` |
| Fill density | kit rules | every layer and 800 um window passes; Metal2 37.82% globally, lowest Metal2 window 33.61% | `scripts/density_map.py`, `drc` |
| LVS | clean | clean | `lvs` |
| Scan shift through every chain | pass | 8 of 8 chains, 11,007 flops, 16 lockups, 2,822 shift cycles | `scripts/scan_shift_sim.py` |
| Lockup list against the final netlist | matches | 16 latches, 0 mismatches | `scripts/list_lockups.py` |
| No unknown output after reset (four-state) | pass | pass on the RTL | `make four-state` |
| Core read path | at most 8 cycles, fixed | 5 cycles on every request | `tests/read_path/run.sh` |

Known weaknesses, found in this work and not yet closed:

- Hold is met by +0.033 ns at fast at a downlink SRAM data input, just above
  the 0.03 ns that this release keeps as its floor: the ECO stage repaired
  towards 0.05 ns, and the routes it added took back most of the gain.
  Transmit output hold at fast is +0.161 ns (RP3), above the 0.15 ns that the
  specification plans for the delay chains.
- The core reset's bench run checks the release edge of the line sides at the
  pins, but the core datapath's own release edge only in the unit tests
  (`tests/reset_ctrl`, `tests/fifo_reset`); a pin-level probe was dropped
  because sign-off builds the bench on flat RTL and netlists. Its check that
  a message the core had not taken by core edge 2 is lost was seen to fail
  only on a planted bench input. No run resets the core with a receive link
  down (design review C8).
- `+test=offsets` pauses its downlink control messages for 0.6 hyperframe
  after the realignment moves, because it sends them at the record capacity
  and a move's backlog would not drain; every record after the pause is
  judged as before.
- The ECO stage repairs shift hold in the functional case analysis with the
  crossings' hold checks added, so a shift-only miss elsewhere (a scan D pin)
  would be judged there but not repaired.
- The rtl check's random cycles never moved the 21 scheduler registers behind
  the folded bits listed under `[[retimed]]`; they rest on the bench alone.
- The `rtl` check's verdict on this design followed the machine's load: on
  the same final database it failed beside a second whole run (3,015 s) and
  passed alone (1,080 s), with no time-out reported
  ([record](runs/rtl_check.rst)). It failed the same way in the release 1.3
  run on 2d25c74, alone on a machine 1.8 times slower, at `patience = 2`
  (4,739 s), and passed on that run's database at `patience = 4` (3,874 s)
  ([record](runs/release_8.rst)). At `patience = 4` it failed again in the
  whole run on 1f363b3 (5,898 s) and passed on that run's database with
  `--only rtl,equiv` (3,856 s) and beside every other check but `equiv` (6,119 s) ([record](runs/release_9.rst)):
  it fails only inside a whole run. In the run on 61f26e6 it failed the same
  way in release 1.2's whole run (6,098 s) while its stand-in passed beside it
  (3,896 s) ([record](runs/release_10.rst)). The check names no time-out when
  it fails; its items are tool rows, with the stand-in above.
- A stale downlink FIFO entry can leave one hyperframe late after an enable
  pause and a lost message (design review V4); release 1.2 keeps it, and the
  release 1.3 ECO above fixes it.
- `+test=reset_cpri_rx` makes sure that the hyperframe toggle is high at some
  of its resets and low at others, and stops with a bench error otherwise;
  that guard has not been seen to fail on a bad input.
- A `SOFT_RESET.CPRI_RX` write whose bit rises within three core cycles after
  a received hyperframe start still clears `RX_L1_VERSION_STARTUP` and
  `RX_L1_CONTROL` (design review V7, *Bonobo-IWF interface*, Resets); no run
  hits that window.
- The ECO stage counts a slack as worse only when it falls below zero and
  below its value before; a met slack may move by a few picoseconds.

The design is one flat level, so flat timing across a hierarchy does not
apply.

Mutants that survive the bench on the release 1.2 RTL (26 of 30 and 16 of 20
caught, one of the 20 proved equivalent; release 1.0 caught 27 of 30), with the
reason:

| Mutant | Reason |
| --- | --- |
| `reset_ctrl` FIFO core-side reset late, on the RP3 transmit line | equivalent at the pins: the core only writes that FIFO, so the later reset reaches no output; `tests/fifo_reset` checks the exact reset edges on all four lines |
| clock gate test enable stuck low | `scan_en` is low in use, so function does not change |
| downlink control-word buffer read clock inverted | a zero-delay simulation gives the same data; only timing shows the lost half cycle |
| `rp3_msg_builder` read index never reset | used only after it is loaded; no behaviour changes |
| `dl_cw_translator` vendor byte count step inverted | the count is loaded before it is used either way; no behaviour changes |
| `reset_ctrl` line-side FIFO synchronizer of `cpri_rx` never reset | new with the core reset: a stale entry of that FIFO reaches the core only while the sample FIFOs clear or with an old hyperframe's parity tag, so it is sent as zero; `tests/reset_ctrl` kills it |
| `reset_ctrl` test-mode reset bypass of a line domain stuck low | shows only in test mode with `rst_n` high, which no functional run reaches; `tests/reset_ctrl` kills it |
| `rp3_tx_framer` four-slot limit of the early-answer wait inverted | new with the timing epoch: an answer of the current epoch now always reaches the head after the lookup for the slot before has ended, so the wait never starts in a run; `tests/rp3_tx_framer` kills it with answers put in early, and `signoff/pending` lists the lower count |
| `cpri_tx_framer` following position at byte 0 | caught by `tests/cpri_tx_framer`; at the pins it shows only after a frame move with `DL_ENABLE` low, where the design sends zero |


## Test command

    make ci

It runs the unit tests under `tests/`, the reference model's tests, the
lockup, current-density, density-map and rtl stand-in scripts on their own cases, the four-state reset
simulation, the flow through global placement with its checks, the floorplan
check, the lockup list against the stitched chains, `signoff run --early` on
the placed database, and, beside these, `signoff run signoff/bonobo_iwf.toml
--only lock,design,bench,mutants,coverage` and the same checks of the
release 1.3 configuration, `signoff/bonobo_iwf_eco1.toml`, on the patched copy
of the RTL and bench (`make eco1-function`). `.ci/run` installs pytest and
calls it.

`make signoff` rebuilds the whole flow from the RTL to the final database and
GDS (`build/flow/final/`), runs `signoff run --record` with its own output
folder, and then the project's own checks on the final database: the clock
insertion and skew report at every corner on sign-off's parasitics, the
control-word buffer read slack, the hold-cell share by class, the grid current
density against the technology LEF, the signal-layer check, the lockup list,
the scan shift simulation through every chain, the utilization and pin-side
check, and the bad cases of the hold-share and hold-report scripts. Beside the
whole run it runs the stand-in for the `rtl` check's tool rows, the command's
`rtl` and `equiv` checks alone on the same database (`make rtl-standin`, 4
threads). On this
machine the release 1.2 run took 121 minutes with the machine to itself: 59
from synthesis to the GDS (21 of them in detailed routing, 25 in the ECO
stage), 56 in sign-off, which waited on the `rtl` check (3,351 s), and the
rest in the own checks ([record](runs/release_7.rst)). The release 1.3 run
on 2d25c74, on a new machine 1.8 times slower, took 5 hours with both
configurations ([record](runs/release_8.rst)); the run on 1f363b3 took 84
minutes to the GDS and 98 in release 1.2's sign-off ([record](runs/release_9.rst)); the run on 61f26e6
took 5 hours 19 minutes in all: 80 minutes to the GDS, 102 in release 1.2's sign-off
with the `rtl` stand-in beside it, 11 in its own checks, 13 in the ECO stages,
101 in the ECO's sign-off with its stand-in beside it, and
13 (with the changed nets' timing) in its own checks ([record](runs/release_10.rst)). `make record` writes
`runs/signoff.csv` from the slack, electrical, size and IR checks alone.

After release 1.2's checks, `make signoff` runs the release 1.3 ECO on the
final database (`make eco1-signoff`: the patched copy and its synthesis, the
netlist and routing steps, the final database and GDS in `build/eco1/final/`),
then `signoff run` with `signoff/bonobo_iwf_eco1.toml`, the changed nets'
timing in both modes at every corner (`make eco1-paths`, `eco/eco_paths.tcl`,
into `build/eco1/reports/`), and the same own checks on the ECO's database.
The ECO stages took 7 minutes on the release 1.2 database (netlist 34 s,
routing 162 s, GDS and the ECO picture 213 s; the result equals trial 12's to
the byte), and a trial sign-off of the ECO about 55 minutes,
bounded by the `rtl` check (3,206 s beside other work).

`make handoff` builds the hand-off views from the ECO's final database (`make
handoff-1.2` from release 1.2's) and sign-off's parasitics into the handoff
folder beside it: the GDS, a LEF abstract,
Liberty models for both modes at the three corners, the netlists, SPEF, the
SDC of both modes, the pad map (also kept as `doc/pad_map.rst`) and the hold
report. It fails when a view is missing or empty. It was run on the release
database and built every view; its hold report is kept as
`runs/hold_report_release.txt`.

`make bench-run TEST=name` runs one bench test on its own, for instance
`realign_back` or `realign_back_ul`, whose moves `+test=offsets` also makes.

The stages can be run one at a time: `make synth floorplan pdn global_place
place cts grt route eco gds`, each saving its database in `build/flow/` and
running again only when the content of its inputs changes.

## Tools

The project needs the installed tools of an IHP SG13G2 open flow: the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and its Python module (`$PYTHON_EXE`), Python 3 with pytest, and the
kit in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface (pins, registers, resets), design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | unit benches, the line FIFO and read-path tests, model tests, script cases |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), arranged by clock and interface |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and GDS stages; `flow.mk` holds the settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table and run records |
