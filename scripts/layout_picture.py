#!/usr/bin/env python3
# Usage: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

# Unit colours by the first level of the instance path
UNIT_COLOURS = [
    ("u_kalman", (214, 96, 77)),
    ("u_pass", (244, 165, 130)),
    ("u_evt0", (67, 147, 195)),
    ("u_bank0", (67, 147, 195)),
    ("u_evt1", (33, 102, 172)),
    ("u_bank1", (33, 102, 172)),
    ("u_track", (146, 197, 222)),
    ("u_bank_ctrl", (90, 174, 97)),
    ("u_skid", (90, 174, 97)),
    ("u_params", (153, 112, 171)),
    ("u_snap", (191, 129, 45)),
    ("u_link0", (67, 147, 195)),
    ("u_link1", (33, 102, 172)),
    ("u_link2", (90, 174, 97)),
    ("u_link3", (27, 120, 55)),
    ("u_cfg", (153, 112, 171)),
    ("u_host", (214, 96, 77)),
]
OTHER_COLOUR = (160, 160, 160)
MACRO_COLOUR = (90, 90, 90)
PAD_COLOUR = (200, 180, 60)
BACKGROUND = (255, 255, 255)
CORE_COLOUR = (235, 235, 235)


def unit_colour(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return colour
    return OTHER_COLOUR


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    pixels[height - y1:height - y0, x0:x1] = colour


fill(block.getCoreArea(), CORE_COLOUR)

# Standard cells first, then macros and pads on top
large = []
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if master.isBlock() or master.isPad() or master.getType().startswith("PAD"):
        large.append(instance)
        continue
    fill(instance.getBBox(), unit_colour(instance.getName()))

for instance in large:
    master = instance.getMaster()
    colour = MACRO_COLOUR if master.isBlock() else PAD_COLOUR
    fill(instance.getBBox(), colour)

write_png(picture_path, pixels)
print(f"layout_picture: {picture_path} {width} x {height} from {database_path}")
