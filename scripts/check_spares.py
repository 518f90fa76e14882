#!/usr/bin/env python3
# =============================================================================
# check_spares.py
# Spare cells of the final netlist and GDS against their record
# =============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

RESULTS = "build/pdm/results/ihp-sg13g2/pdm"
SRAM_MASTERS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
RECORD_DBU = 1000
MAX_LOADS = 8
SHOWN = 20

KINDS = {
    "inv": "sg13g2_inv_1",
    "buf": "sg13g2_buf_1",
    "bufx": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "xnor2": "sg13g2_xnor2_1",
    "mux2": "sg13g2_mux2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "dff": "sg13g2_sdfrbpq_1",
    "tiehi": "sg13g2_tiehi",
    "tielo": "sg13g2_tielo",
}
FLOP_TIED = {"D", "RESET_B"}
FLOP_LIVE = ("CLK", "SCE", "SCD", "Q")
TIE_NET = {"tiehi": "hi", "tielo": "lo"}

# DEF orientation as a KLayout rotation and mirror at the x axis. Only the
# four orientations that the rows allow are mapped.
ORIENTS = {"R0": (0, False), "MX": (0, True), "MY": (2, True), "R180": (2, False)}


class Failures:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        if self.count <= SHOWN:
            print(f"FAIL: {message}")


def stop(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Spare record
# -----------------------------------------------------------------------------

def read_record(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            stop(f"{path} line {number} is not understood: {line}")
        name, master, x, y, orient = fields[:5]
        pins = {}
        for field in fields[5:]:
            match = re.fullmatch(r"([^=\s]+)=(\S+)", field)
            if not match or match.group(1) in pins:
                stop(f"{path} line {number}: pin entry '{field}' is not understood")
            pins[match.group(1)] = match.group(2)
        if name in spares:
            stop(f"{path} line {number}: {name} is recorded twice")
        spares[name] = {"master": master, "x": int(x), "y": int(y), "orient": orient, "pins": pins}
    return spares


# -----------------------------------------------------------------------------
# Change file of the metal-only stage
# -----------------------------------------------------------------------------

CHANGE_ARITY = {"spare": 2, "net": 2, "disconnect": 3, "connect": 3}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_change(path):
    claimed = []
    connections = {}
    cuts = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if CHANGE_ARITY.get(words[0]) != len(words):
            stop(f"{path} line {number} is not understood: {line}")
        command = words[0]
        if command == "spare":
            if words[1] in claimed:
                stop(f"{path} line {number}: {words[1]} is claimed twice")
            claimed.append(words[1])
        elif command in ("connect", "disconnect"):
            match = re.fullmatch(r"(.+)/([^/]+)", words[1])
            if not match:
                stop(f"{path} line {number} names no INSTANCE/PIN: {words[1]}")
            pin = (unescape(match.group(1)), match.group(2))
            net = unescape(words[2])
            if command == "connect":
                connections[pin] = (number, net)
            else:
                cuts.append((number, pin, net))
                if connections.get(pin, (0, None))[1] == net:
                    del connections[pin]
    if not claimed and not connections and not cuts:
        stop(f"{path} holds no change")
    cuts = [(number, pin, net) for number, pin, net in cuts if connections.get(pin, (0, None))[1] != net]
    return claimed, connections, cuts


# -----------------------------------------------------------------------------
# LEF: pin directions and sizes
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "origin": (0, 0), "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (round(float(words[1]) * RECORD_DBU), round(float(words[2]) * RECORD_DBU))
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (round(float(words[1]) * RECORD_DBU), round(float(words[3]) * RECORD_DBU))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return masters


def signal_pins(masters, master, direction):
    return {name for name, pin in masters[master]["pins"].items()
            if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")}


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\.,;\[\]:{}=])", re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            stop(f"netlist line {line} is not understood at '{text[position:position + 40]}'")
        position = match.end()
        if match.group(1):
            yield match.group(1)[1:]
        elif match.group(2) or match.group(3) or match.group(4):
            yield match.group(0)


def read_netlist(path):
    words = list(tokens(Path(path).read_text(errors="replace")))
    module = None
    ports = set()
    instances = {}
    aliases = set()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            stop("the netlist ends inside a statement")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            stop(f"netlist: expected '{expected}', found '{word}' near {' '.join(words[position - 6:position + 4])}")
        return word

    def statement():
        nonlocal position
        start = position
        while take() != ";":
            pass
        return words[start:position - 1]

    def net_expression(stop_word):
        parts = []
        depth = 0
        while True:
            word = take()
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}") and depth > 0:
                depth -= 1
            elif word == stop_word and depth == 0:
                break
            parts.append(word)
        if not parts:
            return None
        if len(parts) == 1:
            return parts[0]
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
            return f"{parts[0]}[{parts[2]}]"
        return " ".join(parts)

    while position < len(words):
        word = take()
        if word == "module":
            if module is not None:
                stop("the netlist holds more than one module")
            module = take()
            statement()
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            body = statement()
            if word != "wire":
                ports.update(name for name in body if re.fullmatch(r"[^\[\]:,\d][^\[\]:,]*", name))
        elif word == "assign":
            body = statement()
            aliases.update(body)
        else:
            name = take()
            take("(")
            pins = {}
            if words[position] == ")":
                take()
            else:
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = net_expression(")")
                    separator = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        stop(f"netlist: instance {name} has '{separator}' between pins")
            take(";")
            if name in instances:
                stop(f"netlist: instance {name} appears twice")
            instances[name] = {"master": word, "pins": pins}
    if module is None:
        stop("the netlist holds no module")
    return module, ports, instances, aliases


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        stop(f"{path} has {len(top)} top cells")
    top = top[0]
    placed = defaultdict(set)
    references = 0
    for instance in top.each_inst():
        array = instance.cell_inst
        transforms = [instance.trans]
        if array.is_regular_array():
            transforms = [db.Trans(array.a * i + array.b * j) * instance.trans
                          for i in range(array.na) for j in range(array.nb)]
        for trans in transforms:
            placed[instance.cell.name].add((trans.rot, trans.disp.x, trans.disp.y))
            references += 1
    return layout, top, placed, references


def expected_trans(orient, x, y, size):
    rotation, mirror = ORIENTS[orient]
    width, height = size
    box = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
    return db.Trans(rotation, mirror, x - box.left, y - box.bottom)


# =============================================================================
# Comparison
# =============================================================================

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_lef = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    sram_masters = os.environ.get("PDM_SRAM_MASTERS", "").split() or SRAM_MASTERS
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", default=f"{RESULTS}/base/spares.txt")
    parser.add_argument("--netlist", default=f"{RESULTS}/eco/6_final.v")
    parser.add_argument("--gds", default=f"{RESULTS}/eco/6_final.gds")
    parser.add_argument("--lef", nargs="+", default=[
        f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] +
        [f"{sram_lef}/{master}.lef" for master in sram_masters])
    parser.add_argument("--allow-in-use", action="store_true",
                        help="spares taken by a metal-only ECO pass if they kept master and place")
    parser.add_argument("--change", help="change file of the metal-only stage that made the netlist")
    options = parser.parse_args()

    inputs = [options.record, options.netlist, options.gds] + options.lef + ([options.change] if options.change else [])
    for path in inputs:
        if not Path(path).is_file():
            stop(f"{path} does not exist")

    fail = Failures()
    spares = read_record(options.record)
    if not spares:
        stop(f"{options.record} records no spare")
    masters = read_lef(options.lef)
    module, ports, instances, aliases = read_netlist(options.netlist)
    layout, top, placed, references = read_gds(options.gds)
    claimed, connections, cuts = read_change(options.change) if options.change else ([], {}, [])
    print(f"Record {options.record}: {len(spares)} spares")
    if options.change:
        print(f"Change {options.change}: {len(claimed)} spares claimed, {len(connections)} connections, "
              f"{len(cuts)} pins cut")
    print(f"Netlist {options.netlist}: module {module}, {len(instances)} instances")
    print(f"GDS {options.gds}: top cell {top.name}, {references} references")
    if top.name != module:
        fail(f"the GDS top cell {top.name} is not the netlist's module {module}")

    # A master in no LEF gives its pins no direction, so a tie net on one of
    # them would be judged wrongly.
    unread = sorted({instance["master"] for instance in instances.values()} - set(masters))
    for master in unread:
        fail(f"{master} of the netlist is in no LEF read (PDM_SRAM_MASTERS names the SRAMs)")

    # Pins on every net, with their direction from the LEF
    on_net = defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net is not None:
                on_net[net].append((name, pin))

    def direction(name, pin):
        master = masters.get(instances[name]["master"])
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    # -------------------------------------------------------------------------
    # Record against the conventions
    # -------------------------------------------------------------------------

    groups = set()
    kind_of = {}
    tie_driver = {}
    for name, spare in spares.items():
        match = re.fullmatch(r"spare_g(\d{2,})_([a-z0-9]+)_(\d+)", name)
        if not match or match.group(2) not in KINDS:
            fail(f"{name} does not follow the spare naming")
            continue
        group, kind = match.group(1), match.group(2)
        groups.add(group)
        kind_of[name] = kind
        if spare["master"] != KINDS[kind]:
            fail(f"{name} is recorded as {spare['master']}, a {kind} is {KINDS[kind]}")
            continue
        if spare["master"] not in masters or masters[spare["master"]]["size"] is None:
            fail(f"{spare['master']} of {name} is in no LEF read")
            continue
        if kind in TIE_NET:
            expected = signal_pins(masters, spare["master"], "OUTPUT")
            for pin, net in spare["pins"].items():
                if not re.fullmatch(rf"spare_g{group}_{TIE_NET[kind]}_\d+", net):
                    fail(f"{name} is recorded on {net}, not a {TIE_NET[kind]} net of its group")
                if net in tie_driver:
                    fail(f"{net} is recorded on both {tie_driver[net]} and {name}")
                tie_driver[net] = name
        elif kind == "dff":
            expected = FLOP_TIED
        else:
            expected = signal_pins(masters, spare["master"], "INPUT")
        if set(spare["pins"]) != expected:
            fail(f"{name} records pins {sorted(spare['pins'])}, expected {sorted(expected)}")

    for name, spare in spares.items():
        if kind_of.get(name) in TIE_NET:
            continue
        for pin, net in spare["pins"].items():
            if net not in tie_driver:
                fail(f"{name}/{pin} is recorded on {net}, which no recorded tie cell drives")

    unrecorded = sorted(name for name in instances if name.startswith("spare_") and name not in spares)
    for name in unrecorded:
        fail(f"{name} is in the netlist but not in the record")

    # -------------------------------------------------------------------------
    # Netlist
    # -------------------------------------------------------------------------

    in_use = []
    missing = []
    worst_loads = (0, "none")
    for name, spare in spares.items():
        kind = kind_of.get(name)
        instance = instances.get(name)
        if instance is None:
            missing.append(name)
            fail(f"{name} is missing from the netlist")
            continue
        if instance["master"] != spare["master"]:
            missing.append(name)
            fail(f"{name} is a {instance['master']} in the netlist, recorded as {spare['master']}")
            continue
        moved = [f"{pin}={instance['pins'].get(pin)}" for pin, net in spare["pins"].items()
                 if instance["pins"].get(pin) != net]
        if kind in TIE_NET:
            for pin, net in spare["pins"].items():
                if instance["pins"].get(pin) != net:
                    continue
                drivers = [entry for entry in on_net[net] if direction(*entry) != "INPUT"]
                loads = [entry for entry in on_net[net] if direction(*entry) == "INPUT"]
                if drivers != [(name, pin)]:
                    fail(f"{net} is driven by {', '.join('/'.join(d) for d in drivers)}, not {name}/{pin} alone")
                if net in ports or net in aliases:
                    fail(f"{net} is joined to a port or an assign")
                if len(loads) > MAX_LOADS:
                    fail(f"{net} has {len(loads)} loads, more than {MAX_LOADS}")
                if len(loads) > worst_loads[0]:
                    worst_loads = (len(loads), net)
        elif kind == "dff":
            for pin in FLOP_LIVE:
                if not instance["pins"].get(pin):
                    fail(f"{name}/{pin} is unconnected")
        elif kind is not None:
            for pin in signal_pins(masters, spare["master"], "OUTPUT"):
                if instance["pins"].get(pin):
                    moved.append(f"{pin}={instance['pins'][pin]}")
        if moved:
            in_use.append(name)
            if not options.allow_in_use and name not in claimed:
                fail(f"{name} is not as recorded: {' '.join(moved)}")

    for net, driver in tie_driver.items():
        if net not in on_net:
            fail(f"tie net {net} of {driver} is not in the netlist")

    # -------------------------------------------------------------------------
    # Change
    # -------------------------------------------------------------------------

    # A claimed spare takes every pin from the change, except the flop's live
    # pins, which stay on the clock tree and the scan chain unless it names them.
    for name in claimed:
        kind = kind_of.get(name)
        if name not in spares:
            fail(f"{options.change}: {name} is claimed but not in the record")
            continue
        if kind is None or kind in TIE_NET:
            fail(f"{options.change}: {name} is claimed but is no spare gate or flop")
            continue
        if name not in instances or name in missing:
            continue
        if name not in in_use:
            fail(f"{name} is claimed but still as recorded")
        master = spares[name]["master"]
        for pin in sorted(signal_pins(masters, master, "INPUT") | signal_pins(masters, master, "OUTPUT")):
            if (name, pin) in connections or (kind == "dff" and pin in FLOP_LIVE):
                continue
            fail(f"{name}/{pin} is on {instances[name]['pins'].get(pin) or 'no net'}, the change does not name it")

    for (name, pin), (number, net) in connections.items():
        if name in spares and name not in claimed:
            fail(f"{options.change} line {number}: {name} is a spare that no spare line claims")
        if name not in instances:
            fail(f"{options.change} line {number}: no instance {name} in the netlist")
        elif instances[name]["pins"].get(pin) != net:
            found = instances[name]["pins"].get(pin) or "no net"
            fail(f"{options.change} line {number}: {name}/{pin} is on {found}, not {net}")
    for number, (name, pin), net in cuts:
        if name in instances and instances[name]["pins"].get(pin) == net:
            fail(f"{options.change} line {number}: {name}/{pin} is still on {net}")

    # -------------------------------------------------------------------------
    # GDS
    # -------------------------------------------------------------------------

    scale = 1.0 / (RECORD_DBU * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        stop(f"GDS unit {layout.dbu} um is not a whole fraction of the record's")
    scale = round(scale)
    matched = 0
    for name, spare in spares.items():
        master = spare["master"]
        if spare["orient"] not in ORIENTS:
            fail(f"{name} is recorded in orientation {spare['orient']}, which this check does not map")
            continue
        if master not in masters or masters[master]["size"] is None:
            continue
        if masters[master]["origin"] != (0, 0):
            fail(f"{master} has a LEF origin of {masters[master]['origin']}, which this check does not map")
            continue
        size = masters[master]["size"]
        trans = expected_trans(spare["orient"], spare["x"] * scale, spare["y"] * scale,
                               (size[0] * scale, size[1] * scale))
        if (trans.rot, trans.disp.x, trans.disp.y) in placed.get(master, ()):
            matched += 1
            continue
        here = [rot for rot, x, y in placed.get(master, ()) if (x, y) == (trans.disp.x, trans.disp.y)]
        found = f", a reference there has code {here[0]}" if here else ""
        fail(f"{name}: no {master} at {trans} in the GDS{found}")

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------

    counts = defaultdict(int)
    for kind in kind_of.values():
        counts["tie cells" if kind in TIE_NET else "flops" if kind == "dff" else "gates"] += 1
    print(f"Spares: {len(groups)} groups, {counts['gates']} gates, {counts['flops']} flops, "
          f"{counts['tie cells']} tie cells, {len(tie_driver)} tie nets")
    print(f"Tie nets: most loads {worst_loads[0]} on {worst_loads[1]}, limit {MAX_LOADS}")
    free = len(spares) - len(in_use) - len(missing)
    print(f"Netlist: {free} spares free, {len(missing)} missing or of another master, {len(in_use)} in use"
          + (f" ({', '.join(in_use[:5])}{' ...' if len(in_use) > 5 else ''})" if in_use else ""))
    print(f"GDS: {matched} of {len(spares)} spares placed as recorded")
    if options.change:
        unused = len(spares) - len(claimed) - len(missing)
        print(f"Change: {len(connections)} connections and {len(cuts)} cuts compared, {len(claimed)} spares claimed, "
              f"{unused} unused spares and tie cells compared with the record")
    if fail.count > SHOWN:
        print(f"... {fail.count - SHOWN} more problems not shown")
    if fail.count:
        print(f"SPARES FAIL: {fail.count} problems")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
