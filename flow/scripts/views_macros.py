#!/usr/bin/env python3
# =============================================================================
# views_macros.py
# Top cell and SRAM outlines of the block GDS
# =============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 2:
    raise SystemExit("usage: views_macros.py BLOCK.gds")

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"views_macros.py: {len(tops)} top cells in {sys.argv[1]}")

top = tops[0]
box = top.dbbox()
print(top.name, box.left, box.bottom, box.right, box.top)

for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        box = instance.dbbox()
        print(instance.cell.name, box.left, box.bottom, box.right, box.top)
