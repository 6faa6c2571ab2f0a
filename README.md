# Bonobo-IWF

Bonobo-IWF is an OBSAI RP3-01 to CPRI line converter on IHP SG13G2. It lets a
legacy OBSAI baseband drive a CPRI option-1 radio unit: four antenna-carriers
at 3.84 Msps each way, control and timing messages carried as vendor-specific
control words, and the CPRI frame locked to the RP3 frame plus a programmable
offset. The chip is one flat level, `bonobo_iwf`, with a full pad ring, about
32,000 standard cells and ten SRAMs, five asynchronous clocks and a scan shift
mode.

![Final layout](runs/final.png)

The design is routed, streamed to GDS with seal ring and fill, and has been
through a whole `signoff run` in both modes at all three corners. It is not
signed off: the open items below stand in `signoff/pending` with their
figures. The RTL is frozen; an RTL change now needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

Figures come from the whole sign-off run of commit 5eb8634
([record](runs/signoff_first.rst)) unless the row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core cycles per sample, slowest stream | at most 36.0 | 36.00 | bench `+test=workload` |
| Bench runs, RTL and final netlist | all pass | 19 of 19 RTL items, gate-level bench passes | `bench`, `gatesim` |
| Coverage | 90% lines and branches | 99.0% lines, 97.8% branches | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `mutants` |
| Cells | about 32,000 | 31,837 (sign-off's count) at `LINE_FIFO_DEPTH` = 6 | `size` |
| Die, core | | 2,409 um square; core 1,668 x 1,667 um | floorplan report |
| Utilization | 53% at the floorplan | 53.0% at the floorplan, 61% at global route | `scripts/check_floorplan.py`, global route report |
| Setup, every mode and corner | met | -0.867 ns at slow on 95 clock-gating checks (-0.089 ns on 7 before the ECO); met elsewhere | `slack` |
| Hold, every mode and corner | met | met | `slack` |
| Slew, load, fanout | met | SRAM input slew on 13 pins and output load on 2 pins over their limits | `electrical` |
| Clock edges at typical | 150 ps | met | `clocks` |
| Clock insertion and skew | core 3.5/0.6 ns, line 3.5/0.5 ns, line 0.85 ns at fast | core 2.99/1.01 ns at slow (0.55 ns over the registers), line trees up to 1.83/0.49 ns, 0.76 ns at fast | `make clock-report-final` |
| Hold buffers | under 8% of cell area | 4.28% (3,117 cells) | `make hold-share` |
| TX output hold at fast, setup at slow | met | +0.221 / +1.449 ns (RP3), +0.251 / +2.958 ns (CPRI) | `slack` |
| Crossings, structure, equivalence | pass | pass | `crossings`, `structure`, `equiv` |
| Netlist against RTL | pass | 887 of 9,430 registers and 4 SRAM inputs of the uplink FIFOs differ over random cycles (see `signoff/pending`) | `rtl` |
| Static IR drop | 3% per rail | 0.28% (VDD), 0.26% (VSS) at 82.6 mW | `ir`, `power` |
| Grid current density | under the LEF's DC limits | met, highest use 28.5% (Metal1) | `make current-density` |
| Routing | clean, Metal1 to Metal5 | no router violation; top-layer item see below | `routing`, `make signal-layers` |
| Antenna | clean | clean | `antenna` |
| DRC | clean | density only: Metal2 30.0% against 35%, 4 Metal2 and 3 Metal3 windows under 25% | `drc` |
| LVS | clean | clean | `lvs` |
| Scan shift through every chain | pass | 8 of 8 chains on the final netlist | `make scan-sim-final` |
| Lockup list against the final netlist | matches | 16 latches, 0 mismatches | `make lockups-final` |
| No unknown output after reset (four-state) | pass | pass on the RTL | `make four-state` |
| Core read path | at most 8 cycles, fixed | 5 cycles on every request | `tests/read_path/run.sh` |

Targets still missed, each with its row in `signoff/pending`: the core clock
skew counted over every sink (1.01 ns at slow after three tree builds; the pins
of the first of two gate levels arrive two cells ahead of their registers,
while the registers alone spread 0.55 ns), setup on 95 clock-gating checks and
the SRAM pins' slew and load after the ECO stage (which made both worse than
the routed database it started from), Metal2 and Metal3 fill density, and the
RTL comparison in the uplink FIFOs.

The design is one flat level, so flat timing across a hierarchy does not
apply.

Sign-off's routing item `top_layer` counts the pins of the bond pads, which
carry every signal port on TopMetal2 as the pad ring requires. That item stays
open as a tool row, and `scripts/signal_layers.py` stands in for it: it checks
that no routed wire or via of a signal net lies above Metal5 in the final DEF,
and is seen to fail when Metal5 is taken away.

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

## Test command

    make ci

It runs the unit tests under `tests/`, the reference model's tests, the
lockup and current-density scripts on their own cases, the four-state reset
simulation, the flow through global placement with its checks, the floorplan
check, the lockup list against the stitched chains, `signoff run --early` on
the placed database, and, beside these, `signoff run signoff/bonobo_iwf.toml
--only lock,design,bench,mutants,coverage`. `.ci/run` installs pytest and
calls it.

`make signoff` rebuilds the whole flow from the RTL to the final database and
GDS (`build/flow/final/`), runs `signoff run` with its own output folder, and
then the project's own checks on the final database: the clock insertion and
skew report at every corner on sign-off's parasitics, the hold-buffer share,
the grid current density against the technology LEF, the signal-layer check,
the lockup list, the scan shift simulation through every chain, and the
utilization and pin-side check. The recorded run spent about an hour from the
placement to the GDS and over an hour in the deck checks
([record](runs/signoff_first.rst)). `make record` writes `runs/signoff.csv`,
whose figures sign-off's record check compares with.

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
