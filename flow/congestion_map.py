# Congestion map
# Run as: openroad -python -exit flow/congestion_map.py DATABASE PICTURE.png [WIDTH]
#
# Reads the usage and capacity that the global router leaves on the database's gcell grid. Its usage holds
# the wires and also what the supply straps, macros and layer adjustments take, so a gcell with no wire
# already reads 30 to 80% on the lower layers. The picture shows each gcell's usage summed over the signal
# layers against their summed capacity, with macros in grey.

import struct
import sys
import zlib

import numpy as np
import odb

database_file, picture_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Read the database and its gcell grid
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("congestion: the database has no gcell grid; give it a globally routed database")
xs = np.array(list(grid.getGridX()) + [die.xMax()])
ys = np.array(list(grid.getGridY()) + [die.yMax()])
columns, rows = len(xs) - 1, len(ys) - 1
print(f"congestion: {database_file}, {columns} x {rows} gcells")

# Take each layer's usage against its capacity
ratio = np.zeros((rows, columns))
used_sum = np.zeros((rows, columns))
capacity_sum = np.zeros((rows, columns))
total_usage = 0.0
for name in LAYERS:
    layer = tech.findLayer(name)
    usage = np.array([[grid.getUsage(layer, c, r) for c in range(columns)] for r in range(rows)])
    capacity = np.array([[grid.getCapacity(layer, c, r) for c in range(columns)] for r in range(rows)])
    total_usage += usage.sum()
    share = np.where(capacity > 0, usage / np.maximum(capacity, 1), np.where(usage > 0, 2.0, 0.0))
    ratio = np.maximum(ratio, share)
    used_sum += usage
    capacity_sum += capacity
    print(f"congestion: {name} usage {100 * usage.sum() / max(capacity.sum(), 1):.1f}% of capacity, "
          f"{int((share > 1.0).sum())} gcells over capacity, {int((share > 0.9).sum())} above 90%")
if total_usage == 0:
    sys.exit("congestion: the gcell grid holds no usage; give it the database that the global router wrote")
print(f"congestion: highest usage {100 * ratio.max():.0f}% on one layer, {int((ratio > 1.0).sum())} gcells over capacity")
ratio = used_sum / np.maximum(capacity_sum, 1)
print(f"congestion: over M2 to M7, mean usage {100 * ratio.mean():.1f}%, highest {100 * ratio.max():.1f}%")

# Colour the gcells from blue (empty) over green and yellow to red (full and beyond)
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)
stops = np.array([[40, 60, 160], [40, 170, 90], [240, 220, 40], [220, 30, 30]], dtype=float)


def colour(value):
    position = min(max(value, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    return (stops[low] + (stops[high] - stops[low]) * (position - low)).astype(np.uint8)


for r in range(rows):
    y0 = int((ys[r] - die.yMin()) * scale)
    y1 = max(y0 + 1, int((ys[r + 1] - die.yMin()) * scale))
    for c in range(columns):
        x0 = int((xs[c] - die.xMin()) * scale)
        x1 = max(x0 + 1, int((xs[c + 1] - die.xMin()) * scale))
        image[height - y1:height - y0, x0:x1] = colour(ratio[r, c])

# Grey out the macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
        y0, y1 = height - int((box.yMax() - die.yMin()) * scale), height - int((box.yMin() - die.yMin()) * scale)
        image[y0:y1, x0:x1] = 160

# Write the PNG
data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)


with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b""))
print(f"congestion: wrote {picture_file}")
