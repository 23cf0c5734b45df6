#!/usr/bin/env python3
"""Hold the placed trk_slice and its flow settings to the floorplan and scan targets.

usage: scripts/check_floorplan.py PLACED.odb [--global] [--floorplan FLOORPLAN.odb] [--config CONFIG.mk]

Utilization is read from the floorplan database (2_floorplan.odb beside the placed one unless
named), since repair buffers are not part of the planned cell area. With --global the database
is from global placement, whose cells are not yet legal, so macro keep-outs are not judged.
Exits 1 on any failure.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"

# role: (instance pattern, orientation, core edge the macro is flush with)
MACROS = {
    "bank0": (r"bank0", "R0", "top"),
    "track": (r"track", "R0", None),
    "bank1": (r"bank1", "MX", "bottom"),
}

# die edge of each port group
PIN_SIDES = [
    (r"^(evt_.*|cfg_.*|snap_.*|sts_.*|scan_.*)$", "west"),
    (r"^(core_clk|rst_n)$", "east"),
]


def reexec_in_openroad():
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("FAIL: openroad is not on PATH, so the database cannot be read")
    command = [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.call(command))


try:
    import odb
except ImportError:
    reexec_in_openroad()


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, passed, failed):
        if condition:
            print(f"pass: {passed}")
        else:
            print(f"FAIL: {failed}")
            self.failures.append(failed)


def check_settings(report, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    report.check(top == "Metal5", "MAX_ROUTING_LAYER is Metal5",
                 f"MAX_ROUTING_LAYER is '{top}', the slice routes signals on Metal1 to Metal5 only")
    report.check(bottom in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {bottom}",
                 f"MIN_ROUTING_LAYER is '{bottom}', outside Metal1 to Metal5")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    report.check(len(halo) == 2 and all(float(value) > 0 for value in halo),
                 f"macro halo {' x '.join(halo)} um", "MACRO_PLACE_HALO must give a positive x and y halo")
    return [float(value) for value in halo] if len(halo) == 2 else [0.0, 0.0]


def check_utilization(report, block):
    core = block.getCoreArea()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += size
        elif not master.isFiller():
            cell_area += size
    utilization = cell_area / (area(block, core) - macro_area)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, core {area(block, core):.0f} um2, macros {macro_area:.0f} um2)",
                 f"utilization {utilization:.3f} is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}")


def check_macros(report, block, halo, keepouts):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check(len(macros) == 3 and all(m.getMaster().getName() == SRAM for m in macros),
                 f"three {SRAM} macros", f"expected three {SRAM} macros, found {[m.getName() for m in macros]}")
    for role, (pattern, orientation, edge) in MACROS.items():
        found = [m for m in macros if re.search(pattern, m.getName())]
        if len(found) != 1:
            report.check(False, "", f"no single macro for {role} (pattern {pattern})")
            continue
        macro = found[0]
        box = rect(macro.getBBox())
        name = macro.getName()
        placed = macro.getOrient()
        report.check(placed == orientation, f"{name} is {placed}",
                     f"{name} is {placed}, the plan has {orientation} (only R0 and MX keep the pins facing the logic)")
        report.check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed",
                     f"{name} is {macro.getPlacementStatus()}, not fixed")
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        report.check(inside, f"{name} lies inside the core", f"{name} extends outside the core")
        if edge == "top":
            report.check(box.yMax() == core.yMax(), f"{name} is flush with the core top",
                         f"{name} is not flush with the core top")
        if edge == "bottom":
            report.check(box.yMin() == core.yMin(), f"{name} is flush with the core bottom",
                         f"{name} is not flush with the core bottom")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            report.check(not overlaps(first.getBBox(), second.getBBox()),
                         f"{first.getName()} and {second.getName()} are apart",
                         f"{first.getName()} overlaps {second.getName()}")
    if not keepouts:
        print("skip: keep-outs are judged after detailed placement")
        return
    halo_x = int(halo[0] * block.getDbUnitsPerMicron())
    halo_y = int(halo[1] * block.getDbUnitsPerMicron())
    intruders = []
    for macro in macros:
        box = rect(macro.getBBox())
        keepout = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlaps(keepout, inst.getBBox()):
                intruders.append(f"{inst.getName()} near {macro.getName()}")
    report.check(not intruders, "no cell inside a macro keep-out",
                 f"{len(intruders)} cells inside macro keep-outs, first {intruders[:3]}")


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def check_pins(report, block):
    misplaced = []
    unplaced = []
    signal_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                signal_layers.add(box.getTechLayer().getName())
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            misplaced.append(f"{name} belongs to no pin group")
        elif expected not in pin_side(block, bterm):
            misplaced.append(f"{name} on {pin_side(block, bterm)} instead of {expected}")
    report.check(not unplaced, "every signal pin is placed", f"{len(unplaced)} pins unplaced, first {unplaced[:3]}")
    report.check(not misplaced, "every signal pin is on its group's side",
                 f"{len(misplaced)} pins off their side, first {misplaced[:3]}")
    report.check(signal_layers <= set(SIGNAL_LAYERS), f"signal pins on {sorted(signal_layers)}",
                 f"signal pins on {sorted(signal_layers - set(SIGNAL_LAYERS))}, outside Metal1 to Metal5")


def check_supplies(report, block):
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        layers.add(box.getTechLayer().getName())
        report.check(layers == {SUPPLY_LAYER}, f"{net_name} pins on {SUPPLY_LAYER}",
                     f"{net_name} pins on {sorted(layers) or 'no layer'}, expected {SUPPLY_LAYER} only")


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def loads(net):
    """Load pins and ports of a net, seen through the buffers that the flow inserts."""
    pins, ports = [], list(net.getBTerms())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(i for i in inst.getITerms() if i.isOutputSignal())
            if output.getNet() is not None:
                more_pins, more_ports = loads(output.getNet())
                pins += more_pins
                ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return master.isSequential() and "D" in names and "CLK" in names


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.getMaster().findMTerm("SCD") is not None]
    report.check(flops and len(scan) == len(flops), f"{len(scan)} of {len(flops)} flops are scan flops",
                 f"{len(flops) - len(scan)} of {len(flops)} flops have no scan input")

    scan_enable = block.findBTerm("scan_en")
    enabled = set()
    if scan_enable is not None and scan_enable.getNet() is not None:
        enabled = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in loads(scan_enable.getNet())[0]}
    wrong_enable = [inst.getName() for inst in scan if (inst.getName(), "SCE") not in enabled]
    report.check(not wrong_enable, "every scan enable is on scan_en",
                 f"{len(wrong_enable)} scan flops have SCE off scan_en, first {wrong_enable[:3]}")

    scan_in = block.findBTerm("scan_in")
    scan_out = block.findBTerm("scan_out")
    net = scan_in.getNet() if scan_in else None
    visited = set()
    complete = False
    while net is not None:
        pins, ports = loads(net)
        if scan_out is not None and scan_out in ports:
            complete = True
            break
        successors = [iterm.getInst() for iterm in pins
                      if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() not in visited]
        if len(successors) != 1:
            break
        flop = successors[0]
        visited.add(flop.getName())
        net = flop.findITerm("Q").getNet()
    report.check(complete and len(visited) == len(scan),
                 f"one chain from scan_in to scan_out through {len(visited)} flops",
                 f"the chain from scan_in reaches {len(visited)} of {len(scan)} scan flops"
                 + ("" if complete else " and does not end on scan_out"))

    drivers = []
    if scan_out is not None and scan_out.getNet() is not None:
        drivers = [iterm for iterm in scan_out.getNet().getITerms() if iterm.isOutputSignal()]
    while len(drivers) == 1 and is_buffer(drivers[0].getInst()):
        source = next(i for i in drivers[0].getInst().getITerms() if i.isInputSignal()).getNet()
        drivers = [iterm for iterm in source.getITerms() if iterm.isOutputSignal()] if source else []
    tied = [d for d in drivers if d.getInst().getMaster().getName().startswith("sg13g2_tie")]
    report.check(len(drivers) == 1 and not tied, "scan_out is driven by the chain",
                 "scan_out has no driver" if not drivers else "scan_out is still tied")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--global", dest="global_placement", action="store_true")
    parser.add_argument("--floorplan")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "slice", "config.mk"))
    arguments = parser.parse_args()
    floorplan = arguments.floorplan or os.path.join(os.path.dirname(arguments.odb), "2_floorplan.odb")

    report = Report()
    halo = check_settings(report, read_settings(arguments.config))
    _, floorplan_block = load(floorplan)
    check_utilization(report, floorplan_block)
    _, block = load(arguments.odb)
    check_macros(report, block, halo, not arguments.global_placement)
    check_pins(report, block)
    check_supplies(report, block)
    check_scan(report, block)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures in {arguments.odb}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.odb} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
