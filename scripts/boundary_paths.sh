#!/usr/bin/env bash
# usage: [BOUNDARY_PATHS_BUILD=DIR] [BOUNDARY_PATHS_MODE=shift] [BOUNDARY_PATHS_CHECK=hold|setup]
#   [BOUNDARY_PATHS_DIRECTION=into|out_of] [BOUNDARY_PATHS_MARGIN=NS] scripts/boundary_paths.sh [CORNER...]
# Each corner's largest difference, flat minus sign-off, is judged against the margin on
# partition arcs that the integration notes give (Margin on partition arcs): sign-off of the top
# may be that much more optimistic than the flat check. BOUNDARY_PATHS_MARGIN sets one margin for
# every corner in its place.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

export BOUNDARY_PATHS_BUILD=${BOUNDARY_PATHS_BUILD:-$root/build}
export BOUNDARY_PATHS_MODE=${BOUNDARY_PATHS_MODE:-shift}
export BOUNDARY_PATHS_CHECK=${BOUNDARY_PATHS_CHECK:-hold}
folder=boundary_paths
if [ "$BOUNDARY_PATHS_CHECK" = setup ]; then
  folder=boundary_paths_setup
fi
export BOUNDARY_PATHS_OUT=${BOUNDARY_PATHS_OUT:-$BOUNDARY_PATHS_BUILD/$folder}
corners=${*:-slow fast}
mode=$BOUNDARY_PATHS_MODE
check=$BOUNDARY_PATHS_CHECK
export BOUNDARY_PATHS_DIRECTION=${BOUNDARY_PATHS_DIRECTION:-into}
suffix=
if [ "$BOUNDARY_PATHS_DIRECTION" = out_of ]; then
  suffix=.out_of
fi

declare -A extraction=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
# margins on partition arcs in ns, integration notes (Margin on partition arcs)
declare -A hold_margin=([slow]=0.35 [typ]=0.20 [fast]=0.15)
declare -A setup_margin=([slow]=0.40 [typ]=0.25 [fast]=0.20)

status=0
for corner in $corners; do
  out=$BOUNDARY_PATHS_OUT/$mode.$corner$suffix
  mkdir -p "$out"

  # sign-off first, since the flat session reads sign-off's pins
  for side in signoff flat split; do
    BOUNDARY_PATHS_CORNER=$corner BOUNDARY_PATHS_SIDE=$side \
      sta -no_init -no_splash -threads "${BOUNDARY_PATHS_THREADS:-4}" -exit scripts/boundary_paths.tcl \
      >"$out/$side.log" 2>&1
    line=$(grep '^boundary_paths ' "$out/$side.log" | tail -1)
    echo "${line:-boundary_paths side=$side mode=$mode corner=$corner check=$check direction=$BOUNDARY_PATHS_DIRECTION result=FAIL reason=no_summary}"
    if [[ $line != *result=PASS* ]]; then
      status=1
      continue 2
    fi
  done

  # known slacks
  for known in signoff:$BOUNDARY_PATHS_BUILD/boundary/$mode.${extraction[$corner]}.txt \
               flat:$BOUNDARY_PATHS_BUILD/checks/flat_timing/$mode.$corner/boundary.txt; do
    side=${known%%:*}
    file=${known#*:}
    if [ ! -f "$file" ]; then
      echo "known slacks side=$side corner=$corner: no $file"
    elif cmp -s "$out/$side.boundary.txt" "$file"; then
      echo "known slacks side=$side corner=$corner: same as $file"
    else
      echo "known slacks side=$side corner=$corner: differ from $file"
      status=1
    fi
  done

  cat "$out/split.txt"

  # the largest difference against the margin; a row without a number fails the reading
  if [ "$check" = hold ]; then
    margin=${BOUNDARY_PATHS_MARGIN:-${hold_margin[$corner]}}
  else
    margin=${BOUNDARY_PATHS_MARGIN:-${setup_margin[$corner]}}
  fi
  judged=$(awk -v margin="$margin" '
    NR == 1 { if ($1 != "group" || $0 !~ / difference /) { bad = "header"; exit } next }
    NF < 6 || $6 !~ /^[-+]?[0-9]+\.[0-9]+$/ { bad = "row_" NR; exit }
    { rows++; if (worst == "" || $6 + 0 < worst + 0) { worst = $6; group = $1 } }
    END {
      if (bad != "") { printf "result=FAIL reason=unparsed_%s\n", bad; exit }
      if (rows == 0) { print "result=FAIL reason=no_rows"; exit }
      printf "largest=%s group=%s margin=%s result=%s%s\n", worst, group, margin,
        (worst + margin < 0) ? "FAIL" : "PASS", (worst + margin < 0) ? " reason=over_margin" : ""
    }' "$out/split.txt")
  echo "boundary_paths margin mode=$mode corner=$corner check=$check direction=$BOUNDARY_PATHS_DIRECTION ${judged:-result=FAIL reason=no_split}"
  if [[ $judged != *result=PASS* ]]; then
    status=1
  fi
done

exit $status
