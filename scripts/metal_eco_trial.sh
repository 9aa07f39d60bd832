#!/usr/bin/env bash
set -euo pipefail

# settings
root=$(cd "$(dirname "$0")/.." && pwd)
export METAL_ECO_START=$(realpath "${METAL_ECO_START:?METAL_ECO_START is not set}")
start=$METAL_ECO_START
export METAL_ECO_DEF=$(realpath "${METAL_ECO_DEF:-${start%.odb}.def}")
: "${METAL_ECO_NET:?METAL_ECO_NET is not set}" "${METAL_ECO_LOAD:?METAL_ECO_LOAD is not set}"
: "${METAL_ECO_ISLAND:?METAL_ECO_ISLAND is not set}"
# Names reach the script through the environment, since make would expand the dollar signs
# of register names such as zoom_ratio\[0\]$_DFF_PN0_ on its command line.
export METAL_ECO_NET METAL_ECO_LOAD METAL_ECO_ISLAND
work=$(realpath -m "${METAL_ECO_WORK:?METAL_ECO_WORK is not set}")
variant=${METAL_ECO_VARIANT:-trial}
threads=${METAL_ECO_THREADS:-4}
results=$work/results/ihp-sg13g2/rast_channel/$variant
logs=$work/logs/ihp-sg13g2/rast_channel/$variant
export METAL_ECO_OUT=$work/objects/ihp-sg13g2/rast_channel/$variant/metal_eco

# steps
mkdir -p "$results" "$logs" "$METAL_ECO_OUT"
cd "$work"
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/rast_channel/config.mk"
  WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$threads")

step() {
  local name=$1
  shift
  local begin=$SECONDS
  if ! "$@" >"$METAL_ECO_OUT/$name.make.log" 2>&1; then
    echo "metal_eco_trial: $name failed after $((SECONDS - begin)) s, see $METAL_ECO_OUT/$name.make.log"
    exit 1
  fi
  echo "metal_eco_trial: $name took $((SECONDS - begin)) s"
}

# scratch route and splice
# The run target pipes the tool through tee, so a failed script is found by its last line.
step 6_0_metal_eco_route "${flow[@]}" run RUN_SCRIPT="$root/scripts/metal_eco_trial.tcl" \
  RUN_LOG_NAME_STEM=6_0_metal_eco_route METAL_ECO_STEP=route
grep '^metal_eco_trial:' "$logs/6_0_metal_eco_route.log"
grep -q '^metal_eco_trial: splicing done' "$logs/6_0_metal_eco_route.log" || exit 1

# database
step 6_0_metal_eco_database "${flow[@]}" run RUN_SCRIPT="$root/scripts/metal_eco_trial.tcl" \
  RUN_LOG_NAME_STEM=6_0_metal_eco_database METAL_ECO_STEP=database
grep -q '^metal_eco_trial: database done' "$logs/6_0_metal_eco_database.log" || exit 1
if ! cmp -s "$METAL_ECO_OUT/routed.def" "$METAL_ECO_OUT/database.def"; then
  echo "metal_eco_trial: the database does not give back the spliced DEF"
  exit 1
fi

# report and stream
# The ECO's database stands in for the fill stage's, as in the flow's own ECO rounds.
cp "${start%.odb}.sdc" "$results/5_route.sdc"
step 6_report "${flow[@]}" do-6_1_fill.sdc do-6_final.sdc do-6_report
step gds "${flow[@]}" do-gds
ls -l "$results/6_final.odb" "$results/6_final.gds"
