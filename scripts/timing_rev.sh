#!/usr/bin/env bash
# =============================================================================
# timing_rev.sh
# Both modes at three corners on one cell Liberty revision
# =============================================================================
# REV_LIBS: folder of the standard-cell Liberty files by corner
# REV_SPEF_DIR: corner SPEF of the final database, named as sign-off names them
# REV_ODB: final database; REV_DIR: output folder; REV_REVISION: expected revision
# REV_THREADS: threads a session; REV_JOBS: sessions at once
# PDM_CONSTRAINTS: constraint set; PDM_LIMITS: limits file of its clock periods

set -uo pipefail
cd "$(dirname "$0")/.."

libs=${REV_LIBS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib}
spef_dir=${REV_SPEF_DIR:-build/signoff/pdm/parasitics}
odb=${REV_ODB:-build/pdm/results/ihp-sg13g2/pdm/eco/6_final.odb}
out=${REV_DIR:-build/timing_rev}
timeout=${REV_TIMEOUT:-900}
threads=${REV_THREADS:-2}
sessions=${REV_JOBS:-6}

declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
mkdir -p "$out"

# Sessions in the background, at most REV_JOBS at once
for mode in func shift; do
  for corner in slow typ fast; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n
    done
    name=${corner_name[$corner]}
    REV_ODB=$odb REV_SPEF=$spef_dir/$name.spef REV_MODE=$mode REV_CORNER=$corner \
    REV_CELL_LIB=$libs/sg13g2_stdcell_$name.lib REV_OUT=$out/${mode}_$corner \
      timeout "$timeout" openroad -no_splash -exit -threads "$threads" scripts/timing_rev.tcl \
      > "$out/${mode}_$corner.log" 2>&1 &
  done
done
wait

# Verdicts
status=0
for mode in func shift; do
  for corner in slow typ fast; do
    log=$out/${mode}_$corner.log
    verdict=$(grep -E "^REV (PASS|FAIL)" "$log" | tail -1)
    if [ -z "$verdict" ]; then
      echo "timing-rev: $mode $corner ended without a verdict (crash or time-out), see $log"
      status=1
      continue
    fi
    unknown=$(grep -E "^(\[ERROR|Error)" "$log" | head -3)
    if [ -n "$unknown" ]; then
      echo "timing-rev: $mode $corner logged errors, see $log"
      echo "$unknown"
      status=1
    fi
    grep -E "^FAIL" "$log"
    case $verdict in "REV PASS"*) ;; *) status=1 ;; esac
    echo "$verdict"
  done
done

# Table of the main figures
echo ""
printf "%-5s %-4s %8s %8s %5s %8s %8s %5s %8s %8s %6s %4s %4s %4s %4s %4s\n" mode corn setup tns fail hold tns fail \
  "core ins" "port skw" "ck slw" slew cap spef unan part
for mode in func shift; do
  for corner in slow typ fast; do
    file=$out/${mode}_$corner/figures.tsv
    [ -f "$file" ] || { echo "$mode $corner: no figures"; status=1; continue; }
    value() { awk -F'\t' -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "?" }' "$file"; }
    row=$(printf "%-5s %-4s %8s %8s %5s %8s %8s %5s %8s %8s %6s %4s %4s %4s %4s %4s" $mode $corner \
      "$(value setup_wns)" "$(value setup_tns)" "$(value setup_failing)" \
      "$(value hold_wns)" "$(value hold_tns)" "$(value hold_failing)" \
      "$(value insertion_clk_$([ $mode = func ] && echo core || echo cfg)_mean)" \
      "$(value port_skew)" "$(value clock_pin_slew_ps)" "$(value slew_violations)" "$(value capacitance_violations)" \
      "$(value spef_messages)" "$(value unannotated_nets)" "$(value partially_annotated_nets)")
    echo "$row"
    case "$row " in *" ? "*) echo "$mode $corner: figure missing from $file"; status=1 ;; esac
    grep -q $'\t?$' "$file" && { echo "$mode $corner: unread figure"; status=1; }
  done
done

if [ $status -ne 0 ]; then
  echo "TIMING REV FAIL"
else
  echo "TIMING REV PASS"
fi
exit $status
