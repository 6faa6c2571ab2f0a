#!/usr/bin/env python3
"""Lists the scan lockup latches of a netlist or database and checks them against chains.json.

python3 scripts/list_lockups.py NETLIST.v CHAINS.json
openroad -python scripts/list_lockups.py DATABASE.odb CHAINS.json
"""

import json
import re
import sys

LOCKUP = "sg13g2_dllrq_1"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d$")
TIE_HIGH = "sg13g2_tiehi"
# Repair puts plain buffers on the long hop from a lockup beside its launch flop to the capturing flop.
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def plain(name):
    return name.replace("\\", "").strip() if name else None


def read_netlist(path):
    """Cell and pin-to-net map of every kit instance in a flat Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        cells[plain(name)] = (cell, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


def read_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    cells = {}
    for inst in db.getChip().getBlock().getInsts():
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                pins[iterm.getMTerm().getName()] = plain(iterm.getNet().getName())
        cells[plain(inst.getName())] = (inst.getMaster().getName(), pins)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    design, chains_path = sys.argv[1:]
    cells = read_database(design) if design.endswith(".odb") else read_netlist(design)
    if not cells:
        sys.exit(f"list_lockups: no kit cells read from {design}")
    with open(chains_path) as stream:
        chains = json.load(stream)["chains"]

    # Lockups in the design
    drivers = {}
    for name, (cell, pins) in cells.items():
        if cell == TIE_HIGH and pins.get("L_HI"):
            drivers[pins["L_HI"]] = name
    found = {name: pins for name, (cell, pins) in cells.items() if cell == LOCKUP}
    print(f"{'lockup':24} {'D':40} {'GATE_N':40} Q")
    for name in sorted(found):
        pins = found[name]
        print(f"{name:24} {pins.get('D')!s:40} {pins.get('GATE_N')!s:40} {pins.get('Q')}")

    # Against the chains
    errors = []
    listed = {}
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        for entry in chain["lockups"]:
            listed[plain(entry["name"])] = (index, entry)
        crossings = {(plain(entry["launch"]), plain(entry["capture"])) for entry in chain["lockups"]}
        for before, after in zip(flops, flops[1:]):
            if before["domain"] != after["domain"] and (plain(before["name"]), plain(after["name"])) not in crossings:
                errors.append(f"chain {index}: {before['domain']} to {after['domain']} at {plain(after['name'])} has no lockup")
    for name in sorted(set(found) - set(listed)):
        errors.append(f"{name} is in the design but in no chain")
    for name in sorted(set(listed) - set(found)):
        errors.append(f"{name} is listed in chain {listed[name][0]} but not in the design")
    buffered = {pins_of.get("A") for cell_of, pins_of in cells.values() if BUFFER.match(cell_of)}
    for name in sorted(set(found) & set(listed)):
        index, entry = listed[name]
        pins = found[name]
        launch = cells.get(plain(entry["launch"]))
        capture = cells.get(plain(entry["capture"]))
        if launch is None or not SCAN_FLOP.match(launch[0]):
            errors.append(f"{name}: launching flop {entry['launch']} is no scan flop in the design")
            continue
        if capture is None or not SCAN_FLOP.match(capture[0]):
            errors.append(f"{name}: capturing flop {entry['capture']} is no scan flop in the design")
            continue
        if pins.get("D") is None or pins.get("D") != launch[1].get("Q"):
            errors.append(f"{name}: D is {pins.get('D')}, not the Q of {entry['launch']}")
        if pins.get("GATE_N") is None or pins.get("GATE_N") != launch[1].get("CLK"):
            errors.append(f"{name}: GATE_N is {pins.get('GATE_N')}, not the clock of {entry['launch']}")
        reached = pins.get("Q")
        for _ in range(8):
            if reached is None or reached == capture[1].get("SCD"):
                break
            buffers = [pins_of for cell_of, pins_of in cells.values()
                       if pins_of.get("A") == reached and BUFFER.match(cell_of)] if reached in buffered else []
            if len(buffers) != 1:
                break
            reached = buffers[0].get("X")
        if reached is None or reached != capture[1].get("SCD"):
            errors.append(f"{name}: Q is {pins.get('Q')}, which reaches no scan input of {entry['capture']} through buffers")
        if pins.get("RESET_B") not in drivers:
            errors.append(f"{name}: RESET_B is not tied high")

    for error in errors:
        print(f"MISMATCH {error}")
    print(f"{len(found)} lockup latches in {design}, {len(listed)} in {chains_path}, {len(errors)} mismatches")
    if errors:
        sys.exit(1)


main()
