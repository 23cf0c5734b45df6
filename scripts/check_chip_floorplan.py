#!/usr/bin/env python3
"""Hold the chip's floorplan database to the slice array, buffer and channel rules.

usage: scripts/check_chip_floorplan.py FLOORPLAN.odb [--placed PLACED.odb] [--routed ROUTED.odb]

The flow's routing layers are judged on flow/chip/route.mk: signals and clocks on Metal2 to
Metal5, the slices' own layers, with TopMetal1 and TopMetal2 left to the grid. With --placed,
the cells inside the channels are judged too: only the core_clk tree and the reset net to the
slices may have cells there. With --routed, every wire and via of a signal or clock net must lie
on Metal5 or below; the pads' own pins are not wires and are not judged. Exits 1 on any failure.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

SLICE = "trk_slice"
BUFFER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ORIENTATIONS = {"u_slice0": "R0", "u_slice1": "MX", "u_slice2": "R180", "u_slice3": "MY"}
OUTWARD = {"u_slice0": "west", "u_slice1": "west", "u_slice2": "east", "u_slice3": "east"}
BUFFER_SIDE = {0: "south", 1: "north", 2: "north", 3: "south"}
CHANNEL_LIMIT = 40.0
POCKETS = 3                 # open rows in the column channel for the trunk's buffers
POCKET_HEIGHT = 18.9        # the crossing with the row channel, the largest
EDGE_PINS = {"core_clk", "rst_n"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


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


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, passed, failed):
        if condition:
            print(f"pass: {passed}")
        else:
            print(f"FAIL: {failed}")
            self.failures.append(failed)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def read_settings(path):
    settings = {}
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no flow settings at {path}")
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_layer_settings(report, settings, top_layer):
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    report.check(top == top_layer, f"MAX_ROUTING_LAYER is {top_layer}",
                 f"MAX_ROUTING_LAYER is '{top}', the chip routes signals on Metal2 to {top_layer} only")
    report.check(bottom in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER is {bottom}",
                 f"MIN_ROUTING_LAYER is '{bottom}', outside Metal2 to Metal5")


def check_routed_layers(report, block, top_layer):
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    above, nets, shapes = {}, 0, 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = None
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.RECT, odb.dbWireDecoder.POINT):
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            if layer is None:
                continue
            shapes += 1
            if layer.getRoutingLevel() > top_level:
                above.setdefault(layer.getName(), set()).add(net.getName())
    report.check(nets > 0, f"{nets} routed signal and clock nets, {shapes} wire and via records read",
                 "no routed signal net in the database")
    for layer, names in sorted(above.items()):
        report.check(False, "", f"{len(names)} signal or clock nets routed on {layer}, above {top_layer}, "
                     f"first {sorted(names)[:3]}")
    if not above:
        report.check(nets > 0, f"no signal or clock wire above {top_layer}", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_edges(master):
    """Edge of the master's outline that each signal pin touches, in the master's own frame."""
    edges = {}
    width, height = master.getWidth(), master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        touched = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() <= 0:
                    touched.add("west")
                if box.xMax() >= width:
                    touched.add("east")
                if box.yMin() <= 0:
                    touched.add("south")
                if box.yMax() >= height:
                    touched.add("north")
        edges[mterm.getName()] = touched
    return edges


def check_slice_pins(report, master):
    edges = pin_edges(master)
    off = [name for name, touched in edges.items() if touched != ({"east"} if name in EDGE_PINS else {"west"})]
    report.check(edges and not off, f"{len(edges)} slice pins: clock and reset on the east edge, the rest on the west edge",
                 f"{len(off)} slice pins off their edge, first {off[:3]}")


def slices_of(report, block):
    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE}
    report.check(sorted(slices) == sorted(ORIENTATIONS), "four slices u_slice0 to u_slice3",
                 f"slices found: {sorted(slices)}")
    return slices


def check_slices(report, block, slices):
    for name, orientation in ORIENTATIONS.items():
        inst = slices.get(name)
        if inst is None:
            continue
        report.check(inst.getOrient() == orientation, f"{name} is {orientation}",
                     f"{name} is {inst.getOrient()}, the floorplan has {orientation}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed",
                     f"{name} is {inst.getPlacementStatus()}")
        box = inst.getBBox()
        facing, clock_side = [], None
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            side = "west" if pin.xMin() <= box.xMin() else "east" if pin.xMax() >= box.xMax() else "inside"
            if mterm.getName() == "core_clk":
                clock_side = side
            elif mterm.getName() not in EDGE_PINS:
                facing.append(side)
        outward = OUTWARD[name]
        inward = "east" if outward == "west" else "west"
        report.check(facing and set(facing) == {outward}, f"{name}'s signal pins face the {outward} strip",
                     f"{name}'s signal pins face {sorted(set(facing))}, not the {outward} strip")
        report.check(clock_side == inward, f"{name}'s clock pin faces the column channel",
                     f"{name}'s clock pin is on its {clock_side} edge, away from the column channel")


def channels(block, slices):
    boxes = [inst.getBBox() for inst in slices.values()]
    if len(boxes) != 4:
        return None, None
    array = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
             max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    column = (min(b.xMax() for b in boxes), array[1], max(b.xMin() for b in boxes), array[3])
    row = (array[0], min(b.yMax() for b in boxes), array[2], max(b.yMin() for b in boxes))
    return column, row


def check_channels(report, block, column, row):
    if column is None:
        report.check(False, "", "channels cannot be measured without four slices")
        return
    width = microns(block, column[2] - column[0])
    height = microns(block, row[3] - row[1])
    report.check(0 < width <= CHANNEL_LIMIT, f"column channel {width:.2f} um",
                 f"column channel {width:.2f} um, outside 0 to {CHANNEL_LIMIT} um")
    report.check(0 < height <= CHANNEL_LIMIT, f"row channel {height:.2f} um",
                 f"row channel {height:.2f} um, outside 0 to {CHANNEL_LIMIT} um")
    spans = sorted((b.getBBox().yMin(), b.getBBox().yMax()) for b in block.getBlockages()
                   if b.getBBox().xMin() <= column[0] and b.getBBox().xMax() >= column[2])
    gaps, reach = [], column[1]
    for bottom, top in spans:
        if top <= reach:
            continue
        if bottom > reach:
            gaps.append(microns(block, min(bottom, column[3]) - reach))
        reach = max(reach, top)
    if reach < column[3]:
        gaps.append(microns(block, column[3] - reach))
    report.check(len(gaps) <= POCKETS and all(gap <= POCKET_HEIGHT + 0.01 for gap in gaps),
                 f"placement blockages cover the column channel but {len(gaps)} clock pockets",
                 f"the column channel's blockages leave {len(gaps)} gaps of {[round(g, 2) for g in gaps]} um, "
                 f"more than {POCKETS} pockets of {POCKET_HEIGHT} um")
    row_spans = sorted((b.getBBox().xMin(), b.getBBox().xMax()) for b in block.getBlockages()
                       if b.getBBox().yMin() <= row[1] and b.getBBox().yMax() >= row[3])
    reach = row[0]
    for left, right in row_spans:
        if left <= reach:
            reach = max(reach, right)
    report.check(reach >= column[0] and any(left <= column[2] and right >= row[2] for left, right in row_spans),
                 "placement blockages cover the row channel up to the crossing",
                 "the row channel is not covered by placement blockages on both sides of the crossing")


def check_buffers(report, block, slices):
    buffers = [inst for inst in block.getInsts() if inst.getMaster().getName() == BUFFER]
    report.check(len(buffers) == 4, "four snapshot buffers", f"{len(buffers)} snapshot buffers")
    for inst in buffers:
        match = re.search(r"g_buffer\\?\[([0-3])\\?\]", inst.getName())
        if match is None:
            report.check(False, "", f"buffer {inst.getName()} has no index")
            continue
        k = int(match.group(1))
        report.check(inst.getOrient() in ("R0", "MX"), f"buffer {k} is {inst.getOrient()}",
                     f"buffer {k} is {inst.getOrient()}, only R0 and MX keep its Metal4 supply pins upright")
        slice_inst = slices.get(f"u_slice{k}")
        if slice_inst is None:
            continue
        box, own = inst.getBBox(), slice_inst.getBBox()
        side = BUFFER_SIDE[k]
        beside = box.xMin() < own.xMax() and own.xMin() < box.xMax()
        beside = beside and (box.yMax() <= own.yMin() if side == "south" else box.yMin() >= own.yMax())
        snapshot = [iterm.getBBox() for iterm in slice_inst.getITerms() if iterm.getMTerm().getName().startswith("snap_data")]
        corner_y = sum(pin.yMin() for pin in snapshot) / max(len(snapshot), 1)
        near = (corner_y < (own.yMin() + own.yMax()) / 2) == (side == "south")
        report.check(beside and near, f"buffer {k} stands {side} of slice {k}, at its snapshot pins",
                     f"buffer {k} is not {side} of slice {k} beside its snapshot pins")


def tree_nets(block):
    """Nets of the core_clk tree from its pad, and of the reset net to the slices, through buffers."""
    nets, pending = set(), []
    pad = block.findBTerm("core_clk")
    if pad is not None and pad.getNet() is not None:
        pending.append(pad.getNet())
    for inst in block.getInsts():
        if inst.getMaster().getName() == SLICE:
            iterm = inst.findITerm("rst_n")
            if iterm is not None and iterm.getNet() is not None:
                pending.append(iterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if re.match(r"sg13g2_(buf|inv|IOPad)", master.getName()):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        pending.append(other.getNet())
            if iterm.isOutputSignal() and re.match(r"sg13g2_(buf|inv)", master.getName()):
                for other in iterm.getInst().getITerms():
                    if other.isInputSignal() and other.getNet() is not None:
                        pending.append(other.getNet())
    return nets


def check_channel_cells(report, block, column, row):
    if column is None:
        return
    allowed = tree_nets(block)
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        inside = any(c[0] <= x < c[2] and c[1] <= y < c[3] for c in (column, row))
        if not inside:
            continue
        nets = {iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None}
        if master.getName().startswith("sg13g2_tie") or master.getName().startswith("sg13g2_antenna"):
            continue
        if not nets or not nets <= allowed:
            intruders.append(inst.getName())
    report.check(not intruders, "the channels hold only core_clk tree and slice reset cells",
                 f"{len(intruders)} other cells in the channels, first {intruders[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--routed")
    parser.add_argument("--route-settings", default=os.path.join(ROOT, "flow", "chip", "route.mk"))
    parser.add_argument("--top-layer", default="Metal5")
    arguments = parser.parse_args()

    report = Report()
    check_layer_settings(report, read_settings(arguments.route_settings), arguments.top_layer)
    block = load(arguments.floorplan)
    slices = slices_of(report, block)
    if slices:
        check_slice_pins(report, next(iter(slices.values())).getMaster())
    check_slices(report, block, slices)
    column, row = channels(block, slices)
    check_channels(report, block, column, row)
    check_buffers(report, block, slices)
    if arguments.placed:
        placed = load(arguments.placed)
        column, row = channels(placed, slices_of(report, placed))
        check_channel_cells(report, placed, column, row)
    if arguments.routed:
        check_routed_layers(report, load(arguments.routed), arguments.top_layer)

    if report.failures:
        print(f"check_chip_floorplan: {len(report.failures)} failures")
        sys.exit(1)
    print("check_chip_floorplan: the floorplan meets the slice array, buffer, channel and layer rules")


if __name__ == "__main__":
    main()
