#!/usr/bin/env bash
# usage: flow/stage.sh LEVEL STAGE OUTPUT "ORFS TARGETS" "MAKE ARGUMENTS" INPUT...
# Runs the ORFS targets of one stage unless its output exists and the content of its
# inputs matches the stamp of the last successful run. A SPEF's date line is left out
# of its digest.
set -euo pipefail

level=$1
stage=$2
output=$3
targets=$4
arguments=$5
shift 5

stamps=build/$level/stamps
mkdir -p "$stamps"

missing=0
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "$level $stage: input $input is missing" >&2
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 1
fi

# Paths inside the checkout are hashed relative to it, so a clone at another path keeps
# the stamps of a build folder that it takes over.
digest=$( {
  echo "targets: $targets"
  echo "arguments: ${arguments//$PWD\//}"
  for input in "$@"; do
    case $input in
      *.spef) echo "$(grep -v '^\*DATE' "$input" | sha256sum | cut -d' ' -f1)  $input" ;;
      *) sha256sum "$input" ;;
    esac
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamps/$stage.sha256" ] && [ "$(cat "$stamps/$stage.sha256")" = "$digest" ]; then
  echo "$level $stage: inputs unchanged, kept"
  exit 0
fi

# STAMP_LIST=1 lists what would run, and runs nothing
if [ -n "${STAMP_LIST:-}" ]; then
  echo "$level $stage: would run"
  exit 0
fi

rm -f "$stamps/$stage.sha256"
start=$(date +%s)
# The stage's targets depend on one another, so the flow's make runs them one at a time
# even under a parallel make of the project.
# shellcheck disable=SC2086
make --no-print-directory -j 1 -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$PWD/build/$level" \
  $arguments $targets
end=$(date +%s)

echo "$digest" >"$stamps/$stage.sha256"
echo "$stage $((end - start))" >>"$stamps/runtimes.txt"
echo "$level $stage: done in $((end - start)) s"
