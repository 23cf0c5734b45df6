#!/usr/bin/env python3
"""Writes a PNG of a GDS with the kit's layer colours: gds_picture.py GDS PNG [WIDTH]."""
import os
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
if not os.path.isfile(gds):
    sys.exit(f"gds_picture: no file {gds}")

view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"gds_picture: {picture} {width} x {height}")
