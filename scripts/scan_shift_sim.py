#!/usr/bin/env python3
"""Scan shift simulation through all eight chains of bonobo_iwf.

python3 scripts/scan_shift_sim.py DESIGN [--chains CHAINS.json] [--build FOLDER] [--seed N]
                                   [--simulator verilator|icarus]

DESIGN is a database (.odb, written out as a netlist first) or a netlist (.v) of the stitched design.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift"
CHAINS = 8
EXTRA_BITS = 64
THREADS = 2

# Chains 0 to 3 enter on rp3_rx_data[3:0] and leave on rp3_tx_data[3:0], chains 4 to 7 the same on the CPRI pads.
PINS = [(f"rp3_rx_data[{index}]", f"rp3_tx_data[{index}]") for index in range(4)] + \
       [(f"cpri_rx_data[{index}]", f"cpri_tx_data[{index}]") for index in range(4)]


def fail(message):
    sys.exit(f"scan_shift_sim: FAIL {message}")


def run(command, log_path):
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        print("\n".join(lines[-20:]))
        fail(f"{Path(command[0]).name} stopped with exit code {code}, see {log_path}")


def read_chains(path):
    with open(path) as stream:
        chains = sorted(json.load(stream)["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"{path} does not hold chains 0 to {CHAINS - 1}")
    for chain, (scan_in, scan_out) in zip(chains, PINS):
        if (chain["scan_in"], chain["scan_out"]) != (scan_in, scan_out):
            fail(f"chain {chain['chain']} runs from {chain['scan_in']} to {chain['scan_out']}, "
                 f"the bench expects {scan_in} to {scan_out}")
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['chain']} gives a length of {chain['length']} for {len(chain['flops'])} flops")
    return chains


def write_netlist(database, folder):
    script = folder / "write_netlist.tcl"
    netlist = folder / "bonobo_iwf.v"
    # The bond pads have no Verilog model and carry no logic.
    script.write_text(f"read_db {database}\nwrite_verilog -remove_cells {{bondpad_70x70}} {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
        folder / "write_netlist.log")
    if not netlist.is_file():
        fail(f"openroad wrote no {netlist}")
    return netlist


def write_cell_models(folder):
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        fail(f"no Liberty file {liberty}")
    models = folder / "sg13g2_stdcell_liberty.v"
    # The clock gates carry only a statetable, so read_liberty drops them: their model is in the bench.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        folder / "cell_models.log")
    return models


def stimulus_bits(chain, cycles, seed):
    """A flush and walking pattern, then pseudo-random bits, different on every chain."""
    pattern = "0011" * 4 + "1" + "0" * 15 + "0" + "1" * 15
    generator = random.Random(seed * 1000 + chain)
    pattern += "".join(generator.choice("01") for _ in range(cycles - len(pattern)))
    return pattern


def best_delay(sent, received, lowest):
    """The delay at which the received stream equals the sent one over at least EXTRA_BITS bits."""
    for delay in range(lowest, len(received) - EXTRA_BITS + 1):
        if received[delay:] == sent[:len(received) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("design", help="stitched database (.odb) or netlist (.v)")
    parser.add_argument("--chains", help="chains.json of the stitch (default: scan/chains.json beside the database)")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()

    start = time.time()
    design = Path(args.design).resolve()
    chains_path = Path(args.chains) if args.chains else design.parent / "scan" / "chains.json"
    folder = Path(args.build).resolve()
    for path in (design, chains_path):
        if not path.is_file():
            fail(f"no file {path}")
    tools = ("verilator",) if args.simulator == "verilator" else ("iverilog", "vvp")
    for tool in ("openroad", "yosys") + tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            fail(f"{name} is not set")
    folder.mkdir(parents=True, exist_ok=True)

    # Expected delay of each chain
    # A lockup latch is open while its launching clock is low, so with every clock in phase it hands on
    # the launched bit before the next rising edge and adds no cycle: each chain delays by its flop count.
    chains = read_chains(chains_path)
    delays = [len(chain["flops"]) for chain in chains]
    lockups = [len(chain["lockups"]) for chain in chains]

    # Netlist and cell models
    if design.suffix == ".odb":
        netlist = write_netlist(design, folder)
    elif design.suffix == ".v":
        netlist = design
    else:
        fail(f"{design} is neither a database (.odb) nor a netlist (.v)")
    models = write_cell_models(folder)

    # Stimulus
    # Every chain is filled and then flushed with known bits, EXTRA_BITS more than the longest holds.
    cycles = 2 * max(delays) + EXTRA_BITS
    streams = [stimulus_bits(chain, cycles, args.seed) for chain in range(CHAINS)]
    stimulus = folder / "stimulus.txt"
    response = folder / "response.txt"
    stimulus.write_text("".join("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))
    response.unlink(missing_ok=True)

    # Build and run
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    sources = [models, BENCH / "sg13g2_slgcp_1.v", kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
               sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", sram / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
               netlist, BENCH / "scan_shift_tb.sv"]
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    objects.mkdir()
    bench_arguments = [f"+stimulus={stimulus}", f"+response={response}"]
    if args.simulator == "verilator":
        # Verilator has no X. Every register starts random instead, so a bit that depends on the state
        # before the shift, or on a flop that never clocks, shows up as a wrong bit.
        run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-ASSIGNIN", "-Wno-LATCH",
             "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift_tb"]
            + [str(path) for path in sources], folder / "build.log")
        run([str(objects / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
            + bench_arguments, folder / "run.log")
    else:
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(objects / "scan_shift_tb.vvp")]
            + [str(path) for path in sources], folder / "build.log")
        run(["vvp", "-n", str(objects / "scan_shift_tb.vvp")] + bench_arguments, folder / "run.log")
    if not response.is_file():
        fail(f"the bench wrote no {response}")
    lines = response.read_text().split()
    if len(lines) != cycles:
        fail(f"{len(lines)} response lines for {cycles} shift cycles")
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(f"[01xz]{{{CHAINS}}}", line):
            fail(f"line {number} of {response} is not {CHAINS} bits: {line}")

    # Check
    report = [f"{'chain':>5} {'scan-in':16} {'scan-out':16} {'flops':>6} {'lockups':>7} {'delay':>6} {'checked':>7} "
              f"{'wrong':>6} {'X':>5}  result"]
    failed = 0
    for chain in range(CHAINS):
        received = "".join(line[CHAINS - 1 - chain] for line in lines)
        sent = streams[chain]
        delay = delays[chain]
        checked = cycles - delay
        unknown = sum(1 for bit in received[delay:] if bit not in "01")
        wrong = sum(1 for cycle in range(delay, cycles) if received[cycle] != sent[cycle - delay])
        if wrong == 0:
            result = "pass"
        else:
            failed += 1
            first = next(cycle for cycle in range(delay, cycles) if received[cycle] != sent[cycle - delay])
            found = best_delay(sent, received, 1)
            result = f"FAIL first at cycle {first}, " + \
                     (f"the pattern arrives after {found} cycles" if found is not None else "the pattern never arrives whole")
        report.append(f"{chain:>5} {PINS[chain][0]:16} {PINS[chain][1]:16} {delay:>6} {lockups[chain]:>7} {delay:>6} "
                      f"{checked:>7} {wrong:>6} {unknown:>5}  {result}")

    seconds = time.time() - start
    verdict = "PASS" if failed == 0 else "FAIL"
    report.append(f"scan_shift_sim: {verdict} {CHAINS - failed} of {CHAINS} chains, {sum(delays)} flops, "
                  f"{sum(lockups)} lockup latches, {cycles} shift cycles at 50 ns, {args.simulator}, {seconds:.0f} s")
    text = "\n".join(report) + "\n"
    (folder / "report.txt").write_text(f"design {design}\nchains {chains_path.resolve()}\n" + text)
    print(text, end="")
    if failed:
        sys.exit(1)


main()
