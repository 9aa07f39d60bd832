#!/usr/bin/env bash
# usage: scripts/scan_report.sh
# Traces the partition's chains, then the top's, whose balance covers both levels.
# SCAN_PARTITION_DB and SCAN_TOP_DB replace each level's 6_final.odb of its last
# ECO round.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export SCAN_REPORTS=${SCAN_REPORTS:-$root/build/scan_report}
mkdir -p "$SCAN_REPORTS"
rm -f "$SCAN_REPORTS"/*.chains

status=0
for level in rast_channel aflao_rast; do
  if [ "$level" = rast_channel ]; then
    database=${SCAN_PARTITION_DB:-}
  else
    database=${SCAN_TOP_DB:-}
  fi
  SCAN_LEVEL=$level SCAN_DB=$database \
    openroad -no_init -no_splash -threads 4 -exit scripts/scan_report.tcl >"$SCAN_REPORTS/$level.log" 2>&1 || status=1
  sed -n '/^scan_report/,$p' "$SCAN_REPORTS/$level.log"
done

exit $status
