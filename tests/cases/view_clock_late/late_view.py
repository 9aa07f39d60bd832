"""Bad input for scripts/view_clock.tcl: a copy of a partition view whose clock tree paths
carry 0.27 ns more, as the views did with the flow constraints' driving cell on clk."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def later(match):
    return match.group(1) + "%.4f" % (float(match.group(2)) + 0.27) + match.group(3)


pattern = re.compile(r'(_clock_tree_path;\s*cell_(?:rise|fall)\(scalar\)\s*\{\s*values\(")([-0-9.]+)(")')
text, count = pattern.subn(later, text)
if count == 0:
    sys.exit("late_view: no clock tree path in " + source)
open(target, "w").write(text)
