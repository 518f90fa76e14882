#!/usr/bin/env python3
# =============================================================================
# pin_table.py
# Signal pin table of the derivative
# =============================================================================

import pathlib
import re
import sys

TRACK_X = 0.48
TRACK_Y = 0.42
PIN_DEPTH = 0.72
PIN_WIDTH = 0.2

SRAM_HALO = 10.0
STORE_LEFT = 60.0
STORE_SIZE = (784.48, 118.78)
PHASE_SIZE = (416.64, 118.78)

# Clearance from a macro's halo to the first pin beside it (um). The south
# edge between the Y store SRAM and the phase store is 115 um long and takes
# 93 pins, so its pins come closer to the halos.
CLEARANCE = 20.0
SOUTH_CLEARANCE = 5.0

outline_file, reference_file, table_file = sys.argv[1:4]


def outline_value(name):
    text = pathlib.Path(outline_file).read_text()
    found = re.search(rf"^export {name} = (.*)$", text, re.M)
    if not found:
        sys.exit(f"pin_table.py: no {name} in {outline_file}")
    return [float(value) for value in found.group(1).split()]


def bus_key(name):
    found = re.match(r"(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


# -----------------------------------------------------------------------------
# Outline and macro edges
# -----------------------------------------------------------------------------

_, _, width, height = outline_value("DIE_AREA")
core_x1, core_y1, core_x2, core_y2 = outline_value("CORE_AREA")

store_y_top = core_y1 + STORE_SIZE[1]
store_x_bottom = core_y2 - STORE_SIZE[1]
store_right = STORE_LEFT + STORE_SIZE[0]
phase_left = core_x2 - 1.0 - PHASE_SIZE[0]
phase_top = core_y1 + PHASE_SIZE[1]

# -----------------------------------------------------------------------------
# Pins and their edges
# -----------------------------------------------------------------------------

# The pin set, directions and layers are those of the 150 MHz grade, whose
# ports the derivative keeps.
pins = {}
for line in pathlib.Path(reference_file).read_text().splitlines():
    fields = line.split()
    if len(fields) == 9 and fields[0] == "pin" and fields[3] == "SIGNAL":
        pins[fields[1]] = (fields[2], fields[4])

edges = {"west": [], "east": [], "south": []}
for name in pins:
    if name.startswith("in_"):
        edges["west"].append(name)
    elif name.startswith("out_"):
        edges["east"].append(name)
    else:
        edges["south"].append(name)

# Bus order along each edge. The handshake sits between the two channels'
# halves of in_data, and in the middle of out_data.
def ordered(names, middle_group, split_bus, split_at):
    middle = sorted(name for name in names if name in middle_group)
    bus = sorted((name for name in names if name not in middle_group), key=bus_key)
    low = [name for name in bus if bus_key(name)[0] == split_bus and bus_key(name)[1] < split_at]
    high = [name for name in bus if name not in low]
    return low + middle + high


west = ordered(edges["west"], {"in_valid", "in_sweep_start", "in_ready"}, "in_data", 32)
east = ordered(edges["east"], {"out_valid", "out_ready"}, "out_data", 32)

south_order = ["scan_in", "scan_out", "scan_mode", "scan_en", "rst_core_n", "clk_core", "clk_cfg",
               "rst_cfg_n", "cfg_req", "cfg_we", "cfg_ack", "cfg_addr", "cfg_wdata", "cfg_rdata"]
south = sorted(edges["south"], key=lambda name: (south_order.index(bus_key(name)[0]), bus_key(name)[1]))
if len(south) != len(edges["south"]):
    sys.exit("pin_table.py: a south pin has no place in the order")

# -----------------------------------------------------------------------------
# Spans
# -----------------------------------------------------------------------------

# West: between the two store SRAMs, facing the input registers. East: above
# the phase store, where the unwrapper and output buffer sit, and below the
# keep-out. South: between the Y store SRAM and the phase store.
spans = {
    "west": (store_y_top + SRAM_HALO + CLEARANCE, store_x_bottom - SRAM_HALO - CLEARANCE),
    "east": (phase_top + SRAM_HALO + CLEARANCE, phase_top + SRAM_HALO + CLEARANCE + 140.0),
    "south": (store_right + SRAM_HALO + SOUTH_CLEARANCE, phase_left - SRAM_HALO - SOUTH_CLEARANCE),
}
keepout_bottom = height - round(0.2 * height / 10.0) * 10.0
if spans["east"][1] > keepout_bottom - CLEARANCE:
    sys.exit("pin_table.py: the east pins reach the keep-out")


def positions(count, low, high, track):
    first = int(-(-low // track))
    last = int(high // track)
    slots = last - first + 1
    if slots < count:
        sys.exit(f"pin_table.py: {count} pins do not fit {low:.2f} to {high:.2f} um")
    step = slots // count
    start = first + (slots - step * (count - 1) - 1) // 2
    return [round((start + step * index) * track, 3) for index in range(count)]


rows = []
for edge, names in (("west", west), ("east", east), ("south", south)):
    track = TRACK_X if edge == "south" else TRACK_Y
    for name, centre in zip(names, positions(len(names), *spans[edge], track)):
        direction, layer = pins[name]
        if edge == "south":
            box = (centre - PIN_WIDTH / 2, 0.0, centre + PIN_WIDTH / 2, PIN_DEPTH)
        elif edge == "west":
            box = (0.0, centre - PIN_WIDTH / 2, PIN_DEPTH, centre + PIN_WIDTH / 2)
        else:
            box = (width - PIN_DEPTH, centre - PIN_WIDTH / 2, width, centre + PIN_WIDTH / 2)
        rows.append((name, direction, layer, box))

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

lines = [
    "# " + "=" * 77,
    "# pins.txt",
    "# Signal pins of the single-port derivative",
    "# " + "=" * 77,
    f"# Generated by pdm150sp/scripts/pin_table.py from {outline_file} and the",
    f"# 150 MHz grade's pin set in {reference_file}. Units are microns.",
    "",
]
for name, direction, layer, box in rows:
    lines.append(f"pin      {name:<16} {direction:<6} SIGNAL {layer:<8} " +
                 " ".join(f"{value:9.3f}" for value in box))
pathlib.Path(table_file).write_text("\n".join(lines) + "\n")
print(f"pin_table.py: {len(rows)} pins, west {len(west)}, east {len(east)}, south {len(south)}")
for edge in spans:
    print(f"pin_table.py: {edge} span {spans[edge][0]:.2f} to {spans[edge][1]:.2f} um")
