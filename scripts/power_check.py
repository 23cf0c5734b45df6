#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_RESULTS = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base"
CHIP_RESULTS = "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base"
OUT = os.path.join(ROOT, "build/physical_checks/power")
TIMEOUT = 1800
BIN = 10.0  # um, spatial index of the supply shapes
SLICE_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CHIP_SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"


class Failure(Exception):
    pass


# SHAPES INSIDE OPENROAD
def dump_shapes(path, nets, out):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())

    def corners(box):
        return f"{box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}"

    with open(out, "w") as stream:
        for name in nets:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"no net {name} in {path}")
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        stream.write(f"W {name} {box.getTechLayer().getName()} {corners(box)}\n")
                        continue
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    cuts = {}
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        if layer.getType() == "CUT":
                            cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                        else:
                            moved = odb.Rect(shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                            stream.write(f"W {name} {layer.getName()} {corners(moved)}\n")
                    for layer, count in cuts.items():
                        stream.write(f"V {name} {layer} {corners(box)} {count}\n")
            for port in net.getBTerms():
                for pin in port.getBPins():
                    for box in pin.getBoxes():
                        stream.write(f"W {name} {box.getTechLayer().getName()} {corners(box)}\n")
            for iterm in net.getITerms():
                for layer, rect in iterm.getGeometries():
                    if layer.getType() == "ROUTING":
                        stream.write(f"W {name} {layer.getName()} {corners(rect)}\n")
    print("DUMPED")


# TECHNOLOGY LEF
def read_tech(path):
    with open(path) as stream:
        text = re.sub(r"#.*", "", stream.read())
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(density) > 1 or density and not re.fullmatch(r"\s*[\d.]+\s*", density[0]):
            raise Failure(f"cannot read the DCCURRENTDENSITY of {name} in {path}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers.append({"name": name, "kind": kind.group(1), "limit": float(density[0]) if density else None,
                       "width": float(width.group(1)) if width else None})
    if not layers:
        raise Failure(f"no routing or cut layer in {path}")
    return layers


def cut_between(layers, first, second):
    names = [layer["name"] for layer in layers]
    if first not in names or second not in names:
        return None
    low, high = sorted([names.index(first), names.index(second)])
    between = [layer for layer in layers[low + 1:high] if layer["kind"] == "CUT"]
    routing = [layer for layer in layers[low + 1:high] if layer["kind"] == "ROUTING"]
    return between[0] if len(between) == 1 and not routing else None


# SPATIAL INDEX
class Shapes:
    def __init__(self):
        self.bins = {}

    def add(self, key, box, value):
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins.setdefault((key, column, row), []).append((box, value))

    def nearest(self, key, box, reach):
        best = None
        for column in range(math.floor((box[0] - reach) / BIN), math.floor((box[2] + reach) / BIN) + 1):
            for row in range(math.floor((box[1] - reach) / BIN), math.floor((box[3] + reach) / BIN) + 1):
                for other, value in self.bins.get((key, column, row), []):
                    gap = math.hypot(max(0.0, other[0] - box[2], box[0] - other[2]), max(0.0, other[1] - box[3], box[1] - other[3]))
                    if gap <= reach and (best is None or gap < best[0]):
                        best = (gap, other, value)
        return best

    def containing(self, key, x, y):
        slack = 1e-4
        return [(box, value) for box, value in self.bins.get((key, math.floor(x / BIN), math.floor(y / BIN)), [])
                if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack]


def read_shapes(path):
    wires = {}
    vias = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "W":
                    wires.setdefault(fields[1], Shapes()).add(fields[2], tuple(map(float, fields[3:7])), None)
                elif fields[0] == "V":
                    vias.setdefault(fields[1], Shapes()).add(fields[2], tuple(map(float, fields[3:7])), int(fields[7]))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                raise Failure(f"unparsed line {number} of {path}")
    return wires, vias


# CURRENT DENSITY
def inside(box, x, y):
    return box[0] - 1e-4 <= x <= box[2] + 1e-4 and box[1] - 1e-4 <= y <= box[3] + 1e-4


def segment_width(shapes, layer, x0, y0, x1, y1):
    if shapes is None:
        return None
    start = [box for box, _ in shapes.containing(layer, x0, y0)]
    end = [box for box, _ in shapes.containing(layer, x1, y1)]
    if x0 != x1 and y0 != y1:
        # A slanted segment is the solver's link from a wire node to a cell's pin node. It stands for
        # the wire it leaves, so it takes the widest wire at either end.
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in start + end]
        return max(widths) if widths else None

    def across(box):
        return box[3] - box[1] if y0 == y1 else box[2] - box[0]

    both = [box for box in start if inside(box, x1, y1)]
    if both:
        return max(across(box) for box in both)
    if start and end:
        return min(max(across(box) for box in start), max(across(box) for box in end))
    return None


def densities(current_file, net, layers, wires, vias, share):
    by_name = {layer["name"]: layer for layer in layers}
    results = {}
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            raise Failure(f"{current_file} does not have the columns of an analyze_power_grid current file")
        for number, row in enumerate(reader, 2):
            try:
                first, x0, y0, second, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            except ValueError:
                raise Failure(f"unparsed line {number} of {current_file}")
            milliamperes = abs(amperes) * 1e3
            if first == second:
                layer = by_name.get(first)
                if layer is None:
                    raise Failure(f"line {number} of {current_file} is on {first}, which the technology LEF lacks")
                size = segment_width(wires.get(net), first, x0, y0, x1, y1)
                assumed = size is None
                if assumed:
                    size = layer["width"]
            else:
                layer = cut_between(layers, first, second)
                if layer is None:
                    raise Failure(f"line {number} of {current_file} joins {first} and {second}, which no single cut layer joins")
                # The solver joins the nodes nearest to a via, which can lie a little outside it. A via
                # that cannot be found within 2 um counts as a single cut.
                found = None
                if net in vias:
                    found = vias[net].nearest(layer["name"], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), 2.0)
                assumed = found is None
                size = found[2] if found else 1
            if layer["limit"] is None:
                raise Failure(f"line {number} of {current_file} is on {layer['name']}, which has no DCCURRENTDENSITY")
            density = milliamperes / size
            entry = results.setdefault(layer["name"], {"layer": layer, "segments": 0, "worst": None, "over": 0, "assumed": 0})
            entry["segments"] += 1
            entry["assumed"] += assumed
            if entry["worst"] is None or density > entry["worst"][0]:
                entry["worst"] = (density, milliamperes, size, (x0 + x1) / 2, (y0 + y1) / 2)
            if density > layer["limit"] * share:
                entry["over"] += 1
    return results


# SIGN-OFF REPORTS
def load_report(folder, top):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != top:
        raise Failure(f"{path} is a run of {report.get('top')}, not {top}")
    return report


def ir_drops(report, folder, nets):
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Failure(f"the sign-off run in {folder} has no ir check")
    drops = {}
    for net in nets:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{net}"]
        if len(items) != 1:
            raise Failure(f"the ir check in {folder} has no drop/{net} item")
        item = items[0]
        if item.get("status") == "error":
            raise Failure(f"the ir check in {folder} could not measure {net}: {item.get('text')}")
        match = re.match(r"([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (\S+) \(([-\d.eE+]+), ([-\d.eE+]+)\)",
                         item.get("text", ""))
        if match is None:
            raise Failure(f"unparsed ir item drop/{net} in {folder}: {item.get('text')!r}")
        drops[net] = {"percent": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                      "where": f"{match.group(4)} ({match.group(5)}, {match.group(6)})"}
    return drops


def signed_off_database(report, folder):
    databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    if len(databases) != 1:
        raise Failure(f"the sign-off run in {folder} names {len(databases)} databases among its inputs")
    path = databases[0] if os.path.isabs(databases[0]) else os.path.join(ROOT, databases[0])
    if not os.path.isfile(path):
        raise Failure(f"no database at {path}")
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if digest != report["inputs"][databases[0]]:
        raise Failure(f"{path} has changed since the sign-off run in {folder}")
    return path


# OWN POWER-GRID ANALYSIS
def libraries(level, slice_views):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    libs = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")]
    if level == "trk_slice":
        libs.append(os.path.join(sram, f"{SLICE_SRAM}_typ_1p20V_25C.lib"))
    else:
        libs.append(os.path.join(sram, f"{CHIP_SRAM}_typ_1p20V_25C.lib"))
        libs.append(os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
        libs.append(os.path.join(slice_views, "trk_slice_typ.lib"))
    for lib in libs:
        if not os.path.isfile(lib):
            raise Failure(f"no Liberty file at {lib}")
    return libs


def own_analysis(level, database, nets, supply, folder, macro_watts, slice_views):
    os.makedirs(folder, exist_ok=True)
    spef = os.path.splitext(database)[0] + ".spef"
    environment = dict(os.environ)
    environment.update({
        "POWER_DB": database,
        "POWER_LIBS": " ".join(libraries(level, slice_views)),
        "POWER_SDC": os.path.join(ROOT, "constraints", f"{level}.sdc"),
        "POWER_SPEF": spef if os.path.isfile(spef) else "",
        "POWER_NETS": " ".join(nets),
        "POWER_SUPPLY": str(supply),
        "POWER_OUT": folder,
        "POWER_MACROS": " ".join(f"{master} {watts}" for master, watts in macro_watts.items()),
        "SIGNOFF_MODE": "func",
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", os.path.join(ROOT, "scripts", "power_check.tcl")]
    log = os.path.join(folder, "power_check.log")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"analyze_power_grid on {database} timed out after {TIMEOUT} s; see {log}")
    if result.returncode != 0:
        raise Failure(f"analyze_power_grid on {database} failed (exit {result.returncode}); see {log}")
    with open(log) as stream:
        watts = re.findall(r"^Total power\s*:\s*(\S+) W", stream.read(), re.M)
    if not watts:
        raise Failure(f"analyze_power_grid on {database} gave no total power; see {log}")
    return {net: os.path.join(folder, f"{net}.current.csv") for net in nets}, float(watts[0]) * 1e3


def shapes_of(database, nets, folder):
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, "shapes.txt")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", os.path.abspath(__file__),
               "--dump-shapes", database, out, "--nets"] + list(nets)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"reading the supply shapes of {database} timed out after {TIMEOUT} s")
    if result.returncode != 0 or "DUMPED" not in result.stdout:
        tail = (result.stderr or result.stdout).strip().splitlines()[-1:] or ["no output"]
        raise Failure(f"openroad could not read the supply shapes of {database} ({tail[0]})")
    return read_shapes(out)


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels together, and current density of the supply nets")
    parser.add_argument("--slice", default=os.path.join(ROOT, "build/signoff/trk_slice"), help="sign-off run folder")
    parser.add_argument("--chip", default=os.path.join(ROOT, "build/signoff/trk_chip"), help="sign-off run folder")
    parser.add_argument("--slice-odb", default=os.path.join(ROOT, SLICE_RESULTS, "6_final.odb"),
                        help="database for the own analysis, used when a run folder has no current files")
    parser.add_argument("--chip-odb", default=os.path.join(ROOT, CHIP_RESULTS, "6_final.odb"))
    parser.add_argument("--slice-views", default=os.path.join(ROOT, "build/views/trk_slice"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="V")
    parser.add_argument("--ir-limit", type=float, default=3.0, help="percent of the supply, both levels together")
    parser.add_argument("--density-share", type=float, default=100.0, help="percent of the LEF's DC limit allowed")
    parser.add_argument("--tech-lef", help="default: the one *tech*.lef of the platform")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--dump-shapes", nargs=2, help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump_shapes:
        dump_shapes(arguments.dump_shapes[0], arguments.nets, arguments.dump_shapes[1])
        return

    failures = []
    levels = [("trk_slice", arguments.slice, arguments.slice_odb), ("trk_chip", arguments.chip, arguments.chip_odb)]

    # STATIC IR DROP
    drops = {}
    reports = {}
    for level, folder, _ in levels:
        try:
            reports[level] = load_report(folder, level)
            drops[level] = ir_drops(reports[level], folder, arguments.nets)
        except Failure as error:
            failures.append(f"{level}: {error}")
    print(f"{'rail':<5} {'level':<10} {'drop (mV)':>10} {'drop (%)':>9}  worst point")
    for net in arguments.nets:
        total = 0.0
        complete = True
        for level, _, _ in levels:
            if level not in drops:
                complete = False
                print(f"{net:<5} {level:<10} {'missing':>10}")
                continue
            drop = drops[level][net]
            total += drop["mv"]
            print(f"{net:<5} {level:<10} {drop['mv']:10.2f} {drop['percent']:9.3f}  {drop['where']}")
        share = 100 * total / 1e3 / arguments.supply
        if complete:
            print(f"{net:<5} {'sum':<10} {total:10.2f} {share:9.3f}  limit {arguments.ir_limit:g}% of {arguments.supply:g} V")
            if share > arguments.ir_limit:
                failures.append(f"{net} drops {share:.3f}% over both levels, over {arguments.ir_limit:g}%")
    print()

    # CURRENT DENSITY
    try:
        lefs = [arguments.tech_lef] if arguments.tech_lef else glob.glob(
            os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/*tech*.lef"))
        if len(lefs) != 1 or not os.path.isfile(lefs[0]):
            raise Failure(f"expected one technology LEF, found {lefs}")
        layers = read_tech(lefs[0])
    except Failure as error:
        failures.append(str(error))
        layers = None
    share = arguments.density_share / 100
    slice_mw = None
    if "trk_slice" in reports:
        slice_mw = reports["trk_slice"].get("figures", {}).get("power_mw")
    if layers:
        print(f"{'level':<10} {'rail':<5} {'layer':<10} {'segments':>9} {'worst':>9} {'limit':>7} {'unit':<6} "
              f"{'over':>5} {'assumed':>8}  worst point (um)")
    for level, folder, own_database in levels:
        if not layers:
            break
        try:
            signed_off = os.path.join(folder, "ir")
            files = {net: os.path.join(signed_off, f"{net}.current.csv") for net in arguments.nets}
            if all(os.path.isfile(path) for path in files.values()):
                database = signed_off_database(reports[level], folder) if level in reports else None
                if database is None:
                    raise Failure(f"the current files in {signed_off} have no usable sign-off report beside them")
                source = f"sign-off currents of {os.path.relpath(folder, ROOT)}"
            else:
                database = own_database
                if not os.path.isfile(database):
                    raise Failure(f"no current files in {signed_off} and no database at {database}")
                macro_watts = {}
                if level == "trk_chip":
                    # The slice view carries no power, so each slice draws its own sign-off run's power.
                    if not isinstance(slice_mw, (int, float)):
                        raise Failure("the own analysis of the chip needs the slice's power_mw from its sign-off run")
                    macro_watts["trk_slice"] = slice_mw / 1e3
                files, milliwatts = own_analysis(level, database, arguments.nets, arguments.supply,
                                                 os.path.join(arguments.out, level), macro_watts, arguments.slice_views)
                source = (f"own analysis of {os.path.relpath(os.path.abspath(database), ROOT)} "
                          f"at {milliwatts:.1f} mW with the default activity")
            wires, vias = shapes_of(database, arguments.nets, os.path.join(arguments.out, level))
            for net in arguments.nets:
                if not os.path.isfile(files[net]):
                    raise Failure(f"no current file {files[net]}")
                results = densities(files[net], net, layers, wires, vias, share)
                if not results:
                    raise Failure(f"{files[net]} holds no segment")
                for name in [layer["name"] for layer in layers if layer["name"] in results]:
                    entry = results[name]
                    layer = entry["layer"]
                    limit = layer["limit"] * share
                    density, milliamperes, size, x, y = entry["worst"]
                    unit = "mA/um" if layer["kind"] == "ROUTING" else "mA/cut"
                    if entry["over"]:
                        failures.append(f"{level} {net} {name}: {entry['over']} segment{'s' if entry['over'] > 1 else ''} over {limit:.3g} {unit}, "
                                        f"worst {density:.3f} {unit} at ({x:.2f}, {y:.2f})")
                    print(f"{level:<10} {net:<5} {name:<10} {entry['segments']:9d} {density:9.4f} {limit:7.3g} {unit:<6} "
                          f"{entry['over']:5d} {entry['assumed']:8d}  ({x:.2f}, {y:.2f})")
            print(f"{level:<10} from the {source}")
        except Failure as error:
            failures.append(f"{level}: {error}")
            print(f"{level:<10} not measured: {error}")
    print()

    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print(f"POWER FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Failure as error:
        print(f"POWER FAIL: {error}")
        sys.exit(1)
    except BaseException as error:
        print(f"POWER FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
