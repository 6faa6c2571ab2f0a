#!/usr/bin/env python3
"""Clock insertion and skew over the register sinks of each clock at the slow, typical and fast corners.

clock_report.py ODB [--spef FILE | --spef CORNER=FILE ...] [--report FILE] [--limit CLOCK=INSERTION,SKEW ...] [--fast-insertion CLOCK=NS ...]

Reads the library lists and constraints from the flow's settings in the environment (make clock-report).
Exits non-zero when a limit is missed or anything it needs is missing.
"""
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = (("slow", "SLOW_LIB_FILES"), ("typ", "TYP_LIB_FILES"), ("fast", "FAST_LIB_FILES"))
LINE_CLOCKS = ("rp3_rx_clk", "rp3_tx_clk", "cpri_rx_clk", "cpri_tx_clk")
CLOCKS = ("core_clk",) + LINE_CLOCKS

# The specification's tree limits in ns. A line tree must also stay short at fast, so that the
# receive pads' 1.0 ns input minimum holds at the capture flops.
LIMITS = {"core_clk": (3.5, 0.6), **{clock: (3.5, 0.5) for clock in LINE_CLOCKS}}
FAST_INSERTION = {clock: 0.85 for clock in LINE_CLOCKS}
SETTINGS = ("PLATFORM_DIR", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SDC_FILE", "DESIGNED_HOLD_PORTS")


def fail(message):
    sys.exit(f"clock_report: {message}")


def parse_pairs(items, width):
    values = {}
    for item in items:
        clock, _, numbers = item.partition("=")
        parts = numbers.split(",")
        if clock not in CLOCKS or len(parts) != width:
            fail(f"cannot read the limit {item}")
        values[clock] = tuple(float(part) for part in parts)
    return values


def run_corner(corner, libs, odb, spef, folder):
    output = Path(folder) / f"{corner}.txt"
    environment = dict(os.environ, CORNER_LIB_FILES=libs, INPUT=odb, SPEF=spef or "", OUTPUT=str(output),
                       CLOCKS=" ".join(CLOCKS))
    threads = os.environ.get("THREADS", "4")
    command = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", "scripts/clock_arrivals.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    errors = [line for line in log.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors or not output.is_file():
        sys.stderr.write(log[-3000:])
        fail(f"the {corner} session failed")
    return output.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--report", default="")
    parser.add_argument("--limit", action="append", default=[])
    parser.add_argument("--fast-insertion", action="append", default=[])
    args = parser.parse_args()

    limits = dict(LIMITS)
    limits.update(parse_pairs(args.limit, 2))
    fast_insertion = dict(FAST_INSERTION)
    fast_insertion.update({clock: value[0] for clock, value in parse_pairs(args.fast_insertion, 1).items()})
    spefs = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        if corner and corner not in [name for name, _ in CORNERS]:
            fail(f"unknown corner in --spef {item}")
        for name, _ in CORNERS:
            if not corner or corner == name:
                spefs[name] = path
    if args.spef and len(spefs) != len(CORNERS):
        fail("--spef names a file for some corners only")
    for path in [args.odb] + list(spefs.values()):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    for name in SETTINGS + tuple(variable for _, variable in CORNERS):
        if not os.environ.get(name):
            fail(f"setting {name} is not set")
    for _, variable in CORNERS:
        for lib in os.environ[variable].split():
            if not Path(lib).is_file():
                fail(f"{lib} is missing")

    lines = []
    misses = []
    with tempfile.TemporaryDirectory() as folder:
        for corner, variable in CORNERS:
            sinks = {clock: [] for clock in CLOCKS}
            forwarded = []
            ports = []
            for line in run_corner(corner, os.environ[variable], args.odb, spefs.get(corner, ""), folder):
                fields = line.split()
                if fields[0] == "sink" and len(fields) == 6 and fields[1] in sinks:
                    sinks[fields[1]].append((float(fields[3]), float(fields[4]), fields[2], fields[5]))
                elif fields[0] == "forwarded" and len(fields) == 4:
                    forwarded.append((fields[1], fields[2], float(fields[3])))
                elif fields[0] == "port" and len(fields) in (4, 5):
                    ports.append(fields[1:])
                else:
                    fail(f"unreadable line at {corner}: {line}")

            lines.append(f"\n{corner}")
            lines.append(f"{'clock':12} {'sinks':>6} {'flops':>6} {'gates':>6} {'srams':>6} {'latches':>7} "
                         f"{'insertion':>9} {'earliest':>8} {'skew':>6}  limits")
            for clock in CLOCKS:
                found = sinks[clock]
                if not found:
                    fail(f"{clock} has no sinks at {corner}")
                kinds = {kind: sum(1 for sink in found if sink[2] == kind) for kind in ("flop", "gate", "sram", "latch")}
                # The tree's sinks are the clock pins of flops, latches and SRAMs. A clock gate's pin is a node
                # inside the tree, judged by the clock-gating checks, so its arrival is given on a line of its own.
                registers = [sink for sink in found if sink[2] != "gate"]
                if not registers:
                    fail(f"{clock} has no register sinks at {corner}")
                latest = max(registers)
                earliest = min(registers)
                insertion = latest[0]
                skew = latest[0] - earliest[0]
                insertion_limit, skew_limit = limits[clock]
                if corner == "fast" and clock in fast_insertion:
                    insertion_limit = min(insertion_limit, fast_insertion[clock])
                verdict = []
                if insertion > insertion_limit:
                    verdict.append(f"insertion over {insertion_limit}")
                if skew > skew_limit:
                    verdict.append(f"skew over {skew_limit}")
                lines.append(f"{clock:12} {len(found):6d} {kinds['flop']:6d} {kinds['gate']:6d} {kinds['sram']:6d} "
                             f"{kinds['latch']:7d} {insertion:9.3f} {earliest[0]:8.3f} {skew:6.3f}  "
                             f"{insertion_limit} / {skew_limit}  {'MISS ' + ', '.join(verdict) if verdict else 'met'}")
                if verdict:
                    misses.append(f"{clock} at {corner}: {', '.join(verdict)}")
                    lines.append(f"    latest {latest[3]} {latest[0]:.3f}, earliest {earliest[3]} {earliest[0]:.3f}")
                gates = [sink[0] for sink in found if sink[2] == "gate"]
                if gates:
                    lines.append(f"    clock-gate pins {min(gates):.3f} to {max(gates):.3f}")
                srams = [sink for sink in found if sink[2] == "sram"]
                if srams:
                    flops = sorted(sink[0] for sink in found if sink[2] == "flop")
                    middle = flops[len(flops) // 2] if flops else float("nan")
                    lines.append(f"    SRAM clock pins {min(srams)[0]:.3f} to {max(srams)[0]:.3f}, flops' median {middle:.3f}")
            for clock, pad, arrival in forwarded:
                lines.append(f"forwarded {clock} at {pad}: {arrival:.3f} ns, no sinks")

            worst = {}
            for port, delay, *rest in ports:
                if rest[0] == "none":
                    fail(f"{port} has no {delay} path at {corner}")
                slack, clock = float(rest[0]), rest[1]
                key = (clock, delay)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port)
            for (clock, delay), (slack, port) in sorted(worst.items()):
                check = "setup" if delay == "max" else "hold"
                lines.append(f"transmit {check} against {clock}: worst {slack:.3f} ns at {port}")

    lines.append("")
    lines.append("clock_report: " + ("all limits met" if not misses else f"{len(misses)} misses: " + "; ".join(misses)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if misses else 0)


main()
