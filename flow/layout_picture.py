# Layout picture
# Run as: openroad -python -exit flow/layout_picture.py DATABASE PICTURE.png [WIDTH]

import struct
import sys
import zlib

import numpy as np
import odb

database_file, picture_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Colour flip-flops by the unit that they belong to
# Flat synthesis keeps unit names only on registers, so other cells are grey.
UNIT_COLORS = [
    ("u_transform_engine", (70, 110, 220)),
    ("u_canceller", (50, 170, 80)),
    ("u_boundary_tracker", (230, 140, 30)),
    ("u_control_port", (160, 70, 190)),
]
MACRO_COLORS = {"history": (120, 60, 20), "working": (20, 60, 120), "coefficient": (20, 110, 60)}
OTHER = (150, 150, 150)
PHYSICAL = (225, 225, 225)

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)
print(f"picture: {database_file}, die {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {width} x {height} pixels")


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = color


# Draw core outline, cells, then macros on top
core = block.getCoreArea()
fill(core, (245, 245, 245))
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = inst.getName()
    color = OTHER
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        color = PHYSICAL
    else:
        for prefix, unit_color in UNIT_COLORS:
            if name.startswith(prefix):
                color = unit_color
                break
    counts[color] = counts.get(color, 0) + 1
    fill(inst.getBBox(), color)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        kind = next((k for k in MACRO_COLORS if k in inst.getName()), None)
        fill(inst.getBBox(), MACRO_COLORS.get(kind, (0, 0, 0)))

# Mark the pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = odb.Rect(shape.xMin() - 600, shape.yMin() - 600, shape.xMax() + 600, shape.yMax() + 600)
            fill(box, (200, 0, 0))

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) + \
      chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
with open(picture_file, "wb") as handle:
    handle.write(png)
legend = ", ".join(f"{prefix} {counts.get(color, 0)}" for prefix, color in UNIT_COLORS)
print(f"picture: cells by unit: {legend}, other {counts.get(OTHER, 0)}")
print(f"picture: wrote {picture_file}")
