#!/usr/bin/env python3
# =============================================================================
# layout_png.py
# Small picture of a block's GDS
# =============================================================================
# Usage: layout_png.py GDS PNG [WIDTH] [SPARE_RECORD] [CHANGE]
# Needs KLayout's Python module and the kit's layer properties under PDK_ROOT.

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
record = sys.argv[4] if len(sys.argv) > 4 else ""
change = sys.argv[5] if len(sys.argv) > 5 else ""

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

def marker(box, color, pattern=0):
    item = lay.Marker(view)
    item.set(box.to_dtype(layout.dbu))
    item.color = color
    item.frame_color = color
    item.dither_pattern = pattern
    item.line_width = 2
    markers.append(item)


# Spare groups, each the box round its cells, and the spares that a change
# claims in blue. A group that lost spares is drawn as a frame only, because
# a filled box hides the markers inside it.
if change and not record:
    sys.exit("layout_png: a change needs the spare record")
if record:
    for path in (record, change):
        if path and not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")
    claimed = set()
    if change:
        for line in open(change):
            words = line.split("#", 1)[0].split()
            if words[:1] == ["spare"] and len(words) == 2:
                claimed.add(words[1])
        if not claimed:
            sys.exit(f"layout_png: {change} claims no spare")
    layout = view.active_cellview().layout()
    groups = {}
    used = {}
    for line in open(record):
        if not line.strip() or line.startswith("#"):
            continue
        name, master, x, y, orient = line.split()[:5]
        cell = layout.cell_by_name(master)
        size = layout.cell(cell).bbox()
        group = name.split("_")[1]
        box = db.Box(int(x), int(y), int(x) + size.width(), int(y) + size.height())
        groups[group] = groups[group] + box if group in groups else box
        if name in claimed:
            used[name] = box
    if claimed - set(used):
        sys.exit(f"layout_png: {change} claims spares that the record lacks: {' '.join(sorted(claimed - set(used)))}")
    markers = []
    touched = {name.split("_")[1] for name in used}
    for group, box in groups.items():
        marker(box.enlarged(4000, 4000), 0xff6600, 1 if group in touched else 0)
    for box in used.values():
        marker(box.enlarged(1000, 1000), 0x0033cc)
    print(f"layout_png: {len(groups)} spare groups marked" + (f", {len(used)} spares in use by {change}" if change else ""))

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
