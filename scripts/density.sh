#!/usr/bin/env bash
# usage: scripts/density.sh GDS TOPCELL OUT
# Runs the kit's density deck on one GDS and judges its markers by rule
# (scripts/density_report.py). The block draws no fill, so the minimum-density rules are
# left to the chip's fill and listed; every other rule of the deck (maximum densities, LBE,
# slit density of slitted metal plates) must have no marker.
set -uo pipefail

gds=$1
topcell=$2
out=$3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
threads=${DENSITY_THREADS:-4}

if [ ! -f "$gds" ] || [ ! -f "$deck" ]; then
  echo "density $topcell: missing $gds or $deck"
  echo "DENSITY FAIL $topcell missing input"
  exit 1
fi
mkdir -p "$out"
# The deck opens a relative report path from the GDS's folder: pass absolute paths.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/$topcell.lyrdb" "$out/$topcell.log" "$out/$topcell.deck.log"

if ! timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd threads="$threads" \
    -rd report="$out/$topcell.lyrdb" -rd log="$out/$topcell.deck.log" >"$out/$topcell.log" 2>&1; then
  tail -5 "$out/$topcell.log"
  echo "DENSITY FAIL $topcell klayout"
  exit 1
fi
python3 "$(dirname "$0")/density_report.py" "$topcell" "$out/$topcell.lyrdb" "$out/$topcell.log"
