#!/usr/bin/env bash
# usage: [FLAT_STDCELL_LIBERTY=DIR] scripts/flat_timing.sh [MODE...]
# Runs one sta session per mode and corner (FLAT_CORNERS, default "slow fast") and
# collects the summary lines in build/flat_timing/summary.txt. Inputs and limits
# are taken from the FLAT_* variables that scripts/flat_timing.tcl reads, among them
# FLAT_STDCELL_LIBERTY, a folder of standard-cell Liberty files in place of the kit's.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

modes=${*:-func bist shift}
corners=${FLAT_CORNERS:-slow fast}
export FLAT_REPORTS=${FLAT_REPORTS:-$root/build/flat_timing}
mkdir -p "$FLAT_REPORTS"
summary=$FLAT_REPORTS/summary.txt
: >"$summary"

status=0
for mode in $modes; do
  for corner in $corners; do
    mkdir -p "$FLAT_REPORTS/$mode.$corner"
    log=$FLAT_REPORTS/$mode.$corner/sta.log
    FLAT_MODE=$mode FLAT_CORNER=$corner \
      sta -no_init -no_splash -threads "${FLAT_THREADS:-4}" -exit scripts/flat_timing.tcl >"$log" 2>&1
    result=$?
    line=$(grep '^flat_timing ' "$log" | tail -1)
    if [ -z "$line" ]; then
      line="flat_timing mode=$mode corner=$corner result=FAIL reason=no_summary"
    fi
    echo "$line" | tee -a "$summary"
    if [ $result -ne 0 ] || [[ $line != *result=PASS* ]]; then
      status=1
    fi
  done
done

exit $status
