#!/usr/bin/env python3
# =============================================================================
# mask_diff.py
# Layers that differ between two GDS files
# =============================================================================

import sys
from pathlib import Path

import klayout.db as db

# Metal and via layers of the kit's GDS layer map (drawing datatype 0)
NAMES = {
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2",
    (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4",
    (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2", (6, 0): "Cont",
    (1, 0): "Activ", (5, 0): "GatPoly",
}


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: mask_diff.py BEFORE.gds AFTER.gds")
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            raise SystemExit(f"MASK DIFF FAIL: {path} does not exist")

    before, after = db.Layout(), db.Layout()
    before.read(sys.argv[1])
    after.read(sys.argv[2])
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        raise SystemExit(f"MASK DIFF FAIL: top cells {top_before.name} and {top_after.name} differ")

    # Each layer is compared flat, as a mask shop would see it
    old, new = layers_of(before), layers_of(after)
    changed = 0
    print(f"{'layer':>8} {'name':<10} {'xor_um2':>12} {'shapes_before':>14} {'shapes_after':>13}")
    for key in sorted(set(old) | set(new)):
        region_before = db.Region(top_before.begin_shapes_rec(old[key])) if key in old else db.Region()
        region_after = db.Region(top_after.begin_shapes_rec(new[key])) if key in new else db.Region()
        difference = region_before ^ region_after
        area = difference.area() * after.dbu * after.dbu
        name = NAMES.get(key, "")
        if not difference.is_empty():
            changed += 1
            print(f"{key[0]:>5}/{key[1]:<2} {name:<10} {area:>12.3f} {region_before.count():>14} {region_after.count():>13}")
    print(f"MASK DIFF: {changed} of {len(set(old) | set(new))} layers differ")


if __name__ == "__main__":
    main()
