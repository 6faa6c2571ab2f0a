#!/usr/bin/env python3
"""Pad map of the final DEF: every pad with its side, order along the side, bond-pad position, net and pad cell.

pad_map.py DEF --lef FILE... [--csv FILE] [--rst FILE] [--run TEXT]
"""
import argparse
import re
import sys
import textwrap
from pathlib import Path

SIDES = ("west", "south", "east", "north")
STATEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"pad_map: FAIL: {message}")


def read_lef(paths):
    """Class and size of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                name = fields[1]
                macros[name] = {"class": "", "size": None}
            elif name and fields[0] == "CLASS":
                macros[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[0] == "SIZE" and len(fields) >= 4:
                macros[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
    return macros


def statements(lines):
    """DEF statements of one section, each joined onto one line."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if text.startswith("- ") or current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        yield " ".join(current)


def read_def(path, macros):
    units = None
    die = None
    sections = {}
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section:
                if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                    section = None
                elif section in ("COMPONENTS", "PINS") or line.lstrip().startswith(("- ", "(")):
                    sections.setdefault(section, []).append(line)
                continue
            if fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = fields[0]
            elif fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    die = tuple(value / units for value in die)

    components = {}
    for text in statements(sections.get("COMPONENTS", [])):
        match = STATEMENT.match(text)
        if not match:
            fail(f"cannot read the component {text[:120]}")
        name, master, x, y, orientation = match.groups()
        components[name] = (master, float(x) / units, float(y) / units, orientation)

    ports = {}
    for text in statements(sections.get("PINS", [])):
        fields = text.split()
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        ports[fields[1]] = (net.group(1) if net else fields[1], use.group(1) if use else "SIGNAL")

    # nets of the pads and bond pads only
    wanted = {name for name, (master, *_) in components.items()
              if macros.get(master, {}).get("class", "").startswith(("PAD", "COVER"))}
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for text in statements(sections.get(section, [])):
            head = text.split("+", 1)[0]
            net = head.split()[1]
            for instance, pin in CONNECTION.findall(head):
                if instance in wanted:
                    nets[(instance, pin)] = net
    return die, components, ports, nets


def centre(component, macros):
    master, x, y, orientation = component
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--run", help="the run that made the DEF, named in the RST table's text")
    parser.add_argument("--title", default="Pad map", help="the RST document's title")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    macros = read_lef(args.lef)
    die, components, ports, nets = read_def(args.def_file, macros)

    pads = {}
    bond_pads = {}
    for name, component in components.items():
        master = component[0]
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        kind = macros[master]["class"]
        if kind.startswith("PAD") and kind not in ("PAD SPACER",):
            pads[name] = component
        elif kind.startswith("COVER"):
            bond_pads[name] = component
    if not pads:
        fail(f"{args.def_file} places no pad cells")

    # side, bond pad and net of each pad
    x0, y0, x1, y1 = die
    rows = []
    claimed = {}
    for name, component in sorted(pads.items()):
        x, y = centre(component, macros)
        gaps = {"west": x - x0, "south": y - y0, "east": x1 - x, "north": y1 - y}
        side = min(gaps, key=gaps.get)
        width, height = macros[component[0]]["size"]
        if gaps[side] > width + height:
            fail(f"{plain(name)} at ({x:.1f}, {y:.1f}) lies on no side of the die")
        nearest = None
        for bond_name, bond in bond_pads.items():
            bond_x, bond_y = centre(bond, macros)
            distance = abs(bond_x - x) + abs(bond_y - y)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, bond_name, bond_x, bond_y)
        if nearest is None or nearest[0] > width + height:
            fail(f"{plain(name)} has no bond pad beside it")
        _, bond_name, bond_x, bond_y = nearest
        if bond_name in claimed:
            fail(f"{plain(name)} and {plain(claimed[bond_name])} share the bond pad {plain(bond_name)}")
        claimed[bond_name] = name
        bond_net = nets.get((bond_name, "pad"))
        pad_net = nets.get((name, "pad"))
        if bond_net is None:
            fail(f"the bond pad {plain(bond_name)} of {plain(name)} is on no net")
        if pad_net is not None and pad_net != bond_net:
            fail(f"{plain(name)} is on {pad_net} but its bond pad on {bond_net}")
        if pad_net is None and not macros[component[0]]["class"].endswith("POWER"):
            fail(f"the signal pad {plain(name)} has no net on its pad pin")
        along = y if side in ("west", "east") else x
        rows.append(dict(pad=plain(name), side=side, along=along, x=bond_x, y=bond_y, net=plain(bond_net),
                         cell=component[0]))

    # every signal port on exactly one pad
    for port, (net, use) in sorted(ports.items()):
        if use in ("POWER", "GROUND"):
            continue
        count = sum(1 for row in rows if row["net"] == plain(net))
        if count != 1:
            fail(f"the port {plain(port)} is on {count} pads, not one")
    for row in rows:
        if row["net"] not in {plain(net) for net, _ in ports.values()}:
            fail(f"{row['pad']} is on {row['net']}, which is no port")

    order = {}
    for side in SIDES:
        for index, row in enumerate(sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"]), 1):
            order[row["pad"]] = index
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"]))
    source = args.def_file
    header = f"Generated by scripts/pad_map.py from {source}; do not edit."

    columns = ("Pad", "Side", "Order", "X (um)", "Y (um)", "Net", "Pad cell")
    table = [(row["pad"], row["side"], str(order[row["pad"]]), f"{row['x']:.1f}", f"{row['y']:.1f}", row["net"], row["cell"])
             for row in rows]
    counts = ", ".join(f"{sum(1 for row in rows if row['side'] == side)} {side}" for side in SIDES)
    print(f"pad_map: {len(rows)} pads ({counts}) on a {x1 - x0:.0f} x {y1 - y0:.0f} um die")

    if args.csv:
        lines = [f"# {header}", ",".join(columns)] + [",".join(values) for values in table]
        Path(args.csv).write_text("\n".join(lines) + "\n")
    if args.rst:
        run = args.run or source
        text = (f"The pad ring of ``bonobo_iwf`` holds {len(rows)} pads ({counts}) on a die of "
                f"{x1 - x0:,.0f} by {y1 - y0:,.0f} um. Positions are bond-pad centres in um from the lower left "
                f"corner of the die. West and east count their pads from the south end, south and north from the "
                f"west end. The figures come from the final DEF of {run}.")
        lines = [f".. {header}", "", args.title, "=" * len(args.title), "", textwrap.fill(text, 100), "",
                 ".. list-table::", "   :header-rows: 1", ""]
        for values in [columns] + table:
            lines.append(f"   * - {values[0]}")
            lines += [f"     - {value}" for value in values[1:]]
        Path(args.rst).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
