#!/usr/bin/env bash
# usage: scripts/hold_cells_by_class.sh [database]
# Classes the partition's hold cells by the endpoints they serve. The database defaults to the
# 6_final.odb of the partition's last ECO round, as in scripts/hold_buffers.sh.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=$root/build/rast_channel/results/ihp-sg13g2/rast_channel
export HOLD_CLASS_DB=${1:-${HOLD_CLASS_DB:-$results/eco2/6_final.odb}}
export HOLD_CLASS_OUT=${HOLD_CLASS_OUT:-$root/build/hold_cells_by_class}
libraries=$PDK_ROOT/ihp-sg13g2/libs.ref
export HOLD_CLASS_LIBS=${HOLD_CLASS_LIBS:-$libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
$libraries/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib}
mkdir -p "$HOLD_CLASS_OUT"
rm -f "$HOLD_CLASS_OUT"/*.rpt "$HOLD_CLASS_OUT"/*.cells

openroad -no_init -no_splash -threads 1 -exit scripts/hold_cells_by_class.tcl >"$HOLD_CLASS_OUT/rast_channel.log" 2>&1
status=$?
grep -E '^(hold_cells_by_class|unclassed)' "$HOLD_CLASS_OUT/rast_channel.log" | head -40
if [ $status -eq 0 ] && ! grep -q '^hold_cells_by_class: PASS' "$HOLD_CLASS_OUT/rast_channel.log"; then
  status=1
fi
exit $status
