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

The design is routed, streamed with seal ring and fill, and has been through a
whole `signoff run --record` in both modes at all three corners on a build
from an empty folder ([record](runs/signoff_release.rst)). It is not signed
off, and this is not yet release 1.0. Setup and hold in both modes at every
corner, the electrical limits at every SRAM pin, clock trees, IR, LVS, power
and fill density now pass. Three things stay open: the release build's ECO
stage wrote its database after an extraction that drops the router's patches,
so its routing and DRC checks found minimum-area violations (the stage is fixed in
a2a89e1, and that database's routing check passes, but the whole run has not
been repeated on it); one antenna net; and the netlist-against-RTL check,
which failed in the release run on a register that synthesis merges and
passed on the same netlist once that register was listed under `[[retimed]]`.
Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the release build (`make signoff` on an empty build folder:
the flow of b9bc0da through the ECO, the GDS and sign-off of 0c9511b,
[record](runs/signoff_release.rst)) unless the row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core cycles per sample, slowest stream | at most 36.0 | 36.00 | bench `+test=workload` |
| Bench runs, RTL and final netlist | all pass | 19 of 19 RTL items, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% lines and branches | 99.0% lines, 97.8% branches | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | `mutants` |
| Cells | about 32,000 | 31,261 (sign-off's count) at `LINE_FIFO_DEPTH` = 6 | `size` |
| Die | at most 5,803,300 um2 | 2,409 um square (5,803,281 um2), core 1,668.48 x 1,666.98 um, fixed in `flow/flow.mk` | `goals`, floorplan report |
| Utilization | 53% at the floorplan | 52.7% at the floorplan, 53.7% after global placement | `scripts/check_floorplan.py` |
| Setup, every mode and corner | met | met; worst +0.004 ns at slow on the clock-gating checks of `enable_gate_243` (enable from `u_reg_file.control_q[0]`) | `slack` |
| Hold, every mode and corner | met | met; worst +0.083 ns at fast in both modes (SRAM data inputs) | `slack` |
| Slew, load, fanout | met | met, every SRAM pin included | `electrical` |
| Clock edges at typical | 150 ps | met | `clocks` |
| Clock insertion and skew over flops, latches and SRAMs | core 3.5 / 0.6 ns, line 3.5 / 0.5 ns, line 0.85 ns at fast | core 2.985 / 0.533 ns at slow, 1.892 / 0.361 at typical; line trees up to 1.72 / 0.20 ns at slow, 0.82 ns at fast; gate pins on their own line | `scripts/clock_report.py` |
| Hold cells | under 8% of cell area | 4.32% (3,143 cells), of which 3.10% on paths between domains that shift times | `scripts/hold_share.py` |
| TX output hold at fast, setup at slow | met | +0.198 / +3.461 ns (RP3), +0.340 / +4.804 ns (CPRI) | `scripts/clock_report.py` |
| Control-word buffer read (SRAM and 2:1 select in one cpri_tx cycle) | met | +8.612 ns at slow | `scripts/cw_read_slack.tcl` |
| Crossings, structure, equivalence | pass | pass | `crossings`, `structure`, `equiv` |
| Netlist against RTL | pass | pass on the final netlist, with the merged `u_rp3_tx_framer.next_message[134]` under `[[retimed]]` (rerun `rtl_release`); the release run itself failed before that entry | `rtl` |
| Static IR drop | 3% per rail | 0.27% (VDD), 0.25% (VSS) | `ir`, `power` |
| Grid current density | under the LEF's DC limits | met, highest use 28.1% (Metal1) | `scripts/current_density.py` |
| Routing | clean, Metal1 to Metal5 | release build: 9,477 minimum-area and 11 spacing violations (ECO wrote after extraction); fixed ECO: clean but the `top_layer` tool row | `routing`, `scripts/signal_layers.py` |
| Antenna | clean | 1 net (ratio 299 against 200) | `antenna` |
| DRC | clean | 4 Metal2 spacing (M2.b) and 39,921 Metal2, 3,144 Metal3 and 420 Metal4 minimum-area markers (M2.d, M3.d, M4.d) in the release build; no density marker; same cause as the routing row | `drc` |
| Fill density | kit rules | every layer and 800 um window passes; Metal2 37.8% | `scripts/density_map.py` |
| LVS | clean | clean | `lvs` |
| Scan shift through every chain | pass | 8 of 8 chains, 10,975 flops, 16 lockups | `scripts/scan_shift_sim.py` |
| Lockup list against the final netlist | matches | 16 latches, 0 mismatches | `scripts/list_lockups.py` |
| No unknown output after reset (four-state) | pass | pass on the RTL | `make four-state` |
| Core read path | at most 8 cycles, fixed | 5 cycles on every request | `tests/read_path/run.sh` |

Open items, each with its row in `signoff/pending`:

- The antenna net `u_core.u_rp3_rx_framer.pad_data[6]`: Metal2 ratio 299
  against 200 at the D pin of `message[6]`, after the ECO's three antenna
  rounds. The net runs about 1 mm from the receive pads, because the receive
  capture flops do not sit at their pads as the specification plans (the
  `rp3_rx_k` flop stands 1,111 um from its pad).
- The routing check of the release build: 9,477 minimum-area and 11 spacing
  violations, because its ECO stage wrote the database after extraction. With
  the fixed stage the same repair gives a database whose routing check passes
  (`build/signoff/rel2`, see the record); DRC and the whole run are still to be
  repeated on it. The release build's DRC found the same minimum-area faults
  (39,921 Metal2, 3,144 Metal3, 420 Metal4 markers) and 4 Metal2 spacing
  markers, and no density marker.
- `+test=realign_back` fails (design review V5): a `DL_OFFSET` step of two
  frames back gives four CPRI basic frames of zero I/Q where the interface
  specification allows three. It runs with `make bench-run TEST=realign_back`.
- Sign-off's routing item `top_layer` counts the pins of the bond pads, which
  carry every signal port on TopMetal2 as the pad ring requires. That item
  stays open as a tool row, and `scripts/signal_layers.py` stands in for it:
  it checks that no routed wire or via of a signal net lies above Metal5 in
  the final DEF, and is seen to fail when Metal5 is taken away.

Known weaknesses, found in this work and not yet closed:

- The setup margin at slow is +0.004 ns, on the clock-gating checks of the
  copies of `enable_gate_243`, whose enable comes from
  `u_reg_file.control_q[0]`.
- The rtl check's random cycles never moved the 21 scheduler registers behind
  the folded bits listed under `[[retimed]]`; they rest on the bench alone.
- Repair cells on paths between domains that only scan shift times make up
  3.10% of the 4.32% hold share.
- A stale downlink FIFO entry can leave one hyperframe late after an enable
  pause and a lost message (design review V4); no run checks it.
- The ECO stage counts a slack as worse only when it falls below zero and
  below its value before; a met slack may move by a few picoseconds
  (+0.174 to +0.165 ns in the trial).

The design is one flat level, so flat timing across a hierarchy does not
apply.

Mutants that survive the bench (27 of 30 and 16 of 20 caught, one of the 20
proved equivalent), with the reason:

| Mutant | Reason |
| --- | --- |
| `reset_ctrl` FIFO core-side reset late, on the RP3 transmit line | equivalent at the pins: the core only writes that FIFO, so the later reset reaches no output; `tests/fifo_reset` checks the exact reset edges on all four lines |
| clock gate test enable stuck low | `scan_en` is low in use, so function does not change |
| downlink control-word buffer read clock inverted | a zero-delay simulation gives the same data; only timing shows the lost half cycle |
| `rp3_msg_builder` read index never reset | used only after it is loaded; no behaviour changes |
| `dl_cw_translator` vendor byte count step inverted | the count is loaded before it is used either way; no behaviour changes |
| `sample_fifo` clear gate in the read enable | the extra read during a clear is marked zero anyway |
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
check, and the bad cases of the hold-share and hold-report scripts. The
release build spent about 80 minutes from synthesis to the GDS, half of it in
detailed routing, and about 90 minutes in sign-off, most of it in the
front-end DRC deck ([record](runs/signoff_release.rst)). `make record` writes
`runs/signoff.csv` from the slack, electrical, size and IR checks alone.

`make handoff` builds the hand-off views from the final database and
sign-off's parasitics into `build/flow/handoff/`: the GDS, a LEF abstract,
Liberty models for both modes at the three corners, the netlists, SPEF, the
SDC of both modes, the pad map (also kept as `doc/pad_map.rst`) and the hold
report. It fails when a view is missing or empty. It has not yet been run on
the release database.

`make bench-run TEST=name` runs one bench test outside the sign-off list.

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
