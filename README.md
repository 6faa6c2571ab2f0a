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

## Release 1.1

Release 1.1 is commit d2e65a2. Its release run is one `make signoff
BUILD=build/flow SIGNOFF_THREADS=8` on a clean clone of that commit with an
empty build folder, not restarted, followed by `make handoff` on the same
database ([record](runs/release_5.rst)). The sign-off command's verdict is
**SIGNOFF OPEN**: 28 checks passed, and the one open item is the routing
check's `top_layer`, a tool row in `signoff/pending` (below). By the command's
rule only SIGNOFF PASS is signed off, so this release is not signed off. Every
one of the project's own checks passed, the clock report included, `make
signoff` ended with exit status 0, and `make handoff` built every view. The
later commits on main add the records and documents and leave the RTL, bench,
constraints and flow as they are at d2e65a2.

What changed from 1.0 is functional, with its bench, and one flow setting.

- `UL_OFFSET` steps of three and four basic frames no longer leave four and
  five RP3 messages with zero samples after the move (design review V8). The
  RP3 transmitter starts a new timing epoch at each reload and sends it with
  its requests, and answers of the old timing are dropped instead of standing
  in for the new ones. Each step now leaves one empty message (slot 1).
- A soft reset no longer looks like one more event to the core (design
  review V7, V9, V10). The four toggles from the line domains take a chip-only
  reset, so `RX_L1_VERSION_STARTUP` and `RX_L1_CONTROL` keep their words
  through a `SOFT_RESET.CPRI_RX` (*Bonobo-IWF interface*, Resets).
- The sign-off bench covers both: `+test=offsets` makes the realignment moves,
  and `+test=reset_cpri_rx` reads the L1 registers across four resets. Both
  fail on the 1.0 RTL.
- The tree builder now puts a buffer every 500 um along its trunks instead of
  every 200 um (`CTS_BUF_DISTANCE`). The first release 1.1 run, at commit
  78b8df5 with the 1.0 flow ([record](runs/release_3.rst)), missed three
  limits of the clock report on the receive trees: 0.868 ns (`rp3_rx_clk`)
  and 0.855 ns (`cpri_rx_clk`) at fast against 0.85, and 0.513 ns of skew at
  slow against 0.5, at receive FIFO storage flops 750 to 1,180 um from their
  clock pads. Two placement fixes did not serve ([record](runs/release_3.rst),
  [record](runs/release_4.rst)). Each tree stage costs about 0.05 ns at fast,
  nearly all of it the buffer's own delay, so fewer stages was the fix: at
  500 um the receive trees read 0.786 and 0.723 ns at fast and 0.468 and
  0.374 ns of skew at slow. The trials that led there are in the record.

Figures that moved (1.0 to 1.1): worst setup +0.052 to +0.014 ns at slow
(a clock-gating check), worst hold +0.039 to +0.031 ns at fast, hold cells
4.15% to 4.02%, cells 31,304 to 31,214, power 83.79 to 82.72 mW, core tree at
slow 2.964 / 0.519 to 2.485 / 0.566 ns, transmit output hold at fast +0.223
to +0.152 ns, mutants 27 of 30 to 26 of 30 (the draw changed with the RTL),
the ECO stage from 5 delay cells to none.

What is open:

- Sign-off's routing item `top_layer` counts the pins of the bond pads, which
  carry every signal port on TopMetal2 as the pad ring requires. It stays
  open as a tool row in `signoff/pending` (tried again with signoff 1.6d on
  the release database, same result), and `scripts/signal_layers.py` stands
  in: no routed wire or via of a signal net lies above Metal5 in the final
  DEF, and the script fails when Metal5 is taken away.
- Mutants: 26 of 30 caught against 27 in 1.0 (the bar is 26). The new
  survivor is in logic that the timing epoch leaves unreachable at the pins;
  `tests/rp3_tx_framer` kills it. Listed in `signoff/pending`.
- The kit's extra DRC rules are left out of `make signoff`
  (`decks.extra_rules = false` in `signoff/bonobo_iwf.toml`), as a release run
  leaves them out above 10,000 cells: their first deck ran flat on one thread
  and had not finished after sign-off's 180-minute time-out in the first
  release run ([record](runs/release_1.rst)), while the other five extra decks
  finished with no marker. The main and density rules run in every whole run.

`signoff run --release` was not run, since items stay open.

## Earlier releases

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

Figures come from the release 1.1 run (commit d2e65a2, [record](runs/release_5.rst))
unless the row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core cycles per sample, slowest stream | at most 36.0 | 36.00 | bench `+test=workload` |
| Bench runs, RTL and final netlist | all pass | 19 of 19 RTL items, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% lines and branches | pass: 99.3% of lines, 98.0% of branches | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | pass: 26 of 30 (27 in release 1.0) and 16 of 20 | `mutants` |
| Cells | about 32,000 | 31,214 (sign-off's count, buffers and ties aside) at `LINE_FIFO_DEPTH` = 6 | `size` |
| Die | at most 5,803,300 um2 | 2,409 um square (5,803,281 um2), core 1,668.48 x 1,666.98 um, fixed in `flow/flow.mk` | `goals`, floorplan report |
| Utilization | 53% at the floorplan | 52.8% at the floorplan, against 53% +- 2 | `scripts/check_floorplan.py` |
| Setup, every mode and corner | met | met; worst +0.014 ns at slow in the functional mode (a clock-gating check), +2.902 ns at typical, +3.458 ns at fast; shift +20.18 ns at slow | `slack` |
| Hold, every mode and corner | met | met; worst +0.031 ns at fast in both modes (a downlink SRAM data input), +0.059 at typical, +0.109 at slow | `slack` |
| Slew, load, fanout | met | met, every SRAM pin included | `electrical` |
| Antenna | clean | clean | `antenna` |
| Clock edges at typical | 150 ps | met | `clocks` |
| Clock insertion and skew over flops, latches and SRAMs | core 3.5 / 0.6 ns, line 3.5 / 0.5 ns, line 0.85 ns at fast | met on all five trees ([report](runs/clock_report_release.txt)): core_clk 2.485 / 0.566 ns at slow, 1.077 / 0.256 ns at fast; receive trees 0.786 ns (`rp3_rx_clk`) and 0.723 ns (`cpri_rx_clk`) at fast, skew 0.468 and 0.374 ns at slow; gate pins on their own line | `scripts/clock_report.py` |
| Hold cells | under 8% of cell area | 4.02% (2,941 cells): in-domain 0.24%, SRAM inputs 0.73%, scan D pins 0.35%, paths between domains in shift 2.58%, transmit delay chains 0.12%, ECO 0.00% ([hold report](runs/hold_report_release.txt)) | `scripts/hold_share.py`, `scripts/hold_report.py` |
| Control-word buffer read (SRAM and 2:1 select in one cpri_tx cycle) | met | +8.661 ns at slow | `scripts/cw_read_slack.tcl` |
| Crossings, structure, equivalence, netlist against RTL | pass | pass | `crossings`, `structure`, `equiv`, `rtl` |
| Static IR drop | 3% per rail | 0.28% (VDD), 0.27% (VSS); 82.7 mW on the workload at typical | `ir`, `power` |
| Grid current density | under the LEF's DC limits | met, every segment within its limit (highest use 25.6%, Metal1) | `scripts/current_density.py` |
| Routing | clean, Metal1 to Metal5 | clean but the `top_layer` tool row; 56,377 of 56,429 signal nets routed on Metal1 to Metal5 | `routing`, `scripts/signal_layers.py` |
| DRC | clean | clean: 591 rules of the kit's main deck and its density rules, 0 markers counted; the extra rules left out, as a release run does above 10,000 cells | `drc` |
| Fill density | kit rules | every layer and 800 um window passes; Metal2 37.6% globally, lowest Metal2 window 33.47% | `scripts/density_map.py`, `drc` |
| LVS | clean | clean | `lvs` |
| Scan shift through every chain | pass | 8 of 8 chains, 10,993 flops, 16 lockups, 2,836 shift cycles | `scripts/scan_shift_sim.py` |
| Lockup list against the final netlist | matches | 16 latches, 0 mismatches | `scripts/list_lockups.py` |
| No unknown output after reset (four-state) | pass | pass on the RTL | `make four-state` |
| Core read path | at most 8 cycles, fixed | 5 cycles on every request | `tests/read_path/run.sh` |

Known weaknesses, found in this work and not yet closed:

- Setup is met by +0.014 ns at slow on a clock-gating check, and hold by
  +0.031 ns at fast at a downlink SRAM data input; the ECO stage judged both
  above its margins and added nothing, so the margins are thin. Transmit
  output hold at fast is +0.152 ns, just above the 0.15 ns that the
  specification plans for the delay chains.
- `+test=offsets` pauses its downlink control messages for 0.6 hyperframe
  after the realignment moves, because it sends them at the record capacity
  and a move's backlog would not drain; every record after the pause is
  judged as before.
- The ECO stage repairs shift hold in the functional case analysis with the
  crossings' hold checks added, so a shift-only miss elsewhere (a scan D pin)
  would be judged there but not repaired.
- The rtl check's random cycles never moved the 21 scheduler registers behind
  the folded bits listed under `[[retimed]]`; they rest on the bench alone.
- A stale downlink FIFO entry can leave one hyperframe late after an enable
  pause and a lost message (design review V4); no run checks it.
- The core domain has no reset of its own apart from the chip reset (design
  review V6).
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

Mutants that survive the bench on the release 1.1 RTL (26 of 30 and 16 of 20
caught, one of the 20 proved equivalent; release 1.0 caught 27 of 30), with the
reason:

| Mutant | Reason |
| --- | --- |
| `reset_ctrl` FIFO core-side reset late, on the RP3 transmit line | equivalent at the pins: the core only writes that FIFO, so the later reset reaches no output; `tests/fifo_reset` checks the exact reset edges on all four lines |
| clock gate test enable stuck low | `scan_en` is low in use, so function does not change |
| downlink control-word buffer read clock inverted | a zero-delay simulation gives the same data; only timing shows the lost half cycle |
| `rp3_msg_builder` read index never reset | used only after it is loaded; no behaviour changes |
| `dl_cw_translator` vendor byte count step inverted | the count is loaded before it is used either way; no behaviour changes |
| `sample_fifo` clear gate in the read enable | the extra read during a clear is marked zero anyway |
| `rp3_tx_framer` four-slot limit of the early-answer wait inverted | new with the timing epoch: an answer of the current epoch now always reaches the head after the lookup for the slot before has ended, so the wait never starts in a run; `tests/rp3_tx_framer` kills it with answers put in early, and `signoff/pending` lists the lower count |
| `cpri_tx_framer` following position at byte 0 | caught by `tests/cpri_tx_framer`; at the pins it shows only after a frame move with `DL_ENABLE` low, where the design sends zero |


## Test command

    make ci

It runs the unit tests under `tests/`, the reference model's tests, the
lockup, current-density and density-map scripts on their own cases, the four-state reset
simulation, the flow through global placement with its checks, the floorplan
check, the lockup list against the stitched chains, `signoff run --early` on
the placed database, and, beside these, `signoff run signoff/bonobo_iwf.toml
--only lock,design,bench,mutants,coverage`. `.ci/run` installs pytest and
calls it.

`make signoff` rebuilds the whole flow from the RTL to the final database and
GDS (`build/flow/final/`), runs `signoff run --record` with its own output
folder, and then the project's own checks on the final database: the clock
insertion and skew report at every corner on sign-off's parasitics, the
control-word buffer read slack, the hold-cell share by class, the grid current
density against the technology LEF, the signal-layer check, the lockup list,
the scan shift simulation through every chain, the utilization and pin-side
check, and the bad cases of the hold-share and hold-report scripts. On this
machine the release 1.1 run took 79 minutes in all: 30 from synthesis to the
GDS (19 of them in detailed routing), 45 in sign-off and the rest in the own
checks ([record](runs/release_5.rst)). `make record` writes
`runs/signoff.csv` from the slack, electrical, size and IR checks alone.

`make handoff` builds the hand-off views from the final database and
sign-off's parasitics into `build/flow/handoff/`: the GDS, a LEF abstract,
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
