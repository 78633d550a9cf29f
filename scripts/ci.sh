#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

ENGINE_ODB=build/flow/bcjr_engine/results/asap7/bcjr_engine/base/3_place.odb
TOP_NETLIST=build/flow/ilvaite_bcjr/results/asap7/ilvaite_bcjr/base/1_2_yosys.v

passed=0
failed=0
failures=()

# a sign-off verdict other than PASS or PARTIAL fails the step
verdict_ok() {
  grep -q -E "^SIGNOFF (PASS|PARTIAL)" "$1"
}

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok    $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (log: $LOGS/$name.log)"
  fi
}

run_signoff() {
  local name=$1
  shift
  signoff run "$@" --out "$LOGS/$name" > "$LOGS/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! verdict_ok "$LOGS/$name.log"; then
    status=1
  fi
  tail -n 12 "$LOGS/$name.log"
  return $status
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at both levels, beside the flow
# ----------------------------------------------------------------------------
run_signoff top-function signoff/ilvaite_bcjr.toml --only lock,design,bench,coverage,mutants -j 4 &
top_function=$!

run_signoff engine-function signoff/bcjr_engine.toml --only lock,design,bench,coverage,mutants -j 3 &
engine_function=$!

# ----------------------------------------------------------------------------
# Partition flow through placement, then its checks
# ----------------------------------------------------------------------------
make --no-print-directory engine-place ENGINE_CORES=6 > "$LOGS/engine-place.log" 2>&1
record engine-place $?

make --no-print-directory engine-check > "$LOGS/engine-check.log" 2>&1
status=$?
tail -n 20 "$LOGS/engine-check.log"
record engine-check $status

run_signoff engine-early signoff/bcjr_engine.toml --early "$ENGINE_ODB"
record engine-early $?

# ----------------------------------------------------------------------------
# Top synthesis on the placed partition's abstract, then its early check
# ----------------------------------------------------------------------------
make --no-print-directory engine-abstract-early > "$LOGS/engine-abstract.log" 2>&1
record engine-abstract $?

make --no-print-directory top-synth TOP_CORES=6 TOP_ENGINE=build/flow/bcjr_engine/results/asap7/bcjr_engine/base > "$LOGS/top-synth.log" 2>&1
record top-synth $?

run_signoff top-early signoff/ilvaite_bcjr.toml --early "$TOP_NETLIST" \
  -D engine_views=build/flow/bcjr_engine/results/asap7/bcjr_engine/base
record top-early $?

wait $top_function
record top-function $?
wait $engine_function
record engine-function $?

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
