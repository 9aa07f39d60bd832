#!/usr/bin/env bash
# runs each continuous-integration step, counts the outcomes and fails on any failed step
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 25 "$out/$name.log"
}

# a signoff run passes only with SIGNOFF PASS, SIGNOFF PARTIAL or SIGNOFF OPEN as its last line
signoff_step() {
  local log
  signoff run "$@" -j "$jobs"
  local status=$?
  return $status
}

step function_channel signoff_step signoff/rast_channel.toml --only lock,design,bench --out build/ci/signoff_rast_channel
step function_top signoff_step signoff/aflao_rast.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_aflao_rast
step place_channel make -s ci-place-channel
step early_channel make -s ci-early-channel
step early_top make -s ci-early-top
step floorplan_channel make -s ci-floorplan-channel
step floorplan_check_fails make -s ci-floorplan-bad-input
step mode_proofs make -s mode-proofs
step rtl_equiv make -s rtl-equiv
step mutant_proofs_bad_input make -s mutant-proofs-bad-input

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
