#!/usr/bin/env bash
# ============================================================================
# bench_models.sh
# Kit models of a design file's cells and macros
# ============================================================================

set -euo pipefail

design=$1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$design")

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in $macros; do
  case $macro in
    *_1P_*) core=RM_IHPSG13_1P_core_behavioral_bm_bist.v ;;
    *_2P_*) core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
    *) echo "bench_models.sh: $macro has no core model" >&2; exit 1 ;;
  esac
  models="$models $kit/sg13g2_sram/verilog/$macro.v $kit/sg13g2_sram/verilog/$core"
done

printf '%s\n' $models | LC_ALL=C sort -u
