#!/usr/bin/env python3
# =============================================================================
# dropin.py
# Outline, pins and keep-out of a block LEF
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OBS_KINDS = {"obs", "keepout"}


class DropinError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF reader
# -----------------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECT = re.compile(rf"RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;")
LAYER = re.compile(r"LAYER\s+(\S+)\s*;")

HEADER_LINES = [
    re.compile(r"VERSION\s+\S+\s*;"),
    re.compile(r"BUSBITCHARS\s+\"..\"\s*;"),
    re.compile(r"DIVIDERCHAR\s+\".\"\s*;"),
    re.compile(r"NAMESCASESENSITIVE\s+ON\s*;"),
]


class Macro:
    def __init__(self):
        self.name = None
        self.macro_class = None
        self.origin = (0, 0)
        self.size = None
        self.pins = {}
        self.obstructions = None


def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DropinError(f"cannot read {path}: {error.strerror}")

    def fail(number, text, reason="cannot parse"):
        raise DropinError(f"{path}:{number}: {reason}: {text.strip()}")

    dbu = None
    macro = None
    state = "top"
    pin = None
    layer = None

    def to_dbu(number, text, value):
        if dbu is None:
            fail(number, text, "coordinate before UNITS DATABASE MICRONS")
        scaled = Decimal(value) * dbu
        if scaled != scaled.to_integral_value():
            fail(number, text, "coordinate off the database grid")
        return int(scaled)

    def rectangle(number, text):
        match = RECT.fullmatch(text)
        if not match:
            fail(number, text)
        x1, y1, x2, y2 = (to_dbu(number, text, value) for value in match.groups())
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    for number, raw in enumerate(lines, start=1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue

        if state == "top":
            if any(pattern.fullmatch(text) for pattern in HEADER_LINES):
                continue
            if text == "UNITS":
                state = "units"
            elif text == "END LIBRARY":
                state = "done"
            elif match := re.fullmatch(r"MACRO\s+(\S+)", text):
                if macro is not None:
                    fail(number, text, "second MACRO")
                macro = Macro()
                macro.name = match.group(1)
                state = "macro"
            else:
                fail(number, text)

        elif state == "units":
            if match := re.fullmatch(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text):
                dbu = Decimal(match.group(1))
            elif text == "END UNITS":
                state = "top"
            else:
                fail(number, text)

        elif state == "macro":
            if re.fullmatch(r"FOREIGN\s+\S+(\s+-?[\d.]+\s+-?[\d.]+)?\s*;", text):
                continue
            if match := re.fullmatch(r"CLASS\s+(\S+)\s*;", text):
                macro.macro_class = match.group(1)
            elif match := re.fullmatch(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;", text):
                macro.origin = tuple(to_dbu(number, text, value) for value in match.groups())
            elif match := re.fullmatch(rf"SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;", text):
                macro.size = tuple(to_dbu(number, text, value) for value in match.groups())
            elif match := re.fullmatch(r"PIN\s+(\S+)", text):
                name = match.group(1)
                if name in macro.pins:
                    fail(number, text, "pin given twice")
                pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
                macro.pins[name] = pin
                state = "pin"
            elif text == "OBS":
                if macro.obstructions is not None:
                    fail(number, text, "second OBS")
                macro.obstructions = []
                layer = None
                state = "obs"
            elif text == f"END {macro.name}":
                state = "top"
            else:
                fail(number, text)

        elif state == "pin":
            if match := re.fullmatch(r"DIRECTION\s+(INPUT|OUTPUT|INOUT|OUTPUT\s+TRISTATE)\s*;", text):
                pin["direction"] = match.group(1).replace(" ", "_")
            elif match := re.fullmatch(r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF)\s*;", text):
                pin["use"] = match.group(1)
            elif text == "PORT":
                layer = None
                state = "port"
            elif text == f"END {pin['name']}":
                state = "macro"
            else:
                fail(number, text)

        elif state == "port":
            if match := LAYER.fullmatch(text):
                layer = match.group(1)
            elif text.startswith("RECT"):
                if layer is None:
                    fail(number, text, "RECT before LAYER")
                pin["shapes"].append((layer, rectangle(number, text)))
            elif text == "END":
                state = "pin"
            else:
                fail(number, text)

        elif state == "obs":
            if match := LAYER.fullmatch(text):
                layer = match.group(1)
            elif text.startswith("RECT"):
                if layer is None:
                    fail(number, text, "RECT before LAYER")
                macro.obstructions.append((layer, rectangle(number, text)))
            elif text == "END":
                state = "macro"
            else:
                fail(number, text)

        else:
            fail(number, text, "text after END LIBRARY")

    if state not in ("top", "done"):
        raise DropinError(f"{path}: file ends inside a {state} section")
    if macro is None:
        raise DropinError(f"{path}: no MACRO")
    if macro.size is None:
        raise DropinError(f"{path}: MACRO {macro.name} has no SIZE")
    for pin in macro.pins.values():
        if pin["direction"] is None:
            raise DropinError(f"{path}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise DropinError(f"{path}: pin {pin['name']} has no shape")
    return int(dbu), macro


# -----------------------------------------------------------------------------
# Keep-out from the obstructions
# -----------------------------------------------------------------------------

# The die is cut at every edge of the layer's obstructions, and the cells that
# no obstruction covers must together form one square.
def free_square(width, height, rectangles):
    xs = sorted({0, width} | {min(max(x, 0), width) for r in rectangles for x in (r[0], r[2])})
    ys = sorted({0, height} | {min(max(y, 0), height) for r in rectangles for y in (r[1], r[3])})

    free = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            covered = any(r[0] <= cell[0] and r[1] <= cell[1] and r[2] >= cell[2] and r[3] >= cell[3]
                          for r in rectangles)
            if not covered:
                free.append(cell)
    if not free:
        return None, "no free area"

    box = (min(c[0] for c in free), min(c[1] for c in free), max(c[2] for c in free), max(c[3] for c in free))
    free_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in free)
    if free_area != (box[2] - box[0]) * (box[3] - box[1]):
        return None, "free area is not one rectangle"
    if box[2] - box[0] != box[3] - box[1]:
        return None, "free area is not a square"
    return box, None


def keepout(path, macro):
    if macro.obstructions is None:
        raise DropinError(f"{path}: no OBS section, so no keep-out")
    width, height = macro.size
    found = None
    for name in KEEPOUT_LAYERS:
        rectangles = [shape for layer, shape in macro.obstructions if layer == name]
        box, reason = free_square(width, height, rectangles)
        if box is None:
            raise DropinError(f"{path}: no keep-out square on {name}: {reason}")
        if found is not None and box != found:
            raise DropinError(f"{path}: the keep-out on {name} differs from the one on {KEEPOUT_LAYERS[0]}")
        found = box
    if found[2] != width or found[3] != height:
        raise DropinError(f"{path}: the keep-out square is not at the north-east corner")
    return found


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def microns(value, dbu):
    return f"{Decimal(value) / dbu:.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(path, with_obs=True):
    dbu, macro = read_lef(path)
    rows = [
        ("macro", macro.name, macro.macro_class or "-"),
        ("origin",) + tuple(microns(v, dbu) for v in macro.origin),
        ("size",) + tuple(microns(v, dbu) for v in macro.size),
    ]

    if with_obs:
        layers = sorted({layer for layer, _ in macro.obstructions or []}, key=natural)
        box = keepout(path, macro)
        rows.append(("obs",) + tuple(layers))
        rows.append(("keepout",) + tuple(microns(v, dbu) for v in box))

    for name in sorted(macro.pins, key=natural):
        pin = macro.pins[name]
        for layer, shape in sorted(pin["shapes"], key=lambda s: (natural(s[0]), s[1])):
            rows.append(("pin", name, pin["direction"], pin["use"], layer) + tuple(microns(v, dbu) for v in shape))
    return rows


def format_row(row):
    kind = row[0]
    if kind == "pin":
        return "{:<8} {:<16} {:<6} {:<6} {:<9} {:>9} {:>9} {:>9} {:>9}".format(*row)
    if kind in ("origin", "size", "keepout"):
        return f"{kind:<8} " + " ".join(f"{value:>9}" for value in row[1:])
    return f"{kind:<8} " + " ".join(row[1:])


ROW_FIELDS = {"macro": 3, "origin": 3, "size": 3, "keepout": 5, "pin": 9}


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DropinError(f"cannot read {path}: {error.strerror}")
    rows = []
    for number, raw in enumerate(lines, start=1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        row = tuple(text.split())
        expected = ROW_FIELDS.get(row[0])
        if row[0] == "obs":
            expected = len(row)
        if expected is None or len(row) != expected:
            raise DropinError(f"{path}:{number}: cannot parse: {text}")
        rows.append(row)
    if not any(row[0] == "size" for row in rows) or not any(row[0] == "pin" for row in rows):
        raise DropinError(f"{path}: no size or no pins, not a drop-in table")
    return rows


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def extract(arguments):
    for row in table(arguments.lef):
        print(format_row(row))
    return 0


def compare(arguments):
    reference = read_table(arguments.reference)
    found = table(arguments.lef, with_obs=not arguments.no_obs)
    if arguments.no_obs:
        reference = [row for row in reference if row[0] not in OBS_KINDS]
    elif not any(row[0] == "keepout" for row in reference):
        raise DropinError(f"{arguments.reference}: no keep-out row to compare")

    missing = sorted(set(reference) - set(found), key=lambda row: (natural(row[0]), natural(" ".join(row[1:]))))
    extra = sorted(set(found) - set(reference), key=lambda row: (natural(row[0]), natural(" ".join(row[1:]))))
    for row in missing:
        print("reference  " + format_row(row))
    for row in extra:
        print("found      " + format_row(row))

    pins = {row[1] for row in missing + extra if row[0] == "pin"}
    other = {row[0] for row in missing + extra if row[0] != "pin"}
    checked = f"{sum(1 for row in reference if row[0] == 'pin')} pin shapes"
    checked += " without obstructions" if arguments.no_obs else " and the keep-out"
    if missing or extra:
        parts = [f"{len(missing)} reference rows missing", f"{len(extra)} rows not in the reference",
                 f"{len(pins)} pins differ"]
        if other:
            parts.append("also " + ", ".join(sorted(other)))
        print(f"DROPIN FAIL {arguments.lef}: " + ", ".join(parts))
        return 1
    print(f"DROPIN PASS {arguments.lef}: {checked} equal to {arguments.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="dropin.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("extract", help="print the drop-in table of a LEF")
    command.add_argument("lef")
    command.set_defaults(run=extract)

    command = commands.add_parser("compare", help="compare a LEF with a drop-in table")
    command.add_argument("reference")
    command.add_argument("lef")
    command.add_argument("--no-obs", action="store_true", help="leave the obstructions and keep-out out")
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (DropinError, InvalidOperation) as error:
        if arguments.command == "compare":
            print(f"DROPIN FAIL {error}")
        else:
            print(f"dropin.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
