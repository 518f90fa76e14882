#!/usr/bin/env python3
# =============================================================================
# layout_png.py
# Small picture of a block's GDS
# =============================================================================
# Usage: layout_png.py GDS PNG [WIDTH] [SPARE_RECORD]
# Needs KLayout's Python module and the kit's layer properties under PDK_ROOT.

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
record = sys.argv[4] if len(sys.argv) > 4 else ""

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

# Spare groups, each the box round its cells
if record:
    if not os.path.exists(record):
        sys.exit(f"layout_png: missing {record}")
    layout = view.active_cellview().layout()
    boxes = {}
    for line in open(record):
        if not line.strip() or line.startswith("#"):
            continue
        name, master, x, y, orient = line.split()[:5]
        cell = layout.cell_by_name(master)
        size = layout.cell(cell).bbox()
        group = name.split("_")[1]
        box = db.Box(int(x), int(y), int(x) + size.width(), int(y) + size.height())
        boxes[group] = boxes[group] + box if group in boxes else box
    markers = []
    for box in boxes.values():
        marker = lay.Marker(view)
        marker.set(box.enlarged(4000, 4000).to_dtype(layout.dbu))
        marker.color = 0xff6600
        marker.frame_color = 0xff6600
        marker.dither_pattern = 0
        marker.line_width = 2
        markers.append(marker)
    print(f"layout_png: {len(boxes)} spare groups marked")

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
