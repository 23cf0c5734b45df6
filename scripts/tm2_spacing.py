#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_GDS = os.path.join(ROOT, "build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/6_final.gds")
OUT = os.path.join(ROOT, "build/physical_checks/tm2_spacing")
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc"
TIMEOUT = 1800
SHOWN = 20


class Failure(Exception):
    pass


# RULE FROM THE KIT
# The check repeats the deck's own TM2.bR expression, so any change to that expression in a new
# kit must stop the check until it has been looked at.
DECK_LINES = [
    r"tm2_br_width = drc_rules\['TM2_bR_w'\]\.to_f / 2",
    r"tm2_br_l1 = topmetal2_drw\.not\(ind_drw\)",
    r"tm2_br_l2 = tm2_br_l1\.sized\(-1 \* tm2_br_width\.um\)\.sized\(tm2_br_width\.um\)",
    r"tm2_br_l = topmetal2_drw\.sep\(tm2_br_l2, tm2_br_value\.um, projection_limits\(tm2_br_length\.um \+ 0\.001\.um, nil\)\)",
]


def kit_rule(pdk_root):
    deck = os.path.join(pdk_root, DECK)
    paths = [os.path.join(deck, "rule_decks/beol/5_25_topmetal2.drc"), os.path.join(deck, "rule_decks/sg13g2_tech_default.json"),
             os.path.join(deck, "rule_decks/layers_def.drc")]
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"the kit's deck file {path} is missing")
    with open(paths[0]) as stream:
        text = stream.read()
    for line in DECK_LINES:
        if not re.search(line, text):
            raise Failure(f"the kit's TM2.bR differs from the expression this check repeats (no match for {line!r})")
    with open(paths[1]) as stream:
        values = json.load(stream)["drc_rules"]
    with open(paths[2]) as stream:
        layers = dict(re.findall(r"^(\w+) = get_polygons\((\d+, \d+)\)", stream.read(), re.M))
    try:
        return {
            "space": float(values["TM2_bR"]),
            "width": float(values["TM2_bR_w"]),
            "run": float(values["TM2_bR_cr"]),
            "topmetal2": [int(number) for number in layers["topmetal2_drw"].split(",")],
            "inductor": [int(number) for number in layers["ind_drw"].split(",")],
        }
    except (KeyError, ValueError) as error:
        raise Failure(f"the kit's deck has no usable value for {error}")


# MEASUREMENT INSIDE KLAYOUT
def measure(gds, top_name, rule, added, out):
    import klayout.db as db
    import klayout.rdb as rdb

    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*rule["topmetal2"]), 0)
    layer_map.map(db.LayerInfo(*rule["inductor"]), 1)
    options.layer_map = layer_map
    layout = db.Layout()
    layout.read(gds, options)
    tops = [cell.name for cell in layout.top_cells()]
    if top_name:
        if not layout.has_cell(top_name):
            raise Failure(f"{gds} has no cell {top_name}")
        top = layout.cell(top_name)
    elif len(tops) == 1:
        top = layout.cell(tops[0])
    else:
        raise Failure(f"{gds} has {len(tops)} top cells ({', '.join(tops[:4])}); name one with --top")
    metal_layer = layout.find_layer(db.LayerInfo(*rule["topmetal2"]))
    inductor_layer = layout.find_layer(db.LayerInfo(*rule["inductor"]))
    if metal_layer is None:
        metal_layer = layout.layer(db.LayerInfo(*rule["topmetal2"]))
    dbu = layout.dbu

    # ADDED SHAPES
    for box in added:
        top.shapes(metal_layer).insert(db.DBox(*box))

    # TM2.bR AS IN THE DECK
    metal = db.Region(top.begin_shapes_rec(metal_layer)).merged()
    inductor = db.Region(top.begin_shapes_rec(inductor_layer)) if inductor_layer is not None else db.Region()
    half_width = round(rule["width"] / 2 / dbu)
    wide = (metal - inductor).sized(-half_width).sized(half_width)
    space = round(rule["space"] / dbu)
    run = round((rule["run"] + 0.001) / dbu)
    pairs = {"deck": metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None)}

    # TWO WIDE LINES
    # The deck's two-layer check is shielded by the wide line's own copy on the first layer, so it
    # never flags two wide lines that face each other. They are checked here on the wide layer alone.
    pairs["wide pair"] = wide.isolated_check(space, False, db.Metrics.Euclidian, None, run, None)

    # MARKERS
    found = []
    for kind, collection in pairs.items():
        for pair in collection.each():
            box = pair.bbox()
            length = min(pair.first.length(), pair.second.length())
            found.append({"kind": kind, "x": box.center().x * dbu, "y": box.center().y * dbu,
                          "space": pair.distance() * dbu, "run": length * dbu})
    found.sort(key=lambda marker: (marker["x"], marker["y"]))
    os.makedirs(out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(gds))[0]
    database = rdb.ReportDatabase("TM2.bR")
    database.top_cell_name = top.name
    database.original_file = gds
    category = database.create_category("TM2.bR")
    category.description = (f"Min. space {rule['space']:g} um of TopMetal2 lines, one wider than {rule['width']:g} um, "
                            f"over a parallel run of more than {rule['run']:g} um")
    cell = database.create_cell(top.name)
    for collection in pairs.values():
        for pair in collection.each():
            database.create_item(cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
    markers = os.path.join(out, f"{top.name}_{stem}.lyrdb")
    database.save(markers)
    print("MEASURED " + json.dumps({"top": top.name, "shapes": metal.count(), "wide": wide.count(),
                                   "markers": found, "file": markers}))


# RUNNER
def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) of a GDS")
    parser.add_argument("gds", nargs="?", default=CHIP_GDS)
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--add-shape", nargs=4, type=float, action="append", default=[],
                        metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="TopMetal2 box in um added before the check")
    parser.add_argument("--out", default=OUT)
    parser.add_argument("--measure", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--rule", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.measure:
        measure(arguments.gds, arguments.top, json.loads(arguments.rule), arguments.add_shape, arguments.out)
        return

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    rule = kit_rule(pdk_root)
    if not os.path.isfile(arguments.gds):
        raise Failure(f"no GDS at {arguments.gds}")

    # KLayout's Python module runs under the interpreter that carries it.
    python = os.environ.get("PYTHON_EXE") or sys.executable
    command = [python, os.path.abspath(__file__), arguments.gds, "--measure", "--rule", json.dumps(rule),
               "--out", arguments.out]
    if arguments.top:
        command += ["--top", arguments.top]
    for box in arguments.add_shape:
        command += ["--add-shape"] + [str(value) for value in box]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"the check of {arguments.gds} timed out after {TIMEOUT} s")
    lines = [line for line in result.stdout.splitlines() if line.startswith("MEASURED ")]
    if result.returncode != 0 or len(lines) != 1:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        raise Failure(f"KLayout could not check {arguments.gds} (exit {result.returncode}: {tail[0]})")
    facts = json.loads(lines[0][len("MEASURED "):])

    print(f"rule       TM2.bR, space >= {rule['space']:g} um to a TopMetal2 line wider than {rule['width']:g} um "
          f"over a parallel run of more than {rule['run']:g} um, outside IND")
    print(f"layout     {arguments.gds} ({facts['top']})")
    if arguments.add_shape:
        print(f"added      {len(arguments.add_shape)} TopMetal2 boxes")
    print(f"TopMetal2  {facts['shapes']} merged shapes, {facts['wide']} wide parts")
    print(f"markers    {facts['file']}")
    print()
    markers = facts["markers"]
    if markers:
        print(f"{'x (um)':>10} {'y (um)':>10} {'space (um)':>11} {'run (um)':>9}  found by")
        for marker in markers[:SHOWN]:
            print(f"{marker['x']:10.3f} {marker['y']:10.3f} {marker['space']:11.3f} {marker['run']:9.2f}  {marker['kind']}")
        if len(markers) > SHOWN:
            print(f"... {len(markers) - SHOWN} more in the marker file")
        print()
        first = markers[0]
        print(f"TM2_SPACING FAIL: {len(markers)} TM2.bR violation{'s' if len(markers) > 1 else ''}, first at ({first['x']:.3f}, {first['y']:.3f}) um "
              f"with {first['space']:.3f} um space")
        sys.exit(1)
    print("no TM2.bR violation")
    print()
    print("TM2_SPACING PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Failure as error:
        print(f"TM2_SPACING FAIL: {error}")
        sys.exit(1)
    except BaseException as error:
        print(f"TM2_SPACING FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
