"""Compares the worst slack through the partition pins in the top's sign-off timing with the flat
check's, by mode, corner, direction and side, and lists every difference over the tolerance."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"boundary mode=(\S+) corner=(\S+) direction=(\S+) side=(\S+) slack=(\S+)")


def read(paths):
    found = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = LINE.fullmatch(line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read '{line}'")
            found[match.groups()[:4]] = match.group(5)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", nargs="+", required=True, help="boundary files of the sign-off runs")
    parser.add_argument("--flat", nargs="+", required=True, help="boundary.txt files of the flat check")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns")
    args = parser.parse_args()
    try:
        signoff, flat = read(args.signoff), read(args.flat)
    except (OSError, ValueError) as error:
        print(f"boundary_compare: FAIL {error}")
        return 1
    missing = sorted(set(signoff) ^ set(flat))
    if missing:
        print(f"boundary_compare: FAIL only one side has {missing[0]}")
        return 1
    print(f"{'mode':6} {'corner':16} {'direction':9} {'side':5} {'sign-off':>9} {'flat':>9} {'difference':>10}")
    over = 0
    for key in sorted(signoff):
        ours, theirs = signoff[key], flat[key]
        if "none" in (ours, theirs):
            difference = "n/a" if ours == theirs else "one side"
            over += ours != theirs
        else:
            value = float(theirs) - float(ours)
            difference = f"{value:+.3f}"
            over += abs(value) > args.tolerance
        print(f"{key[0]:6} {key[1]:16} {key[2]:9} {key[3]:5} {ours:>9} {theirs:>9} {difference:>10}")
    print(f"boundary_compare: {over} differences over {args.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
