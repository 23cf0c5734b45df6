#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_RESULTS = os.path.join(ROOT, "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base")
SLICE = "trk_slice"
TIMEOUT = 600

# corner of the 2 x 2 array that each slice takes
CORNERS = {"u_slice0": "south-west", "u_slice1": "north-west", "u_slice2": "north-east", "u_slice3": "south-east"}


class Failure(Exception):
    pass


# MEASUREMENT INSIDE OPENROAD
def measure(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        outline = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
        if master.isBlock():
            macros.append({"name": inst.getName(), "master": master.getName(), "box": outline,
                           "placed": inst.isPlaced()})
        elif master.getType().startswith("CORE") and master.getType() != "CORE_SPACER" and inst.isPlaced():
            cells.append(outline)
    print("MEASURED " + json.dumps({"macros": macros, "cells": cells}))


# RUNNER
def read(path):
    if not os.path.isfile(path):
        raise Failure(f"no database at {path}")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", os.path.abspath(__file__), "--measure", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"reading {path} timed out after {TIMEOUT} s")
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    lines = [line for line in result.stdout.splitlines() if line.startswith("MEASURED ")]
    if result.returncode != 0 or len(lines) != 1:
        lines = (result.stderr + result.stdout).strip().splitlines()
        reason = [line for line in lines if re.search(r"error|terminate|signal", line, re.I)] or lines[-1:] or ["no output"]
        raise Failure(f"openroad could not read {path} (exit {result.returncode}: {reason[0].strip()})")
    return json.loads(lines[0][len("MEASURED "):])


# gap, axis and facing length of two outlines side by side, or None
def facing(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    if overlap_y > 0 and overlap_x <= 0:
        return max(first[0], second[0]) - min(first[2], second[2]), "x", overlap_y
    if overlap_x > 0 and overlap_y <= 0:
        return max(first[1], second[1]) - min(first[3], second[3]), "y", overlap_x
    return None


def between(first, second, axis):
    if axis == "x":
        left, right = sorted([first, second], key=lambda box: box[0])
        return [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]
    bottom, top = sorted([first, second], key=lambda box: box[1])
    return [max(bottom[0], top[0]), bottom[3], min(bottom[2], top[2]), top[1]]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="Routing channels between the slices of trk_chip")
    parser.add_argument("odb", nargs="?", default=os.path.join(CHIP_RESULTS, "6_final.odb"))
    parser.add_argument("--limit", type=float, default=40.0, help="widest channel allowed, um")
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.measure:
        measure(arguments.measure)
        return

    facts = read(arguments.odb)
    failures = []
    slices = {macro["name"]: macro for macro in facts["macros"] if macro["master"] == SLICE}
    if sorted(slices) != sorted(CORNERS):
        raise Failure(f"expected {', '.join(sorted(CORNERS))} of {SLICE}, found {', '.join(sorted(slices)) or 'none'}")
    unplaced = [name for name, macro in slices.items() if not macro["placed"]]
    if unplaced:
        raise Failure(f"{', '.join(unplaced)} not placed")

    # ARRAY
    centres = {name: ((macro["box"][0] + macro["box"][2]) / 2, (macro["box"][1] + macro["box"][3]) / 2)
               for name, macro in slices.items()}
    middle_x = sum(x for x, _ in centres.values()) / 4
    middle_y = sum(y for _, y in centres.values()) / 4
    print(f"{'slice':<10} {'corner':<11} outline (um)")
    for name in sorted(slices):
        x, y = centres[name]
        corner = ("north" if y > middle_y else "south") + "-" + ("east" if x > middle_x else "west")
        box = slices[name]["box"]
        print(f"{name:<10} {corner:<11} ({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
        if corner != CORNERS[name]:
            failures.append(f"{name} is {corner}, the floorplan has it {CORNERS[name]}")
    print()

    # SLICE CHANNELS
    pairs = [("u_slice0", "u_slice3"), ("u_slice1", "u_slice2"), ("u_slice0", "u_slice1"), ("u_slice3", "u_slice2")]
    print(f"{'channel':<22} {'runs':<12} {'width (um)':>10} {'length (um)':>12} {'cells':>6}")
    for first, second in pairs:
        found = facing(slices[first]["box"], slices[second]["box"])
        if found is None:
            failures.append(f"{first} and {second} do not face each other across a channel")
            continue
        width, axis, length = found
        channel = between(slices[first]["box"], slices[second]["box"], axis)
        inside = sum(overlaps(cell, channel) for cell in facts["cells"])
        runs = "north-south" if axis == "x" else "east-west"
        print(f"{first + ' - ' + second:<22} {runs:<12} {width:10.2f} {length:12.2f} {inside:6d}")
        if width <= 0:
            failures.append(f"{first} and {second} overlap")
        elif width > arguments.limit:
            failures.append(f"channel {first} - {second} is {width:.2f} um wide, over {arguments.limit:g} um")
    print()

    # GAPS TO OTHER MACROS
    # A macro is adjacent when it faces a slice with no other macro outline in between.
    others = [macro for macro in facts["macros"] if macro["master"] != SLICE]
    gaps = []
    for name in sorted(slices):
        for other in others:
            found = facing(slices[name]["box"], other["box"])
            if found is None or found[0] < 0:
                continue
            channel = between(slices[name]["box"], other["box"], found[1])
            blocked = any(overlaps(macro["box"], channel) for macro in facts["macros"]
                          if macro["name"] not in (name, other["name"]))
            if not blocked:
                gaps.append((name, other["name"], other["master"], found[0]))
    if gaps:
        print(f"{'slice':<10} {'adjacent macro':<40} {'gap (um)':>9}")
        for name, other, master, gap in gaps:
            print(f"{name:<10} {other.replace(chr(92), ''):<40} {gap:9.2f}")
    else:
        print("no other macro is adjacent to a slice")
    print()

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"CHANNELS FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        sys.exit(1)
    print("CHANNELS PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Failure as error:
        print(f"CHANNELS FAIL: {error}")
        sys.exit(1)
    except BaseException as error:
        print(f"CHANNELS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
