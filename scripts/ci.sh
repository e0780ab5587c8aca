#!/usr/bin/env bash
# The project's test command: sign-off's function checks, the flow through
# placement with its own checks, sign-off's early checks and the own
# simulation and figure checks. Every step runs, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
threads="${CI_THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "build/ci/$name.log" | cut -c1-200 || true
}

step model python3 model/test_model.py
step function signoff run signoff/yotei_dmap.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$jobs"
step revision2-source make revision2-source
step revision2-model python3 build/revision2/src/model/test_model.py
step revision2-function signoff run signoff/yotei_dmap_revision2.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/revision2_function -j "$jobs"
step flow make ci-flow THREADS="$threads"
step bumps make check-bumps
step early signoff run signoff/yotei_dmap.toml --early build/yotei_dmap/place/yotei_dmap.odb --out build/ci/early -j "$jobs"
step checks-rtl make checks
step revision2-checks-rtl make revision2-check-xprop revision2-check-xprop-bad revision2-check-bist \
  revision2-check-tap revision2-check-tap-revision1 revision2-check-pdl
step pdl make check-pdl
step pdl-bad make check-pdl-bad
step macro-power-bad make check-macro-power-bad
step assertions make check-assertions
step assertions-bad make check-assertions-bad
step checks-synth make checks NETLIST=build/yotei_dmap/synth/yotei_dmap.v
step checks-scan make check-scan NETLIST=build/yotei_dmap/place/yotei_dmap.v SCAN_CHAINS=build/yotei_dmap/place/yotei_dmap.scan_chains

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
