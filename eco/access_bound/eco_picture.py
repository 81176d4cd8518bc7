# Layout picture of the ECO
# Run as: openroad -python -exit eco/access_bound/eco_picture.py START.odb FINAL.odb PICTURE.png [WIDTH]

import struct
import sys
import zlib

import numpy as np
import odb

start_file, final_file, picture_file = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

MACRO = (150, 170, 200)
CELL = (205, 205, 205)
PHYSICAL = (235, 235, 235)
ADDED = (220, 0, 0)
MARK = 4

# Read the start database for its cell names
start = odb.dbDatabase.create()
odb.read_db(start, start_file)
start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}

# Read the final database
final = odb.dbDatabase.create()
odb.read_db(final, final_file)
block = final.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)


def fill(box, color, grow=0):
    x0 = int((box.xMin() - die.xMin()) * scale) - grow
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale)) + grow
    y0 = int((box.yMin() - die.yMin()) * scale) - grow
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale)) + grow
    image[max(0, height - y1):max(0, height - y0), max(0, x0):max(0, x1)] = color


# Draw the cells, the macros, then the cells that the ECO added
fill(block.getCoreArea(), (248, 248, 248))
added = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), MACRO)
    elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        fill(inst.getBBox(), PHYSICAL)
    else:
        fill(inst.getBBox(), CELL)
    if inst.getName() not in start_names and master.getType() not in ("CORE_SPACER",):
        added.append(inst)
for inst in added:
    fill(inst.getBBox(), ADDED, MARK)
print(f"picture: {len(added)} cells added, marked red, in {final_file}")

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: wrote {picture_file}, {width} x {height} pixels")
