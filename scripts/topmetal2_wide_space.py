#!/usr/bin/env python3
"""TopMetal2 space beside wide lines in a GDS, against the kit's rule TM2.bR."""
import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)


def fail(message):
    sys.exit(f"topmetal2_wide_space: {message}")


def kit_rules():
    """Rule values as the kit's deck merges them: the default file, overridden by the process file."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    klayout = Path(root, "ihp-sg13g2", "libs.tech", "klayout")
    default = klayout / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json"
    process = klayout / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    if not default.is_file():
        fail(f"no rule file at {default}")
    rules = dict(json.loads(default.read_text())["drc_rules"])
    if process.is_file():
        rules.update(json.loads(process.read_text()).get("drc_rules", {}))
    values = []
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in rules:
            fail(f"the kit's rule file gives no {key}")
        values.append(float(rules[key]))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--topcell")
    arguments = parser.parse_args()
    space, width, run = kit_rules()

    path = Path(arguments.gds)
    if not path.is_file():
        fail(f"no layout at {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if arguments.topcell:
        top = layout.cell(arguments.topcell)
        if top is None:
            fail(f"{path} holds no cell {arguments.topcell}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --topcell")
        top = tops[0]

    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    if metal.is_empty():
        fail(f"no shapes on TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    metal.merge()
    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    if wide.is_empty():
        fail(f"no TopMetal2 line wider than {width} um in {top.name}")

    # Unshielded, since a wide neighbour's own edge would otherwise hide it from the wide layer's edge
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                   round(run / dbu) + 1, None, False)
    markers = {}
    for pair in pairs.each():
        box = pair.bbox()
        markers[(box.left, box.bottom, box.right, box.top)] = pair
    print(f"topmetal2_wide_space: {top.name}, {wide.count()} TopMetal2 shapes wider than {width} um, "
          f"{len(markers)} {'space' if len(markers) == 1 else 'spaces'} under {space} um over a run above {run} um")
    for pair in list(markers.values())[:20]:
        centre = pair.bbox().center()
        print(f"  TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}): {pair.distance() * dbu:.2f} um "
              f"over {max(pair.first.length(), pair.second.length()) * dbu:.2f} um")
    if markers:
        fail(f"FAIL: {len(markers)} TM2.bR {'marker' if len(markers) == 1 else 'markers'}")
    print("topmetal2_wide_space: PASS")


main()
