#!/usr/bin/env python3
"""Hold report of the final database: slack by class in both modes at every corner, hold cells by class,
and the figures of the design choices that keep the hold cells few.

hold_report.py ODB [--spef CORNER=FILE ...] [--sdc MODE=FILE ...] [--routed ODB | --before-eco] --report FILE

Reads the library lists from the flow's settings in the environment, as make does. Runs one timing
session per corner and mode. Exits non-zero when any section cannot be computed.
"""
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = (("slow", "slow_1p08V_125C", "SLOW_LIB_FILES"),
           ("typ", "typ_1p20V_25C", "TYP_LIB_FILES"),
           ("fast", "fast_1p32V_m40C", "FAST_LIB_FILES"))
MODES = ("func", "shift")
CLOCKS = ("core_clk", "rp3_rx_clk", "cpri_rx_clk", "rp3_tx_clk", "cpri_tx_clk")
RECEIVE = [f"{line}_rx_data[{bit}]" for line in ("rp3", "cpri") for bit in range(8)] + ["rp3_rx_k", "cpri_rx_k"]
TRANSMIT = [f"{line}_tx_data[{bit}]" for line in ("rp3", "cpri") for bit in range(8)] + ["rp3_tx_k", "cpri_tx_k"]
SRAMS = 10
LOCKUP = "sg13g2_dllrq_1"
SRAM_INPUTS = {"address": re.compile(r"^[AB]_ADDR\["), "data": re.compile(r"^[AB]_DIN\["),
               "enables": re.compile(r"^[AB]_(MEN|WEN|REN)$")}
MARGIN = 0.1
SETTINGS = ("PLATFORM_DIR", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")

CLASS_TITLES = {**{clock: f"inside {clock}" for clock in CLOCKS},
                "sram": "SRAM inputs", "receive": "receive pins, 1.0 ns minimum",
                "transmit": "transmit pins, -1.0 ns at the forwarded clock",
                "scan": "scan D pins and lockups", "between": "between domains", "other": "other"}
REQUIRED = {"func": list(CLOCKS) + ["sram", "receive", "transmit"],
            "shift": list(CLOCKS) + ["sram", "receive", "transmit", "scan", "between"]}


def fail(message):
    sys.exit(f"hold_report: FAIL: {message}")


def run(command, environment):
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return 1, [f"{command[-1]} timed out"], f"{command[-1]} timed out after an hour\n"
    log = result.stdout + result.stderr
    errors = [line for line in log.splitlines() if line.startswith(("[ERROR", "Error"))]
    return result.returncode, errors, log


def session(mode, corner, libs, odb, spef, sdc, folder):
    output = Path(folder) / f"{mode}_{corner}.txt"
    environment = dict(os.environ, CORNER_LIB_FILES=libs, INPUT=odb, SPEF=spef or "", SDC_FILE=sdc, OUTPUT=str(output))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/hold_paths.tcl"]
    status, errors, log = run(command, environment)
    lines = output.read_text().splitlines() if output.is_file() else []
    if status != 0 or errors or not lines or lines[-1] != "end":
        sys.stderr.write(log[-3000:])
        fail(f"the {mode} session at {corner} failed")
    return lines[:-1]


def classify(start_clock, end_clock, end, end_ref, end_pin, start, start_ref):
    if start_ref == "port" and start in RECEIVE:
        return "receive"
    if end_ref == "port":
        return "transmit" if end in TRANSMIT else "other"
    if end_ref.startswith("RM_IHPSG13_"):
        return "sram"
    if end_pin == "SCD" or (end_ref == LOCKUP and end_pin == "D"):
        return "scan"
    if start_clock in CLOCKS and end_clock in CLOCKS:
        return end_clock if start_clock == end_clock else "between"
    return "other"


def parse(lines, where):
    result = {"paths": [], "sram_clock": {}, "sram_launch": [], "receive": [], "transmit": [], "lockups": None}
    for line in lines:
        fields = line.split()
        try:
            if fields[0] == "path" and len(fields) == 9:
                slack = float(fields[1])
                path = dict(slack=slack, start_clock=fields[2], end_clock=fields[3], end=fields[4], end_ref=fields[5],
                            end_pin=fields[6], start=fields[7], start_ref=fields[8])
                path["kind"] = classify(fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8])
                result["paths"].append(path)
            elif fields[0] == "sram_clock" and len(fields) == 4:
                result["sram_clock"][(fields[1], fields[2][0])] = float(fields[3])
            elif fields[0] == "sram_launch" and len(fields) == 5:
                result["sram_launch"].append((fields[1], fields[2], fields[3], float(fields[4])))
            elif fields[0] == "receive" and len(fields) == 5:
                result["receive"].append((fields[1], fields[2], float(fields[3]),
                                          None if fields[4] == "none" else float(fields[4])))
            elif fields[0] == "transmit" and len(fields) == 5:
                result["transmit"].append((fields[1], fields[2], float(fields[3]),
                                           None if fields[4] == "none" else float(fields[4])))
            elif fields[0] == "lockups" and len(fields) == 2:
                result["lockups"] = int(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"unreadable line in the {where} session: {line}")
    return result


def summary(paths):
    if not paths:
        return None
    return min(path["slack"] for path in paths), sum(1 for path in paths if path["slack"] < MARGIN)


def cell(figure):
    if figure is None:
        return "-"
    worst, below = figure
    return f"{worst:.3f} / {below}"


def check_sections(mode, corner, data):
    """Every section that the mode times must have its paths, or the report cannot stand."""
    by_kind = {}
    for path in data["paths"]:
        by_kind.setdefault(path["kind"], []).append(path)
    where = f"{mode} at {corner}"
    for kind in REQUIRED[mode]:
        if not by_kind.get(kind):
            fail(f"no hold path in the section '{CLASS_TITLES[kind]}' in {where}")
    macros = {}
    for path in by_kind["sram"]:
        macro = path["end"].rsplit("/", 1)[0]
        pin = path["end_pin"]
        for group, pattern in SRAM_INPUTS.items():
            if pattern.match(pin):
                macros.setdefault(macro, set()).add(group)
    if len(macros) != SRAMS:
        fail(f"hold paths reach {len(macros)} SRAMs, not {SRAMS}, in {where}")
    for macro, groups in sorted(macros.items()):
        if groups != set(SRAM_INPUTS):
            fail(f"{macro} has no hold path to its {', '.join(sorted(set(SRAM_INPUTS) - groups))} pins in {where}")
    for kind, ports, key in (("receive", RECEIVE, "start"), ("transmit", TRANSMIT, "end")):
        missing = set(ports) - {path[key] for path in by_kind[kind]}
        if missing:
            fail(f"no hold path at {', '.join(sorted(missing))} in {where}")
    if mode == "shift":
        lockups = [path for path in by_kind["scan"] if path["end_ref"] == LOCKUP]
        if not data["lockups"] or len(lockups) != data["lockups"]:
            fail(f"{len(lockups)} of {data['lockups']} lockup latches have a hold path in {where}")
    return by_kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE, or FILE for every corner")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE (default constraints/MODE.sdc)")
    parser.add_argument("--routed", help="the ECO stage's input database, passed to hold_share.py")
    parser.add_argument("--before-eco", action="store_true", help="the database predates the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    spefs = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        if corner and corner not in [name for name, _, _ in CORNERS]:
            fail(f"unknown corner in --spef {item}")
        for name, _, _ in CORNERS:
            if not corner or corner == name:
                spefs[name] = path
    if args.spef and len(spefs) != len(CORNERS):
        fail("--spef names a file for some corners only")
    sdcs = {mode: f"constraints/{mode}.sdc" for mode in MODES}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in MODES or not path:
            fail(f"cannot read --sdc {item}")
        sdcs[mode] = path
    for path in [args.odb] + list(spefs.values()) + list(sdcs.values()):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    for name in SETTINGS + tuple(variable for _, _, variable in CORNERS):
        if not os.environ.get(name):
            fail(f"setting {name} is not set")
    for _, _, variable in CORNERS:
        for lib in os.environ[variable].split():
            if not Path(lib).is_file():
                fail(f"{lib} is missing")
    estimated = not spefs
    if estimated:
        sys.stderr.write("hold_report: NOTE: no SPEF given, so every slack below rests on placement estimates "
                         "of the wires and is an estimate, not the sign-off view\n")

    # timing sessions, one corner and one mode each, and the hold-cell classes
    results = {}
    with tempfile.TemporaryDirectory() as folder:
        share_json = Path(folder) / "share.json"
        share_command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                         "scripts/hold_share.py", args.odb, "--json", str(share_json)]
        if args.routed:
            share_command += ["--routed", args.routed]
        if args.before_eco:
            share_command.append("--before-eco")
        jobs = {}
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            share_job = pool.submit(run, share_command, dict(os.environ))
            for mode in MODES:
                for corner, _, variable in CORNERS:
                    jobs[(mode, corner)] = pool.submit(session, mode, corner, os.environ[variable], args.odb,
                                                       spefs.get(corner), sdcs[mode], folder)
            for key, job in jobs.items():
                results[key] = parse(job.result(), f"{key[0]} at {key[1]}")
            share_status, share_errors, share_log = share_job.result()
        if share_status not in (0, 1) or not share_json.is_file() or share_errors:
            sys.stderr.write(share_log[-3000:])
            fail("hold_share.py gave no figures")
        share = json.loads(share_json.read_text())
        share_verdict = [line for line in share_log.splitlines() if line.startswith("hold_share: ")]

    kinds = {key: check_sections(key[0], key[1], data) for key, data in results.items()}

    lines = [f"Hold report of {share['design']}, written by scripts/hold_report.py", ""]
    lines.append(f"database: {args.odb}")
    for corner, full_name, _ in CORNERS:
        lines.append(f"parasitics at {full_name}: {spefs.get(corner, 'estimated from the placement')}")
    for mode in MODES:
        lines.append(f"constraints of {mode}: {sdcs[mode]}")
    lines.append("Each corner and mode is timed in a session of its own, with 5% OCV as the constraints set it.")
    if len(set(spefs.values())) == 1:
        lines.append("One SPEF serves every corner, so the wires have the same RC at each.")
    if estimated:
        lines += ["", "NOTE: NO SPEF WAS GIVEN. Every slack in this report rests on placement estimates of the",
                  "wires and is an estimate, not the sign-off view."]

    # slack by class
    for mode in MODES:
        lines += ["", f"Hold slack in {mode} (worst ns / endpoints below {MARGIN} ns)", ""]
        lines.append(f"{'class':48}" + "".join(f"{full_name:>18}" for _, full_name, _ in CORNERS))
        for kind, title in CLASS_TITLES.items():
            figures = [summary(kinds[(mode, corner)].get(kind, [])) for corner, _, _ in CORNERS]
            if kind == "other" and not any(figures):
                continue
            if kind == "sram":
                title = f"{title} of {SRAMS} macros"
            lines.append(f"{title:48}" + "".join(f"{cell(figure):>18}" for figure in figures))
        if mode == "func":
            lines.append("Paths between domains carry no hold check in func, because the clocks are asynchronous.")
        else:
            lines.append("Shift runs the five clocks in phase, so the paths between domains are timed. A hold check inside")
            lines.append("one clock does not depend on the period, so the other rows differ from func only where test")
            lines.append("mode moves a path.")

    # hold cells by class
    lines += ["", "Hold cells by class", ""]
    lines.append(f"ECO stage's input: {share['routed'] or 'none, the database predates the ECO stage'}")
    lines.append(f"standard cells: {share['cell_count']} cells, {share['cell_area']:.0f} um2")
    lines.append(f"spare cells, left out of the share: {share['spare_count']} cells, {share['spare_area']:.0f} um2")
    lines.append(f"{'class':44} {'cells':>6} {'area_um2':>9} {'share':>7}")
    for kind, figures in share["classes"].items():
        lines.append(f"{figures['title']:44} {figures['cells']:6d} {figures['area']:9.0f} {figures['share']:6.2f}%")
    total = share["total"]
    lines.append(f"{'all hold cells':44} {total['cells']:6d} {total['area']:9.0f} {total['share']:6.2f}%")
    lines.append("in-domain repair by capturing clock: " +
                 ", ".join(f"{clock} {number}" for clock, number in sorted(share["domains"].items())) +
                 f", of which {share['mixed']} also launched from another domain")
    lines += share_verdict

    # design choices
    lines += ["", "Design choices that kept the count down", ""]
    fast_func = results[("func", "fast")]
    lines.append("SRAM clocks balanced against their flops. Clock arrival at each SRAM port against the median of the")
    lines.append("registers that launch into it, without derates, at fast in func:")
    lines.append(f"{'macro':52} {'port':>4} {'SRAM':>7} {'flops':>7} {'SRAM-flops':>10} {'worst hold':>10}")
    spreads = {}
    for (mode, corner), data in results.items():
        if mode != "func":
            continue
        launches = {}
        for macro, port, _, arrival in data["sram_launch"]:
            launches.setdefault((macro, port), []).append(arrival)
        for key, clock in sorted(data["sram_clock"].items()):
            slacks = [path["slack"] for path in kinds[(mode, corner)]["sram"]
                      if path["end"].startswith(key[0] + "/") and path["end_pin"][0] == key[1]]
            if key not in launches or not slacks:
                fail(f"no register launches into port {key[1]} of {key[0]} at {corner}")
            difference = clock - statistics.median(launches[key])
            spreads.setdefault(corner, []).append(difference)
            if corner == "fast":
                lines.append(f"{key[0]:52} {key[1]:>4} {clock:7.3f} {statistics.median(launches[key]):7.3f} "
                             f"{difference:10.3f} {min(slacks):10.3f}")
    for corner, _, _ in CORNERS:
        if not spreads.get(corner):
            fail(f"no SRAM clock arrival against its flops at {corner}")
    lines.append("SRAM minus flops over every port: " + ", ".join(
        f"{min(spreads[corner]):.3f} to {max(spreads[corner]):.3f} ns at {corner}" for corner, _, _ in CORNERS))
    lines.append("SRAM input pins by the repair cells ahead of them: " + ", ".join(
        f"{'3 or more' if cells == '3' else cells}: {number}" for cells, number in share["sram_pins"].items()))

    lines += ["", "Capture and launch flops at the line pads. Per receive pin the nearest register it reaches, and per",
              "transmit pin its launching register, with the distance from the pad cell (um), at fast in func:"]
    for line_name in ("rp3_rx", "cpri_rx"):
        nearest = {}
        for port, flop, distance, arrival in fast_func["receive"]:
            if port.startswith(line_name) and (port not in nearest or distance < nearest[port][1]):
                nearest[port] = (flop, distance, arrival)
        if len(nearest) != 9 or any(arrival is None for _, _, arrival in nearest.values()):
            fail(f"the {line_name} capture flops are not all found")
        far = max(nearest.items(), key=lambda item: item[1][1])
        worst = summary([path for path in kinds[("func", "fast")]["receive"] if path["start"].startswith(line_name)])
        lines.append(f"{line_name}: farthest capture flop {far[1][1]:.0f} um ({far[0]}), line clock at the capture flops "
                     f"{min(a for _, _, a in nearest.values()):.3f} to {max(a for _, _, a in nearest.values()):.3f} ns, "
                     f"worst hold {worst[0]:.3f} ns")
    for line_name in ("rp3_tx", "cpri_tx"):
        launches = [item for item in fast_func["transmit"] if item[0].startswith(line_name)]
        if len(launches) != 9:
            fail(f"the {line_name} launch flops are not all found")
        far = max(launches, key=lambda item: item[2])
        lines.append(f"{line_name}: farthest launch flop {far[2]:.0f} um ({far[0]})")

    lines += ["", "Transmit delay chains. Delay of each pin's cells (six on RP3, five on CPRI) and the output hold with and without it:"]
    lines.append(f"{'corner':18} {'chain delay':>16} {'worst hold':>11} {'without chains':>15}")
    for corner, full_name, _ in CORNERS:
        data = results[("func", corner)]
        delays = {port: delay for port, _, _, delay in data["transmit"]}
        if len(delays) != len(TRANSMIT) or any(delay is None for delay in delays.values()):
            fail(f"the transmit chain delays are not all found at {corner}")
        slacks = {path["end"]: path["slack"] for path in kinds[("func", corner)]["transmit"]}
        without = min(slacks[port] - delays[port] for port in slacks)
        lines.append(f"{full_name:18} {min(delays.values()):6.3f} to {max(delays.values()):6.3f} "
                     f"{min(slacks.values()):11.3f} {without:15.3f}")
    chain = share["classes"]["chain"]
    lines.append(f"The chains hold {chain['cells']} cells ({chain['area']:.0f} um2), placed by design rather than by repair.")

    lines += ["", "Lockups at the chain crossings, in shift:"]
    for corner, full_name, _ in CORNERS:
        scan = kinds[("shift", corner)]["scan"]
        into = summary([path for path in scan if path["end_ref"] == LOCKUP])
        out_of = summary([path for path in scan if path["start_ref"] == LOCKUP])
        if into is None or out_of is None:
            fail(f"no hold path into or out of the lockups at {corner}")
        lines.append(f"{full_name:18} {results[('shift', corner)]['lockups']} lockups, worst hold into them "
                     f"{into[0]:.3f} ns, out of them {out_of[0]:.3f} ns")
    hops = share["scan_hops"]
    lines.append("A lockup passes its data on the low phase of the launching clock, so the hop out of it holds")
    lines.append(f"about half a shift period. Repair cells on the lockup hops: {hops['lockup'][1]}.")

    lines += ["", "Scan order by clock-tree leaf:"]
    same, other = hops["same leaf"], hops["other leaf"]
    total_hops = same[0] + other[0]
    if total_hops == 0:
        fail("no scan hop found")
    lines.append(f"{same[0]} of {total_hops} hops ({100 * same[0] / total_hops:.0f}%) stay on one leaf and carry "
                 f"{same[1]} repair cells, while the other {other[0]} carry {other[1]}.")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
