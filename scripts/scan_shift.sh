#!/usr/bin/env bash
# usage: scripts/scan_shift.sh LEVEL [NETLIST...]
# LEVEL is rast_channel or aflao_rast. The chain lengths come from scan_report's
# table (SCAN_SHIFT_CHAINS, default build/scan_report/LEVEL.chains). The netlists
# default to each level's 6_final.v of its last ECO round, and the top's run reads
# both levels.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST...]}
shift
results() { echo "build/$1/results/ihp-sg13g2/$1/eco2/6_final.v"; }
if [ $# -gt 0 ]; then
  netlists=("$@")
elif [ "$level" = aflao_rast ]; then
  netlists=("$(results aflao_rast)" "$(results rast_channel)")
else
  netlists=("$(results "$level")")
fi
chains=${SCAN_SHIFT_CHAINS:-build/scan_report/$level.chains}
build=${SCAN_SHIFT_BUILD:-build/scan_shift}/$level
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_1024x32_c2_bm_bist

for file in "${netlists[@]}" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file"
    echo "SHIFT RESULT FAIL missing input"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# scan port width of the level's own module
width=$(awk -v level="$level" '
  $1 == "module" && $2 ~ "^" level "[ (]*$" { inside = 1 }
  inside && /^ *input *\[[0-9]+:0\] *scan_in *;/ { sub(/.*\[/, ""); sub(/:.*/, ""); print $0 + 1; exit }
  inside && /^endmodule/ { inside = 0 }' "${netlists[@]}")
if [ -z "$width" ]; then
  echo "scan_shift: no scan_in bus in module $level"
  echo "SHIFT RESULT FAIL no scan ports"
  exit 1
fi

# chain file for the testbench: bit 31 the inversion, bits 30:0 the length
longest=0
: >"$build/chains.hex"
for ((index = 0; index < width; index++)); do
  line=$(grep -E "^chain $index " "$chains" || true)
  length=$(echo "$line" | awk '{ print $6 + 0 }')
  parity=$(echo "$line" | awk '{ print $8 + 0 }')
  printf '%08x\n' $(((parity << 31) | length)) >>"$build/chains.hex"
  if [ "$length" -gt "$longest" ]; then
    longest=$length
  fi
done

# The SRAM is a black box whose outputs stay low. Shift mode never reads it.
awk -v name="$sram" '
  $1 == "module" && $2 == name { inside = 1 }
  inside { print }
  inside && /^ *(input|output)/ { last = NR }
  inside && NF == 0 && last { print "endmodule"; exit }' \
  "$kit/sg13g2_sram/verilog/$sram.v" >"$build/sram_stub.v"

# Verilator drives the delayed nets of $setuphold but not those of $recrem, which
# would hold every flop's delayed_RESET_B low. The models are copied with each
# $recrem turned into a $setuphold, which gives the same delayed nets.
sed 's/\$recrem\b/$setuphold/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$build/sg13g2_stdcell.v"

# Verilator, with the kit's cell models
verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$build/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  +define+DUT="$level" +define+CHAINS="$width" +define+MAX_LENGTH="$longest" \
  +define+CHAIN_FILE=\""$build/chains.hex"\" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$build/sg13g2_stdcell.v" \
  "$build/sram_stub.v" "${netlists[@]}" tests/scan/scan_shift_tb.sv >"$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "SHIFT RESULT FAIL build"
  exit 1
}

"$build/obj/Vscan_shift_tb" | tee "$build/sim.log"
grep -q "^SHIFT RESULT PASS" "$build/sim.log"
