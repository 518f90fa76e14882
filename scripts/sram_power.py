#!/usr/bin/env python3
# =============================================================================
# sram_power.py
# SRAM clock-pin power from the enables' joint states
# =============================================================================

import argparse
import fnmatch
import json
import os
import pathlib
import re
import sys
import tomllib

# State index {MEN, WEN, REN}, as the bench's sram_states module counts them
STATES = [(memory, write, read) for memory in (0, 1) for write in (0, 1) for read in (0, 1)]


class Unreadable(Exception):
    pass


def fail(message):
    print(f"SRAM POWER FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

ATTRIBUTE = re.compile(r'\s*([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n}]*?)\s*(?:;|(?=\n)|(?=\}))')
HEADER    = re.compile(r'\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*(\{|;?)')
CLOSE     = re.compile(r'\s*\}\s*;?')
END       = re.compile(r'\s*$')


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while not END.fullmatch(text, position):
        if match := CLOSE.match(text, position):
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced brace at line {text.count(chr(10), 0, position) + 1}")
        elif match := ATTRIBUTE.match(text, position):
            stack[-1]["attrs"][match[1]] = unquote(match[2])
        elif match := HEADER.match(text, position):
            if match[3] == "{":
                group = {"type": match[1], "name": unquote(match[2]), "attrs": {}, "complex": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["complex"].setdefault(match[1], []).append(match[2])
        else:
            raise Unreadable(f"{path}: cannot parse line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def bit_names(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match[2]), int(match[3])
    step = -1 if high >= low else 1
    return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]


def energy_unit_pj(library):
    capacitance = library["complex"].get("capacitive_load_unit", ["1,pf"])[0].split(",")
    farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[unquote(capacitance[1]).lower()]
    volts = {"1V": 1.0, "1mV": 1e-3}[library["attrs"].get("voltage_unit", "1V")]
    return farads * volts * volts / 1e-12


def scalar(group, path, pin):
    if group["name"] != "scalar":
        raise Unreadable(f"{path}: internal power of {pin} is a table, not a scalar")
    return float(unquote(group["complex"]["values"][0]))


def cell_pins(path, master):
    library = read_liberty(path)["groups"][0]
    unit = energy_unit_pj(library)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == master]
    if not cells:
        raise Unreadable(f"{path}: no cell {master}")
    pins = {}

    def visit(group, inherited):
        for child in group["groups"]:
            attrs = {**inherited, **child["attrs"]}
            if child["type"] == "bus":
                visit(child, attrs)
            elif child["type"] == "pin":
                for name in bit_names(child["name"]):
                    pin = pins.setdefault(name, {"direction": None, "clock": False, "power": []})
                    pin["direction"] = attrs.get("direction", pin["direction"])
                    pin["clock"] |= attrs.get("clock", "false") == "true"
                    for power in child["groups"]:
                        if power["type"] != "internal_power":
                            continue
                        energy = {"rise_power": 0.0, "fall_power": 0.0}
                        for table in power["groups"]:
                            if table["type"] in energy:
                                energy[table["type"]] = scalar(table, path, name) * unit
                        pin["power"].append((power["attrs"].get("when"), energy["rise_power"], energy["fall_power"]))

    visit(cells[0], {})
    return pins


# -----------------------------------------------------------------------------
# When conditions
# -----------------------------------------------------------------------------

# Probability that a condition holds, with every pin independent of the others,
# in the way that OpenSTA weights a when condition by the pins' duties.
def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Unreadable(f"cannot read the condition {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise Unreadable(f"unbalanced condition {expression!r}")
        elif token in ("0", "1"):
            value = float(token)
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            value = duty(token)
        else:
            raise Unreadable(f"cannot read the condition {expression!r}")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value + other - 2.0 * value * other
        return value

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    value = either()
    if position != len(tokens):
        raise Unreadable(f"cannot read the condition {expression!r}")
    return value


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_config(path, seen=()):
    try:
        config = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    merged = {"macro": [], "goal": [], "power": {}}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include in seen:
            raise Unreadable(f"{path}: {include} is included twice")
        part = read_config(include, seen + (path,))
        merged["macro"] += part["macro"]
        merged["goal"] += part["goal"]
        merged["power"].update(part["power"])
    merged["macro"] += config.get("macro", [])
    merged["goal"] += config.get("goal", [])
    merged["power"].update(config.get("power", {}))
    return merged


def read_counts(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    verdicts = [line.strip() for line in lines if line.startswith("BENCH")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise Unreadable(f"{path}: the workload run did not pass")
    ports = {}
    for line in lines:
        if not line.startswith("SRAM STATES"):
            continue
        fields = line.split()
        if len(fields) != 15:
            raise Unreadable(f"{path}: cannot read {line!r}")
        scope, port = fields[2], fields[3]
        counts = [int(field) for field in fields[7:15]]
        if sum(counts) != int(fields[6]) or int(fields[6]) == 0:
            raise Unreadable(f"{path}: state counts do not add up in {line!r}")
        path_in_design = scope.split(".")
        if "dut" not in path_in_design:
            raise Unreadable(f"{path}: {scope} is not inside the design")
        wrapper = ".".join(path_in_design[path_in_design.index("dut") + 1:-1])
        ports[(wrapper, port)] = {"from_ns": float(fields[4]), "to_ns": float(fields[5]), "counts": counts}
    if not ports:
        raise Unreadable(f"{path}: no SRAM STATES line")
    return ports


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        with open(path) as file:
            for line in file:
                if match := pattern.match(line):
                    activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def read_instances(path, masters):
    instances = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == 6 and fields[1] in masters:
            instances[fields[0]] = {"master": fields[1], "internal_w": float(fields[2])}
    return instances


def macro_libraries(power_tcl, masters, kit):
    try:
        script = pathlib.Path(power_tcl).read_text()
    except OSError as error:
        raise Unreadable(f"{power_tcl}: {error.strerror}")
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        raise Unreadable(f"{power_tcl}: no Liberty list")
    libraries = {}
    for listed in re.findall(r'"([^"]+)"', match[1]):
        copy = pathlib.Path(power_tcl).parent / pathlib.Path(listed).name
        try:
            head = copy.read_text()[:20000]
        except OSError:
            continue
        name = re.search(r"library\s*\(\s*\"?(\w+)", head)
        for master in masters:
            if name and name[1].startswith(master + "_"):
                libraries[master] = kit / f"{name[1]}.lib"
    missing = [master for master in masters if master not in libraries]
    if missing:
        raise Unreadable(f"{power_tcl}: no Liberty of {', '.join(missing)} among those read by the power run")
    return libraries


# -----------------------------------------------------------------------------
# Power terms
# -----------------------------------------------------------------------------

def pin_duty(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise Unreadable(f"no activity for {name}")
    return activity[name][1]


def independent_w(pin, instance, name, activity):
    density = activity.get(f"{instance}.{name}", (0.0, 0.0))[0]
    energy = 0.0
    for when, rise, fall in pin["power"]:
        weight = 1.0 if when is None else probability(when, lambda other: pin_duty(activity, instance, other))
        energy += (rise + fall) / 2.0 * weight
    return energy * 1e-12 * density


def state_energy_pj(pin, instance, port, state, activity):
    enables = {f"{port}_MEN": 0, f"{port}_WEN": 1, f"{port}_REN": 2}

    def duty(other):
        if other in enables:
            return float(state[enables[other]])
        return pin_duty(activity, instance, other)

    return sum((rise + fall) * (1.0 if when is None else probability(when, duty)) for when, rise, fall in pin["power"])


def joint_w(pin, instance, port, counts, period_ns, activity):
    edges = sum(counts)
    energy = sum(count / edges * state_energy_pj(pin, instance, port, state, activity)
                 for state, count in zip(STATES, counts))
    return energy * 1e-12 / (period_ns * 1e-9)


def state_name(port, state):
    return " ".join(("" if level else "!") + f"{port}_{pin}" for pin, level in zip(("MEN", "WEN", "REN"), state))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="log of the bench's workload run with the state lines")
    parser.add_argument("--signoff", required=True, help="sign-off's build folder of the configuration")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--run", default="test=workload", help="name of the bench run that gave the counts")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    signoff = pathlib.Path(args.signoff)
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

    # Sign-off's settings and results
    config = read_config(args.config)
    limits = [goal["max"] for goal in config["goal"] if goal.get("figure") == "power_mw" and "max" in goal]
    if not limits:
        raise Unreadable(f"{args.config}: no power_mw goal")
    limit = min(limits)
    workload = config["power"].get("workload")
    if workload is not None and args.run not in workload.split() and workload != args.run:
        raise Unreadable(f"sign-off's power run is {workload!r}, the counts come from {args.run!r}")
    if workload is None and not fnmatch.fnmatch(args.run, "*workload*"):
        raise Unreadable(f"sign-off's power run is the one named *workload*, the counts come from {args.run!r}")
    masters = sorted({macro["name"] for macro in config["macro"]})
    if not masters:
        raise Unreadable(f"{args.config}: no [[macro]] listed")

    try:
        report = json.loads((signoff / "report.json").read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Unreadable(f"{signoff / 'report.json'}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        raise Unreadable(f"{signoff / 'report.json'}: no power_mw or workload_ns figure")

    activity = read_activity(signoff / "activity/activity.tcl")
    instances = read_instances(signoff / "power/instances.tsv", masters)
    libraries = macro_libraries(signoff / "power/power.tcl", masters, kit)
    pins = {master: cell_pins(libraries[master], master) for master in masters}
    ports = read_counts(args.counts)
    for master in masters:
        if not any(entry["master"] == master for entry in instances.values()):
            raise Unreadable(f"{signoff / 'power/instances.tsv'}: no instance of {master}")

    # Window of the counts against the power run's
    window_from = config["power"].get("from_ns", 0.0)
    window_to = config["power"].get("to_ns", figures["workload_ns"])
    if isinstance(window_from, str) or isinstance(window_to, str):
        raise Unreadable("the power window is set by a figure, which the counts cannot follow")
    for (wrapper, port), entry in ports.items():
        if abs(entry["from_ns"] - window_from) > 1e-3 or abs(entry["to_ns"] - window_to) > args.period_ns:
            raise Unreadable(f"{wrapper} port {port} was counted from {entry['from_ns']} to {entry['to_ns']} ns, "
                             f"the power run from {window_from} to {window_to} ns")

    # Terms of each macro
    rows = []
    states = []
    largest = 0.0
    for instance in sorted(instances):
        master = instances[instance]["master"]
        clock_independent = clock_joint = others = 0.0
        for name, pin in sorted(pins[master].items()):
            if pin["direction"] != "input":
                continue
            if not pin["clock"]:
                others += independent_w(pin, instance, name, activity)
                continue
            density = activity.get(f"{instance}.{name}", (0.0, 0.0))[0]
            term = independent_w(pin, instance, name, activity)
            clock_independent += term
            if density == 0.0:
                continue
            port = name.split("_")[0]
            wrapper = instance.rsplit(".", 1)[0]
            if (wrapper, port) not in ports:
                raise Unreadable(f"{args.counts}: no SRAM STATES line for {wrapper} port {port}")
            if abs(density / 2.0 * args.period_ns * 1e-9 - 1.0) > 0.01:
                raise Unreadable(f"{instance}.{name} toggles at {density / 2e6:.3f} MHz, not at the clock's rate")
            counts = ports[(wrapper, port)]["counts"]
            clock_joint += joint_w(pin, instance, port, counts, args.period_ns, activity)

            # The counts' enable duties must be those that sign-off measured.
            edges = sum(counts)
            for index, enable in enumerate(("MEN", "WEN", "REN")):
                counted = sum(count for state, count in zip(STATES, counts) if state[index]) / edges
                measured = pin_duty(activity, instance, f"{port}_{enable}")
                largest = max(largest, abs(counted - measured))
                if abs(counted - measured) > 0.005:
                    raise Unreadable(f"{instance}.{port}_{enable} is high in {counted:.4f} of the counted edges, "
                                     f"and for {measured:.4f} of sign-off's run")
            for state, count in zip(STATES, counts):
                energy = state_energy_pj(pin, instance, port, state, activity)
                model = 1.0
                for enable, level in zip(("MEN", "WEN", "REN"), state):
                    value = pin_duty(activity, instance, f"{port}_{enable}")
                    model *= value if level else 1.0 - value
                states.append((instance, state_name(port, state), energy, count / edges, model))
        rows.append({"instance": instance, "master": master, "internal": instances[instance]["internal_w"],
                     "independent": clock_independent, "others": others, "joint": clock_joint})

    # Tables
    title = f" of {args.label}" if args.label else ""
    print(f"Clock-pin states{title} with energy, as counted at the rising edges of the workload run and as")
    print(f"sign-off's independent duties weight them (enable duties of the two agree within {largest:.4f})")
    print()
    print(f"{'instance':32} {'state':26} {'energy pJ':>10} {'counted':>9} {'independent':>12}")
    for instance, name, energy, counted, model in states:
        if energy > 0.0 and (counted > 0.0 or model > 0.0):
            print(f"{instance:32} {name:26} {energy:10.4f} {counted:9.4f} {model:12.4f}")
    print()
    print(f"Power of each macro{title} in mW: sign-off's internal power, the clock-pin and other input-pin")
    print("terms with independent pins, the residual of their sum against the internal power, and the clock-pin")
    print("term with the counted states")
    print()
    print(f"{'instance':32} {'master':32} {'internal':>9} {'clock':>8} {'pins':>7} {'residual':>9} "
          f"{'joint':>8} {'change':>8}")
    for row in rows:
        rebuilt = (row["independent"] + row["others"]) / row["internal"] - 1.0 if row["internal"] else 0.0
        print(f"{row['instance']:32} {row['master']:32} {row['internal'] * 1e3:9.3f} {row['independent'] * 1e3:8.3f} "
              f"{row['others'] * 1e3:7.3f} {rebuilt * 100:+8.3f}% {row['joint'] * 1e3:8.3f} "
              f"{(row['joint'] - row['independent']) * 1e3:+8.3f}")
    change = sum(row["joint"] - row["independent"] for row in rows) * 1e3
    corrected = figures["power_mw"] + change
    verdict = "PASS" if corrected <= limit else "FAIL"
    print()
    print(f"sign-off report   {signoff / 'report.json'} (verdict {report.get('verdict')})")
    if "macro_power_mw" in figures:
        print(f"macro power       {figures['macro_power_mw']:8.3f} mW in sign-off, "
              f"{figures['macro_power_mw'] + change:8.3f} mW with the joint states")
    print(f"block power       {figures['power_mw']:8.3f} mW in sign-off, {corrected:8.3f} mW with the joint states")
    print(f"SRAM POWER {verdict}: {corrected:.1f} mW with the SRAMs' joint states against {limit:g} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        fail(str(error))
