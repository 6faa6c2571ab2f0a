#!/usr/bin/env python3
"""Signal routing layers of a final DEF: no routed wire or via of a signal net above the top layer.

signal_layers.py DEF [--layers Metal1,...,Metal5] [--vias Via1,...,Via4]

The pad ring's bond pads and ports are pins, not routing, and are not counted.
"""
import argparse
import re
import sys
from pathlib import Path

WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA = re.compile(r"\)\s+(\w+)\s*(?=[;(+]|NEW|$)")
KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}


def fail(message):
    sys.exit(f"signal_layers: FAIL: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--vias", default="Via1,Via2,Via3,Via4")
    args = parser.parse_args()
    layers = set(args.layers.split(","))
    cuts = tuple(args.vias.split(","))

    path = Path(args.def_file)
    if not path.is_file():
        fail(f"no DEF at {path}")
    text = path.read_text()
    found = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not found:
        fail(f"{path} has no NETS section")

    nets = 0
    routed = 0
    misses = []
    for statement in found.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        nets += 1
        name = statement.split()[1]
        wires = WIRE.findall(statement)
        if wires:
            routed += 1
        for layer in wires:
            if layer not in layers:
                misses.append(f"{name} on {layer}")
        for via in VIA.findall(statement):
            if via not in KEYWORDS and not via.startswith(cuts):
                misses.append(f"{name} through {via}")
    if nets == 0 or routed == 0:
        fail(f"{path} has no routed signal net")
    print(f"signal_layers: {routed} of {nets} signal nets routed, on {', '.join(sorted(layers))}")
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        fail(f"{len(misses)} wires or vias outside the signal layers")
    print("signal_layers: PASS")


main()
