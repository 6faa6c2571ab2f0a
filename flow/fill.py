"""Activ, GatPoly and Metal1 to Metal5 fill in the top cell, kept off what the cells draw."""
import math
import time

import klayout.db as db

# All sizes are in nm on the 5 nm grid of the kit.
GRID = 5000
TILE = 10 * GRID
SEAL_KEEPOUT = 5000

# Front end: one GatPoly square over one Activ square. GatPoly encloses the Activ by 0.2 um (GFil.j wants
# 0.18), and neighbours keep 0.84 um of GatPoly and 1.24 um of Activ apart (GFil.c 0.8, AFil.b 0.42). A unit
# at half the pitch then fills what the large one leaves. The full overlap is needed for GatPoly density:
# only about a fifth of the die is free of cells, and it has to carry 10% of the die in fill.
FRONT_UNITS = [(5000, 4160, 3760), (2500, 1660, 1260)]  # pitch, GatPoly, Activ
FRONT_KEEPOUT = {  # (layer, datatype or None for all): distance, from AFil.c/d/e/i and GFil.d/e/f
    (1, None): 1100, (5, None): 1100, (6, 0): 1100, (14, 0): 1100, (7, 21): 1100, (28, 0): 1100,
    (31, 0): 1100, (32, 0): 1100, (26, 0): 1100, (46, 21): 1500,
}
CELL_KEEPOUT = 1100

# Metal: squares centred on the 5 um grid, sized per 50 um tile to reach one target density over the
# layer, then smaller squares on a 2 um grid in what the routing leaves free. The kit allows 0.42 um from
# fill to metal (MFil.c), and we keep 0.5 um.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_SIZES = [1400, 2200, 3000, 3600, 4400]
METAL_KEEPOUT = 500
FINE_UNITS = [(2000, 1400)]  # pitch, square
METAL_GOAL = 0.45  # global; the kit wants 35% to 60%
TILE_TARGET = (0.30, 0.70)  # the windows want 25% to 75%
FIT = 0.85  # share of a free tile that whole grid squares reach

FILL, NOFILL, NO_METAL_FILL, TRANS = 22, 23, (160, 0), (26, 0)
REPORTED = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)],
            **{name: [(number, 0), (number, 22)] for name, number in METALS.items()},
            "TopMetal1": [(126, 0), (126, 22)], "TopMetal2": [(134, 0), (134, 22)]}


class _Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[ix, iy] = value


def _indexes(layout, number, datatype=None, skip=()):
    return [index for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if info.layer == number and (datatype is None or info.datatype == datatype) and info.datatype not in skip]


def _shapes(layout, top, layers, unselect=()):
    region = db.Region()
    for index in layers:
        shapes = top.begin_shapes_rec(index)
        if unselect:
            shapes.unselect_cells(list(unselect))
        region.insert(shapes)
    return region


def _start(die):
    """Tiles and fill share one grid, so that no fill square crosses a tile edge."""
    return db.Point(math.floor(die.left / TILE) * TILE, math.floor(die.bottom / TILE) * TILE)


def _counts(die):
    start = _start(die)
    return math.ceil((die.right - start.x) / TILE), math.ceil((die.top - start.y) / TILE)


def _tile_areas(layout, top, die, layers=(), region=None, threads=4):
    """Area per tile of TILE (dbu2), of the layers under top or of a flat region."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE * layout.dbu, TILE * layout.dbu)
    processor.tile_origin(_start(die).x * layout.dbu, _start(die).y * layout.dbu)
    processor.tiles(*_counts(die))
    names = []
    for index in layers:
        names.append(f"layer{index}")
        processor.input(names[-1], layout, top.cell_index(), index)
    if region is not None:
        names.append("region")
        processor.input("region", region)
    receiver = _Tiles()
    processor.output("area", receiver)
    processor.queue(f"_output(area, (({' + '.join(names)}) & _tile).area)")
    processor.execute("tile areas")
    return receiver.values


def _tile_boxes(die):
    count_x, count_y = _counts(die)
    for ix in range(count_x):
        for iy in range(count_y):
            left, bottom = _start(die).x + ix * TILE, _start(die).y + iy * TILE
            yield (ix, iy), db.Box(left, bottom, left + TILE, bottom + TILE) & die


def density_table(layout, top, die, threads=4):
    """Global density and the lowest and highest 800 um window (400 um step) of each reported layer."""
    span = 800_000 // TILE
    count_x, count_y = _counts(die)
    starts_x = sorted({*range(0, max(count_x - span, 0) + 1, span // 2), max(count_x - span, 0)})
    starts_y = sorted({*range(0, max(count_y - span, 0) + 1, span // 2), max(count_y - span, 0)})
    area = {key: box.area() for key, box in _tile_boxes(die)}
    table = {}
    for name, pairs in REPORTED.items():
        layers = [index for number, datatype in pairs for index in _indexes(layout, number, datatype)]
        covered = _tile_areas(layout, top, die, layers, threads=threads)
        windows = []
        for x in starts_x:
            for y in starts_y:
                keys = [(ix, iy) for ix in range(x, min(x + span, count_x)) for iy in range(y, min(y + span, count_y))]
                windows.append(sum(covered.get(key, 0) for key in keys) / sum(area[key] for key in keys))
        table[name] = (sum(covered.values()) / die.area(), min(windows), max(windows))
    return table


def _fill_cell(layout, name, pitch, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), size in shapes:
        margin = (pitch - size) // 2
        cell.shapes(layout.layer(number, datatype)).insert(db.Box(margin, margin, margin + size, margin + size))
    return cell


def _place(top, region, cell, pitch, origin):
    """Fill cells on the global grid where their whole pitch box fits; returns what is left and the count."""
    left = db.Region()
    before = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, pitch, pitch), db.Vector(pitch, 0), db.Vector(0, pitch),
                    origin, left, db.Vector(0, 0), None)
    after = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return left, after - before


def fill(layout, top, die, classes, threads=4, log=print):
    """Fill top inside the seal ring. classes gives each placed master's LEF class (CORE, BLOCK, PAD, COVER)."""
    if round(layout.dbu * 1000, 9) != 1:
        raise SystemExit(f"fill: the layout's unit is {layout.dbu} um, not 1 nm")
    origin = _start(die)
    masters = {instance.cell_index for instance in top.each_inst() if instance.cell.name in classes}

    # frame inside the seal ring
    seal = db.Region()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype == 0:
            seal.insert(layout.cell("sealring").begin_shapes_rec(index))
    seal.merge()
    frame = seal.holes() - seal.sized(SEAL_KEEPOUT)
    if frame.is_empty():
        raise SystemExit("fill: no room inside the seal ring")

    # cell outlines, and per layer the outline of what each core cell or macro draws there
    outlines = db.Region()
    drawn = {name: db.Region() for name in METALS}
    boxes = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in classes:
            continue
        outlines.insert(instance.bbox())
        if name not in boxes:
            cell = instance.cell
            boxes[name] = {metal: cell.bbox() if classes[name] in ("PAD", "COVER") else
                           sum((cell.bbox(index) for index in _indexes(layout, number)), db.Box())
                           for metal, number in METALS.items()}
        for metal, box in boxes[name].items():
            if not box.empty():
                drawn[metal].insert(box.transformed(instance.cplx_trans))

    # front end
    start = time.time()
    blocked = outlines.sized(CELL_KEEPOUT)
    for (number, datatype), distance in FRONT_KEEPOUT.items():
        blocked += _shapes(layout, top, _indexes(layout, number, datatype, skip=(FILL,)), masters).sized(distance)
    for number in (1, 5):
        blocked += _shapes(layout, top, _indexes(layout, number, NOFILL))
    region = frame - blocked
    free = region.area()
    placed = []
    for pitch, poly, active in FRONT_UNITS:
        cell = _fill_cell(layout, f"{top.name}_fill_front_{pitch}", pitch, [((5, FILL), poly), ((1, FILL), active)])
        region, count = _place(top, region, cell, pitch, origin)
        placed.append(f"{count} at {pitch / 1000:g} um")
    log(f"fill: Activ and GatPoly, {', '.join(placed)}, in {free / 1e6:.0f} um2 free of cells, {time.time() - start:.0f} s")

    # metals
    tiles = dict(_tile_boxes(die))
    trans = _shapes(layout, top, _indexes(layout, *TRANS)).sized(METAL_KEEPOUT)
    no_metal = _shapes(layout, top, _indexes(layout, *NO_METAL_FILL))
    for metal, number in METALS.items():
        start = time.time()
        wires = _shapes(layout, top, _indexes(layout, number, skip=(FILL, NOFILL)), masters)
        blocked = (wires + drawn[metal]).sized(METAL_KEEPOUT) + trans + no_metal
        blocked += _shapes(layout, top, _indexes(layout, number, NOFILL))
        region = frame - blocked
        existing = _tile_areas(layout, top, die, _indexes(layout, number, 0), threads=threads)
        free = _tile_areas(layout, top, die, region=region, threads=threads)
        existing_share = {key: existing.get(key, 0) / box.area() for key, box in tiles.items()}
        free_share = {key: free.get(key, 0) / box.area() for key, box in tiles.items()}

        def coverage(size):
            return size ** 2 / GRID ** 2

        def added(target):
            return sum(min(max(target - existing_share[key], 0), coverage(METAL_SIZES[-1]) * FIT * free_share[key])
                       * tiles[key].area() for key in tiles)

        # the tile target that brings the layer to the goal, within the window limits
        wanted = METAL_GOAL * die.area() - sum(existing.values())
        low, high = TILE_TARGET
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (middle, high) if added(middle) < wanted else (low, middle)
        target = high

        by_size = {size: db.Region() for size in METAL_SIZES}
        for key, box in tiles.items():
            need = target - existing_share[key]
            if need <= 0 or free_share[key] == 0:
                continue
            size = next((size for size in METAL_SIZES if coverage(size) * FIT * free_share[key] >= need), METAL_SIZES[-1])
            by_size[size].insert(box)
        counts = []
        rest = db.Region()
        for size, area in by_size.items():
            if area.is_empty():
                continue
            cell = _fill_cell(layout, f"{top.name}_fill_{metal}_{size}", GRID, [((number, FILL), size)])
            left, count = _place(top, region & area, cell, GRID, origin)
            rest += left
            counts.append(f"{count} of {size / 1000:g} um")
        for pitch, size in FINE_UNITS:
            if rest.is_empty():
                break
            cell = _fill_cell(layout, f"{top.name}_fill_{metal}_fine_{pitch}", pitch, [((number, FILL), size)])
            rest, count = _place(top, rest, cell, pitch, origin)
            counts.append(f"{count} of {size / 1000:g} um on a {pitch / 1000:g} um grid")
        log(f"fill: {metal}, tile target {100 * target:.0f}%, {', '.join(counts) or 'none'}, {time.time() - start:.0f} s")
