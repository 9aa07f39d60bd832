"""Compares the cells and pins of the platform's standard-cell Liberty (0.1.3) with the PDK's
(0.1.4), which the flow now reads, and both with the platform's cell LEF, which it still reads."""
import argparse
import os
import re
import sys
import time
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FUNCTIONS = ["function", "three_state", "state_function", "x_function", "internal_node"]
CAPACITANCES = ["capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                "fall_capacitance_range", "min_capacitance", "max_capacitance"]
SEQUENTIAL = ["ff", "latch", "ff_bank", "latch_bank", "statetable"]
SUPPLY_USES = {"POWER", "GROUND"}

TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\[ \t]*\r?\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)|(.)', re.S)


class ParseError(ValueError):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = []
        self.children = []

    def get(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def groups(self, *kinds):
        return [child for child in self.children if child.kind in kinds]

    def text(self):
        inner = "".join(f"{key}:{value};" for key, value in self.attributes)
        inner += "".join(child.text() for child in self.children)
        return f"{self.kind}({','.join(self.args)}){{{inner}}}"


def bare(value):
    return value[1:-1] if len(value) >= 2 and value[0] == value[-1] == '"' else value


def squeeze(value):
    return re.sub(r"\\\s*\n|\s+", "", bare(value))


def expression(value):
    text = re.sub(r"\s+", " ", bare(value).replace("\\\n", " ")).strip()
    return re.sub(r" ?([()!'*&+|^]) ?", r"\1", text)


def truth_table(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]<>.]*|[01]|[()!'*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary(values):
        token = take()
        if token == "(":
            result = either(values)
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            result = not primary(values)
        elif token in ("0", "1"):
            result = token == "1"
        elif re.fullmatch(r"[A-Za-z_]\S*", token):
            result = values[token]
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = not result
        return result

    def both(values):
        result = primary(values)
        while peek() in ("*", "&") or re.fullmatch(r"[A-Za-z_(!01]\S*", peek()):
            if peek() in ("*", "&"):
                take()
            result = primary(values) and result
        return result

    def either(values):
        result = both(values)
        while peek() in ("+", "|"):
            take()
            result = both(values) or result
        return result

    table = []
    for row in range(2 ** len(names)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(names)}
        position = 0
        table.append(either(values))
        if position != len(tokens):
            raise ValueError(text)
    return table


def change(before, after):
    if before == after:
        return "same"
    if before is None or after is None or "^" in before + after:
        return "changed"
    names = sorted(set(re.findall(r"[A-Za-z_][\w\[\]<>.]*", before + " " + after)))
    if len(names) > 16:
        return "changed"
    try:
        return "notation" if truth_table(before, names) == truth_table(after, names) else "changed"
    except (ValueError, KeyError, IndexError):
        return "changed"


def parse_liberty(path):
    text = path.read_text(errors="replace")
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(5):
            raise ParseError(f"{path} line {text.count(chr(10), 0, match.start()) + 1}: "
                             f"unexpected character {match.group(5)!r}")
        tokens.append((match.lastindex, match.group(match.lastindex), match.start()))
    tokens.append((0, "end of file", len(text)))
    position = 0

    def where(index):
        return f"{path} line {text.count(chr(10), 0, tokens[index][2]) + 1}"

    def body(group, closed):
        nonlocal position
        while True:
            kind, value, _ = tokens[position]
            if closed and value == "}" and kind == 3:
                position += 1
                return
            if kind == 0 and not closed:
                return
            if kind != 4:
                raise ParseError(f"{where(position)}: expected an attribute or group, found {value!r}")
            name, start = value, position
            position += 1
            kind, value, _ = tokens[position]
            if value == ":" and kind == 3:
                position += 1
                parts = []
                while not (tokens[position][0] == 3 and tokens[position][1] == ";"):
                    if tokens[position][0] == 0 or (tokens[position][0] == 3 and tokens[position][1] in ("{", "}")):
                        raise ParseError(f"{where(start)}: attribute {name} has no ';'")
                    parts.append(tokens[position][1])
                    position += 1
                position += 1
                group.attributes.append((name, " ".join(parts)))
            elif value == "(" and kind == 3:
                position += 1
                args, current = [], []
                while not (tokens[position][0] == 3 and tokens[position][1] == ")"):
                    kind, value, _ = tokens[position]
                    if kind == 0 or (kind == 3 and value in ("{", "}", ";", ":", "(")):
                        raise ParseError(f"{where(start)}: {name} ( has no ')'")
                    if value == "," and kind == 3:
                        args.append(" ".join(current))
                        current = []
                    else:
                        current.append(value)
                    position += 1
                if current or args:
                    args.append(" ".join(current))
                position += 1
                kind, value, _ = tokens[position]
                if value == "{" and kind == 3:
                    position += 1
                    child = Group(name, [bare(arg) for arg in args], where(start))
                    group.children.append(child)
                    body(child, True)
                elif value == ";" and kind == 3:
                    position += 1
                    group.attributes.append((name, "(" + ",".join(args) + ")"))
                else:
                    raise ParseError(f"{where(position)}: expected '{{' or ';' after {name} (...), found {value!r}")
            else:
                raise ParseError(f"{where(position)}: expected ':' or '(' after {name}, found {value!r}")

    root = Group("file", [], f"{path} line 1")
    body(root, False)
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.children) != 1 or root.attributes:
        raise ParseError(f"{path}: expected one library group and nothing else")
    return libraries[0]


def pin_record(group, kind):
    record = {
        "kind": kind,
        "direction": bare(group.get("direction", "-")).lower(),
        "functions": {key: expression(group.get(key)) for key in FUNCTIONS if group.get(key) is not None},
        "clock": bare(group.get("clock", "false")),
        "clock_gating": {key: bare(value) for key, value in group.attributes if key.startswith("clock_gate_")},
        "capacitance": {key: squeeze(value) for key, value in group.attributes if key in CAPACITANCES},
        "timing": "|".join("".join(table.text() for table in arc.children) for arc in group.groups("timing")),
        "arcs": "|".join("".join(f"{key}:{value};" for key, value in arc.attributes) for arc in group.groups("timing")),
        "power": "".join(child.text() for child in group.groups("internal_power")),
        "line": group.line,
    }
    if kind == "bus":
        record["bus_type"] = bare(group.get("bus_type", "-"))
    if kind == "bundle":
        record["members"] = [squeeze(member) for member in group.get("members", "()").strip("()").split(",")]
    return record


def storage_fields(group):
    name = f"{group.kind}({','.join(group.args)})"
    fields = {name: "group"}
    fields.update({f"{name} {key}": expression(value) for key, value in group.attributes})
    return fields


def library_model(path):
    library = parse_liberty(path)
    bus_types = {}
    for group in library.groups("type"):
        low, high = group.get("bit_from"), group.get("bit_to")
        if group.args and low is not None and high is not None:
            bus_types[group.args[0]] = (int(low), int(high))
    cells = {}
    for cell in library.groups("cell"):
        if len(cell.args) != 1 or cell.args[0] in cells:
            raise ParseError(f"{cell.line}: cell group without one name, or a second cell {cell.args}")
        pins = {}
        for group in cell.groups("pin", "bus", "bundle", "pg_pin"):
            if not group.args:
                raise ParseError(f"{group.line}: {group.kind} group without a name")
            for name in group.args:
                if name in pins:
                    raise ParseError(f"{group.line}: second pin {name}")
                pins[name] = pin_record(group, group.kind)
            for inner in group.groups("pin"):
                for name in inner.args:
                    if name in pins:
                        raise ParseError(f"{inner.line}: second pin {name}")
                    pins[name] = pin_record(inner, "pin")
                    pins[name]["member_of"] = group.args[0]
        sequential = {}
        for group in cell.groups(*SEQUENTIAL):
            sequential.update(storage_fields(group))
        test_cell = {}
        for test in cell.groups("test_cell"):
            for group in test.groups("pin"):
                for name in group.args:
                    test_cell[f"pin {name} direction"] = bare(group.get("direction", "-")).lower()
                    test_cell[f"pin {name} function"] = expression(group.get("function", "-"))
                    test_cell[f"pin {name} signal_type"] = bare(group.get("signal_type", "-"))
            for group in test.groups(*SEQUENTIAL):
                test_cell.update(storage_fields(group))
        cells[cell.args[0]] = {
            "pins": pins,
            "sequential": sequential,
            "clock_gating": bare(cell.get("clock_gating_integrated_cell", "-")),
            "sequential_kinds": [f"{group.kind}({','.join(group.args)})" for group in cell.groups(*SEQUENTIAL)],
            "test_cell": test_cell,
            "area": bare(cell.get("area", "-")),
            "footprint": bare(cell.get("cell_footprint", "-")),
            "dont_use": bare(cell.get("dont_use", "false")),
            "dont_touch": bare(cell.get("dont_touch", "false")),
            "power": "".join(child.text() for child in cell.groups("leakage_power"))
                     + str(cell.get("cell_leakage_power")),
        }
    if not cells:
        raise ParseError(f"{path}: no cell groups")
    revision = re.sub(r"^\$Revision:\s*|\s*\$$", "", bare(library.get("revision", "unknown")))
    return {"revision": revision, "cells": cells, "bus_types": bus_types}


def parse_lef(path):
    text = path.read_text(errors="replace")
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#", 1)[0]):
            tokens.append((word, number))
    tokens.append(("end of file", len(text.splitlines()) + 1))
    position = 0
    header = {"BUSBITCHARS": "[]"}
    macros = {}

    def statement():
        nonlocal position
        start, words = position, []
        while tokens[position][0] != ";":
            if tokens[position][0] == "end of file":
                raise ParseError(f"{path} line {tokens[start][1]}: statement has no ';'")
            words.append(tokens[position][0])
            position += 1
        position += 1
        return words

    def skip_to_end(*closing):
        nonlocal position
        start = position
        while True:
            word = tokens[position][0]
            if word == "end of file":
                raise ParseError(f"{path} line {tokens[start][1]}: block has no END {' '.join(closing)}")
            position += 1
            if word == "END" and (not closing or tokens[position][0] == closing[0]):
                position += len(closing)
                return

    def unexpected(context):
        word, number = tokens[position]
        raise ParseError(f"{path} line {number}: unexpected {word!r} in {context}")

    while True:
        word, number = tokens[position]
        if word == "end of file":
            break
        position += 1
        if word == "MACRO":
            name = tokens[position][0]
            position += 1
            if name in macros:
                raise ParseError(f"{path} line {number}: second MACRO {name}")
            macro = {"class": "-", "size": "-", "pins": {}, "line": number}
            macros[name] = macro
            while True:
                word = tokens[position][0]
                position += 1
                if word == "END" and tokens[position][0] == name:
                    position += 1
                    break
                if word == "PIN":
                    pin_name, pin_line = tokens[position]
                    position += 1
                    if pin_name in macro["pins"]:
                        raise ParseError(f"{path} line {pin_line}: second PIN {pin_name} in {name}")
                    pin = {"direction": "-", "use": "SIGNAL"}
                    macro["pins"][pin_name] = pin
                    while True:
                        word = tokens[position][0]
                        position += 1
                        if word == "END" and tokens[position][0] == pin_name:
                            position += 1
                            break
                        if word == "PORT":
                            skip_to_end()
                        elif word == "DIRECTION":
                            pin["direction"] = " ".join(statement())
                        elif word == "USE":
                            pin["use"] = " ".join(statement())
                        elif re.fullmatch(r"SHAPE|ANTENNA\w*|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|"
                                          r"GROUNDSENSITIVITY|PROPERTY", word):
                            statement()
                        else:
                            position -= 1
                            unexpected(f"PIN {pin_name} of {name}")
                elif word == "OBS":
                    skip_to_end()
                elif word == "CLASS":
                    macro["class"] = " ".join(statement())
                elif word == "SIZE":
                    macro["size"] = "".join(statement()).replace("BY", "x")
                elif re.fullmatch(r"ORIGIN|FOREIGN|SYMMETRY|SITE|PROPERTY|SOURCE|EEQ|LEQ|POWER|FIXEDMASK", word):
                    statement()
                else:
                    position -= 1
                    unexpected(f"MACRO {name}")
        elif word == "SITE":
            skip_to_end(tokens[position][0])
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            skip_to_end(word)
        elif word == "END" and tokens[position][0] == "LIBRARY":
            position += 1
        elif re.fullmatch(r"VERSION|BUSBITCHARS|DIVIDERCHAR|NAMESCASESENSITIVE|MANUFACTURINGGRID|"
                          r"CLEARANCEMEASURE|USEMINSPACING", word):
            header[word] = bare(" ".join(statement()))
        else:
            position -= 1
            unexpected("the library")
    if not macros:
        raise ParseError(f"{path}: no MACRO")
    return header, macros


def physical_pins(cell, bus_types, busbits):
    pins = {}
    for name, pin in cell["pins"].items():
        if pin["kind"] == "pg_pin" or pin["direction"] == "internal" or "member_of" in pin:
            continue
        if pin["kind"] == "bundle":
            for member in pin["members"]:
                pins[member] = cell["pins"].get(member, pin)["direction"]
        elif pin["kind"] == "bus":
            if pin["bus_type"] not in bus_types:
                raise ParseError(f"{pin['line']}: bus {name} has undefined bus_type {pin['bus_type']}")
            low, high = bus_types[pin["bus_type"]]
            for bit in range(min(low, high), max(low, high) + 1):
                pins[f"{name}{busbits[0]}{bit}{busbits[-1]}"] = pin["direction"]
        else:
            pins[name] = pin["direction"]
    return pins


def cell_listing(model):
    lines = [f"revision {model['revision']}"]
    for name, cell in sorted(model["cells"].items()):
        lines.append(f"cell {name} area={cell['area']} footprint={cell['footprint']} "
                     f"sequential={','.join(cell['sequential_kinds']) or '-'} "
                     f"clock_gating={cell['clock_gating']} dont_use={cell['dont_use']} dont_touch={cell['dont_touch']}")
        for pin_name, pin in sorted(cell["pins"].items()):
            extra = [f"{key}={value}" for key, value in sorted(pin["functions"].items())]
            extra += [f"{key}={value}" for key, value in sorted(pin["clock_gating"].items())]
            if pin["clock"] != "false":
                extra.append(f"clock={pin['clock']}")
            lines.append(f"  {pin['kind']} {pin_name} {pin['direction']} {' '.join(extra)}".rstrip())
        lines += [f"  {key} {value}" for key, value in cell["sequential"].items() if value != "group"]
        lines += [f"  test_cell {key} {value}" for key, value in cell["test_cell"].items() if value != "group"]
    return "\n".join(lines) + "\n"


def compare(old, new, lef, busbits, supply_pins):
    failures, info = {}, {}

    def fail(category, text):
        failures.setdefault(category, []).append(text)

    def note(category, text):
        info.setdefault(category, []).append(text)

    # equal Boolean functions in another notation, such as A' for !A, are noted only
    def fields(category, owner, before, after):
        for key in sorted(set(before) | set(after)):
            outcome = change(before.get(key), after.get(key))
            text = f"{owner} {key} {before.get(key, '-')} -> {after.get(key, '-')}"
            if outcome == "changed":
                fail(category, text)
            elif outcome == "notation":
                note(f"{category}_notation", text)

    old_cells, new_cells = old["cells"], new["cells"]
    for name in sorted(set(old_cells) - set(new_cells)):
        fail("cells", f"cell {name} only in old {old['revision']}")
    for name in sorted(set(new_cells) - set(old_cells)):
        fail("cells", f"cell {name} only in new {new['revision']}")

    # old against new
    for name in sorted(set(old_cells) & set(new_cells)):
        before, after = old_cells[name], new_cells[name]
        for pin in sorted(set(before["pins"]) - set(after["pins"])):
            fail("pins", f"{before['pins'][pin]['kind']} {name}/{pin} only in old {old['revision']}")
        for pin in sorted(set(after["pins"]) - set(before["pins"])):
            fail("pins", f"{after['pins'][pin]['kind']} {name}/{pin} only in new {new['revision']}")
        timing = arcs = power = False
        for pin in sorted(set(before["pins"]) & set(after["pins"])):
            was, now = before["pins"][pin], after["pins"][pin]
            if (was["kind"], was["direction"]) != (now["kind"], now["direction"]):
                fail("direction", f"{name}/{pin} {was['kind']} {was['direction']} -> {now['kind']} {now['direction']}")
            fields("function", f"{name}/{pin}", was["functions"], now["functions"])
            if (was["clock_gating"], was["clock"]) != (now["clock_gating"], now["clock"]):
                fail("clock_gating", f"{name}/{pin} {was['clock_gating']} clock={was['clock']} -> "
                                     f"{now['clock_gating']} clock={now['clock']}")
            if was["capacitance"] != now["capacitance"]:
                changed = [key for key in CAPACITANCES if was["capacitance"].get(key) != now["capacitance"].get(key)]
                note("capacitance_pins", f"{name}/{pin} {','.join(changed)}")
                nominal = [key for key in changed if key in ("capacitance", "rise_capacitance", "fall_capacitance")]
                ratios = []
                for key in nominal:
                    try:
                        ratios.append(float(now["capacitance"][key]) / float(was["capacitance"][key]) - 1)
                    except (KeyError, ValueError, ZeroDivisionError):
                        ratios.append(float("inf"))
                if nominal:
                    note("capacitance_values", f"{name}/{pin} {','.join(nominal)} {max(ratios, key=abs):+.1%}")
            timing |= was["timing"] != now["timing"]
            arcs |= was["arcs"] != now["arcs"]
            power |= was["power"] != now["power"]
        fields("sequential", name, before["sequential"], after["sequential"])
        if before["clock_gating"] != after["clock_gating"]:
            fail("clock_gating", f"{name} clock_gating_integrated_cell {before['clock_gating']} -> "
                                 f"{after['clock_gating']}")
        fields("test_cell", name, before["test_cell"], after["test_cell"])
        if timing:
            note("timing_cells", name)
        if arcs:
            note("arc_attribute_cells", name)
        if power or before["power"] != after["power"]:
            note("power_cells", name)
        for key in ("area", "footprint", "dont_use", "dont_touch"):
            if before[key] != after[key]:
                note(key, f"{name} {before[key]} -> {after[key]}")

    # MATCH_CELL_FOOTPRINT lets the resizer swap only cells of one footprint
    def peers(cells):
        return {name: sorted(other for other in cells if cells[other]["footprint"] == cell["footprint"])
                for name, cell in cells.items()}

    before, after = peers(old_cells), peers(new_cells)
    for name in sorted(set(before) & set(after)):
        if before[name] != after[name]:
            note("footprint_groups", f"{name} swaps with {','.join(before[name])} -> {','.join(after[name])}")

    # new against the lef
    for name in sorted(new_cells):
        if name not in lef:
            fail("lef", f"cell {name} of new {new['revision']} not in the LEF")
            continue
        macro = lef[name]
        for pin, direction in sorted(physical_pins(new_cells[name], new["bus_types"], busbits).items()):
            if pin not in macro["pins"]:
                fail("lef", f"pin {name}/{pin} of new {new['revision']} not in the LEF")
            elif macro["pins"][pin]["direction"].split()[0] != direction.upper():
                fail("lef", f"pin {name}/{pin} {direction} in new {new['revision']}, "
                            f"{macro['pins'][pin]['direction']} in the LEF")
        width, _, height = macro["size"].partition("x")
        try:
            if abs(float(width) * float(height) - float(new_cells[name]["area"])) > 1e-3:
                note("area_lef", f"{name} {new_cells[name]['area']} against LEF {macro['size']}")
        except ValueError:
            note("area_lef", f"{name} {new_cells[name]['area']} against LEF {macro['size']}")
    left_out = []
    for name, macro in sorted(lef.items()):
        signal = [pin for pin, record in macro["pins"].items() if record["use"] not in SUPPLY_USES]
        if name not in new_cells:
            if signal:
                fail("lef", f"LEF macro {name} not in new {new['revision']}")
            else:
                left_out.append(name)
            continue
        names = physical_pins(new_cells[name], new["bus_types"], busbits)
        for pin in sorted(signal):
            if pin not in names:
                fail("lef", f"LEF pin {name}/{pin} not in new {new['revision']}")
        if supply_pins:
            supplies = {pin for pin, record in new_cells[name]["pins"].items() if record["kind"] == "pg_pin"}
            for pin in sorted(set(macro["pins"]) - set(signal) - supplies):
                fail("lef", f"LEF supply pin {name}/{pin} not a pg_pin in new {new['revision']}")
    return failures, info, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", help="0.1.3 Liberty directory, default the platform's")
    parser.add_argument("--new", help="0.1.4 Liberty directory, default the PDK's")
    parser.add_argument("--lef", help="cell LEF, default the platform's")
    parser.add_argument("--out", default="build/liberty_compare")
    parser.add_argument("--corner", action="append", help="repeatable, default all three")
    args = parser.parse_args()
    started = time.monotonic()
    flow, pdk = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    defaults = {
        "old": flow and f"{flow}/platforms/ihp-sg13g2/lib",
        "new": pdk and f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
        "lef": flow and f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    }
    for key, variable in (("old", "FLOW_HOME"), ("new", "PDK_ROOT"), ("lef", "FLOW_HOME")):
        if getattr(args, key) is None:
            if defaults[key] is None:
                print(f"LIBERTY COMPARE FAIL --{key} not given and {variable} not set")
                return 1
            setattr(args, key, defaults[key])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        busbits, lef = parse_lef(Path(args.lef))
        busbits = busbits["BUSBITCHARS"]
    except (OSError, ParseError) as error:
        print(f"LIBERTY COMPARE FAIL {error}")
        return 1
    lines = []
    for name, macro in sorted(lef.items()):
        lines.append(f"macro {name} class={macro['class'].replace(' ', '_')} size={macro['size']}")
        lines += [f"  pin {pin} {record['direction']} {record['use']}" for pin, record in sorted(macro["pins"].items())]
    (out / "lef_macros.txt").write_text("\n".join(lines) + "\n")
    print(f"liberty_compare lef={args.lef} macros={len(lef)}")

    summaries, reasons = [], []
    for corner in args.corner or CORNERS:
        begun = time.monotonic()
        models = {}
        try:
            for side, directory in (("old", args.old), ("new", args.new)):
                path = Path(directory) / f"sg13g2_stdcell_{corner}.lib"
                models[side] = library_model(path)
                print(f"liberty_compare corner={corner} {side}={path} revision={models[side]['revision']}")
        except (OSError, ParseError) as error:
            print(f"liberty_compare corner={corner} result=FAIL")
            reasons.append(f"{corner}: {error}")
            continue
        old, new = models["old"], models["new"]
        supply_pins = any(pin["kind"] == "pg_pin" for cell in new["cells"].values() for pin in cell["pins"].values())
        try:
            failures, info, left_out = compare(old, new, lef, busbits, supply_pins)
        except ParseError as error:
            print(f"liberty_compare corner={corner} result=FAIL")
            reasons.append(f"{corner}: {error}")
            continue

        directory = out / corner
        directory.mkdir(parents=True, exist_ok=True)
        (directory / "old_cells.txt").write_text(cell_listing(old))
        (directory / "new_cells.txt").write_text(cell_listing(new))
        report = []
        for category, items in failures.items():
            report += [f"FAIL {category} {item}" for item in items]
        for category, items in sorted(info.items()):
            report += [f"info {category} {item}" for item in items]
        report += [f"left out {name}: LEF macro without signal pins, not in the Liberty" for name in left_out]
        if not supply_pins:
            count = sum(record["use"] in SUPPLY_USES for macro in lef.values() for record in macro["pins"].values())
            report.append(f"not compared: {count} LEF supply pins, the Liberty has no pg_pin groups")
        (directory / "differences.txt").write_text("\n".join(report) + "\n")

        for category, items in failures.items():
            for item in items:
                print(f"difference corner={corner} {category}: {item}")
        if left_out:
            print(f"liberty_compare corner={corner} left out, LEF macros without signal pins: {' '.join(left_out)}")
        old_pins = sum(len(cell["pins"]) for cell in old["cells"].values())
        new_pins = sum(len(cell["pins"]) for cell in new["cells"].values())
        counts = " ".join(f"{category}={len(failures.get(category, []))}" for category in
                          ("cells", "pins", "direction", "function", "sequential", "clock_gating", "test_cell", "lef"))
        notation = sum(len(items) for category, items in info.items() if category.endswith("_notation"))
        values = info.get("capacitance_values", [])
        largest = max((abs(float(item.split()[-1].rstrip("%"))) for item in values), default=0)
        notes = f"notation={notation} " + " ".join(f"{category}={len(info.get(category, []))}" for category in (
            "timing_cells", "arc_attribute_cells", "power_cells", "capacitance_pins", "capacitance_values",
            "footprint_groups", "dont_use", "area", "area_lef")) + f" capacitance_largest_change={largest:.1f}%"
        result = "FAIL" if failures else "PASS"
        summary = (f"liberty_compare corner={corner} revisions={old['revision']}->{new['revision']} "
                   f"cells={len(old['cells'])}/{len(new['cells'])} pins={old_pins}/{new_pins} "
                   f"sequential={sum(bool(cell['sequential_kinds']) for cell in new['cells'].values())} "
                   f"clock_gating={sum(cell['clock_gating'] != '-' for cell in new['cells'].values())} "
                   f"differences: {counts} info: {notes} result={result} time={time.monotonic() - begun:.1f}s")
        summaries.append(summary)
        print(summary)
        if failures:
            first = next(iter(failures.values()))[0]
            total = sum(len(items) for items in failures.values())
            reasons.append(f"{corner}: {total} differences, first {first}")

    (out / "summary.txt").write_text("\n".join(summaries) + "\n")
    print(f"liberty_compare time={time.monotonic() - started:.1f}s reports in {out}")
    if reasons:
        print(f"LIBERTY COMPARE FAIL {'; '.join(reasons)}")
        return 1
    print("LIBERTY COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
