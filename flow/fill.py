"""Activ, GatPoly and Metal1 to Metal5 fill in the top cell, kept off what the cells draw."""
import math
import time

import klayout.db as db

# All sizes are in nm on the 5 nm grid of the kit.
GRID = 5000
TILE = 10 * GRID
SEAL_KEEPOUT = 5000
FILL, NOFILL, NO_METAL_FILL, TRANS = 22, 23, (160, 0), (26, 0)

# Front end
# GatPoly fill never lies over Activ fill, so that no fill shape can form a gate. Each keeps 1.1 um from
# the other, as the kit asks of them against drawn shapes (GFil.d, AFil.c), and 0.8 um (GFil.c) or
# 0.42 um (AFil.b) from its own kind. Only about a fifth of the die is free of cells, and GatPoly has to
# gain 7% of the die there, so the units give GatPoly the wider column. Later passes fill what the
# earlier ones left, down to single 1 um squares.
FRONT_LAYERS = {"GatPoly": 5, "Activ": 1}
FRONT_SPACE = {("GatPoly", "GatPoly"): 800, ("Activ", "Activ"): 420, ("GatPoly", "Activ"): 1100,
               ("Activ", "GatPoly"): 1100}
# The first two passes' GatPoly width (5 um on the level) trades GatPoly against Activ: on the
# derivative's smaller die, with less room free of cells, 5 um left GatPoly at 14.91% of the die
# against the 15% of GFil.g, with Activ at 36.55% against the 35% of AFil.g.
def front_passes(gatpoly_width=5000):
    activ_start = gatpoly_width + FRONT_SPACE["GatPoly", "Activ"]
    return [  # pitch in x and y, shapes in the unit
        (10600, 10800, [("GatPoly", db.Box(0, 0, gatpoly_width, 10000)), ("Activ", db.Box(activ_start, 0, 9500, 10380))]),
        (10600, 5800, [("GatPoly", db.Box(0, 0, gatpoly_width, 5000)), ("Activ", db.Box(activ_start, 0, 9500, 5380))]),
        (5800, 5800, [("GatPoly", db.Box(0, 0, 5000, 5000))]),
        (5420, 5420, [("Activ", db.Box(0, 0, 5000, 5000))]),
        (2800, 2800, [("GatPoly", db.Box(0, 0, 2000, 2000))]),
        (2420, 2420, [("Activ", db.Box(0, 0, 2000, 2000))]),
        (1800, 1800, [("GatPoly", db.Box(0, 0, 1000, 1000))]),
        (1420, 1420, [("Activ", db.Box(0, 0, 1000, 1000))]),
    ]


FRONT_KEEPOUT = {  # (layer, datatype or None for all): distance, from AFil.c/d/e/i and GFil.d/e/f
    (1, None): 1100, (5, None): 1100, (6, 0): 1100, (14, 0): 1100, (7, 21): 1100, (28, 0): 1100,
    (31, 0): 1100, (32, 0): 1100, (26, 0): 1100, (46, 21): 1500,
}
CELL_KEEPOUT = 1100

# Metal
# Squares centred on the 5 um grid, sized per 50 um tile to bring the tiles to one target density over
# the layer. Where a tile stays under the target (the routed area, where few squares fit), the free
# space itself is cut on the same grid, and pieces at least 1 um wide become fill until the tile reaches
# the target. The kit allows 0.42 um from fill to metal (MFil.c) and between fill shapes (MFil.b); we
# keep 0.5 um and 0.6 um.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_SIZES = [1400, 2200, 3000, 3600, 4400]
METAL_KEEPOUT = 500
FILL_SPACE = 600
PIECE_WIDTH = 1000
METAL_GOAL = 0.45  # global; the kit wants 35% to 60%
TILE_TARGET = (0.30, 0.72)  # the windows want 25% to 75%
FIT = 0.85  # share of a free tile that whole grid squares reach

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


def _processor(layout, die, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE * layout.dbu, TILE * layout.dbu)
    processor.tile_origin(_start(die).x * layout.dbu, _start(die).y * layout.dbu)
    processor.tiles(*_counts(die))
    return processor


def _tile_areas(layout, top, die, layers=(), region=None, threads=4):
    """Area per tile of TILE (dbu2), of the layers under top or of a flat region."""
    processor = _processor(layout, die, threads)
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
    """Global density of each reported layer over the die."""
    table = {}
    for name, pairs in REPORTED.items():
        layers = [index for number, datatype in pairs for index in _indexes(layout, number, datatype)]
        table[name] = sum(_tile_areas(layout, top, die, layers, threads=threads).values()) / die.area()
    return table


def _fill_cell(layout, name, pitch, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), size in shapes:
        margin = (pitch - size) // 2
        cell.shapes(layout.layer(number, datatype)).insert(db.Box(margin, margin, margin + size, margin + size))
    return cell


def _place(top, region, cell, pitch, origin):
    """Fill cells on the global grid where their whole pitch box fits; returns what is left and the count.

    What is left includes the polygons that hold no cell at all, which fill_region drops unless it is
    given a region for them."""
    left, unfilled = db.Region(), db.Region()
    pitch_x, pitch_y = pitch if isinstance(pitch, tuple) else (pitch, pitch)
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, pitch_x, pitch_y), db.Vector(pitch_x, 0),
                    db.Vector(0, pitch_y), origin, left, db.Vector(0, 0), unfilled)
    return left + unfilled, sum(parent.inst().size() for parent in cell.each_parent_inst())


def _front_end(layout, top, frame, outlines, masters, origin, log, passes):
    start = time.time()
    blocked = outlines.sized(CELL_KEEPOUT)
    for (number, datatype), distance in FRONT_KEEPOUT.items():
        blocked += _shapes(layout, top, _indexes(layout, number, datatype, skip=(FILL,)), masters).sized(distance)
    for number in FRONT_LAYERS.values():
        blocked += _shapes(layout, top, _indexes(layout, number, NOFILL))
    free = frame - blocked
    placed = []
    for step, (pitch_x, pitch_y, shapes) in enumerate(passes):
        done = {other: _shapes(layout, top, _indexes(layout, number, FILL)) for other, number in FRONT_LAYERS.items()}
        region = free.dup()
        for name, _ in shapes:
            for other, shapes_done in done.items():
                region -= shapes_done.sized(FRONT_SPACE[other, name])
        cell = layout.create_cell(f"{top.name}_fill_front_{step}")
        for name, box in shapes:
            cell.shapes(layout.layer(FRONT_LAYERS[name], FILL)).insert(box)
        _, count = _place(top, region, cell, (pitch_x, pitch_y), origin)
        placed.append(f"{count} of {'+'.join(name for name, _ in shapes)} at {pitch_x / 1000:g} um")
    log(f"fill: Activ and GatPoly apart, {', '.join(placed)}, in {free.area() / 1e6:.0f} um2 free of cells, "
        f"{time.time() - start:.0f} s")


def _mesh(die):
    """The squares of the 5 um grid less the fill spacing, which cut free space into fill pieces."""
    mesh = db.Region()
    margin = FILL_SPACE // 2
    start = _start(die)
    for x in range(start.x, die.right, GRID):
        for y in range(start.y, die.top, GRID):
            mesh.insert(db.Box(x + margin, y + margin, x + GRID - margin, y + GRID - margin))
    return mesh


def _pieces(layout, die, leftover, mesh, budget, threads):
    """Pieces of leftover inside the mesh squares, at least PIECE_WIDTH wide, up to each tile's budget."""
    processor = _processor(layout, die, threads)
    processor.input("leftover", leftover)
    processor.input("mesh", mesh)
    pieces = db.Region()
    processor.output("pieces", pieces)
    half = PIECE_WIDTH // 2
    processor.queue(f"_output(pieces, (leftover & mesh & _tile).sized(-{half}).sized({half}))")
    processor.execute("fill pieces")

    # An opening can leave two pieces closer than the fill spacing where a narrow neck joined them,
    # so every piece with a width or space error is dropped.
    pieces.merge()
    errors = pieces.width_check(PIECE_WIDTH).polygons() + pieces.space_check(FILL_SPACE).polygons()
    pieces -= pieces.interacting(errors)

    # The largest pieces of each tile are taken first, since they sit in the widest gaps between wires.
    start = _start(die)
    by_tile = {}
    for polygon in pieces.each():
        centre = polygon.bbox().center()
        by_tile.setdefault(((centre.x - start.x) // TILE, (centre.y - start.y) // TILE), []).append(polygon)
    kept = db.Region()
    for key, polygons in by_tile.items():
        left = budget.get(key, 0)
        for polygon in sorted(polygons, key=lambda polygon: polygon.area(), reverse=True):
            if left <= 0:
                break
            kept.insert(polygon)
            left -= polygon.area()
    return kept


def fill(layout, top, die, classes, threads=4, log=print, gatpoly_width=5000):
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

    # cell outlines, and per layer the outline of what each core cell draws there
    # SRAMs and pads are kept clear on every metal, also where they draw nothing on it.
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
            boxes[name] = {metal: cell.bbox() if classes[name] in ("BLOCK", "PAD", "COVER") else
                           sum((cell.bbox(index) for index in _indexes(layout, number)), db.Box())
                           for metal, number in METALS.items()}
        for metal, box in boxes[name].items():
            if not box.empty():
                drawn[metal].insert(box.transformed(instance.cplx_trans))

    _front_end(layout, top, frame, outlines, masters, origin, log, front_passes(gatpoly_width))

    # metals
    tiles = dict(_tile_boxes(die))
    mesh = _mesh(die)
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

        # squares
        by_size = {size: db.Region() for size in METAL_SIZES}
        for key, box in tiles.items():
            need = target - existing_share[key]
            if need <= 0 or free_share[key] == 0:
                continue
            size = next((size for size in METAL_SIZES if coverage(size) * FIT * free_share[key] >= need), METAL_SIZES[-1])
            by_size[size].insert(box)
        counts = []
        for size, area in by_size.items():
            if area.is_empty():
                continue
            cell = _fill_cell(layout, f"{top.name}_fill_{metal}_{size}", GRID, [((number, FILL), size)])
            _, count = _place(top, region & area, cell, GRID, origin)
            counts.append(f"{count} of {size / 1000:g} um")

        # pieces in the tiles that the squares left under the target
        squares = _shapes(layout, top, _indexes(layout, number, FILL))
        square_area = _tile_areas(layout, top, die, region=squares, threads=threads)
        budget = {key: (target - existing_share[key]) * box.area() - square_area.get(key, 0)
                  for key, box in tiles.items()}
        short = db.Region([tiles[key] for key, value in budget.items() if value > 0 and free_share[key] > 0])
        pieces = _pieces(layout, die, (region - squares.sized(FILL_SPACE)) & short, mesh, budget, threads)
        if not pieces.is_empty():
            cell = layout.create_cell(f"{top.name}_fill_{metal}_pieces")
            cell.shapes(layout.layer(number, FILL)).insert(pieces)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        counts.append(f"{pieces.count()} pieces of {pieces.area() / 1e6:.0f} um2")
        log(f"fill: {metal}, tile target {100 * target:.0f}%, {', '.join(counts)}, {time.time() - start:.0f} s")
