#!/usr/bin/env bash
# usage: scripts/register_activity.sh
# Runs the workload on the RTL and writes, per register group, the share of cycles in which
# the group changes value. REGISTER_ACTIVITY_BUILD sets the output folder and
# REGISTER_ACTIVITY_SOURCE a tree with rtl/, tb/, model/ and designs/ to build instead of this one.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${REGISTER_ACTIVITY_SOURCE:-$root}" && pwd)
build=${REGISTER_ACTIVITY_BUILD:-$root/build/register_activity}
design=$sources/designs/aflao_rast.json

fail() {
  echo "register_activity: FAIL $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
verilator --version | grep -q '^Verilator 5\.' || fail "$(verilator --version) is not Verilator 5"
[ -f "$design" ] || fail "missing $design"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# sources from the design file
mapfile -t bench_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for name in bench["files"][:-1] + design["files"] + bench["files"][-1:]:
    print(name)
print(bench["top"])
' "$design")
bench_top=${bench_files[-1]}
unset 'bench_files[-1]'
for file in "${bench_files[@]}"; do
  [ -f "$sources/$file" ] || fail "missing $sources/$file"
done
sram_model=$sources/tb/rm_ihpsg13_2p_1024x32_model.sv
[ -f "$sram_model" ] || fail "missing $sram_model"

# The liberty gives no function for the clock gate, so the kit cell gets a latch model.
cat >"$build/clock_gate_cell.sv" <<'END'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
END

cat >"$build/register_dump.sv" <<'END'
module register_dump;
  string path = "registers.vcd";

  initial begin
    void'($value$plusargs("register_dump=%s", path));
    $dumpfile(path);
    $dumpvars;
  end
endmodule

bind aflao_rast_tb register_dump u_register_dump ();
END

# Verilator traces every scope whatever $dumpvars names, so the scopes are chosen here:
# one partition copy, the top's own units and the top level itself, without the SRAM models.
cat >"$build/trace.vlt" <<END
\`verilator_config
tracing_off -scope "$bench_top.*"
tracing_on -scope "$bench_top.dut" -levels 1
tracing_on -scope "$bench_top.dut.u_channel0.*"
tracing_on -scope "$bench_top.dut.u_acq_input.*"
tracing_on -scope "$bench_top.dut.u_command_decoder.*"
tracing_on -scope "$bench_top.dut.u_readout_engine.*"
tracing_on -scope "$bench_top.dut.u_mbist_controller.*"
tracing_on -scope "$bench_top.dut.u_test_control.*"
tracing_off -scope "$bench_top.dut.u_channel0.*.u_macro.*"
END

# build
start=$SECONDS
cd "$sources"
verilator --binary --timing --trace -j 8 --top-module "$bench_top" -Mdir "$build/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$build/trace.vlt" "$build/clock_gate_cell.sv" "$sram_model" \
  "${bench_files[@]}" "$build/register_dump.sv" >"$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  fail "build, see $build/verilator.log"
}
echo "register_activity: build $((SECONDS - start)) s"

# workload run
start=$SECONDS
# the workload runs at the speed grade's functional period (constraints/grade.sdc)
period_ns=$(sed -nE 's/^set grade_func_period_ns ([0-9.]+)$/\1/p' "$root/constraints/grade.sdc")
[ -n "$period_ns" ] || fail "no functional period in $root/constraints/grade.sdc"
timeout 600 "$build/obj/V$bench_top" +test=workload +period_ns=$period_ns +verilator+seed+1 \
  +register_dump="$build/registers.vcd" >"$build/workload.log" 2>&1 || fail "workload run, see $build/workload.log"
grep -q '^BENCH PASS' "$build/workload.log" || fail "workload run without BENCH PASS, see $build/workload.log"
[ -s "$build/registers.vcd" ] || fail "no dump written"
echo "register_activity: run $((SECONDS - start)) s, dump $(du -h "$build/registers.vcd" | cut -f1)"

# change count per signal group
# A group is a signal path without its array and generate indices, in one partition copy
# (channel) or in the top's own logic (top). Cycles count from the top's rst_n release.
start=$SECONDS
python3 - "$build/registers.vcd" "$build/register_activity.tsv" <<'END'
import re
import sys
from collections import defaultdict

dump_path, table_path = sys.argv[1:]
partition = "aflao_rast_tb.dut.u_channel0."
top = "aflao_rast_tb.dut."


def fail(message):
    sys.exit(f"register_activity: FAIL {message}")


def group_of(path):
    if path.startswith(partition):
        return "channel", path[len(partition):]
    if path.startswith(top) and not re.match(r"u_channel\d+\.", path[len(top):]):
        return "top", path[len(top):]
    return None


# header
groups = defaultdict(lambda: {"signals": [], "bits": 0, "changed": 0, "last": -1})
members = defaultdict(list)
clock = reset = None
scope = []
with open(dump_path) as dump:
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scope + [name])
            if path == top + "clk":
                clock = code
            elif path == top + "rst_n":
                reset = code
            found = group_of(path)
            if found:
                key = (found[0], re.sub(r"\[\d+\]", "", found[1]))
                groups[key]["signals"].append(code)
                groups[key]["bits"] += width
                members[code].append(key)
        elif words[0] == "$enddefinitions":
            break
    if clock is None or reset is None:
        fail(f"{top}clk or {top}rst_n not in the dump")

    # value changes, one time step at a time
    # A step with a rising clock while rst_n is high opens a cycle, and the changes of that
    # step belong to it.
    values = {}
    signal_changed = defaultdict(int)
    signal_last = {}
    cycle = 0
    clock_value = reset_value = "0"
    rose = False
    changed = set()

    def close_step():
        global cycle
        if rose and reset_value == "1":
            cycle += 1
        if cycle == 0:
            return
        for code in changed:
            if signal_last.get(code) != cycle:
                signal_last[code] = cycle
                signal_changed[code] += 1
            for key in members[code]:
                group = groups[key]
                if group["last"] != cycle:
                    group["last"] = cycle
                    group["changed"] += 1

    for line in dump:
        head = line[0]
        if head == "#":
            close_step()
            changed = set()
            rose = False
            continue
        if head in "bBrR":
            value, code = line[1:].split()
        elif head in "01xXzZ":
            value, code = head, line[1:].strip()
        elif head in "$\n":
            continue
        else:
            fail(f"cannot read dump line {line.strip()!r}")
        if code == clock:
            rose = clock_value != "1" and value == "1"
            clock_value = value
        elif code == reset:
            reset_value = value
        if code in members and values.get(code) != value:
            values[code] = value
            changed.add(code)
    close_step()

if cycle == 0:
    fail("no clock cycle after reset release in the dump")
with open(table_path, "w") as table:
    table.write("level\tgroup\tsignals\tbits\tcycles_changed\tsignal_cycles_changed\tcycles\n")
    for (level, name), group in sorted(groups.items()):
        signal_cycles = sum(signal_changed[code] for code in group["signals"])
        table.write(f"{level}\t{name}\t{len(group['signals'])}\t{group['bits']}\t{group['changed']}\t"
                    f"{signal_cycles}\t{cycle}\n")
print(f"register_activity: {len(groups)} groups over {cycle} cycles after reset")
END
echo "register_activity: count $((SECONDS - start)) s"
echo "register_activity: PASS $build/register_activity.tsv"
