#!/usr/bin/env python3
"""Layer density of a GDS over the kit's density windows, against the limits of the kit's deck."""
import argparse
import json
import math
import os
import sys
from pathlib import Path

import klayout.db as db

# Layers as the kit's density deck forms them: drawn and fill shapes added, slits taken away. Each has a
# global rule pair and, where the deck checks windows, a window rule pair and the rule value of the window.
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], [], ("AFil.g", "AFil.g1"), ("AFil.g2", "AFil.g3"), "AFil_g_w"),
    "GatPoly": ([(5, 0), (5, 22)], [], ("GFil.g", None), None, None),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], ("M1.j", "M1.k"), ("M1Fil.h", "M1Fil.k"), "MFil_h_w"),
    **{f"Metal{n}": ([(number, 0), (number, 22)], [(number, 24)], (f"M{n}.j", f"M{n}.k"),
                     (f"M{n}Fil.h", f"M{n}Fil.k"), "MFil_h_w")
       for n, number in ((2, 10), (3, 30), (4, 50), (5, 67))},
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], ("TM1.c", "TM1.d"), None, None),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], ("TM2.c", "TM2.d"), None, None),
}
PR_BOUNDARY, SEAL_BOUNDARY = (189, 0), (39, 4)


def fail(message):
    sys.exit(f"density_map: {message}")


def rule_value(rules, name):
    """Value of a rule such as M2.j or M3Fil.h; the kit's file keys Metal2 to Metal5 as Mn and metal fill as MFil."""
    if name is None:
        return None
    layer, rule = name.split(".")
    if layer.startswith("M") and layer.endswith("Fil"):
        layer = "MFil"
    elif layer in ("M2", "M3", "M4", "M5"):
        layer = "Mn"
    if f"{layer}_{rule}" not in rules:
        fail(f"the kit's rule file gives no {layer}_{rule} (rule {name})")
    return float(rules[f"{layer}_{rule}"])


def kit_rules():
    """Rule values as the deck merges them: the default file, overridden by the process file."""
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
    return rules


def starts(low, length, window, step):
    """Window origins along one axis: the deck's regular steps, then one more ending on the far edge."""
    count = max(1 + math.floor((length - window) / step), 1)
    origins = [low + k * step for k in range(count)]
    if length > window + (count - 1) * step:
        origins.append(low + max(length - window, 0))
    return origins


class Values(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[ix, iy] = value


def tile_areas(layout, top, chip, layer_indexes, origin, step, counts, threads):
    """Area of every layer and of the chip in each tile of a grid (dbu)."""
    # A grid of one tile leaves _tile undefined in the tiling processor, so such a grid gets a second row.
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.tile_origin(origin[0] * layout.dbu, origin[1] * layout.dbu)
    processor.tiles(counts[0], max(counts[1], 2 if counts[0] == 1 else 1))
    processor.input("chip", chip)
    for (number, datatype), index in layer_indexes.items():
        processor.input(f"layer_{number}_{datatype}", layout, top.cell_index(), index)
    receivers = {"chip": Values()}
    processor.output("out_chip", receivers["chip"])
    script = ["var inside = _tile & chip", "_output(out_chip, inside.area)"]
    for name, (added, taken, *_) in LAYERS.items():
        terms = " + ".join(f"layer_{n}_{d}" for n, d in added if (n, d) in layer_indexes)
        for n, d in taken:
            if (n, d) in layer_indexes:
                terms = f"({terms}) - layer_{n}_{d}"
        receivers[name] = Values()
        processor.output(f"out_{name}", receivers[name])
        script.append(f"_output(out_{name}, (({terms}) & inside).area)")
    processor.queue("; ".join(script))
    processor.execute("density")
    return {name: receiver.values for name, receiver in receivers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--topcell")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # layout and chip area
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
    indexes = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}

    # The deck takes the chip from prBoundary, else from the seal ring's boundary, else from the extent.
    chip = db.Region()
    source = "extent"
    for pair, name in ((PR_BOUNDARY, "prBoundary"), (SEAL_BOUNDARY, "EdgeSeal boundary")):
        if pair in indexes:
            chip = db.Region(top.begin_shapes_rec(indexes[pair]))
            if not chip.is_empty():
                source = name
                break
    if chip.is_empty():
        chip = db.Region(top.bbox())
    chip.merge()
    bbox = chip.bbox()
    if chip.area() == 0:
        fail(f"{top.name} in {path} is empty")

    # every layer present
    layer_indexes = {}
    for name, (added, taken, *_) in LAYERS.items():
        present = [pair for pair in added if pair in indexes and not top.bbox(indexes[pair]).empty()]
        if not present:
            fail(f"no shapes on {name} ({', '.join(f'{n}/{d}' for n, d in added)}) in {top.name}")
        layer_indexes.update({pair: indexes[pair] for pair in present + [pair for pair in taken if pair in indexes]})

    rules = kit_rules()
    dbu = layout.dbu

    # Every window is made of whole tiles of one step. Windows off the regular steps (the last one,
    # which ends on the far edge) take their tiles from a grid shifted by the same amount.
    grids = {}

    def grid(shift_x, shift_y, step):
        if (shift_x, shift_y, step) not in grids:
            counts = (math.ceil((bbox.width() - shift_x) / step), math.ceil((bbox.height() - shift_y) / step))
            grids[shift_x, shift_y, step] = tile_areas(layout, top, chip, layer_indexes,
                                                       (bbox.left + shift_x, bbox.bottom + shift_y), step, counts,
                                                       arguments.threads)
        return grids[shift_x, shift_y, step]

    windows = {}
    for size_key in sorted({layer[4] for layer in LAYERS.values() if layer[4]}):
        if size_key not in rules:
            fail(f"the kit's rule file gives no {size_key}")
        size = round(rules[size_key] / dbu)
        step = size // 2
        xs = starts(bbox.left, bbox.width(), size, step)
        ys = starts(bbox.bottom, bbox.height(), size, step)
        table = {}
        for x in xs:
            for y in ys:
                shift_x, shift_y = (x - bbox.left) % step, (y - bbox.bottom) % step
                tiles = grid(shift_x, shift_y, step)
                keys = [((x - bbox.left - shift_x) // step + i, (y - bbox.bottom - shift_y) // step + j)
                        for i in range(size // step) for j in range(size // step)]
                window_area = sum(tiles["chip"].get(key, 0) for key in keys)
                table[x, y] = {name: sum(tiles[name].get(key, 0) for key in keys) / window_area for name in LAYERS}
        windows[size_key] = (size, xs, ys, table)

    # global density from the regular grid
    tiles = grid(0, 0, step)
    chip_area = sum(tiles["chip"].values())
    totals = {name: sum(tiles[name].values()) / chip_area for name in LAYERS}

    # maps and verdicts
    print(f"density_map: {path}, top {top.name}, chip {bbox.width() * dbu:g} x {bbox.height() * dbu:g} um "
          f"from the {source}")
    misses = []
    summary = []
    for name, (added, taken, global_rules, window_rules, size_key) in LAYERS.items():
        low, high = (rule_value(rules, rule) for rule in global_rules)
        total = totals[name]
        verdict = []
        if low is not None and total < low:
            verdict.append(f"{global_rules[0]} {100 * total:.2f}% < {100 * low:g}%")
        if high is not None and total > high:
            verdict.append(f"{global_rules[1]} {100 * total:.2f}% > {100 * high:g}%")
        limits = " to ".join(f"{100 * value:g}%" if value is not None else "none" for value in (low, high))
        print(f"\n{name}: global {100 * total:.2f}% (limits {limits})")
        lowest = highest = None
        if size_key:
            size, xs, ys, table = windows[size_key]
            window_low, window_high = (rule_value(rules, rule) for rule in window_rules)
            print(f"  {size * dbu:g} um windows in %, lower-left corners in um, "
                  f"limits {100 * window_low:g}% to {100 * window_high:g}% ({window_rules[0]}, {window_rules[1]})")
            print("  " + " " * 8 + "".join(f"{x * dbu:>9g}" for x in xs))
            for y in reversed(ys):
                values = [table[x, y][name] for x in xs]
                marks = ["<" if value < window_low else ">" if value > window_high else " " for value in values]
                print(f"  {y * dbu:8g}" + "".join(f"{100 * value:8.2f}{mark}" for value, mark in zip(values, marks)))
            corners = sorted(table, key=lambda corner: table[corner][name])
            lowest, highest = table[corners[0]][name], table[corners[-1]][name]
            under = [corner for corner in corners if table[corner][name] < window_low]
            over = [corner for corner in corners if table[corner][name] > window_high]
            for rule, limit, found, corner in ((window_rules[0], window_low, under, corners[0]),
                                               (window_rules[1], window_high, over, corners[-1])):
                if found:
                    kind = "under" if found is under else "over"
                    verdict.append(f"{rule} {len(found)} of {len(table)} windows {kind} {100 * limit:g}%, "
                                   f"{100 * table[corner][name]:.2f}% at ({corner[0] * dbu:g}, {corner[1] * dbu:g})")
        print(f"  {'FAIL: ' + '; '.join(verdict) if verdict else 'pass'}")
        misses += [f"{name} {item}" for item in verdict]
        summary.append((name, total, lowest, highest, "FAIL" if verdict else "pass"))

    print("\nlayer        global  lowest  highest window")
    for name, total, lowest, highest, state in summary:
        window_text = f"{100 * lowest:7.2f} {100 * highest:8.2f}" if lowest is not None else f"{'-':>7} {'-':>8}"
        print(f"{name:10} {100 * total:7.2f} {window_text}   {state}")
    if misses:
        print(f"\ndensity_map: FAIL, {len(misses)} rule{'' if len(misses) == 1 else 's'} missed")
        sys.exit(1)
    print("\ndensity_map: PASS")


if __name__ == "__main__":
    main()
