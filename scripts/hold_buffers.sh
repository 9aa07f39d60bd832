#!/usr/bin/env bash
# usage: scripts/hold_buffers.sh
# Measures the partition, then the top, which counts the partition once per copy.
# HOLD_PARTITION_DB and HOLD_TOP_DB replace each level's 6_final.odb of its last
# ECO round.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export HOLD_REPORTS=${HOLD_REPORTS:-$root/build/hold_buffers}
mkdir -p "$HOLD_REPORTS"
rm -f "$HOLD_REPORTS"/*.txt

status=0
for level in rast_channel aflao_rast; do
  if [ "$level" = rast_channel ]; then
    database=${HOLD_PARTITION_DB:-}
  else
    database=${HOLD_TOP_DB:-}
  fi
  HOLD_LEVEL=$level HOLD_DB=$database \
    openroad -no_init -no_splash -threads 4 -exit scripts/hold_buffers.tcl >"$HOLD_REPORTS/$level.log" 2>&1 || status=1
  grep -E '^hold_buffers' "$HOLD_REPORTS/$level.log" || status=1
done

exit $status
