# IR drop map
# Run as: openroad -python -exit flow/ir_map.py DATABASE IR_FOLDER SUPPLY_VOLTS PICTURE.png [WIDTH]
#
# Reads the instance voltages that sign-off's ir check writes (NET.voltage.csv) and draws the worst
# drop in each tile of 4 x 4 um, VDD on the left and VSS on the right, on one colour scale from no
# drop (blue) to the worst drop of either net (red).

import csv
import pathlib
import struct
import sys
import zlib

import numpy as np
import odb

database_file, folder = sys.argv[1], pathlib.Path(sys.argv[2])
supply, picture_file = float(sys.argv[3]), sys.argv[4]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200
TILE = 4.0

# Read the die and the macros
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x, die_y = die.dx() / micron, die.dy() / micron
columns, rows = int(np.ceil(die_x / TILE)), int(np.ceil(die_y / TILE))
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# Take the worst drop of each tile
maps = {}
for net, nominal in (("VDD", supply), ("VSS", 0.0)):
    path = folder / f"{net}.voltage.csv"
    if not path.exists():
        sys.exit(f"ir map: {path} is missing")
    drop = np.zeros((rows, columns))
    count = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"]) - die.xMin() / micron
            y = float(row["Y location"]) - die.yMin() / micron
            value = abs(float(row["Voltage"]) - nominal)
            c = min(max(int(x / TILE), 0), columns - 1)
            r = min(max(int(y / TILE), 0), rows - 1)
            drop[r, c] = max(drop[r, c], value)
            count += 1
    if count == 0:
        sys.exit(f"ir map: no voltages in {path}")
    maps[net] = drop
    print(f"ir map: {net} {count} pins, worst drop {drop.max() * 1e3:.2f} mV ({100 * drop.max() / supply:.2f}% of {supply} V)")
worst = max(drop.max() for drop in maps.values())

# Draw both nets side by side
gap = 20
panel = (width - gap) // 2
scale = panel / die_x
height = int(round(die_y * scale))
image = np.full((height, 2 * panel + gap, 3), 255, dtype=np.uint8)
stops = np.array([[40, 60, 160], [40, 170, 90], [240, 220, 40], [220, 30, 30]], dtype=float)


def colour(value):
    position = min(max(value, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    return (stops[low] + (stops[high] - stops[low]) * (position - low)).astype(np.uint8)


for index, net in enumerate(("VDD", "VSS")):
    left = index * (panel + gap)
    for r in range(rows):
        y0 = int(r * TILE * scale)
        y1 = min(height, max(y0 + 1, int((r + 1) * TILE * scale)))
        for c in range(columns):
            x0 = left + int(c * TILE * scale)
            x1 = min(left + panel, max(x0 + 1, left + int((c + 1) * TILE * scale)))
            image[height - y1:height - y0, x0:x1] = colour(maps[net][r, c] / worst if worst > 0 else 0.0)
    for box in macros:
        x0 = left + int((box.xMin() - die.xMin()) / micron * scale)
        x1 = left + int((box.xMax() - die.xMin()) / micron * scale) - 1
        y0 = height - int((box.yMax() - die.yMin()) / micron * scale)
        y1 = height - int((box.yMin() - die.yMin()) / micron * scale) - 1
        image[y0:y1 + 1, [x0, x1]] = 0
        image[[y0, y1], x0:x1 + 1] = 0

# Write the PNG
data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)


with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b""))
print(f"ir map: colour scale 0 to {worst * 1e3:.2f} mV; wrote {picture_file}")
