#!/usr/bin/env bash
# usage: flow/stamp.sh NAME OUTPUT "COMMAND" INPUT...
# Runs COMMAND in bash unless OUTPUT exists and the content of the inputs and the command
# match the stamp of the last successful run (build/stamps/NAME.sha256). A SPEF's date
# line is left out of its digest.
set -euo pipefail

name=$1
output=$2
command=$3
shift 3

stamps=build/stamps
mkdir -p "$stamps"

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done

# Paths inside the checkout are hashed relative to it, as in flow/stage.sh.
digest=$( {
  echo "command: ${command//$PWD\//}"
  for input in "$@"; do
    case $input in
      *.spef) echo "$(grep -v '^\*DATE' "$input" | sha256sum | cut -d' ' -f1)  $input" ;;
      *) sha256sum "$input" ;;
    esac
  done
} | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamps/$name.sha256" ] && [ "$(cat "$stamps/$name.sha256")" = "$digest" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

# STAMP_LIST=1 lists what would run, and runs nothing
if [ -n "${STAMP_LIST:-}" ]; then
  echo "$name: would run"
  exit 0
fi

rm -f "$stamps/$name.sha256"
start=$(date +%s)
bash -c "$command"
end=$(date +%s)
if [ ! -f "$output" ]; then
  echo "$name: the command did not write $output" >&2
  exit 1
fi
echo "$digest" >"$stamps/$name.sha256"
echo "$name $((end - start))" >>"$stamps/runtimes.txt"
echo "$name: done in $((end - start)) s"
