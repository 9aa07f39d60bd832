#!/usr/bin/env bash
# usage: scripts/mutant_proofs.sh [PROOF...]
# The formal proofs of the mutant survivors of both levels, from tests/cases/mutant_proofs. A proof must
# end in PASS and its bad-input variant (name ending in _bad) in FAIL. MUTANT_PROOFS_BUILD and
# MUTANT_PROOFS_TIMEOUT (seconds per proof) override the build folder and the time limit;
# MUTANT_PROOFS_CASES and MUTANT_PROOFS_LABEL run another folder of proofs under its own name.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=${MUTANT_PROOFS_CASES:-tests/cases/mutant_proofs}
build=${MUTANT_PROOFS_BUILD:-build/mutant_proofs}
label=${MUTANT_PROOFS_LABEL:-MUTANT PROOFS}

# p105 has taken from 10 to 28 minutes on one and the same AIG, because pdr shares its time
# between the two properties by time limits and so depends on the load of the machine
limit=${MUTANT_PROOFS_TIMEOUT:-3600}

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  for file in "$cases"/*.sby; do
    proofs+=("$(basename "$file" .sby)")
  done
fi
for name in "${proofs[@]}"; do
  if [ ! -f "$cases/$name.sby" ]; then
    echo "mutant_proofs: no proof $name in $cases"
    echo "$label FAIL"
    exit 1
  fi
done
if ! command -v sby >/dev/null; then
  echo "mutant_proofs: sby not found"
  echo "$label FAIL"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
cp "$cases"/*.sv "$cases"/*.sby "$build/"

# mutant copies, each patched from its own copy of the RTL file
for diff in "$cases"/*.patch; do
  [ -e "$diff" ] || continue
  name=$(basename "$diff" .patch)
  source=$(sed -n 's|^--- a/||p' "$diff" | head -n 1)
  cp "$source" "$build/$name.sv"
  if ! patch -s --fuzz=0 --no-backup-if-mismatch "$build/$name.sv" <"$diff" >"$build/$name.patch.log" 2>&1; then
    cat "$build/$name.patch.log"
    echo "mutant_proofs: $diff does not apply to $source"
    echo "$label FAIL"
    exit 1
  fi
done

# unchanged RTL files that the proofs read
for name in "${proofs[@]}"; do
  for file in $(sed -n '/^\[files\]/,/^\[/{/^\[/d;p}' "$cases/$name.sby"); do
    if [ ! -f "$build/$file" ]; then
      cp "rtl/$file" "$build/"
    fi
  done
done

# Every input of every instance below the harness must be connected and driven, or sby is not run.
# read_slang turns a missing or undriven input into x and the proof goes on with that input free, so it
# can pass on a port that the harness meant to drive. The port list comes from the slang syntax tree,
# since read_slang flattens the design: --keep-hierarchy refuses the harnesses that reach into their
# instances.
check_ports() {
  local name=$1 top
  top=$(sed -n 's/^prep .*-top \([^ ]*\).*/\1/p' "$cases/$name.sby" | head -n 1)
  sed -n '/^\[script\]/,/^prep /{/^\[/d;/^prep /d;p}' "$cases/$name.sby" \
    | sed 's/^read_slang /read_slang --dump-ast /' >"$build/ports/$name.ys"
  printf 'hierarchy -top %s\nwrite_json ports/%s.json\n' "$top" "$name" >>"$build/ports/$name.ys"
  if ! (cd "$build" && yosys -q -l "ports/$name.log" -s "ports/$name.ys" >"ports/$name.ast" 2>/dev/null); then
    echo "mutant_proofs: $name does not elaborate, see $build/ports/$name.log"
    return 1
  fi
  python3 - "$name" "$build/ports/$name.ast" "$build/ports/$name.json" <<'EOF'
import json
import sys

proof, tree_file, netlist_file = sys.argv[1:]
text = open(tree_file).read()
tree, _ = json.JSONDecoder().raw_decode(text, text.index("{\n"))
netlist = json.load(open(netlist_file))["modules"]
top = next(module for module in netlist.values() if module["attributes"].get("top"))

# input ports of every instance, by hierarchical name
inputs = []


def walk(members, path):
    for member in members:
        kind = member.get("kind")
        if kind == "Instance":
            child = path + (member["name"],)
            for connection in member.get("connections", []):
                if connection["port"].get("direction") in ("In", "InOut"):
                    inputs.append((child, member["body"]["name"], connection))
            walk(member["body"].get("members", []), child)
        elif kind == "GenerateBlock" and not member.get("isUninstantiated"):
            walk(member.get("members", []), path + (member["name"],) if member["name"] else path)
        elif kind == "GenerateBlockArray":
            variable = member.get("loopVariable", " ").split(" ", 1)[1]
            for block in member.get("members", []):
                if block.get("kind") != "GenerateBlock" or block.get("isUninstantiated"):
                    continue
                index = next(item["value"] for item in block["members"]
                             if item.get("kind") == "Parameter" and item["name"] == variable)
                walk(block["members"], path + (f"{member['name']}[{index}]",))


harness = next(member for member in tree["members"] if member.get("kind") == "Instance")
walk(harness["body"].get("members", []), ())

# Drivers are taken from the flat netlist before any optimization, since opt drops the drivers of
# bits that nothing reads and leaves their wires looking undriven.
wires = {}
for wire in top["netnames"].values():
    if "hdlname" in wire["attributes"]:
        wires[tuple(wire["attributes"]["hdlname"].split(" "))] = wire["bits"]
free = set()
for port in top["ports"].values():
    if port["direction"] != "output":
        free.update(port["bits"])
through = {}
driven = set()
for cell in top["cells"].values():
    directions = cell.get("port_directions", {})
    if cell["type"] == "$buf":
        through.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))
        continue
    for port, bits in cell["connections"].items():
        if directions.get(port, "output") != "input":
            driven.update(bits)

# An x behind an input is reported once, at the outermost input it reaches.
port_bits = set()
for path, _, connection in inputs:
    port_bits.update(bit for bit in wires.get(path + (connection["port"]["name"],), []) if isinstance(bit, int))


def is_open(bit):
    seen = set()
    while True:
        if bit in ("0", "1") or bit in free or bit in driven:
            return False
        if bit in ("x", "z") or bit not in through or bit in seen:
            return True
        seen.add(bit)
        bit = through[bit]
        if bit in port_bits:
            return False


problems = []
for path, definition, connection in inputs:
    port = connection["port"]["name"]
    where = f"{'.'.join(path)} ({definition})"
    expression = connection.get("expr")
    if expression is None or expression.get("kind") == "EmptyArgument":
        problems.append(f"input {port} of {where} is unconnected")
        continue
    bits = wires.get(path + (port,))
    if bits is None:
        problems.append(f"input {port} of {where} is not in the netlist")
        continue
    open_bits = [bit for bit in bits if is_open(bit)]
    if open_bits:
        problems.append(f"input {port} of {where} has {len(open_bits)} of {len(bits)} bits undriven")

for problem in problems:
    print(f"mutant_proofs: {proof} {problem}")
sys.exit(1 if problems else 0)
EOF
}

mkdir -p "$build/ports"
open_proofs=()
for name in "${proofs[@]}"; do
  check_ports "$name" || open_proofs+=("$name")
done
if [ ${#open_proofs[@]} -ne 0 ]; then
  echo "$label FAIL ${open_proofs[*]}"
  exit 1
fi

# one proof: sby result, expected result and time in result/NAME
prove() {
  local name=$1 expect=PASS status=ERROR rc=0 step=""
  local start=$SECONDS
  case $name in *_bad) expect=FAIL ;; esac

  (cd "$build" && timeout -k 30 "$limit" sby -f "$name.sby" >"$name.log" 2>&1) || rc=$?
  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    status=TIMEOUT
  elif [ -f "$build/$name/status" ]; then
    status=$(cut -d ' ' -f 1 "$build/$name/status")
  fi
  case "$status/$rc" in PASS/0 | FAIL/2) ;; *) status="$status rc=$rc" ;; esac
  step=$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$/, step \1/p' "$build/$name.log" | head -n 1)

  local line
  line=$(printf '%-9s %-14s %5d s%s' "$name" "$status" $((SECONDS - start)) "$step")
  if [ "$status" = "$expect" ]; then
    echo "$line" | tee "$build/result/$name"
  else
    echo "$line (expected $expect)" | tee "$build/result/$name.wrong"
  fi
}

# Two proofs at a time, each a single solver process. The longest (p105) sorts first.
mkdir -p "$build/result"
running=0
for name in "${proofs[@]}"; do
  if [ $running -ge 2 ]; then
    wait -n || true
    running=$((running - 1))
  fi
  prove "$name" &
  running=$((running + 1))
done
wait

failed=()
for name in "${proofs[@]}"; do
  if [ ! -f "$build/result/$name" ]; then
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "$label PASS ${#proofs[@]} of ${#proofs[@]} in $SECONDS s"
else
  echo "$label FAIL ${failed[*]}"
  exit 1
fi
