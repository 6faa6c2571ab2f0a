# Bonobo-IWF

Bonobo-IWF is an OBSAI RP3-01 to CPRI line converter on IHP SG13G2. It lets a
legacy OBSAI baseband drive a CPRI option-1 radio unit, with four
antenna-carriers at 3.84 Msps each way, control and timing messages carried as
vendor-specific control words, and the CPRI frame locked to the RP3 frame plus
a programmable offset. The chip is one flat level, `bonobo_iwf`, with a full
pad ring, about 31,000 standard cells and ten SRAMs, five asynchronous clocks
and a scan shift mode.

<img src="runs/final.png" width="360" alt="Layout of the release build: pads, SRAMs, channels and placed cells">

## Targets and results

Release 1.7 is the level laid out again from synthesis with the core ring's
rails 5 um apart. Its figures come from its run (runs/release_15.rst): the
flow on e1a4366 and the whole sign-off with the own checks on 486848b, which
adds an own check and changes no stage's inputs. Release 1.6 is given for
comparison from its run on 916ca5b (runs/release_14.rst).

| Target | Release 1.7 (bonobo_iwf) | Release 1.6 |
| --- | --- | --- |
| Core cycles per sample, at most 36 | 36 | 36 |
| Bench on RTL and netlist, pass | 19 of 19, 24 of 24 | 19 of 19, 24 of 24 |
| Coverage, 90% of lines and branches | 99.79%, 99.30% | 99.79%, 99.30% |
| Mutants, 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| Cells, about 32,000 | 31,405, buffers and ties aside | 31,405 |
| Spares, about 1% of cell area, every row within 250 um | 784 cells, farthest row 242 um | 784 cells, farthest row 242 um |
| Die, at most 5,803,300 um2 | 5,803,281 um2, 2,409 um square | the same die |
| Utilization, 53% at the floorplan | 53.0% | 53.0% |
| Setup at slow with OCV, met | +0.282 ns | +0.277 ns |
| Setup at typical and fast, shift at slow, met | +2.868, +3.389 ns, shift +2.452 ns | +2.867, +3.391 ns, shift +2.453 ns |
| Hold at slow, typical, fast, both modes, met | +0.168, +0.097, +0.058 ns | +0.167, +0.096, +0.057 ns |
| Transmit output hold at fast, met (0.15 ns planned) | +0.381 ns (RP3), +0.253 ns (CPRI) | +0.381 ns (RP3), +0.253 ns (CPRI) |
| core_clk tree at slow, 3.5 ns insertion, 0.6 ns skew | 2.413 / 0.442 ns | 2.411 / 0.441 ns |
| rp3_rx_clk tree, 3.5 / 0.5 ns, 0.85 ns at fast | 1.696 / 0.348 ns, 0.743 ns at fast | 1.697 / 0.347 ns, 0.743 ns at fast |
| cpri_rx_clk tree, 3.5 / 0.5 ns, 0.85 ns at fast | 1.557 / 0.227 ns, 0.646 ns at fast | 1.554 / 0.226 ns, 0.644 ns at fast |
| rp3_tx_clk and cpri_tx_clk trees, 3.5 / 0.5 ns | 1.319 / 0.164 ns, 1.749 / 0.304 ns | 1.318 / 0.163 ns, 1.752 / 0.305 ns |
| Hold cells, under 8% of cell area | 4.17% | 4.17% |
| Control-word buffer read, one cpri_tx cycle | +8.78 ns | +8.62 ns |
| Core read path, at most 8 cycles, fixed | 5 cycles | 5 cycles |
| No unknown output after reset | pass on the RTL | pass on the RTL |
| Scan shift through every chain, lockup list matches | 8 of 8 chains, 11,085 flops, 16 lockups, 0 mismatches | 8 of 8 chains, 11,085 flops, 16 lockups, 0 mismatches |
| Slew, load, fanout, clocks, crossings, structure, equivalence, pass | pass | pass |
| Netlist against RTL (`rtl`), pass | failed in the whole run on its tool rows, passed alone | passed in the whole run and alone |
| Routing, Metal1 to Metal5 | open, `top_layer` tool row | open, `top_layer` tool row |
| DRC, LVS and antenna, clean | 0 markers, clean, clean | 0 markers, clean, clean |
| TopMetal2 beside wide lines (TM2.bR), own check | 0 markers | 2 markers on the ring |
| Static IR drop, 3% per rail | 0.291% / 0.227% | 0.290% / 0.227% |
| Grid current density, DC limits | met | met |
| Power on the workload at typical, no limit | 83.84 mW | 83.84 mW |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Releases

Release 1.7 moves the core ring's VDD rail 1 um out, so that its rails stand
5 um apart as the kit's TopMetal2 rule TM2.bR asks beside lines wider than 5
um. Release 1.6 broke that rule twice, on the ring's south and north sides,
and sign-off's drc did not mark it, so `scripts/topmetal2_wide_space.py` now
checks it on the final GDS. The function, the pads and the die are those of
release 1.6. The whole run on 486848b gave **SIGNOFF OPEN**, 27 passed, open
on routing's `top_layer` tool row and on the `rtl` check's tool rows, whose
stand-in passed, and every own check passed (runs/release_15.rst).

Release 1.6 gives each RP3 transmit data and K pin a sixth delay cell, which
lifts their output hold at fast from the 0.15 ns planned to +0.381 ns, and
repairs hold on the paths between domains that scan shift times at global
routing too. The function is that of release 1.5. The whole run on 916ca5b
gave **SIGNOFF OPEN**, 28 passed, open only on routing's `top_layer` tool
row, as in every release, and every own check passed (runs/release_14.rst).

Release 1.5 mends two uplink losses that release 1.4 brought in: frames
received between a change of the received CPRI timing and the uplink relock
are stored again, and a `SOFT_RESET.CPRI_RX` no longer loses a basic frame
that entered the receive FIFO before core edge 0 while the uplink sample
FIFOs were read or swept (doc/release_notes.rst). The level was laid out
again from synthesis, with each synchronizer's first stage placed beside its
second. The whole run on ce642fa gave **SIGNOFF OPEN**, 28 passed, open only on
routing's `top_layer` tool row, as in every release, and every own check
passed (runs/release_13.rst).

Release 1.4 mends nine defects of release 1.3 that showed at the pins with
legal input: relocks and a frame jump at soft resets, and lost or stale data
at enables, carrier switches and pointer changes (doc/release_notes.rst
lists them). The release 1.3 RTL and bench are now `rtl/` and `tb/`, and the
level was rebuilt from synthesis. The uplink sample unpacker runs on the free
clock, so the frames received while `UL_ENABLE` is low are stored and none
waits in the crossing FIFO. Its whole run on 1824f97 gave **SIGNOFF OPEN**
on the `top_layer` tool row (runs/release_12.rst).

Release 1.3 (commit 61f26e6, SIGNOFF OPEN on the `top_layer` tool row) made
design review V4's fix in metal on the release 1.2 die. Its recipe,
`eco/eco.mk` with `signoff/bonobo_iwf_eco1.toml`, is outside the build and CI
now and runs at commit c67def2.

The small-outline derivative (`signoff/bonobo_iwf_small.toml`,
`flow/small.mk`, *Bonobo-IWF specification*, Small-outline derivative) was
signed off once on 63dbf9c with the release 1.3 function (runs/small_1.rst,
SIGNOFF FAIL on `rtl`, `top_layer` and a fill density since fixed). It has
not been released. `make CONFIG=small TARGET` builds it from the present RTL,
which has not been run, and it is no longer part of CI or `make signoff`.

The history of every release and run is in doc/release_notes.rst.

## What is open

- Routing's `top_layer` item counts the pins of the bond pads, which carry every signal port on TopMetal2. It is a `tool:` row, and `scripts/signal_layers.py` stands in, finding no signal wire above Metal5.
- The `rtl` check's `registers` and `macros` items are `tool:` rows. The check failed in whole runs on the release 1.2 database (1f363b3, 61f26e6) while it passed alone on the same database, for a cause not known (runs/release_9.rst, runs/release_10.rst). It passed both inside the whole run and in its stand-in, `scripts/rtl_standin.sh`, on 1824f97, 7885703, ce642fa and 916ca5b. In the release 1.7 run on 486848b it failed inside the whole run again (63 of 9,501 registers and 10 of 1,592 macro inputs, 8,193 s) while the stand-in passed beside it (3,988 s), so the fault is not mended and the rows stay.
- Mutants are caught 26 of 30 (the bar is 26) and 16 of 20 in control logic (the bar is 14). The eight survivors cannot be seen at the pins, and `signoff/pending` gives each reason (`mutants_all`, `mutants_control`).
- Sign-off's drc runs the kit's TopMetal2 rule TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um) but cannot mark two wide lines, since the kit's deck measures TopMetal2 against its own wide lines and KLayout's shielding lets the neighbour's own edge hide them. On the release 1.7 GDS with the release 1.6 ring's VDD sides put back, the kit's TopMetal2 table found nothing where the rule is broken twice. `scripts/topmetal2_wide_space.py` stands in among the own checks (`make topmetal2-space`) and finds those two markers there, and none on release 1.7. No pending row is kept, since the command does not fail on the rule.
- The derivative's `small_start_utilization` and `small_tx_output_hold` stay listed from its run on 63dbf9c. Its RTL now has the sixth RP3 delay cell too, and its flow the 5 um ring space, but it has not been rebuilt. Its last layout has the 4 um ring space, so it breaks TM2.bR on its ring's south and north sides as release 1.6 did (by the same geometry, not measured on its GDS).
- The kit's extra DRC rules are left out (`decks.extra_rules = false`), because their first deck had not finished after the 180-minute time-out (runs/release_1.rst).

Known weaknesses:

- Setup at slow is +0.282 ns, against +0.386 ns in release 1.2. Hold in shift at fast is +0.058 ns, on the paths from the RP3 receive crossing FIFO into the message parser, which global routing now repairs.
- Messages that wait out a `DL_ENABLE` pause in the downlink crossing FIFO, or are still queued for the parser just after it, are lost at a `SOFT_RESET.RP3_RX`, as *Bonobo-IWF interface*, Reset timing, states. With `DL_ENABLE` high the parser takes each message in the cycle that it sees it, since messages come at least 34 core cycles apart and a parse takes 8, so the reset's boundary at core edge 0 holds there.
- Under `CORE`, the line side of a transmit FIFO enters reset one to two line cycles after its core side, and in that gap its reader can see a write pointer caught in mid-reset. A word read then is stale and fails the transmitter's tag check, unless the core was writing at that moment and the tag happens to match.
- With the radio's start W a multiple of 20, the bench's bring-up failed at 3 of 12 seeds on release 1.3 and 1.4 alike (an empty message in slot 1 of an RP3 group). On the release 1.6 RTL a probe ran `+test=workload` with the radio started at W = 0, 20, ..., 240 and at five other W, four seeds each: all 72 runs passed once the bench expected the records below. The cause of the earlier failures was not found, so it is not known to be gone, and the bench runs still start the radio elsewhere.
- The same probe found the bench wrong at W = 160, seed 1: a control message that waited out a short `DL_ENABLE` pause among the six kept gave its record, as *Bonobo-IWF interface*, Enables, states, and the bench expected none. The bench now expects it (optional for the sixth message). No run in the bench list puts a control message into such a pause, so the expectation has not been seen to fail on a wrong design.
- A probe that ran `line_errors` with fourteen uplink pauses of 9 to 27 BF instead of seven (at depths 6 and 16, and on the RTL before the unpacker kept its clock alike) ended with `UL_CW_DROPS` at 2 while the bench found no record missing. The bench judges no record in those pauses, and the cause was not traced.
- `dl_cw_translator` and `cpri_tx_framer` read `CW_POINTER` live, so the first hyperframe after a write outside a soft reset can mix the two grids, as the interface allows.
- The core's own reset release edge is checked only in unit tests, and no run resets the core with a receive link down (design review C8).
- The bench has no stop of `cpri_rx_clk`, so the third input that relocked the uplink in release 1.4 and lost the frames before the relock (the clock stopped for 120 to 240 BF in sync, then resuming) is not run. Its cause, the builder's HFN filter, is gone, and the HFN jump and the link back at another phase are run.
- The five CPRI receive resets of `+test=reset_rp3_tx` meet an uplink read or sweep by the phase that each W gives, with the clocks of that run; on the release 1.4 RTL one of the five (W = 255) lost its frame. `tests/ul_sample_unpack` checks the pop rule itself.
- `+test=offsets` pauses its downlink control messages for 0.6 hyperframe after the realignment moves.
- The `rtl` check's random cycles never moved the scheduler registers behind `[[retimed]]`.

## Test and release commands

`make ci` is the test command, which `.ci/run` calls after installing pytest.
It runs the unit tests (`tests/ul_backlog` among them, the bench's `line_errors`,
`offsets` and `reset_rp3_tx` runs at `LINE_FIFO_DEPTH` 16) and model tests, the own scripts on their cases, the
four-state reset simulation, the flow through global placement with its
checks, `signoff run --early` on the placed database, and `signoff run --only
lock,design,bench,mutants,coverage`. On a clean clone of 431d770 with an
empty HOME it passed in 1,985 s with nothing else running (20cd4ec in 1,407 s),
most of it in the mutants, whose bench runs are longer since the HFN jump and the
five receive resets were added.

`make signoff` rebuilds the level from an empty build folder to the GDS, runs
the whole sign-off (`SIGNOFF_THREADS`, four by default) with the `rtl`
stand-in beside it, and then the own checks on the final database. For
release 1.7 the flow took 70 minutes from synthesis on e1a4366, 43 of them
in detailed routing beside a CI run, and the sign-off with its own checks 148
on 486848b (runs/release_15.rst). `make handoff` builds the hand-off views from the final
database and its sign-off's parasitics. `make CONFIG=small TARGET` runs any
stage or check of the derivative.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the
IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and Python 3
with pytest. Where the command itself is wrong or cannot serve the design, the
item stays open in a `signoff/pending` row whose reason starts with `tool:`,
and the smallest own check stands in, as for `top_layer` and `rtl` above.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), arranged by clock and interface |
| `flow/` | flow stages from synthesis to GDS, with the settings in `flow.mk` |
| `scripts/` | the project's own checks |
| `eco/` | the release 1.3 metal fix's patches and scripts, outside the build (they run at commit c67def2) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
| `tests/` | unit benches, line FIFO and read-path tests, model tests, script cases |
| `model/` | the Python reference model |
