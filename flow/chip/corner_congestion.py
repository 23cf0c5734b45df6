import struct, sys, zlib
import numpy as np

WINDOW = 300.0  # um, square around each corner
SCALE = 3  # pixels per um
TITLE_HEIGHT = 34
LEGEND_HEIGHT = 96

# 5 x 7 glyphs
FONT = """
0 01110 10001 10011 10101 11001 10001 01110
1 00100 01100 00100 00100 00100 00100 01110
2 01110 10001 00001 00010 00100 01000 11111
3 11111 00010 00100 00010 00001 10001 01110
4 00010 00110 01010 10010 11111 00010 00010
5 11111 10000 11110 00001 00001 10001 01110
6 00110 01000 10000 11110 10001 10001 01110
7 11111 00001 00010 00100 01000 01000 01000
8 01110 10001 10001 01110 10001 10001 01110
9 01110 10001 10001 01111 00001 00010 01100
A 01110 10001 10001 11111 10001 10001 10001
B 11110 10001 10001 11110 10001 10001 11110
C 01110 10001 10000 10000 10000 10001 01110
D 11100 10010 10001 10001 10001 10010 11100
E 11111 10000 10000 11110 10000 10000 11111
F 11111 10000 10000 11110 10000 10000 10000
G 01110 10001 10000 10111 10001 10001 01111
H 10001 10001 10001 11111 10001 10001 10001
I 01110 00100 00100 00100 00100 00100 01110
J 00111 00010 00010 00010 00010 10010 01100
K 10001 10010 10100 11000 10100 10010 10001
L 10000 10000 10000 10000 10000 10000 11111
M 10001 11011 10101 10101 10001 10001 10001
N 10001 10001 11001 10101 10011 10001 10001
O 01110 10001 10001 10001 10001 10001 01110
P 11110 10001 10001 11110 10000 10000 10000
Q 01110 10001 10001 10001 10101 10010 01101
R 11110 10001 10001 11110 10100 10010 10001
S 01111 10000 10000 01110 00001 00001 11110
T 11111 00100 00100 00100 00100 00100 00100
U 10001 10001 10001 10001 10001 10001 01110
V 10001 10001 10001 10001 10001 01010 00100
W 10001 10001 10001 10101 10101 10101 01010
X 10001 10001 01010 00100 01010 10001 10001
Y 10001 10001 10001 01010 00100 00100 00100
Z 11111 00001 00010 00100 01000 10000 11111
u 00000 00000 10001 10001 10001 10011 01101
m 00000 00000 11010 10101 10101 10001 10001
x 00000 00000 10001 01010 00100 01010 10001
. 00000 00000 00000 00000 00000 01100 01100
, 00000 00000 00000 00000 01100 00100 01000
( 00010 00100 01000 01000 01000 00100 00010
) 01000 00100 00010 00010 00010 00100 01000
/ 00000 00001 00010 00100 01000 10000 00000
% 11000 11001 00010 00100 01000 10011 00011
- 00000 00000 00000 11111 00000 00000 00000
_ 00000 00000 00000 00000 00000 00000 11111
> 01000 00100 00010 00001 00010 00100 01000
: 00000 01100 01100 00000 01100 01100 00000
"""
GLYPHS = {line[0]: np.array([[bit == "1" for bit in row] for row in line[2:].split()])
          for line in FONT.strip("\n").split("\n")}
GLYPHS[" "] = np.zeros((7, 5), dtype=bool)

# Usage over capacity from cold to hot. Above 1.0 the gcell takes the overflow colour.
RAMP = [(0.0, (25, 35, 95)), (0.5, (30, 135, 150)), (0.7, (80, 180, 70)), (0.8, (225, 215, 50)),
        (0.9, (240, 140, 30)), (1.0, (210, 35, 35))]
OVERFLOW_COLOUR = (255, 0, 220)
MACRO_COLOUR = (55, 58, 72)
BACKGROUND = (28, 28, 32)

if len(sys.argv) != 4:
    sys.exit("usage: corner_congestion.py GCELLS_CSV INSTANCES OUT_PREFIX")
gcell_path, instance_path, prefix = sys.argv[1:]


def ramp(ratio):
    ratio = np.clip(ratio, 0.0, 1.0)
    stops = np.array([stop for stop, _ in RAMP])
    colours = np.array([colour for _, colour in RAMP], dtype=float)
    return np.stack([np.interp(ratio, stops, colours[:, channel]) for channel in range(3)], axis=-1)


# GCELLS
try:
    lines = open(gcell_path).read().split("\n")
    instance_lines = [line.split() for line in open(instance_path) if line.strip()]
except OSError as error:
    sys.exit(f"corner_congestion: {error}")
if not lines[0]:
    sys.exit(f"corner_congestion: {gcell_path} is empty")
header = lines[0].split(",")
layers = header[4:]
if header[:4] != ["x0", "y0", "x1", "y1"] or not layers:
    sys.exit(f"corner_congestion: {gcell_path} does not start with the gcell header")
rows = [line.split(",") for line in lines[1:] if line]
if not rows:
    sys.exit(f"corner_congestion: {gcell_path} holds no gcell")
boxes = np.array([row[:4] for row in rows], dtype=float)
pairs = np.array([[value.split("/") for value in row[4:]] for row in rows], dtype=float)
usage, capacity = pairs[:, :, 0], pairs[:, :, 1]
if not usage.any():
    sys.exit(f"corner_congestion: every gcell in {gcell_path} has zero usage")

direction_usage, direction_capacity, direction_ratio = {}, {}, {}
for direction in "HV":
    columns = [index for index, name in enumerate(layers) if name.endswith("_" + direction)]
    direction_usage[direction] = usage[:, columns].sum(axis=1)
    direction_capacity[direction] = capacity[:, columns].sum(axis=1)
    direction_ratio[direction] = np.divide(direction_usage[direction], direction_capacity[direction],
                                           out=np.zeros(len(rows)), where=direction_capacity[direction] > 0)
worst = np.maximum(direction_ratio["H"], direction_ratio["V"])
layer_over = (usage > capacity).any(axis=1)
layer_ratio = np.divide(usage, capacity, out=np.where(usage > 0, np.inf, 0.0), where=capacity > 0)
worst_layer = layer_ratio.argmax(axis=1)

# OUTLINES
core = [[float(value) for value in line[1:]] for line in instance_lines if line[0] == "core"]
if not core:
    sys.exit(f"corner_congestion: {instance_path} gives no core area")
core = core[0]
macros, slices, cells, pads = [], [], [], []
for kind, master, name, *box in (line for line in instance_lines if len(line) == 7):
    box = [float(value) for value in box]
    if kind == "BLOCK":
        macros.append((master, name, box))
        if master == "trk_slice":
            slices.append(box)
    elif kind.startswith("CORE") and kind != "CORE_SPACER":
        cells.append(box)
    elif kind.startswith("PAD") or kind == "COVER":
        pads.append(box)
if len(slices) != 4:
    sys.exit(f"corner_congestion: {instance_path} holds {len(slices)} trk_slice instances, not 4")
cells = np.array(cells).reshape(-1, 4)
array = [min(box[0] for box in slices), min(box[1] for box in slices),
         max(box[2] for box in slices), max(box[3] for box in slices)]

# A gcell wholly inside a slice or SRAM is blocked on every layer, so it reads as full.
# It is drawn in the macro's colour and left out of the counts, unless a layer overflows there.
# Gcells outside the core are dimmed and left out too, because the core ring's straps fill them.
centre_x, centre_y = (boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2
in_core = (centre_x > core[0]) & (centre_x < core[2]) & (centre_y > core[1]) & (centre_y < core[3])
inside_macro = np.zeros(len(rows), dtype=bool)
for _, _, box in macros:
    inside_macro |= ((boxes[:, 0] >= box[0]) & (boxes[:, 1] >= box[1])
                     & (boxes[:, 2] <= box[2]) & (boxes[:, 3] <= box[3]))


# DRAWING
def draw_text(canvas, column, row, text, colour, size=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        block = np.kron(glyph, np.ones((size, size), dtype=bool))
        target = canvas[row:row + block.shape[0], column:column + block.shape[1]]
        target[block[:target.shape[0], :target.shape[1]]] = colour
        column += 6 * size


def frame(canvas, r0, r1, c0, c1, colour, width):
    canvas[r0:r0 + width, c0:c1] = colour
    canvas[r1 - width:r1, c0:c1] = colour
    canvas[r0:r1, c0:c0 + width] = colour
    canvas[r0:r1, c1 - width:c1] = colour


def write_png(path, canvas):
    height, width = canvas.shape[:2]
    data = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(tag, payload):
        return (struct.pack(">I", len(payload)) + tag + payload
                + struct.pack(">I", zlib.crc32(tag + payload) & 0xFFFFFFFF))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def draw_corner(label, corner):
    left, bottom = corner[0] - WINDOW / 2, corner[1] - WINDOW / 2
    size = int(WINDOW * SCALE)
    image = np.zeros((size, size, 3))
    image[:] = BACKGROUND

    def pixels(box):
        c0 = int(np.clip(round((box[0] - left) * SCALE), 0, size))
        c1 = int(np.clip(round((box[2] - left) * SCALE), 0, size))
        r0 = int(np.clip(round(size - (box[3] - bottom) * SCALE), 0, size))
        r1 = int(np.clip(round(size - (box[1] - bottom) * SCALE), 0, size))
        return r0, r1, c0, c1

    def visible(box):
        return box[2] > left and box[0] < left + WINDOW and box[3] > bottom and box[1] < bottom + WINDOW

    shown = np.flatnonzero((boxes[:, 2] > left) & (boxes[:, 0] < left + WINDOW)
                           & (boxes[:, 3] > bottom) & (boxes[:, 1] < bottom + WINDOW))
    colours = ramp(worst[shown])
    for index, colour in zip(shown, colours):
        r0, r1, c0, c1 = pixels(boxes[index])
        if layer_over[index] or worst[index] > 1.0:
            image[r0:r1, c0:c1] = OVERFLOW_COLOUR
        elif inside_macro[index]:
            image[r0:r1, c0:c1] = MACRO_COLOUR
        elif in_core[index]:
            image[r0:r1, c0:c1] = colour
        else:
            image[r0:r1, c0:c1] = colour * 0.45 + np.array(BACKGROUND) * 0.55

    for box in pads:
        if visible(box):
            r0, r1, c0, c1 = pixels(box)
            image[r0:r1, c0:c1] = (75, 75, 85)
            frame(image, r0, r1, c0, c1, (120, 120, 135), 1)

    # standard cells
    mask = np.zeros((size, size), dtype=bool)
    for box in cells[(cells[:, 2] > left) & (cells[:, 0] < left + WINDOW)
                     & (cells[:, 3] > bottom) & (cells[:, 1] < bottom + WINDOW)]:
        r0, r1, c0, c1 = pixels(box)
        mask[r0:max(r0, r1 - 1), c0:max(c0, c1 - 1)] = True
    image[mask] = image[mask] * 0.62 + 255 * 0.38

    for index in shown[layer_over[shown] | (worst[shown] > 1.0)]:
        r0, r1, c0, c1 = pixels(boxes[index])
        frame(image, r0, r1, c0, c1, (255, 255, 255), 2)

    r0, r1, c0, c1 = pixels(core)
    frame(image, r0, r1, c0, c1, (200, 200, 210), 1)

    for master, name, box in macros:
        if not visible(box):
            continue
        r0, r1, c0, c1 = pixels(box)
        frame(image, r0, r1, c0, c1, (255, 255, 255) if master == "trk_slice" else (120, 220, 255), 3)
        text = name.split(".")[0].upper() if master == "trk_slice" else \
            "SRAM " + "".join(character for character in name.split("]")[0] if character.isdigit())
        column = max(c0 + 8, min((c0 + c1) // 2 - 6 * len(text), c1 - 12 * len(text) - 8))
        row = max(r0 + 8, min((r0 + r1) // 2 - 7, r1 - 22))
        draw_text(image, column, row, text, (255, 255, 255))

    canvas = np.zeros((TITLE_HEIGHT + size + LEGEND_HEIGHT, size, 3), dtype=np.uint8)
    canvas[:] = (12, 12, 16)
    canvas[TITLE_HEIGHT:TITLE_HEIGHT + size] = image.astype(np.uint8)
    draw_text(canvas, 10, 9, f"{label.upper()} CORNER OF THE SLICE ARRAY ({corner[0]:.2f}, {corner[1]:.2f}) um,"
              f" {WINDOW:.0f} x {WINDOW:.0f} um", (235, 235, 235))

    # legend
    top = TITLE_HEIGHT + size + 12
    bar = np.linspace(0.0, 1.0, 400)
    canvas[top:top + 18, 10:410] = ramp(bar)[None, :, :].astype(np.uint8)
    for value in (0.0, 0.5, 0.7, 0.8, 0.9, 1.0):
        column = 10 + int(value * 399)
        canvas[top + 18:top + 24, column] = (235, 235, 235)
    for value, text in ((0.0, "0"), (0.5, "50"), (0.7, "70"), (0.8, "80"), (0.9, "90"), (1.0, "100%")):
        draw_text(canvas, 10 + int(value * 399) - 5, top + 28, text, (235, 235, 235))
    canvas[top:top + 18, 440:470] = OVERFLOW_COLOUR
    frame(canvas, top, top + 18, 440, 470, (255, 255, 255), 2)
    draw_text(canvas, 478, top + 2, "OVERFLOW", (235, 235, 235))
    canvas[top:top + 18, 600:630] = MACRO_COLOUR
    draw_text(canvas, 638, top + 2, "IN MACRO", (235, 235, 235))
    canvas[top + 30:top + 36, 600:600 + 50 * SCALE] = (235, 235, 235)
    draw_text(canvas, 600 + 50 * SCALE + 10, top + 26, "50 um", (235, 235, 235))
    draw_text(canvas, 10, top + 54, "GCELL USAGE/CAPACITY, WORSE OF H AND V,"
              " CELLS LIGHT, OUTSIDE CORE DIM", (235, 235, 235))
    write_png(f"{prefix}_{label}.png", canvas)

    # table
    inside = (centre_x > left) & (centre_x < left + WINDOW) & (centre_y > bottom) & (centre_y < bottom + WINDOW)
    counted = np.flatnonzero(inside & in_core & ~inside_macro)
    print(f"{label.upper()} corner ({corner[0]:.2f}, {corner[1]:.2f}) um, window x {left:.1f} to {left + WINDOW:.1f},"
          f" y {bottom:.1f} to {bottom + WINDOW:.1f}: {prefix}_{label}.png")
    print(f"  core gcells {len(counted)} outside macros,"
          f" over 90% {np.count_nonzero(worst[counted] > 0.9)}, over 100% {np.count_nonzero(worst[counted] > 1.0)},"
          f" with a layer over capacity {np.count_nonzero(layer_over[inside])}")
    print(f"  {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'H use/cap':>11} {'V use/cap':>11} {'worst':>6}"
          f"  fullest layer")
    order = np.flatnonzero(inside & ((in_core & ~inside_macro) | layer_over))
    both = direction_ratio["H"][order] + direction_ratio["V"][order]
    order = order[np.lexsort((-both, -worst[order], ~layer_over[order]))][:8]
    for index in order:
        layer = worst_layer[index]
        x0, y0, x1, y1 = boxes[index]
        print(f"  {x0:8.1f} {y0:8.1f} {x1:8.1f} {y1:8.1f}"
              f" {direction_usage['H'][index]:5.0f}/{direction_capacity['H'][index]:<5.0f}"
              f" {direction_usage['V'][index]:5.0f}/{direction_capacity['V'][index]:<5.0f}"
              f" {worst[index]:6.0%}  {layers[layer][:-2]} {usage[index, layer]:.0f}/{capacity[index, layer]:.0f}")


corners = {"sw": (array[0], array[1]), "nw": (array[0], array[3]),
           "ne": (array[2], array[3]), "se": (array[2], array[1])}
for label, corner in corners.items():
    draw_corner(label, corner)
print("Colour: gcell usage over capacity, summed over the routing layers of each direction, worse of H and V."
      " Magenta with a white frame: a layer over capacity. Slate: gcell wholly inside a slice or SRAM.")
