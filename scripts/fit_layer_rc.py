#!/usr/bin/env python3
# =============================================================================
# fit_layer_rc.py
# Per-layer wire RC fitted to an extraction
# =============================================================================
"""Fits resistance and capacitance per um of Metal2 to Metal5 to the nets of
a routed block, from its DEF and a SPEF extracted with sign-off's rules at
nominal RC. Prints the table that flow/scripts/layer_rc.tcl holds.

usage: fit_layer_rc.py BLOCK.def NOMINAL.spef
"""

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def read_def(path):
    """Routed length per layer (um), via count and clock flag of each net."""
    nets = {}
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = {"length": np.zeros(len(LAYERS)), "vias": 0, "clock": False}
                continue
            if name is None:
                continue
            if "+ USE CLOCK" in text:
                nets[name]["clock"] = True
            match = re.match(r"(\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or "RECT" in match.group(3):
                continue
            layer, rest = match.group(2), match.group(3)
            points = []
            x = y = None
            for token in POINT.finditer(rest):
                if token.group(1) is None:
                    if not token.group(3).startswith(("+", ";")):
                        nets[name]["vias"] += 1
                    continue
                x = x if token.group(1) == "*" else int(token.group(1))
                y = y if token.group(2) == "*" else int(token.group(2))
                points.append((x, y))
            if layer in LAYERS:
                index = LAYERS.index(layer)
                for start, end in zip(points, points[1:]):
                    nets[name]["length"][index] += (abs(start[0] - end[0]) + abs(start[1] - end[1])) / 1000.0
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    text = open(path).read()
    header = text[:text.index("*D_NET")]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", header, re.M))
    unit = float(re.search(r"\*C_UNIT\s+(\S+)\s+PF", header).group(1))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        fields = block.split(None, 2)
        name = names.get(fields[0], fields[0]).replace("\\", "")
        resistance = 0.0
        if "*RES" in block:
            for line in block.split("*RES")[1].split("*END")[0].strip().splitlines():
                parts = line.split()
                if len(parts) >= 4:
                    resistance += float(parts[3])
        nets[name] = (float(fields[1]) * unit * 1000.0, resistance)
    return nets


def main():
    routes = read_def(sys.argv[1])
    parasitics = read_spef(sys.argv[2])
    rows, capacitance, resistance, clock = [], [], [], []
    for name, route in routes.items():
        if name in parasitics and route["length"].sum() > 5.0:
            rows.append(np.concatenate([route["length"], [route["vias"]]]))
            capacitance.append(parasitics[name][0])
            resistance.append(parasitics[name][1])
            clock.append(route["clock"])
    rows = np.array(rows)
    capacitance = np.array(capacitance)
    resistance = np.array(resistance)
    clock = np.array(clock)

    fit_c = np.linalg.lstsq(rows, capacitance, rcond=None)[0]
    fit_r = np.linalg.lstsq(rows, resistance, rcond=None)[0]
    error = np.abs(rows @ fit_c - capacitance) / capacitance
    print(f"# {len(capacitance)} nets, median capacitance error {100 * np.median(error):.1f}%")
    print("# layer    ohm/um   fF/um")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer:<8} {fit_r[index]:6.3f}  {fit_c[index]:6.4f}")
    print(f"# per via  {fit_r[-1]:6.2f} ohm  {fit_c[-1]:6.4f} fF")

    for label, chosen in (("signal", ~clock), ("clock", clock)):
        length = rows[chosen, :len(LAYERS)].sum()
        share = rows[chosen, :len(LAYERS)].sum(axis=0) / length
        print(f"# {label:<6} length share by layer " + " ".join(f"{s:.2f}" for s in share)
              + f", mean {share @ fit_r[:len(LAYERS)]:.3f} ohm/um {share @ fit_c[:len(LAYERS)]:.4f} fF/um")


if __name__ == "__main__":
    main()
