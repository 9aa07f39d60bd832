#!/usr/bin/env bash
# usage: scripts/netlist_bench.sh [TEST...]
# The chip testbench on the routed netlists of both levels. NETLIST_BENCH_TOP,
# NETLIST_BENCH_CHANNEL and NETLIST_BENCH_BUILD override the netlists (each level's 6_final.v
# of its last ECO round) and the build folder, and NETLIST_BENCH_SOURCES the folder that holds
# the bench's tb/ and model/.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

results() { echo "build/$1/results/ihp-sg13g2/$1/eco2/6_final.v"; }
top=${NETLIST_BENCH_TOP:-$(results aflao_rast)}
channel=${NETLIST_BENCH_CHANNEL:-$(results rast_channel)}
build=${NETLIST_BENCH_BUILD:-build/netlist_bench/routed}
sources=${NETLIST_BENCH_SOURCES:-.}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(bist workload)
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$top" "$channel"; do
  if [ ! -f "$file" ]; then
    echo "netlist_bench: missing $file"
    echo "NETLIST BENCH FAIL missing input"
    exit 1
  fi
done
rm -rf "$build"
mkdir -p "$build"

# cell models from the kit's liberty
yosys -q -l "$build/yosys.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $build/cells.v"

# The liberty gives no function for the clock gate, so read_liberty leaves the cell out.
cat >"$build/clock_gate.v" <<'END'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

# The SRAM is the testbench's own model, which places each macro by its instance path and
# checks the port rules. No RTL file is read, so a module missing from the netlists stops the build.
verilator --binary --timing -j 4 --top-module aflao_rast_tb -Mdir "$build/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$build/cells.v" "$build/clock_gate.v" \
  "$sources/tb/sram_fault_pkg.sv" "$sources/model/rast_model_pkg.sv" "$sources/tb/rast_tb_pkg.sv" \
  "$sources/tb/rm_ihpsg13_2p_1024x32_model.sv" "$top" "$channel" "$sources/tb/aflao_rast_tb.sv" >"$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  echo "NETLIST BENCH FAIL build"
  exit 1
}

# tests, each with the figures it must print
status=0
for test in "${tests[@]}"; do
  case $test in
    bist) figures=(mbist_cycles) ;;
    workload) figures=(plane_columns_per_cycle dropped_samples) ;;
    *) figures=() ;;
  esac
  log=$build/$test.log
  "$build/obj/Vaflao_rast_tb" +test="$test" +verilator+rand+reset+2 +verilator+seed+1 >"$log" 2>&1 || true
  grep -E "^(FIGURE |run |BENCH )" "$log" | sed "s/^/$test: /" || true
  if ! grep -q "^BENCH PASS" "$log"; then
    grep -E "^ERROR" "$log" | head -5 | sed "s/^/$test: /" || true
    echo "$test: no BENCH PASS"
    status=1
  fi
  for name in "${figures[@]}"; do
    if ! grep -q "^FIGURE $name " "$log"; then
      echo "$test: FIGURE $name missing"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "NETLIST BENCH PASS ${tests[*]}"
else
  echo "NETLIST BENCH FAIL"
fi
exit $status
