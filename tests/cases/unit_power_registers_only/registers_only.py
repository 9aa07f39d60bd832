"""Bad input for scripts/unit_power.tcl: a copy of a power breakdown report in which one unit's
total is its registers column alone."""
import re
import sys

source, target, unit = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")

start = next((index for index, line in enumerate(lines) if line.startswith(".. list-table:: Power by unit")), None)
if start is None:
    sys.exit(f"registers_only: no unit table in {source}")
row = next((index for index in range(start, len(lines)) if lines[index] == f"   * - {unit}"), None)
if row is None:
    sys.exit(f"registers_only: no row {unit} in the unit table of {source}")

# the row's fields follow it up to the next row; the first is registers, the last the total
fields = []
for index in range(row + 1, len(lines)):
    if not re.match(r"^     - ", lines[index]):
        break
    fields.append(index)
if len(fields) < 2:
    sys.exit(f"registers_only: row {unit} of {source} has no total")
lines[fields[-1]] = lines[fields[0]]
open(target, "w").write("\n".join(lines))
