import re
import time

import pya as db

# RUN SETTINGS
source_gds = globals().get("input")
target_gds = globals().get("output")
top_name = globals().get("top", "")
tile_um = float(globals().get("tile", 250.0))
edge_um = float(globals().get("edge", 10.0))
standard_cell = re.compile(globals().get("std_cells", r"sg13g2_[a-z]"))
chosen = globals().get("layers", "")
routing_space = float(globals().get("routing_space", 0.6))
if not source_gds or not target_gds:
    raise RuntimeError("fill.py: give -rd input=IN.gds -rd output=OUT.gds")

# FILL RULES
# A pass places one pattern cell: its shapes as (layer, box) in um, and its footprint, which
# holds half of the gap to the next pattern on each side. Other shapes are kept clear by the
# listed distance from the shape, so the footprint's half gap is taken off it.
FRONT_CLEAR = [(1, 0, 1.1), (1, 2, 1.1), (1, 20, 1.1), (1, 22, 0.8), (1, 23, 0.0), (5, 0, 1.1), (5, 2, 1.1),
               (5, 22, 0.8), (5, 23, 0.0), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1), (26, 0, 1.1), (28, 0, 1.1),
               (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.5)]
FRONT_LAYERS = {(number, datatype) for number, datatype, _ in FRONT_CLEAR if datatype in (0, 20, 21)}
# Front-end fill stays out from under the bond pads too, where bonding stresses the layers below.
PAD_OPENINGS = {(9, 0), (41, 0)}


def front_pass(activ_width, poly_width, height, gap):
    """An Activ box and a GatPoly box side by side, never touching, so that no gate is drawn."""
    half = gap / 2
    poly_left = half + activ_width + gap
    shapes = [((1, 22), (half, half, half + activ_width, half + height)),
              ((5, 22), (poly_left, half, poly_left + poly_width, half + height))]
    return {"shapes": shapes, "footprint": (poly_left + poly_width + half, height + gap), "gap": gap}


def box_pass(number, width, height, gap):
    half = gap / 2
    return {"shapes": [((number, 22), (half, half, half + width, half + height))],
            "footprint": (width + gap, height + gap), "gap": gap}


def metal(number, space, trans, sizes):
    clear = [(number, datatype, space) for datatype in (0, 2, 22, 24)] + [(number, 23, 0.0), (26, 0, trans), (160, 0, 0.0)]
    return {"layers": [number], "clear": clear, "labels": space + 1.0,
            "passes": [box_pass(number, width, height, gap) for width, height, gap in sizes]}


# Metal fill is kept 1 um from Metal1 and by default 0.6 um from the routing layers, more than the
# 0.42 um of MFil.c, to limit the coupling that it adds to signal wires. A dense block may take
# the rule's own distance (routing_space) to reach its density.
METAL_SIZES = [(4.0, 4.0, 1.2), (2.0, 2.0, 0.8), (1.0, 1.0, 0.6)]
# Metal2 is drawn by no standard cell and holds the least metal, so its open areas take a denser
# pattern.
METAL2_SIZES = [(4.6, 4.6, 1.0), (2.0, 2.0, 0.8), (1.0, 1.0, 0.6)]
TOP_SIZES = [(5.0, 10.0, 3.05), (5.0, 5.0, 3.05)]
FILLS = {
    "ActivGatPoly": {"layers": [1, 5], "clear": FRONT_CLEAR, "labels": 0.0, "cells": 1.5,
                      "passes": [front_pass(4.0, 4.8, 4.8, 0.84), front_pass(1.6, 2.0, 2.0, 0.84)]},
    "Metal1": metal(8, 1.0, 1.0, METAL_SIZES),
    "Metal2": metal(10, routing_space, 1.0, METAL2_SIZES),
    "Metal3": metal(30, routing_space, 1.0, METAL_SIZES),
    "Metal4": metal(50, routing_space, 1.0, METAL_SIZES),
    "Metal5": metal(67, routing_space, 1.0, METAL_SIZES),
    "TopMetal1": metal(126, 3.05, 4.9, TOP_SIZES),
    "TopMetal2": metal(134, 3.05, 4.9, TOP_SIZES),
}
METALS = {8, 10, 30, 50, 67, 126, 134}
CUTS = {19, 29, 49, 66, 125, 133}
if chosen:
    unknown = set(chosen.split(",")) - set(FILLS)
    if unknown:
        raise RuntimeError(f"fill.py: no fill called {', '.join(sorted(unknown))}, choose from {', '.join(FILLS)}")
    FILLS = {name: fill for name, fill in FILLS.items() if name in chosen.split(",")}

# LAYOUT
start = time.time()
layout = db.Layout()
layout.read(source_gds)
dbu = layout.dbu
if top_name:
    top = layout.cell(top_name)
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    raise RuntimeError("fill.py: several top cells, give -rd top=NAME")
if top is None:
    raise RuntimeError(f"fill.py: no cell {top_name} in {source_gds}")
die = top.bbox()
inner = db.Region(die.enlarged(-round(edge_um / dbu), -round(edge_um / dbu)))
print(f"fill.py: {top.name} {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, read in {time.time() - start:.0f} s")


def um(value):
    return round(value / dbu)


def layer_index(number, datatype):
    found = layout.find_layer(number, datatype)
    return found if found is not None else layout.layer(number, datatype)


# MASTERS
# A via cell draws only metal and cuts. A standard cell is kept clear whole on the front end,
# and a block (macro, slice, pad, bond pad) whole on each layer that it draws.
drawn = {}
for instance in top.each_inst():
    master = instance.cell
    if master.cell_index() not in drawn:
        drawn[master.cell_index()] = {(info.layer, info.datatype) for index, info in
                                      zip(layout.layer_indexes(), layout.layer_infos()) if not master.bbox(index).empty()}
via_cells = {index for index, layers in drawn.items() if {number for number, _ in layers} <= METALS | CUTS}
std_cells = {index for index in drawn if standard_cell.match(layout.cell(index).name)} - via_cells
blocks = set(drawn) - via_cells - std_cells

outlines = {name: db.Region() for name in FILLS}
for instance in top.each_inst():
    index, box = instance.cell_index, instance.bbox()
    layers = drawn[index]
    for name, fill in FILLS.items():
        if name == "ActivGatPoly":
            if index in std_cells or (index in blocks and layers & (FRONT_LAYERS | PAD_OPENINGS)):
                outlines[name].insert(box)
        elif index in blocks and any(number in fill["layers"] for number, _ in layers):
            outlines[name].insert(box)
skipped = list(std_cells | blocks)
print(f"fill.py: {len(blocks)} block masters, {len(std_cells)} standard cells, {len(via_cells)} via cells")

# PATTERN CELLS
patterns = {}
for name, fill in FILLS.items():
    patterns[name] = []
    for number, step in enumerate(fill["passes"]):
        cell = layout.create_cell(f"FILL_{name}_{number}")
        for (layer, datatype), (left, bottom, right, top_edge) in step["shapes"]:
            cell.shapes(layer_index(layer, datatype)).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))
        patterns[name].append((cell, db.Box(0, 0, um(step["footprint"][0]), um(step["footprint"][1])), um(step["gap"] / 2)))
canvas = layout.create_cell("FILL_CANVAS")
targets = {(layer, 22): layer_index(layer, 22) for fill in FILLS.values() for layer in fill["layers"]}
placed = {key: [0, 0] for key in targets}

# TILES
# Each tile is filled on its own from the shapes around it. Footprints end at the tile's edge,
# so the gap between patterns holds across tiles as well.
tile = um(tile_um)
halo = um(10.0)
for name, fill in FILLS.items():
    lap = time.time()
    skip = skipped if name == "ActivGatPoly" else list(blocks)
    half = min(half for _, _, half in patterns[name])
    cell_clear = fill.get("cells", max(distance for _, _, distance in fill["clear"]))
    keep_cells = outlines[name].merged().sized(um(cell_clear) - half)
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            window = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            around = window.enlarged(halo, halo)
            keep = keep_cells & db.Region(around)
            for number, datatype, distance in fill["clear"]:
                found = layout.find_layer(number, datatype)
                if found is None:
                    continue
                shapes = top.begin_shapes_rec_touching(found, around)
                shapes.unselect_cells(skip)
                near = db.Region(shapes)
                if not near.is_empty():
                    grow = max(um(distance) - half, 0)
                    keep += near.sized(grow)
            if fill["labels"]:
                reach = um(fill["labels"])
                for number in fill["layers"]:
                    for datatype in (0, 2, 25):
                        found = layout.find_layer(number, datatype)
                        if found is None:
                            continue
                        labels = top.begin_shapes_rec_touching(found, around)
                        labels.unselect_cells(skipped)
                        for text in db.Texts(labels).each():
                            keep.insert(db.Box(text.x - reach, text.y - reach, text.x + reach, text.y + reach))
            space = (db.Region(window) & inner) - keep
            for cell, footprint, _ in patterns[name]:
                if space.is_empty():
                    break
                left = db.Region()
                canvas.fill_region(space, cell.cell_index(), footprint, origin=None, remaining_parts=left,
                                   fill_margin=db.Vector(0, 0), remaining_polygons=None, glue_box=db.Box())
                space = left
            for key, target in targets.items():
                if key[0] in fill["layers"]:
                    boxes = db.Region(canvas.begin_shapes_rec(target))
                    placed[key][0] += boxes.count()
                    placed[key][1] += boxes.area()
                    top.shapes(target).insert(boxes)
            canvas.clear_insts()
    print(f"fill.py: {name} filled in {time.time() - lap:.0f} s")

# OUTPUT
for cell in [canvas] + [cell for passes in patterns.values() for cell, _, _ in passes]:
    layout.delete_cell(cell.cell_index())
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(target_gds, options)
for (layer, datatype), (count, area) in placed.items():
    print(f"fill.py: {layer}/{datatype} {count} shapes, {area * dbu * dbu / 1e6:.4f} mm2, "
          f"{100.0 * area / die.area():.2f}% of the die")
print(f"fill.py: wrote {target_gds} in {time.time() - start:.0f} s")
