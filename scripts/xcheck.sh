#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check in Icarus Verilog
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

verdict() {
  echo "XCHECK $*"
  [ "$1" = PASS ]
  exit $?
}

# An RTL folder other than rtl/ can be given to try the check on a faulty copy,
# and XCHECK_DESIGN names another design file, such as the 150 MHz grade's.
rtl=${1:-rtl}
design=${XCHECK_DESIGN:-design.json}
build=${XCHECK_BUILD:-build/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || verdict FAIL "$tool not found"
done

# Sources
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") \
  || verdict FAIL "$design not read"
files=$(echo "$files" | sed "s#rtl/#$rtl/#g")

# Kit models of the design file's macros, each with the core model of its
# port kind. The list is sorted, which keeps the order in which the two-port
# releases have always been compiled.
macros=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['macros']))") \
  || verdict FAIL "no macros in $design"
sram_models=
for macro in $macros; do
  case $macro in
    *_1P_*) core=RM_IHPSG13_1P_core_behavioral_bm_bist.v ;;
    *_2P_*) core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
    *)      verdict FAIL "$macro has no core model" ;;
  esac
  sram_models="$sram_models $kit/sg13g2_sram/verilog/$macro.v $kit/sg13g2_sram/verilog/$core"
done
sram_models=$(printf '%s\n' $sram_models | LC_ALL=C sort -u)

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $sram_models"

for file in $models $files tb/xcheck_tb.sv; do
  [ -f "$file" ] || verdict FAIL "$file missing"
done

# Compile
# Icarus answers every ifnone path of the kit's cell specify blocks with a
# "sorry" line. Those blocks carry no function, so the lines are left out.
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  $models $files tb/xcheck_tb.sv > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $status -eq 0 ] || verdict FAIL "compile error, see $build/compile.log"

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# which stops every clock gate, so such a build is refused.
if grep -q "will not be driven" "$build/compile.log"; then
  verdict FAIL "$(iverilog -V 2>&1 | head -1) leaves cell inputs undriven"
fi

# Simulate
timeout 300 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '^XCHECK' "$build/run.log"
result=$(grep '^XCHECK' "$build/run.log" | tail -1)
case "$status:$result" in
  "0:XCHECK PASS")  verdict PASS ;;
  124:*)            verdict FAIL "time-out after 300 s" ;;
  *:"XCHECK FAIL"*) verdict FAIL "${result#XCHECK FAIL }" ;;
  *)                verdict FAIL "simulation ended without a verdict (exit $status)" ;;
esac
