#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps and their tally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# ----------------------------------------------------------------------------
# Flow through detailed placement, in the background
# ----------------------------------------------------------------------------

# The flow takes most of the time, so it runs beside the functional checks
# with eight threads and leaves the rest of the machine to them.
flow_start=$SECONDS
make --no-print-directory place NUM_CORES=8 > "$LOGS/flow.log" 2>&1 &
flow_pid=$!

# The single-port derivative, through global placement with its own outline,
# macros, pins and grid, at the four threads left beside release 1.3's.
sp_flow_start=$SECONDS
make --no-print-directory pdm150sp-gpl SP_THREADS=4 > "$LOGS/pdm150sp-flow.log" 2>&1 &
sp_flow_pid=$!

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Release 1.3's RTL is the base of the metal releases. The locked bench runs
# on release 1.5's patched copy below, since the base lacks the SWEEPS mend.
step lint make --no-print-directory lint
step formal make --no-print-directory formal
step formal-faults make --no-print-directory formal-faults
step xcheck make --no-print-directory xcheck

# Release 1.5 patches a copy of the RTL and bench in the build folder
step metal-source make --no-print-directory metal-source
step metal-function signoff run eco/pdm_metal.toml --only lock,design,bench,coverage,mutants \
  --out build/metal/signoff_function
step metal-xcheck make --no-print-directory metal-xcheck
step metal-parser make --no-print-directory metal-parser-check
step eco-parser make --no-print-directory eco-parser-check

# Release 2.1, the 150 MHz grade, patches the locked bench with its ID value
step pdm150-lint make --no-print-directory pdm150-lint
step pdm150-source make --no-print-directory pdm150-source
step pdm150-function signoff run signoff/pdm150.toml --only lock,design,bench,coverage,mutants \
  --out build/pdm150/signoff_function
step pdm150-formal make --no-print-directory pdm150-formal
step pdm150-xcheck make --no-print-directory pdm150-xcheck

# Release 3.0, the single-port derivative, patches the locked bench with its ID value
step pdm150sp-lint make --no-print-directory pdm150sp-lint
step pdm150sp-source make --no-print-directory pdm150sp-source
step pdm150sp-function signoff run signoff/pdm150sp.toml --only lock,design,bench,coverage,mutants \
  --out build/pdm150sp/signoff_function
step pdm150sp-formal make --no-print-directory pdm150sp-formal
step pdm150sp-xcheck make --no-print-directory pdm150sp-xcheck

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "ci: flow passed ($((SECONDS - flow_start)) s)"
  step early signoff run signoff/pdm.toml --early build/pdm/results/ihp-sg13g2/pdm/base/3_place.odb
  step floorplan make --no-print-directory check-floorplan ODB=build/pdm/results/ihp-sg13g2/pdm/base/3_place.odb
  step scan-shift make --no-print-directory scan-shift
  step spare-reach make --no-print-directory check-spare-reach ODB=build/pdm/results/ihp-sg13g2/pdm/base/3_place.odb
else
  failed=$((failed + 1))
  failures+=("flow")
  echo "ci: flow FAILED ($((SECONDS - flow_start)) s), last lines of $LOGS/flow.log:"
  tail -25 "$LOGS/flow.log" | sed 's/^/    /'
  failed=$((failed + 4))
  failures+=("early (no placed design)" "floorplan (no placed design)" "scan-shift (no placed design)"
             "spare-reach (no placed design)")
fi

SP_PLACED=build/pdm150sp/results/ihp-sg13g2/pdm/base/3_3_place_gp.odb
if wait "$sp_flow_pid"; then
  passed=$((passed + 1))
  echo "ci: pdm150sp-flow passed ($((SECONDS - sp_flow_start)) s)"
  step pdm150sp-early signoff run signoff/pdm150sp.toml --early $SP_PLACED
  step pdm150sp-floorplan make --no-print-directory pdm150sp-check-floorplan ODB=$SP_PLACED
else
  failed=$((failed + 1))
  failures+=("pdm150sp-flow")
  echo "ci: pdm150sp-flow FAILED ($((SECONDS - sp_flow_start)) s), last lines of $LOGS/pdm150sp-flow.log:"
  tail -25 "$LOGS/pdm150sp-flow.log" | sed 's/^/    /'
  failed=$((failed + 2))
  failures+=("pdm150sp-early (no placed design)" "pdm150sp-floorplan (no placed design)")
fi

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
