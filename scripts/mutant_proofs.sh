#!/usr/bin/env bash
# usage: scripts/mutant_proofs.sh [PROOF...]
# The formal proofs of the mutant survivors of both levels, from tests/cases/mutant_proofs. A proof must
# end in PASS and its bad-input variant (name ending in _bad) in FAIL. MUTANT_PROOFS_BUILD and
# MUTANT_PROOFS_TIMEOUT (seconds per proof) override the build folder and the time limit;
# MUTANT_PROOFS_CASES and MUTANT_PROOFS_LABEL run another folder of proofs under its own name.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=${MUTANT_PROOFS_CASES:-tests/cases/mutant_proofs}
build=${MUTANT_PROOFS_BUILD:-build/mutant_proofs}
label=${MUTANT_PROOFS_LABEL:-MUTANT PROOFS}

# p105 has taken from 10 to 28 minutes on one and the same AIG, because pdr shares its time
# between the two properties by time limits and so depends on the load of the machine
limit=${MUTANT_PROOFS_TIMEOUT:-3600}

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  for file in "$cases"/*.sby; do
    proofs+=("$(basename "$file" .sby)")
  done
fi
for name in "${proofs[@]}"; do
  if [ ! -f "$cases/$name.sby" ]; then
    echo "mutant_proofs: no proof $name in $cases"
    echo "$label FAIL"
    exit 1
  fi
done
if ! command -v sby >/dev/null; then
  echo "mutant_proofs: sby not found"
  echo "$label FAIL"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
cp "$cases"/*.sv "$cases"/*.sby "$build/"

# mutant copies, each patched from its own copy of the RTL file
for diff in "$cases"/*.patch; do
  [ -e "$diff" ] || continue
  name=$(basename "$diff" .patch)
  source=$(sed -n 's|^--- a/||p' "$diff" | head -n 1)
  cp "$source" "$build/$name.sv"
  if ! patch -s --fuzz=0 --no-backup-if-mismatch "$build/$name.sv" <"$diff" >"$build/$name.patch.log" 2>&1; then
    cat "$build/$name.patch.log"
    echo "mutant_proofs: $diff does not apply to $source"
    echo "$label FAIL"
    exit 1
  fi
done

# unchanged RTL files that the proofs read
for name in "${proofs[@]}"; do
  for file in $(sed -n '/^\[files\]/,/^\[/{/^\[/d;p}' "$cases/$name.sby"); do
    if [ ! -f "$build/$file" ]; then
      cp "rtl/$file" "$build/"
    fi
  done
done

# one proof: sby result, expected result and time in result/NAME
prove() {
  local name=$1 expect=PASS status=ERROR rc=0 step=""
  local start=$SECONDS
  case $name in *_bad) expect=FAIL ;; esac

  (cd "$build" && timeout -k 30 "$limit" sby -f "$name.sby" >"$name.log" 2>&1) || rc=$?
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    status=TIMEOUT
  elif [ -f "$build/$name/status" ]; then
    status=$(cut -d ' ' -f 1 "$build/$name/status")
  fi
  case "$status/$rc" in PASS/0 | FAIL/2) ;; *) status="$status rc=$rc" ;; esac
  step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$/, step \1/p' "$build/$name.log" | head -n 1)

  local line
  line=$(printf '%-9s %-14s %5d s%s' "$name" "$status" $((SECONDS - start)) "$step")
  if [ "$status" = "$expect" ]; then
    echo "$line" | tee "$build/result/$name"
  else
    echo "$line (expected $expect)" | tee "$build/result/$name.wrong"
  fi
}

# Two proofs at a time, each a single solver process. The longest (p105) sorts first.
mkdir -p "$build/result"
running=0
for name in "${proofs[@]}"; do
  if [ $running -ge 2 ]; then
    wait -n || true
    running=$((running - 1))
  fi
  prove "$name" &
  running=$((running + 1))
done
wait

failed=()
for name in "${proofs[@]}"; do
  if [ ! -f "$build/result/$name" ]; then
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "$label PASS ${#proofs[@]} of ${#proofs[@]} in $SECONDS s"
else
  echo "$label FAIL ${failed[*]}"
  exit 1
fi
