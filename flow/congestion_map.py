# Congestion map
# Run as: openroad -python -exit flow/congestion_map.py DATABASE GUIDES PICTURE.png [WIDTH]
#
# Each global route guide takes one track of its layer in every gcell that it covers. A gcell's
# capacity on a layer is its tracks in the layer's direction, less the share of the gcell under supply
# straps and macro obstructions on that layer. The picture shows, for each gcell, the highest
# usage over the signal layers.

import re
import struct
import sys
import zlib

import numpy as np
import odb

database_file, guide_file, picture_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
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


def cells(lo, hi, edges):
    first = int(np.searchsorted(edges, lo, side="right")) - 1
    last = int(np.searchsorted(edges, hi, side="left")) - 1
    return max(first, 0), min(last, len(edges) - 2)


def covered(area, layer_boxes):
    # Add each box's overlap with every gcell that it touches
    for x0, y0, x1, y1 in layer_boxes:
        c0, c1 = cells(x0, x1, xs)
        r0, r1 = cells(y0, y1, ys)
        for c in range(c0, c1 + 1):
            dx = min(x1, xs[c + 1]) - max(x0, xs[c])
            if dx <= 0:
                continue
            for r in range(r0, r1 + 1):
                dy = min(y1, ys[r + 1]) - max(y0, ys[r])
                if dy > 0:
                    area[r, c] += dx * dy


# Gather the supply straps and macro obstructions of each layer
blocked = {name: [] for name in LAYERS}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in blocked:
                blocked[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    transform = inst.getTransform()
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in blocked:
            rect = odb.Rect(obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax())
            transform.apply(rect)
            blocked[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

# Work out each layer's capacity
gcell_area = np.outer(np.diff(ys), np.diff(xs)).astype(float)
capacity = {}
for name in LAYERS:
    layer = tech.findLayer(name)
    pitch = layer.getPitch()
    span = np.diff(ys) if layer.getDirection() == "HORIZONTAL" else np.diff(xs)
    tracks = (span / pitch)[:, None] if layer.getDirection() == "HORIZONTAL" else (span / pitch)[None, :]
    area = np.zeros((rows, columns))
    covered(area, blocked[name])
    free = np.clip(1.0 - area / gcell_area, 0.0, 1.0)
    capacity[name] = np.broadcast_to(tracks, (rows, columns)) * free
    print(f"congestion: {name} {len(blocked[name])} blocking shapes, {100 * (1 - free.mean()):.1f}% of the area blocked")

# Count the guides
usage = {name: np.zeros((rows, columns)) for name in LAYERS}
pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)")
guides = 0
with open(guide_file) as handle:
    for line in handle:
        match = pattern.match(line)
        if not match:
            continue
        x0, y0, x1, y1 = (int(match.group(k)) for k in range(1, 5))
        name = match.group(5)
        if name not in usage:
            continue
        c0, c1 = cells(x0 + 1, x1 - 1, xs)
        r0, r1 = cells(y0 + 1, y1 - 1, ys)
        usage[name][r0:r1 + 1, c0:c1 + 1] += 1
        guides += 1
if guides == 0:
    sys.exit(f"congestion: no guides read from {guide_file}")
print(f"congestion: {guides} guides")

# Take the most used layer of each gcell
ratio = np.zeros((rows, columns))
for name in LAYERS:
    share = np.where(capacity[name] > 0.5, usage[name] / np.maximum(capacity[name], 0.5), 0.0)
    ratio = np.maximum(ratio, share)
    print(f"congestion: {name} mean usage {100 * share.mean():.1f}%, highest {100 * share.max():.1f}%, "
          f"{int((share > 1.0).sum())} gcells over capacity")
print(f"congestion: highest usage {100 * ratio.max():.1f}%, {int((ratio > 0.9).sum())} gcells above 90%")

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

# Outline the macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale) - 1
        y0, y1 = height - int((box.yMax() - die.yMin()) * scale), height - int((box.yMin() - die.yMin()) * scale) - 1
        image[y0:y1 + 1, [x0, x1]] = 0
        image[[y0, y1], x0:x1 + 1] = 0

# Write the PNG
data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)


with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b""))
print(f"congestion: wrote {picture_file}")
