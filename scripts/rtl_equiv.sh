#!/usr/bin/env bash
# usage: scripts/rtl_equiv.sh [PROOF...]
# Old against new RTL: every proof in tests/cases/rtl_equiv must end in PASS and every _bad one in FAIL.
# RTL_EQUIV_BUILD and RTL_EQUIV_TIMEOUT (seconds per proof) override the build folder and the time limit.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=tests/cases/rtl_equiv
build=${RTL_EQUIV_BUILD:-build/rtl_equiv}
limit=${RTL_EQUIV_TIMEOUT:-1800}

fail() {
  echo "rtl_equiv: $1"
  echo "RTL EQUIV FAIL"
  exit 1
}

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  for file in "$cases"/*.sby; do
    proofs+=("$(basename "$file" .sby)")
  done
fi
for name in "${proofs[@]}"; do
  [ -f "$cases/$name.sby" ] || fail "no proof $name in $cases"
done
command -v sby >/dev/null || fail "sby not found"
command -v yosys >/dev/null || fail "yosys not found"

rm -rf "$build"
mkdir -p "$build/result"
cp "$cases"/*.sv "$cases"/*.sby "$build/"

# bad copies, each patched from the current RTL file
for diff in "$cases"/*.patch; do
  [ -e "$diff" ] || continue
  name=$(basename "$diff" .patch)
  source=$(sed -n 's|^--- a/||p' "$diff" | head -n 1)
  cp "$source" "$build/$name.sv"
  if ! patch -s --fuzz=0 --no-backup-if-mismatch "$build/$name.sv" <"$diff" >"$build/$name.patch.log" 2>&1; then
    cat "$build/$name.patch.log"
    fail "$diff does not apply to $source"
  fi
done

# current RTL files that the proofs read
for name in "${proofs[@]}"; do
  for file in $(sed -n '/^\[files\]/,/^\[/{/^\[/d;p}' "$cases/$name.sby"); do
    if [ ! -f "$build/$file" ]; then
      [ -f "rtl/$file" ] || fail "$name reads $file, which is neither in $cases nor in rtl"
      cp "rtl/$file" "$build/"
    fi
  done
done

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
  line=$(printf '%-18s %-14s %5d s%s' "$name" "$status" $((SECONDS - start)) "$step")
  if [ "$status" = "$expect" ]; then
    echo "$line" | tee "$build/result/$name"
  else
    echo "$line (expected $expect)" | tee "$build/result/$name.wrong"
  fi
}

# two proofs at a time, each a single solver process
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
  [ -f "$build/result/$name" ] || failed+=("$name")
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "RTL EQUIV PASS ${#proofs[@]} of ${#proofs[@]} in $SECONDS s"
else
  echo "RTL EQUIV FAIL ${failed[*]}"
  exit 1
fi
