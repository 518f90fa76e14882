#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

verdict() {
  echo "SCAN $*"
  [ "$1" = PASS ]
  exit $?
}

export TMPDIR=/tmp
threads=4
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
results=build/pdm/results/ihp-sg13g2/pdm/base

for tool in python3 yosys verilator timeout; do
  command -v $tool > /dev/null || verdict FAIL "$tool not found"
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist=${1:-}
if [ -z "$netlist" ]; then
  if [ -f $results/6_final.v ]; then
    netlist=$results/6_final.v
  elif [ -f $results/3_place.odb ]; then
    command -v openroad > /dev/null || verdict FAIL "openroad not found"
    netlist=build/scan/3_place.v
    if [ ! -f $netlist ] || [ $results/3_place.odb -nt $netlist ]; then
      mkdir -p build/scan
      echo "read_db $results/3_place.odb
            write_verilog $netlist.part" > build/scan/write_netlist.tcl
      openroad -exit -no_splash -threads $threads build/scan/write_netlist.tcl \
        > build/scan/write_netlist.log 2>&1 && mv $netlist.part $netlist \
        || verdict FAIL "no netlist written from 3_place.odb, see build/scan/write_netlist.log"
    fi
  else
    verdict FAIL "neither 6_final.v nor 3_place.odb in $results"
  fi
fi
[ -f "$netlist" ] || verdict FAIL "$netlist missing"
echo "netlist $netlist"

run=${SCAN_RUN:-build/scan/$(basename "$netlist" .v)}
rm -rf "$run/obj" "$run/chains.args"
mkdir -p "$run"

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

# The clock gate has no Liberty function and comes from tb/scan_clock_gate.sv.
# The SRAMs are empty shells, because no chain passes through them.
# PDM_SRAM_MASTERS names another level's SRAM masters.
cells_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_masters=${PDM_SRAM_MASTERS:-RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
sram_libs=""
for master in $sram_masters; do
  sram_libs="$sram_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib"
done
for file in $cells_lib $sram_libs; do
  [ -f "$file" ] || verdict FAIL "$file missing"
done
yosys -q -l "$run/models.log" -p "
  read_liberty -ignore_miss_func $cells_lib
  write_verilog -noattr $run/cells.v
  design -reset
  read_liberty -lib $(echo $sram_libs)
  write_verilog -noattr -blackboxes $run/macros.v" > /dev/null 2>&1 \
  || verdict FAIL "cell models not written, see $run/models.log"
models="$run/cells.v $run/macros.v tb/scan_clock_gate.sv"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

python3 - "$netlist" "$run/chains.args" $models > "$run/trace.log" 2>&1 << 'EOF'
import re
import sys

netlist_path, args_path, model_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
CHAINS = 8
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")

# Pin directions of every cell model
directions = {}
for path in model_paths:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        pins = re.findall(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", module.group(2))
        directions[module.group(1)] = {name: kind for kind, name in pins}

# Netlist tokens
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist_path).read(), flags=re.S)
tokens = token_pattern.findall(text)
position = 0

def take(expected=None):
    global position
    token = tokens[position]
    position += 1
    if expected is not None and token != expected:
        raise SystemExit(f"parse error: {expected} expected, {token} found near token {position}")
    return token

def name(token):
    return token[1:] if token.startswith("\\") else token

widths = {}

def bit_list():
    """Bits of one net expression, as (name, index) pairs; index None for a scalar."""
    token = take()
    if token == "{":
        result = []
        while True:
            result += bit_list()
            if take() == "}":
                return result
    if re.match(r"\d+'", token):
        return [("constant", token)]
    base = name(token)
    if tokens[position] == "[":
        take("[")
        high = int(take())
        low = high
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
        step = 1 if low >= high else -1
        return [(base, i) for i in range(high, low + step, step)]
    if base in widths:
        high, low = widths[base]
        step = 1 if low >= high else -1
        return [(base, i) for i in range(high, low + step, step)]
    return [(base, None)]

def declaration():
    high = low = None
    if tokens[position] == "[":
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
    names = [name(take())]
    while take() == ",":
        names.append(name(take()))
    if high is not None:
        for each in names:
            widths[each] = (high, low)
    return names

drivers = {}
sinks = {}
cell_of = {}
pins_of = {}
ports = {}

def connect(bit, end, driving):
    (drivers if driving else sinks).setdefault(bit, []).append(end)

while take() != "module":
    pass
take()
take("(")
while take() != ")":
    pass
take(";")
while True:
    token = take()
    if token == "endmodule":
        break
    if token in ("input", "output", "inout"):
        for port in declaration():
            ports[port] = token
    elif token == "wire":
        declaration()
    elif token == "assign":
        left = bit_list()
        take("=")
        right = bit_list()
        take(";")
        for target, source in zip(left, right):
            connect(target, ("assign", source), True)
            connect(source, ("assign", target), False)
    else:
        cell = name(token)
        instance = name(take())
        if cell not in directions:
            raise SystemExit(f"no model of cell {cell} ({instance})")
        cell_of[instance] = cell
        pins_of[instance] = {}
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            bits = bit_list() if tokens[position] != ")" else []
            take(")")
            if tokens[position] == ",":
                take(",")
            if pin not in directions[cell]:
                raise SystemExit(f"{instance}: cell {cell} has no pin {pin}")
            pins_of[instance][pin] = bits
            for bit in bits:
                connect(bit, (instance, pin), directions[cell][pin] == "output")
        take(")")
        take(";")

for port, kind in ports.items():
    high, low = widths.get(port, (None, None))
    bits = [(port, None)] if high is None else [(port, i) for i in range(min(high, low), max(high, low) + 1)]
    for bit in bits:
        connect(bit, ("port", bit), kind == "input")

# Cell classes
def is_scan_flop(instance):
    return {"SCD", "SCE", "CLK"} <= set(directions[cell_of[instance]])

def is_sequential(instance):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell_of[instance]) is not None

def pass_through(instance):
    """Output bit and inversion of a buffer, delay cell or inverter."""
    match = re.match(r"sg13g2_(buf|dlygate|inv)", cell_of[instance])
    if not match:
        return None
    outputs = [bits for pin, bits in pins_of[instance].items() if directions[cell_of[instance]][pin] == "output"]
    return outputs[0][0], match.group(1) == "inv"

problems = []

def show(bit):
    if bit[1] is not None:
        return f"{bit[0]}[{bit[1]}]"
    return bit[0] if re.fullmatch(r"[A-Za-z_][\w$]*", bit[0]) else f"\\{bit[0]} "

def show_end(end):
    if end[0] in ("port", "assign"):
        return f"{end[0]} {show(end[1])}"
    return f"{end[0]}.{end[1]}"

def links(start, inverted):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    ends = []
    pending = [(start, inverted)]
    visited = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in visited:
            continue
        visited.add(bit)
        bit_drivers = drivers.get(bit, [])
        if len(bit_drivers) != 1:
            listed = ", ".join(show_end(end) for end in bit_drivers) or "none"
            problems.append(f"net {show(bit)} has {len(bit_drivers)} drivers: {listed}")
        for end in sinks.get(bit, []):
            if end[0] == "port":
                if end[1][0] == "scan_out":
                    ends.append((end, inverted))
            elif end[0] == "assign":
                pending.append((end[1], inverted))
            elif end[1] == "SCD" and is_scan_flop(end[0]):
                ends.append((end[0], inverted))
            else:
                through = pass_through(end[0])
                if through:
                    pending.append((through[0], inverted ^ through[1]))
    return ends

# Chains from scan_in to scan_out
chain_of = {}
lengths = []
inverts = []
for chain in range(CHAINS):
    flops = []
    ends = links(("scan_in", chain), False)
    length = 0
    while True:
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            listed = ", ".join(end if isinstance(end, str) else show(end[1]) for end, _ in ends) or "nothing"
            problems.append(f"chain {chain} breaks after {len(flops)} flops at {where}, which reaches {listed}")
            break
        end, inverted = ends[0]
        if end[0] == "port":
            if end[1] == ("scan_out", chain):
                length = len(flops)
            else:
                problems.append(f"chain {chain} ends on {show(end[1])}")
            break
        if end in chain_of:
            problems.append(f"{end} is on chain {chain_of[end]} and on chain {chain}")
            break
        chain_of[end] = chain
        flops.append(end)
        ends = []
        for pin, extra in (("Q", False), ("Q_N", True)):
            for bit in pins_of[end].get(pin, []):
                ends += [(found, inverted ^ extra ^ flag) for found, flag in links(bit, False)]
    lengths.append(length)
    inverts.append(int(inverted) if length else 0)
    first = flops[0] if flops else "-"
    last = flops[-1] if flops else "-"
    print(f"trace chain {chain}  length {length:4d}  first {first}  last {last}")

# Flops on no chain
sequential = [instance for instance in cell_of if is_sequential(instance)]
scan_flops = [instance for instance in sequential if is_scan_flop(instance)]
unchained = [instance for instance in sequential if instance not in chain_of]
print(f"trace {len(scan_flops)} scan flops, {len(sequential) - len(scan_flops)} other sequential cells, "
      f"{len(chain_of)} on chains, {len(unchained)} on none")
for instance in unchained:
    kind = "synchronizer stage" if "sync" in instance else "flop"
    problems.append(f"{kind} {instance} ({cell_of[instance]}) is on no chain")

with open(args_path, "w") as args:
    args.write(" ".join(f"+length{i}={lengths[i]} +invert{i}={inverts[i]}" for i in range(CHAINS)) + "\n")
for problem in problems:
    print(f"trace problem: {problem}")
print("TRACE", "FAIL" if problems else "PASS")
EOF
status=$?
grep -v '^trace problem' "$run/trace.log"
problems=$(grep -c '^trace problem' "$run/trace.log")
grep '^trace problem' "$run/trace.log" | head -20
[ "$problems" -gt 20 ] && echo "... $problems problems, see $run/trace.log"
trace=$(tail -1 "$run/trace.log")
[ $status -eq 0 ] && [ -f "$run/chains.args" ] || verdict FAIL "chain trace did not finish, see $run/trace.log"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

started=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j $threads --top-module scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --Mdir "$run/obj" -o scan_tb \
  $models "$netlist" tb/scan_tb.sv > "$run/compile.log" 2>&1 \
  || verdict FAIL "compile error, see $run/compile.log"
compiled=$(date +%s)

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout 600 "$run/obj/scan_tb" $(cat "$run/chains.args") +verilator+rand+reset+2 +verilator+seed+7 \
  > "$run/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -v '^SHIFT' "$run/run.log" | grep -v '^- '
shift_result=$(grep '^SHIFT' "$run/run.log" | tail -1)
echo "compile $((compiled - started)) s, simulation $((finished - compiled)) s"

case "$status:$shift_result:$trace" in
  "0:SHIFT PASS:TRACE PASS") verdict PASS ;;
  124:*)                     verdict FAIL "time-out after 600 s" ;;
  "0:SHIFT PASS:"*)          verdict FAIL "chains shift, but the trace found $problems problems" ;;
  *:"SHIFT FAIL"*)           verdict FAIL "$(grep -c '^chain .* FAIL' "$run/run.log") of 8 chains fail to shift" ;;
  *)                         verdict FAIL "simulation ended without a verdict (exit $status)" ;;
esac
