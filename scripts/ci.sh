#!/usr/bin/env bash
# The project's test command: sign-off's function checks, the flow through
# placement with its own checks, sign-off's early checks and the own
# simulation and figure checks. Every step runs, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

# Two lanes run side by side: the function checks and the simulations on
# the RTL in one, the flow through placement and the checks on its netlists
# in the other. They share only the cell models, which are written first,
# and no run folder: the planted-X check (check-xprop-bad), whose folder does
# not follow the netlist, runs in the function lane alone.
jobs="${CI_JOBS:-6}"
threads="${CI_THREADS:-8}"
results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo passed > "$results/$name"
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$results/$name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "build/ci/$name.log" | cut -c1-200 || true
}

function_lane() {
  step model python3 model/test_model.py
  step function signoff run signoff/yotei_dmap.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$jobs"
  step checks-rtl make checks
  step pdl make check-pdl
  step pdl-bad make check-pdl-bad
  step macro-power-bad make check-macro-power-bad
  step assertions make check-assertions
  step assertions-bad make check-assertions-bad
}

flow_lane() {
  step flow make ci-flow THREADS="$threads"
  step bumps make check-bumps
  step early signoff run signoff/yotei_dmap.toml --early build/yotei_dmap/place/yotei_dmap.odb --out build/ci/early -j "$jobs"
  step checks-synth make check-xprop check-bist check-bist-stuck check-tap check-tap-bad check-vt check-macros \
    NETLIST=build/yotei_dmap/synth/yotei_dmap.v
  step checks-scan make check-scan NETLIST=build/yotei_dmap/place/yotei_dmap.v SCAN_CHAINS=build/yotei_dmap/place/yotei_dmap.scan_chains
}

step cells make build/checks/cells/asap7_cells.v
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" "$flow_pid"

passed=$(grep -lx passed "$results"/* 2>/dev/null | wc -l)
failures=()
for file in "$results"/*; do
  if ! grep -qx passed "$file"; then
    failures+=("$(basename "$file")")
  fi
done
failed=${#failures[@]}
# 14 steps in all: a lane that died early leaves steps without a result
if [ $((passed + failed)) -ne 14 ]; then
  echo "ci: $((passed + failed)) of 14 steps left a result"
  failed=$((failed + 14 - passed - failed))
fi
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
