#!/usr/bin/env python3
"""Find the densest windows of standard cells in a placed chip database.

usage: scripts/window_density.py PLACED.odb [--window 100] [--step 10] [--limit 0.70] [--min-free 0.5]
                                 [--corner-reach 150] [--top 8] [--image OUT.png]

A window's density is its standard-cell area over its free row area, which is the row area less hard
placement blockages and macros. Windows of --window um are stepped by --step um over the core, and a
window is judged only when at least --min-free of it is free row area: a window that lies mostly over
a slice or a buffer measures only the sliver of rows along its edge, a narrower window than the bound
is for. The worst windows are listed overall and at each corner of the slice array. Exits 1 when a
window is over --limit, when a cell is not placed, or when the check cannot run.
"""
import argparse
import math
import os
import shutil
import struct
import subprocess
import sys
import time
import zlib

SLICE = "trk_slice"
BUFFER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LARGEST_BIN = 2.0           # um
RASTER_LIMIT = 20_000_000   # bins
IMAGE_WIDTH = 800


class Failure(Exception):
    pass


def fail(reason):
    print(f"WINDOW_DENSITY FAIL: {reason}")
    sys.exit(1)


# RE-EXEC UNDER OPENROAD
# Run the measurement as a child and watch for its verdict, because openroad aborts without a
# Python exception on a database it cannot read.
def reexec_in_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not on PATH, so the database cannot be read")
    if os.environ.get("WINDOW_DENSITY_CHILD"):
        fail("odb or numpy cannot be imported inside openroad")
    command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    environment = dict(os.environ, PYTHONUNBUFFERED="1", WINDOW_DENSITY_CHILD="1")
    child = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, env=environment)
    verdict = None
    for line in child.stdout:
        print(line, end="", flush=True)
        if line.startswith("WINDOW_DENSITY "):
            verdict = line
    code = child.wait()
    if verdict is None or (code == 0) != verdict.startswith("WINDOW_DENSITY PASS"):
        ending = f"signal {-code}" if code < 0 else f"exit {code}"
        fail(f"openroad ended with {ending} before the check gave a verdict")
    sys.exit(code)


try:
    import numpy as np
    import odb
except ImportError:
    odb = None


# DATABASE
def load(path):
    if not os.path.isfile(path):
        raise Failure(f"no database at {path}")
    if not os.access(path, os.R_OK):
        raise Failure(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no block")
    return chip.getBlock()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def blocked_fraction(blockage):
    # OpenDB keeps max density in percent and leaves it at 0 on a plain hard blockage
    density = blockage.getMaxDensity()
    if density <= 0.0:
        return 1.0
    return max(0.0, 1.0 - density / 100.0)


def free_boxes(rows, blockers):
    """Split each row around the blockers into boxes, each with the fraction of it left free."""
    boxes, weights = [], []
    for x0, y0, x1, y1 in rows:
        hits = [b for b in blockers if b[0] < x1 and b[2] > x0 and b[1] < y1 and b[3] > y0]
        if not hits:
            boxes.append((x0, y0, x1, y1))
            weights.append(1.0)
            continue
        ys = sorted({y0, y1} | {min(max(v, y0), y1) for b in hits for v in (b[1], b[3])})
        xs = sorted({x0, x1} | {min(max(v, x0), x1) for b in hits for v in (b[0], b[2])})
        for bottom, top in zip(ys, ys[1:]):
            slab = [b for b in hits if b[1] <= bottom and b[3] >= top]
            for left, right in zip(xs, xs[1:]):
                blocked = max((b[4] for b in slab if b[0] <= left and b[2] >= right), default=0.0)
                if blocked < 1.0:
                    boxes.append((left, bottom, right, top))
                    weights.append(1.0 - blocked)
    return boxes, weights


def read_layout(block):
    rows = [corners(row.getBBox()) for row in block.getRows()]
    if not rows:
        raise Failure("the database has no rows")

    blockers = [corners(b.getBBox()) + (blocked_fraction(b),) for b in block.getBlockages() if not b.isSoft()]
    cells, unplaced, slices, buffers = [], 0, [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = corners(inst.getBBox())
            blockers.append(box + (1.0,))
            if master.getName() == SLICE:
                slices.append((inst.getName(), box))
            elif master.getName() == BUFFER:
                buffers.append((inst.getName(), box))
        elif master.getType().startswith("CORE"):
            if inst.isPlaced():
                cells.append(corners(inst.getBBox()))
            else:
                unplaced += 1

    free, weights = free_boxes(rows, blockers)
    return {
        "core": corners(block.getCoreArea()),
        "dbu": float(block.getDbUnitsPerMicron()),
        "free": np.array(free, dtype=float).reshape(-1, 4),
        "free_weights": np.array(weights, dtype=float),
        "cells": np.array(cells, dtype=float).reshape(-1, 4),
        "unplaced": unplaced,
        "slices": sorted(slices),
        "buffers": sorted(buffers),
    }


# RASTER
def rasterize(boxes, weights, shape):
    """Exact area of the weighted boxes in each bin, with boxes given in bin units."""
    rows, columns = shape
    x0 = np.clip(boxes[:, 0], 0, columns)
    y0 = np.clip(boxes[:, 1], 0, rows)
    x1 = np.clip(boxes[:, 2], 0, columns)
    y1 = np.clip(boxes[:, 3], 0, rows)
    keep = (x1 > x0) & (y1 > y0)
    x0, y0, x1, y1, weights = x0[keep], y0[keep], x1[keep], y1[keep], weights[keep]

    # A box's cover along x is 1 over bins i0..i1 less the uncovered part of its two end bins, and
    # the same along y. The product is laid down with difference arrays and summed out once.
    i0, j0 = np.floor(x0).astype(int), np.floor(y0).astype(int)
    i1, j1 = np.floor(x1).astype(int), np.floor(y1).astype(int)
    left, bottom = x0 - i0, y0 - j0
    right, top = 1.0 - (x1 - i1), 1.0 - (y1 - j1)

    padded = (rows + 2, columns + 2)
    full, columnwise, rowwise, points = (np.zeros(padded) for _ in range(4))
    for j, i, sign in ((j0, i0, 1), (j0, i1 + 1, -1), (j1 + 1, i0, -1), (j1 + 1, i1 + 1, 1)):
        np.add.at(full, (j, i), sign * weights)
    for i, cut in ((i0, left), (i1, right)):
        np.add.at(columnwise, (j0, i), -cut * weights)
        np.add.at(columnwise, (j1 + 1, i), cut * weights)
    for j, cut in ((j0, bottom), (j1, top)):
        np.add.at(rowwise, (j, i0), -cut * weights)
        np.add.at(rowwise, (j, i1 + 1), cut * weights)
    for j, i, cut in ((j0, i0, bottom * left), (j0, i1, bottom * right), (j1, i0, top * left), (j1, i1, top * right)):
        np.add.at(points, (j, i), cut * weights)

    area = full.cumsum(0).cumsum(1) + columnwise.cumsum(0) + rowwise.cumsum(1) + points
    return area[:rows, :columns]


def window_sums(raster, size, step, counts):
    prefix = np.zeros((raster.shape[0] + 1, raster.shape[1] + 1))
    prefix[1:, 1:] = raster.cumsum(0).cumsum(1)
    ys = np.arange(counts[0]) * step
    xs = np.arange(counts[1]) * step
    return (prefix[np.ix_(ys + size, xs + size)] - prefix[np.ix_(ys, xs + size)]
            - prefix[np.ix_(ys + size, xs)] + prefix[np.ix_(ys, xs)])


# WINDOWS
def measure(layout, window, step, min_free):
    dbu = layout["dbu"]
    step_dbu, window_dbu = int(round(step * dbu)), int(round(window * dbu))
    if step_dbu <= 0 or window_dbu <= 0:
        raise Failure("the window and step must be positive")

    # Bins divide both the step and the window, so every window edge falls on a bin edge and the
    # window sums are exact.
    common = math.gcd(step_dbu, window_dbu)
    split = max(1, math.ceil(common / (LARGEST_BIN * dbu)))
    bin_dbu = common / split
    size, stride = window_dbu * split // common, step_dbu * split // common

    core = layout["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    if width < window_dbu or height < window_dbu:
        raise Failure(f"the core is smaller than a {window} um window")
    counts = (math.ceil((height - window_dbu) / step_dbu) + 1, math.ceil((width - window_dbu) / step_dbu) + 1)
    shape = ((counts[0] - 1) * stride + size, (counts[1] - 1) * stride + size)
    if shape[0] * shape[1] > RASTER_LIMIT:
        raise Failure(f"{bin_dbu / dbu:g} um bins would make a raster of {shape[1]} x {shape[0]}, "
                      "so choose a step and window on a coarser common grid")

    origin = np.array([core[0], core[1], core[0], core[1]], dtype=float)
    cells = (layout["cells"] - origin) / bin_dbu
    free = (layout["free"] - origin) / bin_dbu
    cell_raster = rasterize(cells, np.ones(len(cells)), shape)
    free_raster = rasterize(free, layout["free_weights"], shape)

    centres = np.zeros(shape)
    if len(cells):
        cx = np.floor((cells[:, 0] + cells[:, 2]) / 2).astype(int)
        cy = np.floor((cells[:, 1] + cells[:, 3]) / 2).astype(int)
        inside = (cx >= 0) & (cx < shape[1]) & (cy >= 0) & (cy < shape[0])
        np.add.at(centres, (cy[inside], cx[inside]), 1)

    bin_area = (bin_dbu / dbu) ** 2
    cell_area = np.maximum(window_sums(cell_raster, size, stride, counts) * bin_area, 0.0)
    free_area = np.maximum(window_sums(free_raster, size, stride, counts) * bin_area, 0.0)
    cell_count = np.rint(window_sums(centres, size, stride, counts)).astype(int)
    judged = free_area >= min_free * window * window
    density = np.where(judged, cell_area / np.where(judged, free_area, 1.0), np.nan)

    y = (core[1] + np.arange(counts[0]) * step_dbu) / dbu
    x = (core[0] + np.arange(counts[1]) * step_dbu) / dbu
    return {
        "bin": bin_dbu / dbu, "x": x, "y": y, "density": density, "judged": judged,
        "cell_area": cell_area, "free_area": free_area, "cell_count": cell_count,
        "total_cells": cell_raster.sum() * bin_area, "total_free": free_raster.sum() * bin_area,
    }


def describe(result, index):
    j, i = index
    return (f"({result['x'][i]:8.2f}, {result['y'][j]:8.2f})  {100 * result['density'][j, i]:6.2f} %  "
            f"cells {result['cell_area'][j, i]:8.1f} um2  free {result['free_area'][j, i]:8.1f} um2  "
            f"{result['cell_count'][j, i]:5d} cells")


def worst_apart(result, window, top):
    order = np.argsort(np.where(result["judged"], -result["density"], np.inf), axis=None)
    chosen = []
    for flat in order:
        j, i = np.unravel_index(flat, result["density"].shape)
        if not result["judged"][j, i] or len(chosen) == top:
            break
        x, y = result["x"][i], result["y"][j]
        if all(abs(x - result["x"][b]) >= window or abs(y - result["y"][a]) >= window for a, b in chosen):
            chosen.append((j, i))
    return chosen


def array_corners(slices, dbu):
    x0 = min(box[0] for _, box in slices) / dbu
    y0 = min(box[1] for _, box in slices) / dbu
    x1 = max(box[2] for _, box in slices) / dbu
    y1 = max(box[3] for _, box in slices) / dbu
    return {"SW": (x0, y0), "NW": (x0, y1), "NE": (x1, y1), "SE": (x1, y0)}


def worst_near(result, window, point, reach):
    cx = result["x"][None, :] + window / 2
    cy = result["y"][:, None] + window / 2
    near = result["judged"] & (np.hypot(cx - point[0], cy - point[1]) <= reach)
    if not near.any():
        return None
    return np.unravel_index(np.argmax(np.where(near, result["density"], -1.0)), near.shape)


# IMAGE
def colour_ramp(fraction):
    stops = np.array([[20, 30, 90], [30, 150, 140], [240, 220, 60]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(np.floor(position).astype(int), len(stops) - 2)
    blend = (position - low)[..., None]
    return (stops[low] * (1 - blend) + stops[low + 1] * blend).astype(np.uint8)


def write_image(path, layout, result, window, step, limit, worst):
    dbu, core = layout["dbu"], layout["core"]
    core_um = [v / dbu for v in core]
    scale = IMAGE_WIDTH / (core_um[2] - core_um[0])
    height = int(round((core_um[3] - core_um[1]) * scale))

    # colour each pixel by its nearest window centre
    px = core_um[0] + (np.arange(IMAGE_WIDTH) + 0.5) / scale
    py = core_um[3] - (np.arange(height) + 0.5) / scale
    i = np.clip(np.rint((px - core_um[0] - window / 2) / step).astype(int), 0, len(result["x"]) - 1)
    j = np.clip(np.rint((py - core_um[1] - window / 2) / step).astype(int), 0, len(result["y"]) - 1)
    density = result["density"][np.ix_(j, i)]
    judged = result["judged"][np.ix_(j, i)]
    image = colour_ramp(np.nan_to_num(density) / limit)
    image[~judged] = (40, 40, 44)
    image[judged & (np.nan_to_num(density) > limit)] = (230, 40, 40)

    def outline(box, colour):
        c0 = int(np.clip((box[0] - core_um[0]) * scale, 0, IMAGE_WIDTH - 1))
        c1 = int(np.clip((box[2] - core_um[0]) * scale, 0, IMAGE_WIDTH - 1))
        r0 = int(np.clip((core_um[3] - box[3]) * scale, 0, height - 1))
        r1 = int(np.clip((core_um[3] - box[1]) * scale, 0, height - 1))
        image[r0:r1 + 1, [c0, c1]] = colour
        image[[r0, r1], c0:c1 + 1] = colour

    for _, box in layout["slices"]:
        outline([v / dbu for v in box], (235, 235, 235))
    for _, box in layout["buffers"]:
        outline([v / dbu for v in box], (220, 130, 230))
    if worst is not None:
        x, y = result["x"][worst[1]], result["y"][worst[0]]
        outline((x, y, x + window, y + window), (255, 255, 255))

    rows = b"".join(b"\x00" + image[r].tobytes() for r in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", IMAGE_WIDTH, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


# REPORT
def run(arguments):
    started = time.monotonic()
    print(f"window {arguments.window:g} um, step {arguments.step:g} um, limit {100 * arguments.limit:g} %, "
          f"judged at {100 * arguments.min_free:g} % free, corner reach {arguments.corner_reach:g} um")

    block = load(arguments.database)
    layout = read_layout(block)
    if not layout["slices"]:
        raise Failure(f"no {SLICE} instance found, so the slice array has no corners")
    if len(layout["slices"]) != 4:
        raise Failure(f"{len(layout['slices'])} {SLICE} instances found, the array has four")
    print(f"{len(layout['cells'])} placed standard cells, {layout['unplaced']} not placed")

    result = measure(layout, arguments.window, arguments.step, arguments.min_free)
    judged = int(result["judged"].sum())
    print(f"{result['bin']:g} um bins, cell area {result['total_cells']:.0f} um2, "
          f"free row area {result['total_free']:.0f} um2")
    print(f"{judged} of {result['judged'].size} windows judged")
    if judged == 0:
        raise Failure("no window has enough free row area to be judged")

    density = np.where(result["judged"], result["density"], -1.0)
    worst = np.unravel_index(np.argmax(density), density.shape)
    worst_density = result["density"][worst]
    print(f"worst window  {describe(result, worst)}")

    print(f"\nworst {arguments.top} windows apart, lower-left corner in um")
    for rank, index in enumerate(worst_apart(result, arguments.window, arguments.top), 1):
        print(f"{rank:3d}  {describe(result, index)}")

    print(f"\nworst window centred within {arguments.corner_reach:g} um of each slice array corner")
    for name, point in array_corners(layout["slices"], layout["dbu"]).items():
        index = worst_near(result, arguments.window, point, arguments.corner_reach)
        if index is None:
            print(f"{name}  ({point[0]:.2f}, {point[1]:.2f})  no judged window")
        else:
            print(f"{name}  {describe(result, index)}")

    over = int((density > arguments.limit).sum())
    print(f"\n{over} windows over {100 * arguments.limit:g} %")
    if arguments.image:
        write_image(arguments.image, layout, result, arguments.window, arguments.step, arguments.limit, worst)
        print(f"density map written to {arguments.image}")
    print(f"measured in {time.monotonic() - started:.1f} s")

    where = f"({result['x'][worst[1]]:.2f}, {result['y'][worst[0]]:.2f})"
    problems = []
    if over:
        problems.append(f"{over} windows over {100 * arguments.limit:g} %")
    if layout["unplaced"]:
        problems.append(f"{layout['unplaced']} standard cells not placed")
    if problems:
        fail(f"worst window {100 * worst_density:.2f} % at {where}, " + ", ".join(problems))
    print(f"WINDOW_DENSITY PASS: worst window {100 * worst_density:.2f} % at {where}, "
          f"limit {100 * arguments.limit:g} %, {judged} windows judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--window", type=float, default=100.0, help="window side in um")
    parser.add_argument("--step", type=float, default=10.0, help="window pitch in um")
    parser.add_argument("--limit", type=float, default=0.70, help="highest density allowed, as a fraction")
    parser.add_argument("--min-free", type=float, default=0.5, help="free row area needed to judge a window")
    parser.add_argument("--corner-reach", type=float, default=150.0, help="um from a slice array corner")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--image", help="PNG density map of the core")
    arguments = parser.parse_args()
    if odb is None:
        reexec_in_openroad()

    try:
        run(arguments)
    except Failure as failure:
        fail(str(failure))
    except Exception as error:
        fail(f"the check could not run ({type(error).__name__}: {error})")


if __name__ == "__main__":
    main()
