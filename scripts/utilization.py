#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_RESULTS = os.path.join(ROOT, "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base")
CHIP_RESULTS = os.path.join(ROOT, "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base")
TIMEOUT = 600


class Failure(Exception):
    pass


# MEASUREMENT INSIDE OPENROAD
def kind(master):
    name = master.getName()
    cell_type = master.getType()
    if master.isBlock():
        return "macro"
    if not cell_type.startswith("CORE") and not cell_type.startswith("ENDCAP"):
        return "other"
    if cell_type == "CORE_WELLTAP" or cell_type.startswith("ENDCAP"):
        return "tap"
    if cell_type == "CORE_ANTENNACELL":
        return "antenna"
    if cell_type == "CORE_SPACER":
        return "decap" if "decap" in name else "fill"
    return "logic"


def measure(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    core = block.getCoreArea()
    areas = {}
    counts = {}
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        areas[group] = areas.get(group, 0.0) + master.getWidth() * master.getHeight() / scale ** 2
        counts[group] = counts.get(group, 0) + 1
        if master.isSequential() and master.findMTerm("SCD") is not None:
            scan_flops += 1
    print("MEASURED " + json.dumps({
        "die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
        "core": [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale, core.yMax() / scale],
        "areas": areas,
        "counts": counts,
        "scan_flops": scan_flops,
    }))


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


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def free_area(facts):
    return box_area(facts["core"]) - facts["areas"].get("macro", 0.0)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of trk_slice and trk_chip")
    parser.add_argument("--slice-floorplan", default=os.path.join(SLICE_RESULTS, "2_1_floorplan.odb"))
    parser.add_argument("--slice-final", default=os.path.join(SLICE_RESULTS, "6_final.odb"))
    parser.add_argument("--chip-floorplan", default=os.path.join(CHIP_RESULTS, "2_1_floorplan.odb"))
    parser.add_argument("--chip-final", default=os.path.join(CHIP_RESULTS, "6_final.odb"))
    parser.add_argument("--slice-target", type=float, default=52.0, help="percent")
    parser.add_argument("--chip-target", type=float, default=50.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the target")
    parser.add_argument("--levels", nargs="+", choices=["trk_slice", "trk_chip"], default=["trk_slice", "trk_chip"])
    parser.add_argument("--measure", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.measure:
        measure(arguments.measure)
        return

    levels = [
        ("trk_slice", arguments.slice_floorplan, arguments.slice_final, arguments.slice_target),
        ("trk_chip", arguments.chip_floorplan, arguments.chip_final, arguments.chip_target),
    ]
    failures = []
    rows = []
    for name, floorplan_path, final_path, target in levels:
        if name not in arguments.levels:
            continue
        try:
            floorplan = read(floorplan_path)
        except Failure as error:
            failures.append(f"{name}: {error}")
            continue

        if free_area(floorplan) <= 0:
            failures.append(f"{name}: {floorplan_path} has no core area left for cells")
            continue

        # PLANNED UTILIZATION
        # The floorplan database must already hold the scan flops, or the figure would miss
        # the scan multiplexers that the plan counts.
        cells = floorplan["areas"].get("logic", 0.0)
        utilization = 100.0 * cells / free_area(floorplan)
        difference = utilization - target
        die = floorplan["die"]
        print(f"{name}")
        print(f"  die          {die[2] - die[0]:9.2f} x {die[3] - die[1]:.2f} um, ({die[0]:g}, {die[1]:g}) ({die[2]:g}, {die[3]:g})")
        core = floorplan["core"]
        print(f"  core         {core[2] - core[0]:9.2f} x {core[3] - core[1]:.2f} um, ({core[0]:g}, {core[1]:g}) "
              f"({core[2]:g}, {core[3]:g}), {box_area(core):,.0f} um2")
        print(f"  macros       {floorplan['counts'].get('macro', 0):9d}    {floorplan['areas'].get('macro', 0.0):,.0f} um2")
        print(f"  free core    {free_area(floorplan):,.0f} um2")
        print(f"  cells        {floorplan['counts'].get('logic', 0):9d}    {cells:,.0f} um2 "
              f"({floorplan['scan_flops']} scan flops)")
        left_out = sum(floorplan["counts"].get(group, 0) for group in ("tap", "fill", "decap", "antenna"))
        if left_out:
            print(f"  not counted  {left_out:9d}    tap, fill, decap and antenna cells")
        if floorplan["scan_flops"] == 0:
            failures.append(f"{name}: {floorplan_path} holds no scan flops, so it is from before scan replacement")
        if abs(difference) > arguments.tolerance:
            failures.append(f"{name} utilization {utilization:.2f}% is {difference:+.2f} points from {target:g}%")
        rows.append((name, os.path.basename(floorplan_path), "cells after scan", utilization, target, difference))

        # FINAL UTILIZATION
        try:
            final = read(final_path)
        except Failure as error:
            failures.append(f"{name}: {error}")
            continue
        final_cells = final["areas"].get("logic", 0.0)
        every_cell = sum(final["areas"].get(group, 0.0) for group in ("logic", "tap", "fill", "decap", "antenna"))
        print(f"  final cells  {final['counts'].get('logic', 0):9d}    {final_cells:,.0f} um2 without "
              f"fill, tap, decap and antenna cells, {every_cell:,.0f} um2 with them")
        rows.append((name, os.path.basename(final_path), "final cells", 100.0 * final_cells / free_area(final), None, None))
        rows.append((name, os.path.basename(final_path), "every cell", 100.0 * every_cell / free_area(final), None, None))

    # TABLE
    print()
    print(f"{'level':<10} {'database':<20} {'cells':<17} {'measured':>9} {'target':>7} {'diff':>7}")
    for name, database, what, measured, target, difference in rows:
        target_text = f"{target:6.1f}%" if target is not None else f"{'':7}"
        difference_text = f"{difference:+6.2f}" if difference is not None else f"{'':6}"
        print(f"{name:<10} {database:<20} {what:<17} {measured:8.2f}% {target_text} {difference_text}")
    print()

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"UTILIZATION FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"UTILIZATION FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
