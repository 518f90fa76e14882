#!/usr/bin/env python3
# =============================================================================
# placed_png.py
# Small picture of a placement, cells coloured by unit
# =============================================================================
# Usage: placed_png.py BOXES PNG [WIDTH], with BOXES from placed_boxes.tcl.
# Needs KLayout's Python module.

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

COLOURS = {
    "macro": 0x808080, "keepout": 0xff4040, "spare": 0xff9900, "other": 0xc0c0c0,
    "u_input": 0x1f77b4, "u_store": 0x2ca02c, "u_cmul_x": 0xd62728, "u_cmul_y": 0x9467bd,
    "u_accum": 0x8c564b, "u_norm": 0xe377c2, "u_cordic": 0x17becf, "u_unwrap": 0xbcbd22,
    "u_outbuf": 0x7f7f7f, "u_regs": 0xaec7e8, "u_cfg_rx": 0xffbb78,
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placed")
layers = {}
die = None
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"placed_png: cannot read the line: {line.strip()}")
        unit = fields[0]
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        if unit == "die":
            die = (x1, y1, x2, y2)
            unit = "outline"
        if unit not in layers:
            layers[unit] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, unit))
        box = db.DBox(x1, y1, x2, y2)
        shape = db.DPolygon(box) if unit not in ("outline", "keepout") else db.DPath(
            [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)], 2.0)
        top.shapes(layers[unit][1]).insert(shape)
if die is None:
    sys.exit("placed_png: no die line")

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
for unit, (number, _) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    colour = 0x000000 if unit == "outline" else COLOURS.get(unit, 0x404040)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit not in ("outline", "keepout", "macro") else 5
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
height = int(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
view.save_image(png, width, height)
print(f"placed_png: {png}, {len(layers)} layers")
