#!/usr/bin/env bash
# usage: scripts/long_nets.sh LEVEL DATABASE [PARASITICS]
# PARASITICS is a SPEF file or global_route (the default), which estimates them from
# the guides kept in a globally routed database such as base/5_1_grt.odb. The report
# goes to LONG_NETS_REPORTS (default build/long_nets), named after the database.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:?usage: scripts/long_nets.sh LEVEL DATABASE [PARASITICS]}
database=${2:?usage: scripts/long_nets.sh LEVEL DATABASE [PARASITICS]}
parasitics=${3:-global_route}
reports=${LONG_NETS_REPORTS:-$root/build/long_nets}
partition=${LONG_NETS_PARTITION_DIR:-$root/build/rast_channel/results/ihp-sg13g2/rast_channel/eco2}

if [ ! -f "flow/$level/config.mk" ]; then
  echo "long_nets: FAIL (no level named $level)"
  exit 1
fi
database=$(realpath -m "$database")
if [ "$parasitics" != global_route ]; then
  parasitics=$(realpath -m "$parasitics")
  kind=spef
else
  kind=grt
fi

variant=$(basename "$(dirname "$database")")
name=$level.$variant.$(basename "$database" .odb).$kind
mkdir -p "$reports/flow"

# The flow's logs and reports go beside this report, so the level's build stays as it was.
arguments=()
if [ "$level" = aflao_rast ]; then
  arguments+=(PARTITION_DIR="$partition")
fi
timeout 1800 make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/$level" NUM_CORES=4 \
  FLOW_VARIANT="$variant" RESULTS_DIR="$(dirname "$database")" \
  LOG_DIR="$reports/flow" REPORTS_DIR="$reports/flow" OBJECTS_DIR="$reports/flow" \
  "${arguments[@]}" run RUN_SCRIPT="$root/scripts/long_nets.tcl" RUN_LOG_NAME_STEM="$name" \
  LONG_NETS_ODB="$database" LONG_NETS_PARASITICS="$parasitics" >"$reports/$name.log" 2>&1
status=$?

grep -E '^long_nets( level=|: FAIL)' "$reports/$name.log"
if [ $status -ne 0 ] && ! grep -q '^long_nets: FAIL' "$reports/$name.log"; then
  echo "long_nets: FAIL (the run stopped, see $reports/$name.log)"
fi
exit $status
