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

Run names the run of each release 1.2 and ECO figure by its commit: the
release 1.2 run on ed25e3f (runs/release_7.rst) and the release 1.3 runs on
61f26e6 (runs/release_10.rst) and 2d25c74 (runs/release_8.rst). The run on
61f26e6 repeated the other two to the last digit, the `rtl` check aside. The
derivative's figures come from its first sign-off on 63dbf9c
(runs/small_1.rst), a development run and not a release run.

| Target | Release 1.2 level (bonobo_iwf) | Release 1.3 ECO (bonobo_iwf_eco1) | Derivative (bonobo_iwf_small) | Run |
| --- | --- | --- | --- | --- |
| Core cycles per sample, at most 36 | 36.00 | 36 | 36 | ed25e3f / 61f26e6 / 63dbf9c |
| Bench on RTL and netlist, pass | 19 of 19, 24 of 24 | 19 of 19, 24 of 24, with the V4 check | 19 of 19, 24 of 24 | ed25e3f / 61f26e6 / 63dbf9c |
| Coverage, 90% of lines and branches | 99.3%, 98.9% | 99.343%, 98.952% | 99.343%, 98.952% | ed25e3f / 61f26e6 / 63dbf9c |
| Mutants, 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | ed25e3f / 61f26e6 / 63dbf9c |
| Cells, about 32,000 | 31,355, buffers and ties aside | 0 added, removed, resized or moved, 24 spares used | 31,253, buffers and ties aside | ed25e3f / 61f26e6 / 63dbf9c |
| Spares, about 1% of cell area, every row within 250 um | 784 cells (0.92%), farthest row 245 um | 757 free | 784 cells (0.92%), farthest row 229 um | ed25e3f / 2d25c74 / 63dbf9c |
| Die, at most 5,803,300 um2 (derivative at most 5,223,000 um2, a square of at most 2,285 um) | 5,803,281 um2, 2,409 um square | the same die | 5,221,225 um2, 2,285 um square | ed25e3f / 61f26e6 / 63dbf9c |
| Utilization, 53% at the floorplan | 52.8% | 52.8%, the same floorplan | 60.0% (`small_start_utilization`) | ed25e3f / 61f26e6 / 63dbf9c |
| Setup at slow with OCV, met | +0.386 ns | +0.194 ns (`eco1_setup`) | +0.212 ns | ed25e3f / 61f26e6 / 63dbf9c |
| Setup at typical and fast, shift at slow, met | +2.901, +3.352 ns, shift +2.274 ns | +2.900, +3.352 ns, shift +2.274 ns | +2.886, +3.401 ns, shift +2.289 ns | ed25e3f / 2d25c74 / 63dbf9c |
| Hold at slow, typical, fast, both modes, met | +0.134, +0.067, +0.033 ns | met, +0.035 ns at fast | +0.187, +0.122, +0.056 ns | ed25e3f / 61f26e6 / 63dbf9c |
| Transmit output hold at fast, met | +0.161 ns (RP3) | +0.161 ns (RP3) | +0.137 ns (RP3), under the planned 0.15 ns (`small_tx_output_hold`) | ed25e3f / 61f26e6 / 63dbf9c |
| core_clk tree at slow, 3.5 ns insertion, 0.6 ns skew | 2.546 / 0.559 ns | 2.546 / 0.559 ns | 2.385 / 0.539 ns | ed25e3f (runs/clock_report_release.txt) / 2d25c74 / 63dbf9c |
| rp3_rx_clk tree, 3.5 / 0.5 ns, 0.85 ns at fast | 1.820 / 0.395 ns, 0.796 ns at fast | 0.796 ns at fast | 1.467 / 0.181 ns, 0.616 ns at fast | ed25e3f / 2d25c74 / 63dbf9c |
| cpri_rx_clk tree, 3.5 / 0.5 ns, 0.85 ns at fast | 1.647 / 0.282 ns, 0.732 ns at fast | 0.732 ns at fast | 1.474 / 0.217 ns, 0.611 ns at fast | ed25e3f / 2d25c74 / 63dbf9c |
| rp3_tx_clk tree, 3.5 / 0.5 ns | 1.349 / 0.171 ns | met | 1.328 / 0.163 ns | ed25e3f / 61f26e6 / 63dbf9c |
| cpri_tx_clk tree, 3.5 / 0.5 ns | 1.644 / 0.291 ns | met | 1.647 / 0.329 ns | ed25e3f / 61f26e6 / 63dbf9c |
| Hold cells, under 8% of cell area | 3.70% | 3.70% | 3.65% | ed25e3f / 61f26e6 / 63dbf9c |
| Control-word buffer read, one cpri_tx cycle | +8.794 ns | +8.80 ns | +8.96 ns | ed25e3f / 61f26e6 / 63dbf9c |
| Core read path, at most 8 cycles, fixed | 5 cycles | not run on the patched RTL | not run on the patched RTL | tests/read_path in `make ci` |
| No unknown output after reset | pass on the RTL | not run on the patched RTL | not run on the patched RTL | `make four-state` in `make ci` |
| Scan shift through every chain, lockup list matches | 8 of 8 chains, 11,007 flops, 16 lockups, 0 mismatches | the same | 8 of 8 chains, 11,008 flops, 16 lockups, 0 mismatches | ed25e3f / 61f26e6 / 63dbf9c |
| Slew, load, fanout, 150 ps clock edges, crossings, structure, equivalence, pass | pass | pass | pass | ed25e3f / 61f26e6 / 63dbf9c |
| Netlist against RTL (`rtl`), pass | open on tool rows, stand-in passed | pass | failed in the whole run, passed alone (now tool rows) | 61f26e6 / 61f26e6 / 63dbf9c |
| Frozen base layers and cells (ECO) | does not apply | pass, 92 nets rerouted | does not apply | 61f26e6 (ECO) |
| Routing, Metal1 to Metal5 | open, `top_layer` tool row | open, `top_layer` tool row | open, `top_layer` only | 61f26e6 / 61f26e6 / 63dbf9c |
| DRC, LVS and antenna, clean | 0 markers, clean, clean | 0 markers, clean, clean | 1 marker (GFil.g, fill fixed since), clean, clean | ed25e3f / 61f26e6 / 63dbf9c |
| Static IR drop, 3% per rail | 0.36% / 0.25% | 0.366% / 0.250% | 0.248% / 0.207% | ed25e3f / 2d25c74 / 63dbf9c |
| Grid current density, DC limits | met, highest use 30.8% | met, highest use 31.3% | met, highest use 26.1% | ed25e3f / 2d25c74 / 63dbf9c |
| Power on the workload at typical, no limit | 83.1 mW | 83.56 mW | 82.30 mW | ed25e3f / 61f26e6 / 63dbf9c |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Releases

Release 1.3, the shipping release, is commit 61f26e6 with the ECO database,
which fixes design review V4 in the metal layers of the release 1.2 die. Its
release run on 61f26e6 (runs/release_10.rst) gave **SIGNOFF OPEN** with 29 passed,
open on the `top_layer` tool row alone and with the `rtl` tool rows present.
Every own check passed, and `make handoff` built every view naming 61f26e6.

Release 1.2 (commit ed25e3f) is its base level. In the same run it gave
**SIGNOFF OPEN** with 27 passed, open on its `rtl` and `top_layer` tool rows.
Neither release is signed off, and `signoff run --release` was not run.

The small-outline derivative, the release 1.3 function on a die a tenth
smaller (2,285 um square), is in work and not yet released. Its configuration
is `signoff/bonobo_iwf_small.toml`, its flow settings `flow/small.mk`, and
the *Bonobo-IWF specification*, Small-outline derivative, derives its
floorplan. Its first sign-off on 63dbf9c (runs/small_1.rst) gave **SIGNOFF
FAIL**, 26 passed, failed on `rtl` (the level's signature in a whole run,
while the check passed alone on the same database, so it is now a tool row
with its stand-in as on the level),
on `routing` (`top_layer`, whose tool row came in after the run started) and
on DRC (global GatPoly density 14.91% against 15%, since fixed in the fill,
and `signoff run --only drc` passed on the refilled GDS). Every own check passed on
its database. The floorplan trials are in runs/small_trials.rst.

The history of every release and run is in doc/release_notes.rst.

## What is open

- Routing's `top_layer` item counts the pins of the bond pads, which carry every signal port on TopMetal2. It is a `tool:` row in all three configurations, and `scripts/signal_layers.py` stands in, finding no signal wire above Metal5.
- The `rtl` check's `registers` and `macros` items are `tool:` rows in all three configurations. `scripts/rtl_standin.sh` stands in, running the command's `rtl` and `equiv` checks alone on the same database, and must pass. On the release 1.2 database of the run on 1f363b3 the check failed in the whole run (66 of 9,423 registers behind 42 RTL registers it did not pair, 5,898 s) and passed with `--only rtl,equiv` (3,856 s) and in a run of every check but `equiv` (6,119 s) on the same database (runs/release_9.rst). In the release 1.3 run on 61f26e6 it failed in the whole run on the release 1.2 database (6,098 s) while its stand-in passed beside it (3,896 s), and passed inside the whole run on the ECO database (6,066 s, with `equiv` taking 2,414 s beside it) (runs/release_10.rst). On the derivative's first database it failed in the whole run (6,087 s) and passed alone (3,844 s, runs/small_1.rst). The cause is not known.
- The derivative starts at 60.0% utilization at the floorplan, where the requirements size a die at 53%. Its 2,285 um goal cannot be met at 53% (that needs the level's 2,409 um), so `small_start_utilization` lists the miss of the rule.
- The derivative's transmit output hold at fast is +0.137 ns on `rp3_tx_k`, under the 0.15 ns that the specification plans, and is listed as `small_tx_output_hold`. Sign-off's own bar passes.
- Release 1.4, one `make signoff` of all three configurations from an empty build folder followed by both hand-offs, has not been run.
- `eco1_setup` stays listed, since setup at slow on the ECO database is +0.194 ns against +0.386 ns after three designs of the patch, where the aim was a few picoseconds.
- Three cases of the fix's design review (E1, E7 and E10) are out of reach of a metal change. *Bonobo-IWF interface*, Enables, gives each a software remedy.
- Mutants are caught 26 of 30 (27 in release 1.0, and the bar is 26) and 16 of 20. The release notes give each survivor with its reason.
- The kit's extra DRC rules are left out (`decks.extra_rules = false`), because their first deck had not finished after the 180-minute time-out (runs/release_1.rst).

Known weaknesses:

- Hold at fast is +0.033 ns (ECO +0.035 ns) at a downlink SRAM input, just above the release's 0.03 ns floor.
- The core's own reset release edge is checked only in unit tests, and no run resets the core with a receive link down (design review C8).
- A `SOFT_RESET.CPRI_RX` write within three core cycles after a received hyperframe start still clears two L1 registers (design review V7), and no run hits that window.
- `+test=offsets` pauses its downlink control messages for 0.6 hyperframe after the realignment moves.
- The toggle guard of `+test=reset_cpri_rx` has not been seen to fail on a bad input.
- The `rtl` check's random cycles never moved the 21 scheduler registers behind `[[retimed]]`.
- The ECO stage would judge but not repair a shift-only hold miss outside the crossings, and it may move a met slack by a few picoseconds.

## Test and release commands

`make ci` is the test command, which `.ci/run` calls after installing pytest.
It runs the unit and model tests, the own scripts on their cases, the
four-state reset simulation, the flow through global placement with its
checks, `signoff run --early` on the placed database, and `signoff run --only
lock,design,bench,mutants,coverage` on both release configurations. For the
derivative it runs the `lock` check and its own flow through global placement
with the floorplan check and `signoff run --early`. On a clean clone of commit
9be87a5 with an empty HOME it passed in 802 s.

`make signoff` rebuilds every configuration from an empty build folder: the
level's flow to the GDS, its ECO stages, the four sign-off runs of the level
and the ECO side by side (each whole run beside its `rtl` stand-in), then the
own checks of each database, and beside all of it the derivative's flow,
sign-off and own checks. Each whole run uses four threads (`SIGNOFF_THREADS`),
each stand-in two. `make signoff-small` runs the derivative alone, and `make
CONFIG=small TARGET` runs any flow stage or check on it. `make handoff` builds
the hand-off views from the ECO database and `make handoff-small` from the
derivative's. The run on 61f26e6 ran the level and the ECO one after the other
in 5 hours 19 minutes, 80 of them to the GDS and 102 and 101 in the two
sign-offs (runs/release_10.rst). The side-by-side `make signoff` has not yet
run whole.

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
| `eco/` | the release 1.3 patches and ECO scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table and run records |
| `tests/` | unit benches, line FIFO and read-path tests, model tests, script cases |
| `model/` | the Python reference model |
