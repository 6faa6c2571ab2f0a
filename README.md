# Bonobo-IWF

Bonobo-IWF is an OBSAI RP3-01 to CPRI line converter on IHP SG13G2. It lets a
legacy OBSAI baseband drive a CPRI option-1 radio unit: four antenna-carriers
at 3.84 Msps each way, control and timing messages carried as vendor-specific
control words, and the CPRI frame locked to the RP3 frame plus a programmable
offset. The chip is one flat level, `bonobo_iwf`, with a full pad ring, about
32,000 standard cells and ten SRAMs, five asynchronous clocks and a scan shift
mode.

![Placed layout](runs/place_first.png)

The design is not signed off. The flow reaches global routing, with a first
clock tree that still misses its insertion and skew limits; detailed routing,
GDS and the whole sign-off run are the next work.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core cycles per sample, slowest stream | at most 36.0 | 36.00 | bench `+test=workload` |
| Bench runs | all pass | 12 of 12 | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff --only mutants` |
| Logic cells | about 32,000 | 32,686 at `LINE_FIFO_DEPTH` = 6 | `signoff --only size` |
| Core read path | at most 8 cycles, fixed | 5 cycles on every request | `tests/read_path/run.sh` |
| Utilization at the floorplan | 53% | 53.0% (die 2,412 um square) | [first placement](runs/place_first.rst) |
| Core setup slack at slow, placed, ideal clocks | within 5% of 7.23 ns | +0.069 ns (first placement +0.571 ns) | [second placement](runs/place_second.rst) |
| Line clocks setup slack at slow, placed | within 5% of the period | +4.70 ns or more | [first placement](runs/place_first.rst) |
| Constraints (sdc, constrained, exceptions), both modes | pass | pass | `signoff --early` on the placed database |
| Setup and hold, all modes and corners | pass | not signed off; after the trial tree and global route core setup -0.318 ns, hold -0.223 ns | [tree trial](runs/cts_grt_first.rst) |
| Clock insertion and skew | core 3.5/0.6 ns, line 3.5/0.5 ns | core 4.82/3.80 ns, line up to 2.33/1.17 ns at slow | [tree trial](runs/cts_grt_first.rst) |
| Hold buffers | under 8% of cell area | 3.03% (not yet routed) | [second placement](runs/place_second.rst) |
| TX output hold at fast, setup at slow | met | +0.150 / +1.649 ns (RP3), +0.659 / +2.370 ns (CPRI), flow timing | [tree trial](runs/cts_grt_first.rst) |
| Scan shift through every chain | pass | 8 of 8 chains on the stitched placement | `make scan-sim` |
| No unknown output after reset (four-state) | pass | pass on the RTL | `make four-state` |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

Every open item stands in `signoff/pending` with its figure.

Mutants that survive the bench, with the reason:

| Mutant | Reason |
| --- | --- |
| `rp3_msg_parser` done flag stuck | catchable: the parser overlaps two messages only when its crossing FIFO drains after `DL_ENABLE` returns, and the bench does not yet model messages that waited there |
| `reset_ctrl` FIFO core-side reset two cycles late | the specification gives no latency from the SPI write to the FIFO, so which message in flight is lost is not defined |
| clock gate test enable stuck low | `scan_en` is low in use, so function does not change |
| downlink control-word buffer read clock inverted | a zero-delay simulation gives the same data; only timing shows the lost half cycle |
| `rp3_msg_builder` read index never reset | used only after it is loaded; no behaviour changes |
| `dl_cw_translator` vendor byte count step inverted | the count is loaded before it is used either way; no behaviour changes |
| `sample_fifo` clear gate in the read enable | the extra read during a clear is marked zero anyway |
| `cpri_tx_framer` following position at byte 0 | differs only at byte 1 of a frame, and after a frame move only while zero I/Q is allowed |

The survivor list is in `build/signoff/function/mutants/mutants.csv` after a
run.

## Test command

    make ci

It runs the unit tests under `tests/`, the reference model's tests, the
lockup script on its own cases, the four-state reset simulation, the flow through global placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `scripts/check_floorplan.py`, the lockup list
against the stitched chains, `signoff run --early` on the placed database,
and, beside these, `signoff run signoff/bonobo_iwf.toml --only
lock,design,bench,mutants`. `.ci/run` installs pytest and calls it.

Other targets: `make place` (the flow through detailed placement, with the
picture and timing report in `build/flow/reports/`), `make cts`, `make grt`,
`make clock-report`, `make scan-sim`, and the earlier stages `make synth`,
`make floorplan`, `make pdn`, `make global_place`.

## Tools

The project needs the installed tools of an IHP SG13G2 open flow: the
`signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python
module (`$PYTHON_EXE`), Python 3 with pytest, and the kit in `$PDK_ROOT`
with the flow platform in `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface (pins, registers, resets), design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | unit benches, the line FIFO and read-path tests, model tests, script cases |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`), arranged by clock and interface |
| `flow/` | synthesis, floorplan, power grid, scan and placement stages; `flow.mk` holds the settings |
| `scripts/` | floorplan and lockup checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table and run records |

The design is one flat level, so flat timing across a hierarchy does not apply.
