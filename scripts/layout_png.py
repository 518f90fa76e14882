#!/usr/bin/env python3
# =============================================================================
# layout_png.py
# Small picture of a block's GDS
# =============================================================================
# Usage: layout_png.py GDS PNG [WIDTH]
# Needs KLayout's Python module and the kit's layer properties under PDK_ROOT.

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Layers shown, by GDS number: Metal1 to Metal5, TopMetal1 and the SRAM
# outlines that the kit draws on the boundary layer.
SHOWN = {8, 10, 30, 50, 67, 126, 189}

properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.exists(gds) or not os.path.exists(properties):
    sys.exit(f"layout_png: missing {gds if not os.path.exists(gds) else properties}")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SHOWN
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"layout_png: {png}, {width} x {height} pixels")
