"""Judge the kit's density deck on one level: python3 scripts/density_report.py TOPCELL REPORT LOG.

The block draws no fill. The deck's minimum-density rules are met by the chip's fill, so their markers are
listed and not judged; every other rule of the deck (maximum global and window densities, the LBE limit and
the slit density of slitted metal plates) must have no marker. The per-layer density table of the deck's log is
printed. A rule that the lists below do not name, a missing report or log, or a log without the deck's end
fails the judgement.
"""
import re
import sys
import xml.etree.ElementTree as ET

# minimum densities: global (.g, .j, .c) and in any 800 um window (AFil.g2, MnFil.h)
LEFT_TO_FILL = {'AFil.g', 'AFil.g2', 'GFil.g', 'TM1.c', 'TM2.c'} | {f'M{n}.j' for n in range(1, 6)} \
    | {f'M{n}Fil.h' for n in range(1, 6)}
# every other rule of the deck: maximum densities, LBE, slit density of slitted plates over 35 um
MUST_BE_CLEAN = {'AFil.g1', 'AFil.g3', 'TM1.d', 'TM2.d', 'LBE.i'} | {f'M{n}.k' for n in range(1, 6)} \
    | {f'M{n}Fil.k' for n in range(1, 6)} | {f'Slt.i_{m}' for m in ('M1', 'M2', 'M3', 'M4', 'M5', 'TM1', 'TM2')}


def fail(topcell, reason):
    print(f'DENSITY FAIL {topcell} {reason}')
    sys.exit(1)


def main():
    topcell, report, log = sys.argv[1:4]
    try:
        text = open(log, encoding='utf-8', errors='replace').read()
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(topcell, f'unreadable input ({error})')
    if 'KLayout DRC run for density table completed' not in text:
        fail(topcell, 'the deck did not end')

    executed = set(re.findall(r'Executing rule (\S+)', text))
    unknown = executed - LEFT_TO_FILL - MUST_BE_CLEAN
    if unknown:
        fail(topcell, f'rules that the judgement does not name: {" ".join(sorted(unknown))}')

    items = root.find('items')
    markers = {}
    for item in (items if items is not None else []):
        category = item.findtext('category', '').strip("'")
        markers[category] = markers.get(category, 0) + 1
    unknown = set(markers) - LEFT_TO_FILL - MUST_BE_CLEAN
    if unknown:
        fail(topcell, f'markers of rules that the judgement does not name: {" ".join(sorted(unknown))}')

    for layer, value, limits in re.findall(r': (\w+)\s+Density % =\s*([\d.]+)%\s+\[([^\]]*)\]', text):
        print(f'density {topcell} layer={layer} density={value}% limits="{limits}"')
    for rule in sorted(markers):
        kind = 'left to the chip fill' if rule in LEFT_TO_FILL else 'must be clean'
        print(f'density {topcell} rule={rule} markers={markers[rule]} ({kind})')
    bad = {rule: count for rule, count in markers.items() if rule in MUST_BE_CLEAN}
    filled = sum(count for rule, count in markers.items() if rule in LEFT_TO_FILL)
    print(f'density {topcell} rules_run={len(executed)} fill_markers={filled} other_markers={sum(bad.values())}')
    if bad:
        fail(topcell, 'markers on ' + ' '.join(f'{rule}={count}' for rule, count in sorted(bad.items())))
    print(f'DENSITY PASS {topcell}')


if __name__ == '__main__':
    main()
