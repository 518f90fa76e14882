#!/usr/bin/env python3
# =============================================================================
# check_gds.py
# Keep-out and TopMetal2 checks on the final GDS
# =============================================================================

import re
import sys
from pathlib import Path

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METAL2 = 134


def flow_setting(name):
    text = Path("flow/config.mk").read_text()
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"GDS CHECK FAIL: {name} not found in flow/config.mk")
    return float(match.group(1))


def die_area(def_file):
    text = Path(def_file).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise SystemExit(f"GDS CHECK FAIL: no DIEAREA in {def_file}")
    return int(units.group(1)), [int(value) for value in area.groups()]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_gds.py FINAL.gds FINAL.def")
    gds_file, def_file = sys.argv[1:]
    for path in (gds_file, def_file):
        if not Path(path).is_file():
            raise SystemExit(f"GDS CHECK FAIL: {path} does not exist")

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"GDS CHECK FAIL: {len(top)} top cells")
    top = top[0]

    # Keep-out square from the die, as the floorplan draws it
    def_units, (x1, y1, x2, y2) = die_area(def_file)
    side = int(round(flow_setting("KEEPOUT_FRACTION") * (y2 - y1) / 10.0)) * 10
    scale = layout.dbu * def_units
    keepout = db.Box(round((x2 - side) / scale), round((y2 - side) / scale),
                     round(x2 / scale), round(y2 / scale))
    print(f"Top cell {top.name}, keep-out {side / def_units:.2f} um square at "
          f"({(x2 - side) / def_units:.2f}, {(y2 - side) / def_units:.2f})")

    failures = 0
    print(f"{'layer':<10} {'datatypes':<12} {'shapes':>8}  where")

    for name, number in list(METALS.items()) + [("TopMetal2", TOP_METAL2)]:
        region = db.Region()
        datatypes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            datatypes.append(info.datatype)
            if name == "TopMetal2":
                region.insert(top.begin_shapes_rec(index))
            else:
                region.insert(top.begin_shapes_rec_overlapping(index, keepout))
        if name != "TopMetal2":
            region = region & db.Region(keepout)
        shapes = region.count()
        where = "anywhere" if name == "TopMetal2" else "in the keep-out"
        listed = ",".join(str(value) for value in sorted(datatypes)) or "none"
        print(f"{name:<10} {listed:<12} {shapes:>8}  {where}")
        if shapes > 0:
            print(f"FAIL: {shapes} {name} shapes {where}, first at {region[0].bbox()}")
            failures += 1

    if failures:
        print(f"GDS CHECK FAIL: {failures} problems")
        return 1
    print("GDS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
