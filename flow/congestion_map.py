# Congestion map of a global-routed database, from its route guides
# openroad -python flow/congestion_map.py 7_grt.odb OUTPUT.png REPORT.txt
import struct
import sys
import zlib

import odb

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
# The flow's layer adjustments (GRT_LAYER_ADJUSTMENTS) and the SRAMs' obstructions: Metal1 to Metal4
# are blocked over a macro, and the SRAM grid's Metal5 straps take a fifth of Metal5 there.
ADJUSTMENT = {"Metal2": 0.3, "Metal3": 0.2, "Metal4": 0.1, "Metal5": 0.1}
OVER_MACRO = {"Metal2": 0.0, "Metal3": 0.0, "Metal4": 0.0, "Metal5": 0.8}
BIN = 4
SCALE = 8

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"congestion_map: {sys.argv[1]} has no global-route grid")
xs = list(grid.getGridX()) + [block.getDieArea().xMax()]
ys = list(grid.getGridY()) + [block.getDieArea().yMax()]


def index(edges, value):
    low, high = 0, len(edges) - 2
    while low < high:
        middle = (low + high + 1) // 2
        if edges[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


columns, rows = len(xs) - 1, len(ys) - 1
demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in demand:
            continue
        box = guide.getBox()
        first_row, last_row = index(ys, box.yMin()), index(ys, box.yMax() - 1)
        first_column, last_column = index(xs, box.xMin()), index(xs, box.xMax() - 1)
        # A guide of one gcell along the layer's direction is a pin access or a via, not a wire.
        vertical = layer in ("Metal2", "Metal4")
        if (last_row == first_row) if vertical else (last_column == first_column):
            continue
        guides += 1
        for row in range(first_row, last_row + 1):
            line = demand[layer][row]
            for column in range(first_column, last_column + 1):
                line[column] += 1
if guides == 0:
    sys.exit(f"congestion_map: {sys.argv[1]} holds no route guides")

macro = [[False] * columns for _ in range(rows)]
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for row in range(index(ys, box.yMin()), index(ys, box.yMax() - 1) + 1):
        for column in range(index(xs, box.xMin()), index(xs, box.xMax() - 1) + 1):
            macro[row][column] = True

# usage of the fullest layer in each bin of BIN by BIN gcells
bin_columns, bin_rows = (columns + BIN - 1) // BIN, (rows + BIN - 1) // BIN
usage = [[0.0] * bin_columns for _ in range(bin_rows)]
layer_peaks = {layer: 0.0 for layer in PITCH}
over = 0
for row in range(bin_rows):
    for column in range(bin_columns):
        worst = 0.0
        for layer, pitch in PITCH.items():
            used = capacity = 0.0
            for r in range(row * BIN, min(rows, row * BIN + BIN)):
                for c in range(column * BIN, min(columns, column * BIN + BIN)):
                    span = (ys[r + 1] - ys[r]) if layer in ("Metal2", "Metal4") else (xs[c + 1] - xs[c])
                    tracks = span / dbu / pitch * (1 - ADJUSTMENT[layer])
                    capacity += tracks * (OVER_MACRO[layer] if macro[r][c] else 1.0)
                    used += demand[layer][r][c]
            if capacity > 0:
                share = used / capacity
                worst = max(worst, share)
                layer_peaks[layer] = max(layer_peaks[layer], share)
        usage[row][column] = worst
        over += worst > 1.0


def colour(share):
    # white below 50%, then yellow to red at 100%, dark red above
    if share < 0.5:
        return (255, 255, 255)
    if share <= 1.0:
        step = (share - 0.5) / 0.5
        return (255, int(255 * (1 - step)), 0)
    return (128, 0, 0)


width, height = bin_columns * SCALE, bin_rows * SCALE
raw = bytearray()
for y in range(height):
    raw.append(0)
    row = usage[bin_rows - 1 - y // SCALE]
    for x in range(width):
        inside = any(macro[min(rows - 1, (bin_rows - 1 - y // SCALE) * BIN + k)][min(columns - 1, (x // SCALE) * BIN + j)]
                     for k in range(BIN) for j in range(BIN))
        red, green, blue = colour(row[x // SCALE])
        if inside and row[x // SCALE] < 0.5:
            red, green, blue = (200, 220, 200)
        raw += bytes((red, green, blue))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))

lines = [f"congestion map of {sys.argv[1]}: {guides} wire guides on {columns} x {rows} gcells, bins of {BIN} x {BIN}",
         "Each bin shows the fullest layer's wire guides against its free tracks. A guide is often wider than its wire,",
         "so the shares are upper bounds and rank the bins; the router's own overflow is in 7_grt_congestion.txt.",
         "white under 50%, yellow to red up to 100%, dark red above; SRAMs in grey-green",
         f"bins over 100%: {over} of {bin_columns * bin_rows}"]
lines += [f"fullest bin on {layer}: {100 * peak:.0f}%" for layer, peak in layer_peaks.items()]
with open(sys.argv[3], "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
