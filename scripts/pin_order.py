#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHIP_RESULTS = ROOT / "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base"
SLICE_RESULTS = ROOT / "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base"
TIMEOUT = 600

SIDES = ["south", "east", "north", "west"]

# Slice ports by interface group, from their names
GROUPS = [
    (r"core_clk|rst_n", "clock and reset"),
    (r"scan_\w+", "scan"),
    (r"evt_\w+", "event"),
    (r"cfg_\w+", "configuration"),
    (r"snap_\w+", "snapshot"),
    (r"sts_\w+", "status"),
]


class Failure(Exception):
    pass


# MEASUREMENT INSIDE OPENROAD
def measure(path, level):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()

    def box(shape):
        return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]

    found = {"name": block.getName(), "die": box(die), "pads": [], "macros": [], "pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(), "box": box(inst.getBBox())})
        if master.getType() not in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
            continue
        nets = {}
        ports = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None:
                continue
            nets[term.getMTerm().getName()] = net.getName()
            ports += [port.getName() for port in net.getBTerms() if port.getSigType() == "SIGNAL"]
        found["pads"].append({"name": inst.getName(), "master": master.getName(), "type": master.getType(),
                              "box": box(inst.getBBox()), "nets": nets, "ports": sorted(set(ports))})
    if level == "slice":
        for port in block.getBTerms():
            shapes = [{"layer": shape.getTechLayer().getName(), "box": box(shape)}
                      for pin in port.getBPins() for shape in pin.getBoxes()]
            found["pins"].append({"name": port.getName(), "type": port.getSigType(), "shapes": shapes})
    print("MEASURED " + json.dumps(found))


# RUNNER
def read(path, level):
    if not Path(path).is_file():
        raise Failure(f"no database at {path}")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", os.path.abspath(__file__),
               "--measure", level, str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"reading {path} timed out after {TIMEOUT} s")
    except FileNotFoundError:
        raise Failure("openroad is not on PATH")
    lines = [line for line in result.stdout.splitlines() if line.startswith("MEASURED ")]
    if result.returncode != 0 or len(lines) != 1:
        lines = (result.stderr + result.stdout).strip().splitlines()
        reason = [line for line in lines if re.search(r"error|terminate|signal", line, re.I)]
        reason = reason or lines[-1:] or ["no output"]
        raise Failure(f"openroad could not read {path} (exit {result.returncode}: {reason[0].strip()})")
    return json.loads(lines[0][len("MEASURED "):])


def side(shape, die):
    """Nearest die edge and the centre's distance along it from its south or west end."""
    gaps = {"west": shape[0] - die[0], "east": die[2] - shape[2], "south": shape[1] - die[1],
            "north": die[3] - shape[3]}
    nearest = min(gaps, key=gaps.get)
    along = (shape[1] + shape[3]) / 2 - die[1] if nearest in ("west", "east") else (shape[0] + shape[2]) / 2 - die[0]
    return nearest, along


def pad_signal(pad):
    """Port of a signal pad, or the supply net of a supply pad."""
    if pad["type"] == "PAD_POWER":
        # A supply pad's own net is on the pin named like the cell (sg13g2_IOPadIOVdd: iovdd).
        own = re.search(r"IOPad(\w+)$", pad["master"])
        net = pad["nets"].get(own.group(1).lower()) if own else None
        if net is None:
            raise Failure(f"supply pad {pad['name']} ({pad['master']}) has no net on its own pin")
        return net
    if len(pad["ports"]) != 1:
        raise Failure(f"pad {pad['name']} reaches {len(pad['ports'])} chip ports")
    return pad["ports"][0]


def group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in GROUPS:
        if re.fullmatch(pattern, base):
            return label
    return "other"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def heading(text, mark):
    return [text, mark * len(text), ""]


# CHIP PAD RING
def chip_section(chip):
    die = chip["die"]
    if not chip["pads"]:
        raise Failure("the chip database holds no pad cell")
    by_side = {name: [] for name in SIDES}
    for pad in chip["pads"]:
        where, along = side(pad["box"], die)
        by_side[where].append((along, pad["master"], pad_signal(pad), pad["name"]))
    supplies = sum(1 for pad in chip["pads"] if pad["type"] == "PAD_POWER")
    lines = heading("Chip pads", "-")
    lines += [paragraph(f"The die of {chip['name']} is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Its ring "
                        f"holds {len(chip['pads'])} pads, {supplies} of them supply pads. Each edge is listed from "
                        "its west or south end, and the position is the pad centre in um from that end of the die. "
                        "Corner and filler cells and the bond pads over the pads are not listed."), ""]
    for name in SIDES:
        pads = sorted(by_side[name])
        lines += heading(f"{name.capitalize()} edge", "~")
        if not pads:
            lines += ["No pads.", ""]
            continue
        rows = [[index + 1, f"{along:.2f}", master, signal, instance]
                for index, (along, master, signal, instance) in enumerate(pads)]
        lines += [table(["#", "Position", "Pad cell", "Signal", "Instance"], rows), ""]

    slices = [macro for macro in chip["macros"] if macro["master"] == "trk_slice"]
    if slices:
        lines += heading("Slices in the chip", "~")
        rows = [[macro["name"], macro["orient"], f"{macro['box'][0]:.2f}", f"{macro['box'][1]:.2f}"]
                for macro in sorted(slices, key=lambda macro: macro["name"])]
        lines += [table(["Instance", "Orientation", "West (um)", "South (um)"], rows), ""]
    return lines


# SLICE PINS
def slice_section(piece):
    die = piece["die"]
    signals = [pin for pin in piece["pins"] if pin["type"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in piece["pins"] if pin["type"] in ("POWER", "GROUND")]
    if not signals:
        raise Failure("the slice database holds no signal pin")
    by_side = {name: [] for name in SIDES}
    for pin in signals:
        if not pin["shapes"]:
            raise Failure(f"slice pin {pin['name']} has no shape")
        for shape in pin["shapes"]:
            where, along = side(shape["box"], die)
            by_side[where].append((along, pin["name"], shape["layer"], group(pin["name"])))
    lines = heading("Slice pins", "-")
    lines += [paragraph(f"The die of {piece['name']} is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Its "
                        f"{len(signals)} signal pins are listed in the slice's own coordinates, before any mirroring "
                        "in the chip. Each edge is listed from its west or south end, and the position is the pin "
                        f"centre in um from that end of the die. The {len(supplies)} supply pins lie on the grid "
                        "and are not listed. A table of the interface groups along the edge comes first."), ""]
    for name in SIDES:
        pins = sorted(by_side[name])
        if not pins:
            continue
        lines += heading(f"{name.capitalize()} edge", "~")
        runs = []
        for along, pin, layer, label in pins:
            if runs and runs[-1][0] == label:
                runs[-1][2] = along
                runs[-1][3] += 1
            else:
                runs.append([label, along, along, 1])
        lines += [table(["Group", "From", "To", "Pins"],
                        [[label, f"{first:.2f}", f"{last:.2f}", count] for label, first, last, count in runs]), ""]
        rows = [[index + 1, pin, layer, f"{along:.2f}", label] for index, (along, pin, layer, label) in enumerate(pins)]
        lines += [table(["#", "Pin", "Layer", "Position", "Group"], rows), ""]
    return lines


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"no commit for the document: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--measure":
        measure(sys.argv[3], sys.argv[2])
        return
    parser = argparse.ArgumentParser(description="Pad order of the chip and pin order of the slice")
    parser.add_argument("--chip", default=str(CHIP_RESULTS / "6_final.odb"))
    parser.add_argument("--slice", default=str(SLICE_RESULTS / "6_final.odb"))
    parser.add_argument("--output", default=str(ROOT / "doc/pin_order.rst"))
    args = parser.parse_args()
    try:
        revision = commit()
        lines = heading("Pin orders", "=")
        lines += [paragraph(f"Generated by ``scripts/pin_order.py`` from ``{shown(args.chip)}`` and "
                            f"``{shown(args.slice)}`` at commit ``{revision}``."), ""]
        lines += chip_section(read(args.chip, "chip"))
        lines += slice_section(read(args.slice, "slice"))
    except Failure as error:
        print(f"PIN_ORDER FAIL: {error}")
        sys.exit(1)
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"PIN_ORDER written to {args.output}")


if __name__ == "__main__":
    main()
