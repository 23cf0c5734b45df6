import re, struct, sys, zlib
import numpy as np

width = 800
lines = [line.split() for line in open(sys.argv[1])]
die = [int(v) for v in lines[0][1:]]
core = [int(v) for v in lines[1][1:]]
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:] = (24, 24, 28)


def fill(box, colour, outline=None):
    x0, y0, x1, y1 = box
    c0, c1 = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    r0, r1 = height - max(int(y0 * scale) + 1, int(y1 * scale)), height - int(y0 * scale)
    image[max(r0, 0):r1, max(c0, 0):c1] = colour
    if outline:
        image[max(r0, 0):r1, c0] = outline
        image[max(r0, 0):r1, c1 - 1] = outline
        image[max(r0, 0), c0:c1] = outline
        image[r1 - 1, c0:c1] = outline


def module_colour(name):
    for prefix, colour in (("u_link0", (230, 120, 60)), ("u_link1", (240, 190, 60)), ("u_link2", (120, 200, 80)),
                           ("u_link3", (60, 190, 200)), ("u_snap", (200, 90, 200)), ("u_host", (240, 80, 90)),
                           ("u_cfg", (150, 150, 255))):
        if name.startswith(prefix):
            return colour
    return (185, 185, 185)


fill(core, (44, 44, 52), (90, 90, 100))
for kind, name, *box in lines[2:]:
    box = [int(v) for v in box]
    if kind.startswith("PAD") or kind == "COVER":
        fill(box, (90, 90, 110) if kind == "PAD_SPACER" else (150, 150, 170))
    elif kind == "BLOCK":
        fill(box, (70, 75, 95) if "slice" in name else (95, 70, 80), (200, 200, 220))
for kind, name, *box in lines[2:]:
    if kind == "CORE":
        fill([int(v) for v in box], module_colour(name))

# GLOBAL ROUTE OVERFLOW
# A third argument names the global router's congestion report, whose overflowing gcells are drawn
# over the cells in white.
if len(sys.argv) > 3:
    pattern = re.compile(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    report = open(sys.argv[3]).read()
    gcells = pattern.findall(report)
    if "violation type" in report and not gcells:
        sys.exit(f"no gcell could be read from {sys.argv[3]}")
    for overflow, x0, y0, x1, y1 in gcells:
        fill([float(v) * 1000.0 for v in (x0, y0, x1, y1)], (255, 255, 255))

rows = b"".join(b"\x00" + image[r].tobytes() for r in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
