#!/usr/bin/env python3
# =============================================================================
# liberty_flatten.py
# Liberty copy with each capacitance range at its nominal value
# =============================================================================
"""Write a copy of a Liberty file in which every rise_capacitance_range and
fall_capacitance_range holds the pin's nominal rise_capacitance or
fall_capacitance at both ends. Everything else is copied unchanged.

usage: liberty_flatten.py SOURCE TARGET
"""

import re
import sys

NOMINAL = re.compile(r"^\s*(rise|fall)_capacitance\s*:\s*([-+0-9.eE]+)\s*;")
RANGE = re.compile(r"^(\s*)(rise|fall)_capacitance_range\s*\(\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\)\s*;")
PIN = re.compile(r"^\s*pin\s*\(")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    nominal = {}
    ranges = 0
    widened = 0
    lines = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            if PIN.match(line):
                nominal = {}
            found = NOMINAL.match(line)
            if found:
                nominal[found.group(1)] = found.group(2)
            found = RANGE.match(line)
            if found:
                indent, edge, low, high = found.groups()
                if edge not in nominal:
                    sys.exit(f"{source}:{number}: {edge} capacitance range without a nominal value")
                ranges += 1
                if float(low) != float(high):
                    widened += 1
                value = nominal[edge]
                line = f"{indent}{edge}_capacitance_range ({value}, {value});\n"
            lines.append(line)
    if ranges == 0:
        sys.exit(f"{source}: no capacitance range found")
    with open(target, "w") as handle:
        handle.write(f"/* Written by scripts/liberty_flatten.py from {source}: "
                     f"every capacitance range set to its nominal value. */\n")
        handle.writelines(lines)
    print(f"{target}: {ranges} ranges, {widened} of them wider than a point, set to nominal")


if __name__ == "__main__":
    main()
