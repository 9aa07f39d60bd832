"""Bad input for scripts/liberty_compare.py: a copy of a cell Liberty without the Q_N output
of sg13g2_dfrbp_1."""
import re
import sys

CELL, PIN = "sg13g2_dfrbp_1", "Q_N"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

cell = re.search(r"\n\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % CELL, text)
if not cell:
    sys.exit(f"remove_pin: no cell {CELL} in {source}")
end_of_cell = re.compile(r"\n\s*cell\s*\(").search(text, cell.end())
end_of_cell = end_of_cell.start() if end_of_cell else len(text)
pin = re.compile(r"\n\s*pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % PIN).search(text, cell.end(), end_of_cell)
if not pin:
    sys.exit(f"remove_pin: no pin {PIN} in {CELL} of {source}")

# the pin group ends at its matching brace
braces = re.compile(r"[{}]")
depth, position = 1, pin.end()
while depth:
    brace = braces.search(text, position)
    if not brace:
        sys.exit(f"remove_pin: pin {PIN} of {CELL} has no closing brace")
    depth += 1 if brace.group() == "{" else -1
    position = brace.end()
open(target, "w").write(text[:pin.start()] + text[position:])
