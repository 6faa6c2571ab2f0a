#!/usr/bin/env python3
"""Supply grid currents from sign-off's ir/*.current.csv against the technology LEF's DC limits (openroad -python)."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
SUFFIX = ".current.csv"
BUCKET_UM = 20.0
MAX_PROBLEMS = 20


class CheckError(Exception):
    pass


class Limit:
    """DCCURRENTDENSITY AVERAGE of one layer: mA per um of width, or mA per cut."""

    def __init__(self, layer, value=None, index_name=None, index=None, entries=None):
        self.layer = layer
        self.value = value
        self.index_name = index_name
        self.index = index
        self.entries = entries

    def at(self, size):
        if self.value is not None:
            return self.value
        if size is None:
            raise CheckError(f"{self.layer}: the limit is a table by {self.index_name}, and the size is unknown")
        # Between two table points the limit is interpolated linearly; outside the table the end value holds.
        if size <= self.index[0]:
            return self.entries[0]
        for number in range(1, len(self.index)):
            if size <= self.index[number]:
                low, high = self.index[number - 1], self.index[number]
                share = (size - low) / (high - low)
                return self.entries[number - 1] + share * (self.entries[number] - self.entries[number - 1])
        return self.entries[-1]


# Technology LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#|;|[^\s";#]+')
NAMED_BLOCKS = {"VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            for token in LEF_TOKEN.findall(line):
                if token == "#":
                    break
                tokens.append(token)
    return tokens


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: cannot read the number {text!r}") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text} is not a finite number")
    return value


def skip_block(tokens, start, name, where):
    for position in range(start, len(tokens) - 1):
        if tokens[position].upper() == "END" and tokens[position + 1] == name:
            return position + 2
    raise CheckError(f"{where}: {name} has no END")


def read_layer(tokens, start, name, path):
    """Type and DC limit of one LAYER block, and the position after its END."""
    statements, statement, position = [], [], start
    while True:
        if position >= len(tokens):
            raise CheckError(f"{path}: LAYER {name} has no END")
        token = tokens[position]
        if not statement and token.upper() == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
            position += 2
            break
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
        position += 1
    if statement:
        raise CheckError(f"{path}: LAYER {name} ends inside a statement ({' '.join(statement)})")

    where = f"{path}: LAYER {name}"
    kind, limit, table, ac_table = None, None, None, False
    for words in statements:
        if not words:
            continue
        key = words[0].upper()
        # An AC table's WIDTH and CUTAREA rows must not be read as the layer's own.
        if ac_table:
            if key in ("WIDTH", "CUTAREA"):
                continue
            if key != "TABLEENTRIES":
                raise CheckError(f"{where}: ACCURRENTDENSITY table ends without TABLEENTRIES")
            ac_table = False
            continue
        if table is not None:
            if key != "TABLEENTRIES":
                raise CheckError(f"{where}: the DCCURRENTDENSITY table has no TABLEENTRIES")
            table.entries = [number(word, where) for word in words[1:]]
            limit, table = table, None
            continue
        if key == "TYPE" and len(words) > 1:
            kind = words[1].upper()
        elif key == "DCCURRENTDENSITY":
            if limit is not None:
                raise CheckError(f"{where}: more than one DCCURRENTDENSITY")
            if len(words) == 3 and words[1].upper() == "AVERAGE":
                limit = Limit(name, value=number(words[2], where))
            elif len(words) > 3 and words[1].upper() == "AVERAGE" and words[2].upper() in ("WIDTH", "CUTAREA"):
                table = Limit(name, index_name=words[2].upper(), index=[number(word, where) for word in words[3:]])
            else:
                raise CheckError(f"{where}: cannot read '{' '.join(words)}'")
        elif key == "ACCURRENTDENSITY" and len(words) > 2 and words[2].upper() == "FREQUENCY":
            ac_table = True
    if table is not None or ac_table:
        raise CheckError(f"{where}: a current density table is not complete")

    if limit is not None and limit.value is None:
        wanted = "WIDTH" if kind == "ROUTING" else "CUTAREA"
        if limit.index_name != wanted:
            raise CheckError(f"{where}: a {kind} layer's DCCURRENTDENSITY table must be by {wanted}")
        if not limit.index or len(limit.index) != len(limit.entries):
            raise CheckError(f"{where}: the DCCURRENTDENSITY table has {len(limit.index)} sizes "
                             f"and {len(limit.entries)} entries")
        if any(high <= low for low, high in zip(limit.index, limit.index[1:])):
            raise CheckError(f"{where}: the DCCURRENTDENSITY sizes do not rise")
    if limit is not None:
        values = [limit.value] if limit.value is not None else limit.entries
        if any(value <= 0 for value in values):
            raise CheckError(f"{where}: a DCCURRENTDENSITY value is not positive")
    return kind, limit, position


def read_lef(path):
    """Layers in stack order with their types, and the DC limits by layer."""
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    tokens = lef_tokens(path)
    layers, limits, position = [], {}, 0
    while position < len(tokens):
        word = tokens[position].upper()
        if word == "LAYER" and position + 1 < len(tokens):
            name = tokens[position + 1]
            kind, limit, position = read_layer(tokens, position + 2, name, path)
            layers.append((name, kind))
            if limit is not None:
                limits[name] = limit
        elif word in NAMED_BLOCKS and position + 1 < len(tokens):
            position = skip_block(tokens, position + 2, tokens[position + 1], path)
        elif word in PLAIN_BLOCKS:
            position = skip_block(tokens, position + 1, word, path)
        elif word == "BEGINEXT":
            while position < len(tokens) and tokens[position].upper() != "ENDEXT":
                position += 1
            position += 1
        elif word == "END":
            break
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
    if not layers:
        raise CheckError(f"{path} defines no layer")
    return layers, limits


def cut_layers(layers, path):
    """The cut layer between each pair of neighbouring routing layers."""
    routing = [name for name, kind in layers if kind == "ROUTING"]
    between = {}
    for lower, upper in zip(routing, routing[1:]):
        first = layers.index((lower, "ROUTING"))
        last = layers.index((upper, "ROUTING"))
        cuts = [name for name, kind in layers[first + 1:last] if kind == "CUT"]
        if len(cuts) == 1:
            between[(lower, upper)] = cuts[0]
    if not routing:
        raise CheckError(f"{path} defines no routing layer")
    return routing, between


# Current files

class Segment:
    __slots__ = ("net", "source", "layer", "cut", "points", "amps", "width", "cuts")

    def __init__(self, net, source, layer, cut, points, amps):
        self.net = net
        self.source = source
        self.layer = layer
        self.cut = cut
        self.points = points
        self.amps = amps
        self.width = None
        self.cuts = []

    def where(self):
        (x0, y0), (x1, y1) = self.points
        return f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"


def net_of(path):
    return os.path.basename(path)[:-len(SUFFIX)]


def read_currents(path, layer_kinds, routing, between, limits, problems):
    """Segments of one current file, with each line's layer and limit checked."""
    net = net_of(path)
    segments, header, where = [], None, None
    with open(path, newline="") as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in next(csv.reader([text]))]
            source = f"{path}:{line_number}"
            if header is None:
                header = fields
                missing = [column for column in COLUMNS if column not in header]
                if missing:
                    raise CheckError(f"{source}: no column {', '.join(repr(column) for column in missing)}")
                where = [header.index(column) for column in COLUMNS]
                continue
            if len(fields) != len(header):
                problems.append(f"{source}: {len(fields)} fields where the header has {len(header)}: {text}")
                continue
            values = [fields[index] for index in where]
            try:
                x0, y0, x1, y1, amps = (float(values[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                problems.append(f"{source}: cannot read the line: {text}")
                continue
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)):
                problems.append(f"{source}: a value is not finite: {text}")
                continue

            layer0, layer1 = values[0], values[3]
            unknown = [layer for layer in (layer0, layer1) if layer not in layer_kinds]
            if unknown:
                problems.append(f"{source}: unknown layer {unknown[0]}")
                continue
            other = [layer for layer in (layer0, layer1) if layer_kinds[layer] != "ROUTING"]
            if other:
                problems.append(f"{source}: {other[0]} is a {layer_kinds[other[0]]} layer, not a routing layer")
                continue
            if layer0 == layer1:
                layer, cut = layer0, None
                checked = layer0
            else:
                lower, upper = sorted((layer0, layer1), key=routing.index)
                cut = between.get((lower, upper))
                if cut is None:
                    problems.append(f"{source}: no single cut layer joins {lower} and {upper}")
                    continue
                layer, checked = lower, cut
                # The lower node first, so that points[0] lies on the cut's bottom layer.
                if layer0 != lower:
                    x0, y0, x1, y1 = x1, y1, x0, y0
            if checked not in limits:
                problems.append(f"{source}: {checked} has no DCCURRENTDENSITY limit")
                continue
            segments.append(Segment(net, source, layer, cut, ((x0, y0), (x1, y1)), abs(amps)))
    if header is None:
        raise CheckError(f"{path} has no header")
    if not segments and not problems:
        raise CheckError(f"{path} has no segments")
    return segments


# Database geometry

class RectIndex:
    """Rectangles of one layer in square buckets, for cross-sections through a point."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, rect):
        size = self.bucket
        for column in range(rect[0] // size, rect[2] // size + 1):
            for row in range(rect[1] // size, rect[3] // size + 1):
                self.cells[(column, row)].append(rect)

    def width(self, x, y, along_y):
        """Extent of the joined shapes through (x, y), along y or along x."""
        size = self.bucket
        if along_y:
            fixed, start, low_side, high_side, cross_low, cross_high = x, y, 1, 3, 0, 2
        else:
            fixed, start, low_side, high_side, cross_low, cross_high = y, x, 0, 2, 1, 3

        def crossing(low, high):
            found = []
            for step in range(low // size, high // size + 1):
                key = (fixed // size, step) if along_y else (step, fixed // size)
                for rect in self.cells.get(key, ()):
                    if rect[cross_low] <= fixed <= rect[cross_high] and rect[low_side] <= high and rect[high_side] >= low:
                        found.append(rect)
            return found

        found = crossing(start, start)
        if not found:
            return None
        low = min(rect[low_side] for rect in found)
        high = max(rect[high_side] for rect in found)
        while True:
            found = crossing(low, high)
            wider_low = min(low, min(rect[low_side] for rect in found))
            wider_high = max(high, max(rect[high_side] for rect in found))
            if (wider_low, wider_high) == (low, high):
                return high - low
            low, high = wider_low, wider_high


def read_block(database, def_file, lef):
    import odb

    db = odb.dbDatabase.create()
    if database:
        if not os.path.isfile(database):
            raise CheckError(f"no database at {database}")
        odb.read_db(db, database)
    else:
        if not os.path.isfile(def_file):
            raise CheckError(f"no DEF at {def_file}")
        odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{database or def_file} holds no design")
    return chip.getBlock()


def file_name(name):
    return re.sub(r"[^\w.!-]", "_", name)


def net_shapes(block, net):
    """Special wires, all copper (wires and pins) and via cuts of one supply net, in database units."""
    bucket = round(BUCKET_UM * block.getDbUnitsPerMicron())
    wires = defaultdict(lambda: RectIndex(bucket))
    copper = defaultdict(lambda: RectIndex(bucket))
    vias = defaultdict(list)

    def add(layer, rect):
        wires[layer].add(rect)
        copper[layer].add(rect)

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            cuts = []
            for shape in box.getViaBoxes([]):
                layer = shape.getTechLayer()
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if layer.getType() == "CUT":
                    cuts.append(rect)
                    cut_layer = layer.getName()
                else:
                    add(layer.getName(), rect)
            if cuts:
                vias[cut_layer].append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), cuts))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                copper[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    copper[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return wires, copper, vias


def measure_widths(segments, wires, copper, dbu, problems):
    """Width of each wire segment, from the special wires under its middle, else from all of the net's copper.

    The copper is cut through the segment's middle at right angles to its longer side, as the solver
    measures it. A segment that crosses a wire instead of running along it would then take the wire's
    length, so the width is held to the copper's extent along the segment, over which such a current
    spreads.
    """
    from_pins = 0
    for segment in segments:
        (x0, y0), (x1, y1) = segment.points
        x = round((x0 + x1) / 2 * dbu)
        y = round((y0 + y1) / 2 * dbu)
        across_y = abs(x1 - x0) > abs(y1 - y0)
        shapes = wires.get(segment.layer)
        across = shapes.width(x, y, across_y) if shapes else None
        if across is None and segment.layer in copper:
            shapes = copper[segment.layer]
            across = shapes.width(x, y, across_y)
            from_pins += across is not None
        if not across:
            problems.append(f"{segment.source}: no {segment.net} shape on {segment.layer} under the segment "
                            f"{segment.where()}")
            continue
        segment.width = min(across, shapes.width(x, y, not across_y)) / dbu
    return from_pins


def count_cuts(segments, vias, reach, dbu, problems):
    """Cuts behind each via segment, as a lower bound.

    The solver merges the nodes of each metal that lie within its reach, so one segment can carry
    several vias, or part of a large one, and the file does not say which. A cut is counted for a
    segment only when that segment is the only one whose two nodes both lie within reach of it,
    and a segment that shares all of its cuts counts one.
    """
    bucket = 2 * max(reach)
    by_place = defaultdict(list)
    ends = []
    for number, segment in enumerate(segments):
        lower, upper = ((round(x * dbu), round(y * dbu)) for x, y in segment.points)
        ends.append((lower, upper))
        by_place[(lower[0] // bucket, lower[1] // bucket)].append(number)

    shared_area = {}
    for _, cuts in vias:
        for cut in cuts:
            x, y = (cut[0] + cut[2]) / 2, (cut[1] + cut[3]) / 2
            area = (cut[2] - cut[0]) * (cut[3] - cut[1]) / (dbu * dbu)
            column, row = int(x // bucket), int(y // bucket)
            near = [number for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                    for number in by_place.get((column + step_x, row + step_y), ())
                    if all(abs(x - end[0]) <= limit and abs(y - end[1]) <= limit
                           for end, limit in zip(ends[number], reach))]
            for number in near:
                shared_area.setdefault(number, area)
            if len(near) == 1:
                segments[near[0]].cuts.append(area)

    shared_only = 0
    for number, segment in enumerate(segments):
        if number not in shared_area:
            problems.append(f"{segment.source}: no {segment.cut} cut of {segment.net} lies near the via segment "
                            f"{segment.where()}")
        elif not segment.cuts:
            segment.cuts.append(shared_area[number])
            shared_only += 1
    return shared_only


# Check

def stop(problems):
    for problem in problems[:MAX_PROBLEMS]:
        print(f"  {problem}")
    if len(problems) > MAX_PROBLEMS:
        print(f"  and {len(problems) - MAX_PROBLEMS} more")
    print(f"current_density: FAIL: {len(problems)} line{'s' if len(problems) != 1 else ''} cannot be checked")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's ir folder, holding NET.current.csv for each supply net")
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="the database that sign-off analysed, for wire widths and via cuts")
    source.add_argument("--def", dest="def_file", help="a DEF in place of the database, read with --lef")
    args = parser.parse_args()

    try:
        layers, limits = read_lef(args.lef)
        routing, between = cut_layers(layers, args.lef)
        layer_kinds = dict(layers)
        paths = sorted(glob.glob(os.path.join(args.folder, "*" + SUFFIX)))
        if not paths:
            raise CheckError(f"no *{SUFFIX} in {args.folder}")

        problems, by_net = [], {}
        for path in paths:
            by_net[net_of(path)] = read_currents(path, layer_kinds, routing, between, limits, problems)
        if problems:
            stop(problems)

        block = read_block(args.odb, args.def_file, args.lef)
        dbu = block.getDbUnitsPerMicron()
        tech = block.getTech()
        nets = {file_name(net.getName()): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
        from_pins = shared_only = 0
        for name, segments in by_net.items():
            if name not in nets:
                raise CheckError(f"{name}{SUFFIX}: no supply net {name} in {args.odb or args.def_file}")
            wires, copper, vias = net_shapes(block, nets[name])
            from_pins += measure_widths([segment for segment in segments if segment.cut is None],
                                        wires, copper, dbu, problems)
            by_cut = defaultdict(list)
            for segment in segments:
                if segment.cut is not None:
                    by_cut[segment.cut].append(segment)
            for cut, cut_segments in by_cut.items():
                # The solver's node pitch on each metal is 10 um or 10 routing pitches, whichever is less.
                metals = next(pair for pair, between_cut in between.items() if between_cut == cut)
                reach = tuple(min(10 * dbu, 10 * max(tech.findLayer(metal).getPitch(), 1)) // 2 for metal in metals)
                shared_only += count_cuts(cut_segments, vias.get(cut, []), reach, dbu, problems)
        if problems:
            stop(problems)
    except (CheckError, OSError, csv.Error, UnicodeDecodeError) as error:
        print(f"current_density: FAIL: {error}")
        sys.exit(1)

    # Worst segment of each layer
    worst, over, count = {}, Counter(), Counter()
    for segments in by_net.values():
        for segment in segments:
            checked = segment.cut or segment.layer
            limit = limits[checked]
            if segment.cut is None:
                allowed = limit.at(segment.width) * segment.width
                size = f"{segment.width:.3f} um"
            else:
                allowed = sum(limit.at(area) for area in segment.cuts)
                size = f"{len(segment.cuts)} cut{'s' if len(segment.cuts) != 1 else ''}"
            use = 1e3 * segment.amps / allowed
            count[checked] += 1
            over[checked] += use > 1
            if checked not in worst or use > worst[checked][0]:
                worst[checked] = (use, segment, size, allowed)

    print(f"current density of {', '.join(by_net)} from {args.folder}")
    print(f"limits: {args.lef}; sizes: {args.odb or args.def_file}")
    print(f"{'layer':<10} {'net':<6} {'segments':>8} {'over':>5} {'worst_mA':>9} {'size':>12} {'limit_mA':>9} "
          f"{'use_%':>7}  at")
    for layer, _ in layers:
        if layer not in worst:
            continue
        use, segment, size, allowed = worst[layer]
        print(f"{layer:<10} {segment.net:<6} {count[layer]:>8} {over[layer]:>5} {1e3 * segment.amps:>9.4f} "
              f"{size:>12} {allowed:>9.4f} {100 * use:>7.1f}  {segment.where()}")
    if from_pins:
        print(f"note: {from_pins} wire segments lie on pins only, and take their width from the pin shapes")
    if shared_only:
        print(f"note: {shared_only} via segments share every cut within their reach with another segment, "
              "and count one cut")

    failed = sum(over.values())
    if failed:
        print(f"current_density: FAIL: {failed} segment{'s' if failed != 1 else ''} over the limit")
        sys.exit(1)
    print("current_density: PASS: every segment is within its limit")


if __name__ == "__main__":
    main()
