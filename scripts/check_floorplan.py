"""Hold the floorplan, the placed design and the flow settings to the floorplan and scan targets.

openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb SETTINGS.mk... --outline release|small
                                          [--spare-distance UM | --before-spares]

The settings files are read in order, a later one overriding an earlier one, as make reads them.
"""
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# Each configuration's outline, from the specification's floorplan sections. The die is fixed, so
# synthesis and scan changes move the starting utilization a little (the band). HALO is the keep-out
# on the SRAMs' pin edges and column ends, SIDE_HALO on their pinless short sides.
OUTLINES = {
    "release": {"die_side": 2409.0, "utilization": 53.0, "band": 2.0, "halo": 40.0, "side_halo": 40.0},
    "small": {"die_side": 2285.0, "utilization": 60.1, "band": 2.0, "halo": 40.0, "side_halo": 20.0},
}
SHARED_CHANNEL = 120.0
SINGLE_CHANNEL = 60.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["TopMetal1", "TopMetal2"]

# pad sides of the specification
SIDES = {
    "west": ["core_clk", "rp3_rx_clk", "rp3_rx_data[*]", "rp3_rx_k", "test_mode", "scan_en"],
    "south": ["rp3_tx_clk", "rp3_tx_fwd_clk", "rp3_tx_data[*]", "rp3_tx_k"],
    "north": ["cpri_tx_clk", "cpri_tx_fwd_clk", "cpri_tx_data[*]", "cpri_tx_k"],
    "east": ["cpri_rx_clk", "cpri_rx_data[*]", "cpri_rx_k", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "rst_n", "irq"],
}
SUPPLIES = {"west": {"VDD", "VSS", "IOVDD", "IOVSS"}, "south": {"VDD", "VSS", "IOVDD", "IOVSS"},
            "north": {"VDD", "VSS", "IOVDD", "IOVSS"}, "east": {"VDD", "VSS"}}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
LINE_CLOCKS = {"rp3_rx_clk": "rp3_rx_", "rp3_tx_clk": "rp3_tx_", "cpri_rx_clk": "cpri_rx_", "cpri_tx_clk": "cpri_tx_"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\d+|tielo\d+|tiehi\d+)$")
SPARE_HIGH_PINS = ("RESET_B", "SET_B")
SAMPLE_PITCH = 10.0
# the kit's default fanout limit
TIE_FANOUT = 8

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings_of(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return {match.group(1): match.group(2).strip()
            for match in re.finditer(r"^(\w+)\s*\??=\s*(.*)$", text, re.M)}


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return database.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().isBlock() or inst.getMaster().isCore())
    return 100.0 * used / (core.dx() * core.dy())


def pin_edge(inst):
    """'top' or 'bottom': the edge that holds the macro's signal pins."""
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        edges.add("bottom" if pin.yMin() - box.yMin() < box.yMax() - pin.yMax() else "top")
    return edges.pop() if len(edges) == 1 else "mixed"


def clean(name):
    return name.replace("\\", "")


def spare_inputs(master):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() in ("SIGNAL", "CLOCK") and mterm.getIoType() == "INPUT"]


def spare_used(inst, group):
    """A spare drives a load, or a tie cell drives a pin outside its own group."""
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
        if inst.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
            return any(not load.getInst().getName().startswith(group + "_") for load in loads)
        return bool(loads) or bool(iterm.getNet().getBTerms())
    return False


def check_spares(block, settings, distance):
    """Spare groups: one on each tile of the planned grid, as planned, tied, open and within reach of every row."""
    cells = settings["SPARE_CELLS"].split()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    columns = rows = int(settings["SPARE_GRID"])
    masters = [block.getDb().findMaster(name) for name in cells]
    if not check(None not in masters, f"SPARE_CELLS names a cell that the kit lacks: {cells}"):
        return
    high = sum(1 for master in masters for mterm in spare_inputs(master) if mterm.getName() in SPARE_HIGH_PINS)
    low = sum(len(spare_inputs(master)) for master in masters) - high
    ties = Counter({"sg13g2_tielo": math.ceil(low / TIE_FANOUT), "sg13g2_tiehi": math.ceil(high / TIE_FANOUT)})

    # groups by name
    groups = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst.getName())
        if check(match is not None, f"{inst.getName()} is named like a spare but fits no group"):
            groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = inst
    check(set(groups) == {(column, row) for column in range(columns) for row in range(rows)},
          f"{len(groups)} spare groups, planned {columns} by {rows}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    centres = []
    used_cells = []
    for (column, row), members in sorted(groups.items()):
        group = f"spare_{column}_{row}"
        logic = [members[label] for label in sorted((label for label in members if label.isdigit()), key=int)]
        held = [inst.getMaster().getName() for inst in logic]
        check(held == cells, f"{group} holds {held}, not SPARE_CELLS")
        found = Counter(inst.getMaster().getName() for label, inst in members.items() if not label.isdigit())
        check(found == ties, f"{group} has tie cells {dict(found)}, planned {dict(ties)}")
        # A spare that a metal fix has put to use is logic from then on, and only its place is held.
        used = {inst.getName() for inst in members.values() if spare_used(inst, group)}
        used_cells += sorted(used)
        for label, inst in members.items():
            check(inst.isPlaced(), f"{inst.getName()} is not placed")
            if inst.getName() in used:
                continue
            # a fix that frees a tie's inputs clears its mark
            check(inst.isDoNotTouch() or (used and not label.isdigit()), f"{inst.getName()} is not dont_touch")
            box = inst.getBBox()
            for macro in macros:
                halo = macro.getHalo()
                around = macro.getBBox()
                check(box.xMax() <= around.xMin() - halo.xMin() or box.xMin() >= around.xMax() + halo.xMax()
                      or box.yMax() <= around.yMin() - halo.yMin() or box.yMin() >= around.yMax() + halo.yMax(),
                      f"{inst.getName()} is in the halo of {clean(macro.getName())}")
        # inputs on the group's own tie cells, outputs open
        for inst in logic:
            if inst.getName() in used:
                continue
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                net = iterm.getNet()
                if mterm.getIoType() == "OUTPUT":
                    check(net is None or len(net.getITerms()) == 1 and not net.getBTerms(),
                          f"{inst.getName()}/{mterm.getName()} drives a load")
                    continue
                level = "sg13g2_tiehi" if mterm.getName() in SPARE_HIGH_PINS else "sg13g2_tielo"
                driver = net.getFirstOutput() if net is not None else None
                check(driver is not None and driver.getInst().getMaster().getName() == level
                      and driver.getInst().getName().startswith(group + "_tie"),
                      f"{inst.getName()}/{mterm.getName()} is not tied by a {level} of {group}")
        for label, inst in members.items():
            if label.isdigit() or inst.getName() in used:
                continue
            net = inst.findITerm("L_LO" if label.startswith("tielo") else "L_HI").getNet()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net is not None else []
            # a tie whose every input a fix freed is left open
            if not loads and used:
                continue
            check(0 < len(loads) <= TIE_FANOUT and not net.getBTerms() and (net.isDoNotTouch() or used)
                  and all(iterm.getInst().getName().startswith(group + "_") for iterm in loads),
                  f"{inst.getName()} does not drive 1 to {TIE_FANOUT} pins of its own group alone, on a dont_touch net")
        boxes = [inst.getBBox() for inst in members.values()]
        centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                        (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu))
    if not centres:
        return

    # reach: every point on the rows, sampled on a grid, within the distance of a group (Manhattan)
    levels = {}
    for row in block.getRows():
        box = row.getBBox()
        levels.setdefault((box.yMin(), box.yMax()), []).append((box.xMin() / dbu, box.xMax() / dbu))
    bands = sorted((low / dbu, high / dbu, spans) for (low, high), spans in levels.items())
    xs = [core.xMin() / dbu + SAMPLE_PITCH * step for step in range(int(core.dx() / dbu // SAMPLE_PITCH) + 1)] + [core.xMax() / dbu]
    ys = [core.yMin() / dbu + SAMPLE_PITCH * step for step in range(int(core.dy() / dbu // SAMPLE_PITCH) + 1)] + [core.yMax() / dbu]
    worst = (0.0, None)
    samples = 0
    for y in ys:
        spans = [span for low, high, found in bands if low <= y <= high for span in found]
        for x in xs:
            if not any(start <= x <= end for start, end in spans):
                continue
            samples += 1
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if nearest > worst[0]:
                worst = (nearest, (x, y))
    check(samples > 0, "no sample point lies on a row")
    count = sum(len(members) for members in groups.values())
    if used_cells:
        print(f"spares: {len(used_cells)} cells used by a fix, counted as logic: {', '.join(used_cells)}")
    print(f"spares: {len(groups)} groups on a {columns} by {rows} grid, {count} cells; {samples} points on the rows, "
          f"the farthest {worst[0]:.0f} um from a group (Manhattan) at {worst[1]}, limit {distance:g} um")
    check(worst[0] <= distance,
          f"the rows at {worst[1]} are {worst[0]:.0f} um from the nearest spare group, farther than {distance:g} um")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("floorplan")
    parser.add_argument("placed")
    parser.add_argument("settings", nargs="+")
    parser.add_argument("--outline", required=True, choices=sorted(OUTLINES))
    reach = parser.add_mutually_exclusive_group()
    reach.add_argument("--spare-distance", type=float, help="reach of the spare groups in um (default: SPARE_DISTANCE)")
    reach.add_argument("--before-spares", action="store_true", help="the database predates the spare groups and must hold none")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, *args.settings):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    floorplan = load(args.floorplan)
    block = load(args.placed)
    settings = {}
    for path in args.settings:
        settings.update(settings_of(path))
    outline = OUTLINES[args.outline]
    DIE_SIDE, HALO, SIDE_HALO = outline["die_side"], outline["halo"], outline["side_halo"]
    TARGET_UTILIZATION, UTILIZATION_BAND = outline["utilization"], outline["band"]
    print(f"outline {args.outline}: die {DIE_SIDE:g} um, utilization {TARGET_UTILIZATION:g} +- {UTILIZATION_BAND:g}% "
          f"at the floorplan, halos {HALO:g} um on pin edges and {SIDE_HALO:g} um on the short sides")

    # settings
    for name in ("DIE_SIDE", "MACRO_HALO", "MACRO_SIDE_HALO", "CHANNEL_SHARED", "CHANNEL_SINGLE", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                 "SPARE_GRID", "SPARE_DISTANCE", "SPARE_CELLS"):
        if name not in settings:
            sys.exit(f"check_floorplan: FAIL flow.mk lacks {name}")
    check(float(settings["DIE_SIDE"]) == DIE_SIDE, f"DIE_SIDE is {settings['DIE_SIDE']}, not {DIE_SIDE}")
    check(float(settings["MACRO_HALO"]) >= HALO, f"MACRO_HALO {settings['MACRO_HALO']} is under {HALO}")
    check(float(settings["MACRO_SIDE_HALO"]) >= SIDE_HALO, f"MACRO_SIDE_HALO {settings['MACRO_SIDE_HALO']} is under {SIDE_HALO}")
    check(float(settings["CHANNEL_SHARED"]) >= SHARED_CHANNEL, f"CHANNEL_SHARED {settings['CHANNEL_SHARED']} is under {SHARED_CHANNEL}")
    check(float(settings["CHANNEL_SINGLE"]) >= SINGLE_CHANNEL, f"CHANNEL_SINGLE {settings['CHANNEL_SINGLE']} is under {SINGLE_CHANNEL}")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings[name] in SIGNAL_LAYERS, f"{name} {settings[name]} is not a signal layer")

    # utilization at the floorplan
    start = utilization(floorplan)
    check(abs(start - TARGET_UTILIZATION) <= UTILIZATION_BAND, f"utilization {start:.1f}% at the floorplan, outside {TARGET_UTILIZATION} +- {UTILIZATION_BAND}%")
    die = block.getDieArea()
    core = block.getCoreArea()
    check(die.dx() == die.dy(), f"die is {um(die.dx(), block)} by {um(die.dy(), block)} um, not square")
    check(um(die.dx(), block) == DIE_SIDE, f"die side {um(die.dx(), block):.2f} um, not {DIE_SIDE}")
    print(f"die {um(die.dx(), block):.2f} um, core {um(core.dx(), block):.2f} x {um(core.dy(), block):.2f} um, "
          f"utilization {start:.1f}% at the floorplan against {TARGET_UTILIZATION} +- {UTILIZATION_BAND}%, "
          f"{utilization(block):.1f}% now")

    # macros: orientation, halos and channels
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 10, f"{len(macros)} macros, expected 10")
    centre = (core.xMin() + core.xMax()) / 2
    edges = {}
    for inst in macros:
        name = clean(inst.getName())
        edges[name] = pin_edge(inst)
        check(edges[name] != "mixed", f"{name}: pins on more than one edge")
        halo = inst.getHalo()
        check(halo is not None and min(um(v, block) for v in (halo.yMin(), halo.yMax())) >= HALO,
              f"{name}: halo under {HALO} um on the long edges")
        check(halo is not None and min(um(v, block) for v in (halo.xMin(), halo.xMax())) >= SIDE_HALO,
              f"{name}: halo under {SIDE_HALO} um on the short sides")
        downlink = "u_dl_" in name
        check((inst.getBBox().xMax() <= centre) if downlink else (inst.getBBox().xMin() >= centre),
              f"{name}: on the wrong side of the core centre")
    for direction, end, edge in (("dl", max, "top"), ("ul", min, "bottom")):
        column = [inst for inst in macros if f"u_{direction}_" in clean(inst.getName())]
        if not check(column, f"no {direction} SRAMs"):
            continue
        last = end(column, key=lambda inst: inst.getBBox().yMin())
        check(f"u_{direction}_cwbuf" in clean(last.getName()), f"the {direction} column does not end in u_{direction}_cwbuf")
        check(edges[clean(last.getName())] == edge, f"u_{direction}_cwbuf pins face {edges[clean(last.getName())]}, not outward")

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            check(min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()) or min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()),
                  f"{clean(first.getName())} overlaps {clean(second.getName())}")
    for lower in macros:
        for upper in macros:
            a, b = lower.getBBox(), upper.getBBox()
            if lower is upper or b.yMin() < a.yMax() or min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()):
                continue
            between = [inst for inst in macros if inst.getBBox().yMin() >= a.yMax() and inst.getBBox().yMax() <= b.yMin()
                       and min(inst.getBBox().xMax(), a.xMax()) > max(inst.getBBox().xMin(), a.xMin())]
            if between:
                continue
            gap = um(b.yMin() - a.yMax(), block)
            facing = int(edges[clean(lower.getName())] == "top") + int(edges[clean(upper.getName())] == "bottom")
            need = {0: 0.0, 1: SINGLE_CHANNEL, 2: SHARED_CHANNEL}[facing]
            check(gap >= need, f"channel of {gap:.2f} um between {clean(lower.getName())} and {clean(upper.getName())}, "
                               f"{facing} pin edges need {need}")
    for left in macros:
        for right in macros:
            a, b = left.getBBox(), right.getBBox()
            if left is right or b.xMin() < a.xMax() or min(a.yMax(), b.yMax()) <= max(a.yMin(), b.yMin()):
                continue
            gap = b.xMin() - a.xMax()
            if um(gap, block) < float(settings.get("NARROW_CHANNEL", 0)):
                covered = any(blockage.isSoft() and blockage.getBBox().xMin() <= a.xMax() and blockage.getBBox().xMax() >= b.xMin()
                              for blockage in block.getBlockages())
                check(covered, f"narrow channel of {um(gap, block):.2f} um between {clean(left.getName())} and {clean(right.getName())} has no soft blockage")

    # The keep-out lies in the rows: none may reach into a halo, so no legal cell can either.
    halo_dbu = int(HALO * block.getDbUnitsPerMicron())
    side_dbu = int(SIDE_HALO * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        for row in block.getRows():
            other = row.getBBox()
            if (other.xMax() > box.xMin() - side_dbu and other.xMin() < box.xMax() + side_dbu
                    and other.yMax() > box.yMin() - halo_dbu and other.yMin() < box.yMax() + halo_dbu):
                check(False, f"row {row.getName()} reaches into the halo of {clean(inst.getName())}")

    # pads
    pads = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() in ("PAD_SPACER",) or "Corner" in master.getName() or "Filler" in master.getName():
            continue
        if not check(inst.isPlaced(), f"pad {inst.getName()} is not placed"):
            continue
        box = inst.getBBox()
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(distances, key=distances.get)
        if master.getName() in SUPPLY_MASTERS:
            label = SUPPLY_MASTERS[master.getName()]
        else:
            ports = [bterm.getName() for iterm in inst.getITerms() if iterm.getNet() is not None
                     for bterm in iterm.getNet().getBTerms() if iterm.getMTerm().getName() == "pad"]
            if not check(len(ports) == 1, f"pad {inst.getName()} serves {ports}"):
                continue
            label = ports[0]
        along = box.yMin() if side in ("west", "east") else box.xMin()
        pads.setdefault(side, []).append((along, label, box))
    for side, expected in SIDES.items():
        placed = sorted(pads.get(side, []), key=lambda pad: pad[0])
        labels = [label for _, label, _ in placed]
        for label in labels:
            if label in SUPPLY_MASTERS.values():
                continue
            check(any(re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), label) for pattern in expected),
                  f"{label} is on the {side} side")
        supplies = {label for label in labels if label in SUPPLY_MASTERS.values()}
        check(supplies == SUPPLIES[side], f"{side} supply pads {sorted(supplies)}, expected {sorted(SUPPLIES[side])}")
        for (_, first, first_box), (_, second, second_box) in zip(placed, placed[1:]):
            gap = (second_box.yMin() - first_box.yMax()) if side in ("west", "east") else (second_box.xMin() - first_box.xMax())
            check(gap >= 0, f"pads {first} and {second} overlap")
            if first in SUPPLY_MASTERS.values() and second in SUPPLY_MASTERS.values():
                check(gap > 0, f"supply pads {first} and {second} abut")
        for clock, prefix in LINE_CLOCKS.items():
            if clock not in labels:
                continue
            data = [label for label in labels if label.startswith(prefix) and ("data" in label or label.endswith("_k"))]
            position = labels.index(clock)
            below = sum(1 for label in data if labels.index(label) < position)
            check(abs(below - (len(data) - below)) <= 1, f"{clock} has {below} data pads on one side and {len(data) - below} on the other")
            if "tx" in clock:
                forwarded = clock.replace("_clk", "_fwd_clk")
                check(forwarded in labels and abs(labels.index(forwarded) - position) == 1, f"{forwarded} is not beside {clock}")
    west = sorted(pads.get("west", []), key=lambda pad: pad[0])
    check(west and west[0][1] == "core_clk", "core_clk is not in the west slot next to the southwest corner")
    corners = [inst.getBBox() for inst in block.getInsts() if "Corner" in inst.getMaster().getName()]
    if west and corners:
        southwest = min(corners, key=lambda box: box.xMin() + box.yMin())
        check(west[0][2].yMin() - southwest.yMax() < int(80 * block.getDbUnitsPerMicron()),
              "a pad slot is free between core_clk and the southwest corner")

    # routing layers and supply straps
    technology = block.getDb().getTech()
    top_signal = technology.findLayer("Metal5").getRoutingLevel()
    check(0 < block.getMaxRoutingLayer() <= top_signal, "the routing layers reach above Metal5")
    for name in SIGNAL_LAYERS:
        grid = block.findTrackGrid(technology.findLayer(name))
        if not check(grid is not None, f"no tracks on {name}"):
            continue
        check(abs(um(grid.getGridPatternX(0)[2], block) - 0.48) < 1e-6 and abs(um(grid.getGridPatternY(0)[2], block) - 0.42) < 1e-6,
              f"tracks on {name} are not 0.48 by 0.42 um")
    sram_boxes = [inst.getBBox() for inst in macros]
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                    if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                  odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                        check(decoder.getLayer().getRoutingLevel() <= top_signal, f"signal {net.getName()} above Metal5")
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                # DRCFILL shapes are the landing patches of stacked vias.
                if shape.isVia() or shape.getWireShapeType() == "DRCFILL":
                    continue
                layer = shape.getTechLayer().getName()
                supply_layers.add(layer)
                if layer == "Metal5":
                    check(any(shape.xMin() >= box.xMin() - halo_dbu and shape.xMax() <= box.xMax() + halo_dbu
                              and shape.yMin() >= box.yMin() - halo_dbu and shape.yMax() <= box.yMax() + halo_dbu
                              for box in sram_boxes), f"{net.getName()} strap on Metal5 off the SRAMs")
                else:
                    check(layer in SUPPLY_LAYERS or layer == "Metal1", f"{net.getName()} strap on {layer}")
    check(set(SUPPLY_LAYERS) <= supply_layers, f"supply straps only on {sorted(supply_layers)}")

    # scan chains, traced forward from each scan-in pad through scan inputs and lockup latches
    def scan_element(inst):
        return inst.getMaster().getName().startswith(("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_dllrq_"))

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_"))]
    check(flops, "no scan flops")
    chain_loads = {}
    for inst in block.getInsts():
        if scan_element(inst):
            pin = inst.findITerm("D" if inst.getMaster().getName().startswith("sg13g2_dllrq_") else "SCD")
            if pin.getNet() is not None:
                chain_loads.setdefault(pin.getNet().getId(), []).append(inst)

    def pad_of(port, pin):
        bterm = block.findBTerm(port)
        if bterm is None:
            return None
        for iterm in bterm.getNet().getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                return iterm.getInst().findITerm(pin)
        return None

    def reaches(nets, target, depth=12):
        seen = set()
        for _ in range(depth):
            following = []
            for net in nets:
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if iterm.getId() == target.getId():
                        return True
                    if inst.getId() in seen or scan_element(inst) or inst.getMaster().isPad():
                        continue
                    seen.add(inst.getId())
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
            nets = following
        return False

    # Repair may put buffers or delay cells between two elements of a chain.
    def next_elements(net):
        found = []
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                found += chain_loads.get(current.getId(), [])
                for iterm in current.getITerms():
                    master = iterm.getInst().getMaster().getName()
                    if iterm.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", master):
                        following += [out.getNet() for out in iterm.getInst().getITerms()
                                      if out.isOutputSignal() and out.getNet() is not None]
            nets = following
        return found

    chained = set()
    lockups = 0
    for index in range(CHAINS):
        check(block.findInst(f"u_scan_out_tie_{index}") is None, f"u_scan_out_tie_{index} is still in place")
        side = "rp3" if index < 4 else "cpri"
        scan_in = pad_of(f"{side}_rx_data[{index % 4}]", "p2c")
        scan_out = pad_of(f"{side}_tx_data[{index % 4}]", "c2p")
        if not check(scan_in is not None and scan_out is not None, f"chain {index}: no scan pads"):
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        while net is not None:
            following = next_elements(net)
            if not following:
                break
            if not check(len(following) == 1, f"chain {index}: {net.getName()} feeds {len(following)} scan inputs"):
                break
            element = following[0]
            if not check(element.getName() not in chained, f"chain {index}: {element.getName()} is on two chains"):
                break
            chained.add(element.getName())
            if element.getMaster().getName().startswith("sg13g2_dllrq_"):
                lockups += 1
                net = element.findITerm("Q").getNet()
            else:
                length += 1
                outputs = [iterm.getNet() for iterm in element.getITerms()
                           if iterm.isOutputSignal() and iterm.getNet() is not None and next_elements(iterm.getNet())]
                net = outputs[0] if outputs else None
            last = element
        if not check(length > 0, f"chain {index}: nothing is stitched to its scan-in pad"):
            continue
        outputs = [iterm.getNet() for iterm in last.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        check(reaches(outputs, scan_out), f"chain {index}: its last flop {last.getName()} does not reach its scan-out pad")
        print(f"chain {index}: {length} flops")
    stitched = sum(1 for flop in flops if flop.getName() in chained)
    check(stitched == len(flops), f"{len(flops) - stitched} scan flops on no chain")
    check(lockups >= CHAINS, f"{lockups} lockup latches, but each chain crosses clock domains")
    print(f"{len(flops)} scan flops, {lockups} lockup latches")

    # spare groups
    if args.before_spares:
        spares = sum(1 for inst in block.getInsts() if inst.getName().startswith("spare_"))
        check(spares == 0, f"{spares} spare cells in a database said to predate them")
        print("spares: none expected, the database predates them")
    else:
        distance = args.spare_distance if args.spare_distance is not None else float(settings["SPARE_DISTANCE"])
        check_spares(block, settings, distance)

    for message in dict.fromkeys(failures):
        repeats = failures.count(message)
        print(f"check_floorplan: FAIL {message}" + (f" ({repeats} times)" if repeats > 1 else ""))
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: all targets met")


main()
