#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

# $1 name, rest the command; the log keeps the whole output
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 $out/$name.log
  fi
}

# A sign-off run passes only with its verdict line and no failed check
signoff_check() {
  local log=$out/$1.signoff
  shift
  signoff run "$@" > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] || return 1
  tail -n 1 $log | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Model
check model python3 model/test_model.py

# Function
check function_top  signoff_check function_top  signoff/craterellus.toml --only lock,design,bench,coverage,mutants --out $out/function_top -j 8
check function_lane signoff_check function_lane signoff/lane.toml --only lock,design,bench --out $out/function_lane

# Own reset check
check xcheck bash scripts/xcheck.sh

# Lane flow through global placement, and its floorplan targets
check flow_lane make ci-flow

# Constraints and taps before routing
check early_lane signoff_check early_lane signoff/lane.toml --early build/lane/4_1_global_place.odb --out $out/early_lane
check synth_top make synth-top build/lane/views/lane.lef build/lane/views/lane_ff.lib build/lane/views/lane_tt.lib macro-libs
check early_top signoff_check early_top signoff/craterellus.toml --early build/craterellus/1_synth.v --out $out/early_top

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
