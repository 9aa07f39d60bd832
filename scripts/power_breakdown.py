#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_CELL = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
DELAY_PREFIX = "sg13g2_dlygate"
TOLERANCE = 0.001
GROUP_ROWS = 40


class InputError(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    if text and not text.endswith("\n"):
        raise InputError(f"{path} ends inside a line")
    return text.splitlines()


# A table's header must be exactly `columns`, and '# ' lines are notes.
def read_table(path, columns, text_columns):
    notes, rows, header = [], [], None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("# "):
            notes.append(line[2:])
            continue
        fields = line.split("\t")
        if header is None:
            if fields != columns:
                raise InputError(f"{path}:{number}: header is not {' '.join(columns)}")
            header = fields
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: cannot parse {line!r}")
        row = {}
        for name, value in zip(columns, fields):
            if name in text_columns:
                row[name] = value
                continue
            try:
                row[name] = float(value)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {name} {value!r}") from None
        rows.append(row)
    if header is None:
        raise InputError(f"{path} has no header")
    if not rows:
        raise InputError(f"{path} has no rows")
    return notes, rows


# toggles per second and duty per pin, hierarchy separated by '.'
def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    for number, line in enumerate(read_lines(path), 1):
        if applied:
            continue
        if line.startswith("foreach "):
            applied = True
            continue
        found = pattern.match(line)
        if not found:
            raise InputError(f"{path}:{number}: cannot parse {line!r}")
        try:
            density, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line!r}") from None
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (density, duty)
    if not applied:
        raise InputError(f"{path} has no loop that applies the activity")
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise InputError(f"{path} has no figures") from None
    result = {"name": report.get("name", path.parent.name)}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{path} has no figure {name}")
        result[name] = float(value)
    return result


# energy per rising edge of each when condition on the SRAM clock pins
def read_sram_clock_power(run, liberty=None):
    libraries = [liberty] if liberty else re.findall(r'"([^"]+\.lib)"', Path(run, "power", "power.tcl").read_text())
    for library in libraries:
        text = Path(library).read_text() if Path(library).is_file() else ""
        start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % SRAM_CELL, text)
        if start:
            break
    else:
        raise InputError(f"no liberty of {SRAM_CELL} among {' '.join(libraries)}")

    def block(text, start):
        depth, position = 0, text.index("{", start)
        for index in range(position, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                return text[position + 1:index]
        raise InputError(f"{library}: unbalanced braces")

    cell = block(text, start.start())
    energies = {}
    for pin in ("A_CLK", "B_CLK"):
        found = re.search(r"\bpin\s*\(\s*%s\s*\)" % pin, cell)
        if not found:
            raise InputError(f"{library}: {SRAM_CELL} has no pin {pin}")
        groups = []
        body = block(cell, found.start())
        for power in re.finditer(r"internal_power\s*\(\s*\)", body):
            group = block(body, power.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            rise = re.search(r"rise_power[^{]*\{\s*values\s*\(\s*\"?([-\d.eE]+)", group)
            if not when or not rise:
                raise InputError(f"{library}: cannot read an internal_power group of {pin}")
            groups.append((" ".join(when.group(1).split()), float(rise.group(1))))
        if not groups:
            raise InputError(f"{library}: {pin} has no internal power")
        energies[pin] = groups
    return library, energies


# probability of a when condition, with pins that share a net taken as one signal
def condition_probability(when, duties, same_net):
    pins = sorted(set(re.findall(r"[A-Z][A-Z_]*", when)))
    signals = sorted({same_net.get(pin, pin) for pin in pins})
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    probability = 0.0
    for values in itertools.product((0, 1), repeat=len(signals)):
        state = dict(zip(signals, values))
        weight = 1.0
        for signal, value in state.items():
            weight *= duties[signal] if value else 1.0 - duties[signal]
        if weight and eval(expression, {}, {pin: bool(state[same_net.get(pin, pin)]) for pin in pins}):
            probability += weight
    return probability


def tied_enable_estimate(energies, notes, srams, pin_activity, rising_edges):
    shared = defaultdict(dict)
    for note in notes:
        found = re.match(r"(\S+): ([AB]_MEN) and ([AB]_[A-Z]+) are one net", note)
        if found:
            shared[found.group(1)][found.group(3)] = found.group(2)
    rows, total = [], 0.0
    for instance in sorted({row["instance"] for row in srams}):
        for pin, groups in energies.items():
            port = pin[0]
            names = {name for when, _ in groups for name in re.findall(r"[A-Z][A-Z_]*", when)}
            duties = {name: pin_activity(instance, name)[1] for name in names}
            joint = {name: partner for name, partner in shared[instance].items() if name[0] == port}
            analysed = sum(energy * condition_probability(when, duties, {}) for when, energy in groups)
            counted = sum(energy * condition_probability(when, duties, joint) for when, energy in groups)
            analysed_w, counted_w = analysed * 1e-12 * rising_edges, counted * 1e-12 * rising_edges
            total += counted_w - analysed_w
            rows.append([instance, pin, share(duties[f"{port}_MEN"]), milliwatts(analysed_w),
                         milliwatts(counted_w), milliwatts(counted_w - analysed_w)])
    return rows, total


def group_name(instance):
    name = instance.replace("/", ".").split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", name)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


# rates below 0.001 keep their first digits instead of rounding to zero
def share(value):
    return f"{value:.4f}" if value == 0 or value >= 0.001 else f"{value:.1e}"


def analyse(args):
    run, breakdown = Path(args.run), Path(args.breakdown)
    figures = read_figures(run / "report.json")
    _, instances = read_table(args.instances or run / "power" / "instances.tsv",
                              ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                              {"instance", "cell"})
    activity = read_activity(run / "activity" / "activity.tcl")
    _, tree = read_table(breakdown / "clock_tree.tsv",
                         ["instance", "cell", "kind", "level", "below_gate", "gate",
                          "internal_w", "switching_w", "leakage_w", "total_w"],
                         {"instance", "cell", "kind", "below_gate", "gate"})
    _, registers = read_table(breakdown / "registers.tsv",
                              ["instance", "cell", "clock_pin", "level", "gate", "internal_w", "switching_w",
                               "leakage_w", "total_w", "clock_internal_w", "clock_switching_w"],
                              {"instance", "cell", "clock_pin", "level", "gate"})
    sram_path = breakdown / "sram.tsv"
    sram_notes, srams = [], []
    if any(row["cell"] == SRAM_CELL for row in instances):
        sram_notes, srams = read_table(sram_path,
                                       ["instance", "cell", "case", "internal_w", "switching_w", "leakage_w",
                                        "total_w"],
                                       {"instance", "cell", "case"})
    load_rates = None
    if args.load_rate:
        _, load_rates = read_table(args.load_rate,
                                   ["level", "group", "signals", "bits", "cycles_changed",
                                    "signal_cycles_changed", "cycles"],
                                   {"level", "group"})

    by_name = {row["instance"]: row for row in instances}
    if len(by_name) != len(instances):
        raise InputError("instances.tsv names an instance twice")
    for row in instances:
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(row["total_w"] - parts) > 1e-6 * abs(parts) + 1e-15:
            raise InputError(f"instances.tsv: total_w of {row['instance']} is not the sum of its parts")

    # the breakdown must reproduce the sign-off figures it splits
    def same(row, source):
        if row["instance"] not in by_name:
            raise InputError(f"{source} names {row['instance']}, which instances.tsv lacks")
        signoff = by_name[row["instance"]]["total_w"]
        if abs(row["total_w"] - signoff) > 1e-6 * abs(signoff) + 1e-15:
            raise InputError(f"{source}: {row['instance']} has {row['total_w']} W, the sign-off run "
                             f"{signoff} W")

    for row in tree:
        same(row, "clock_tree.tsv")
    for row in registers:
        same(row, "registers.tsv")
    for row in srams:
        if row["case"] == "as_is":
            same(row, "sram.tsv")

    clock_cycles = activity.get(args.clock, (0.0, 0.0))[0] / 2
    if clock_cycles <= 0:
        raise InputError(f"activity.tcl has no toggle rate for clock port {args.clock}")

    # classes
    tree_by_name = {row["instance"]: row for row in tree}
    register_by_name = {row["instance"]: row for row in registers}
    sram_cases = defaultdict(dict)
    both_low = 0.0
    for row in srams:
        sram_cases[row["instance"]][row["case"]] = row["internal_w"] + row["switching_w"]
        if row["case"] == "both_low":
            both_low += row["internal_w"] + row["switching_w"]
    for name, cases in sram_cases.items():
        missing = {"as_is", "a_men_low", "b_men_low", "both_low"} - set(cases)
        if missing:
            raise InputError(f"sram.tsv lacks {' '.join(sorted(missing))} for {name}")
    partitions = [row for row in instances if row["cell"] == args.partition_cell]

    classes = defaultdict(float)
    counts = defaultdict(int)
    levels = set()
    for row in instances:
        name, dynamic = row["instance"], row["internal_w"] + row["switching_w"]
        classes["leakage"] += row["leakage_w"]
        if name in tree_by_name:
            clock = tree_by_name[name]
            if clock["kind"] == "gate":
                parts = {"clock gates": dynamic}
            else:
                level = int(clock["level"])
                levels.add(level)
                parts = {("clock", level): dynamic}
        elif name in register_by_name:
            register = register_by_name[name]
            clock_part = register["clock_internal_w"] + register["clock_switching_w"]
            parts = {"register clock pins": clock_part, "register data": dynamic - clock_part}
        elif name in sram_cases:
            cases = sram_cases[name]
            port_a = cases["as_is"] - cases["a_men_low"]
            port_b = cases["as_is"] - cases["b_men_low"]
            parts = {"SRAM port A": port_a, "SRAM port B": port_b, "SRAM rest": dynamic - port_a - port_b}
        elif row["cell"] == SRAM_CELL:
            raise InputError(f"sram.tsv lacks {name}")
        elif row["cell"].startswith(DELAY_PREFIX):
            parts = {"hold delay cells": dynamic}
        elif row["cell"] == args.partition_cell:
            parts = {}
        else:
            parts = {"logic": dynamic}
        for part, value in parts.items():
            classes[part] += value
            counts[part] += 1
        counts["leakage"] += 1

    partition_w = 0.0
    if partitions:
        if figures["macro_power_mw"] <= 0:
            raise InputError(f"report.json gives no macro power for {len(partitions)} "
                             f"{args.partition_cell} copies")
        partition_w = figures["macro_power_mw"] * 1e-3
    names = [("clock", level) for level in sorted(levels)]
    names += ["clock gates", "register clock pins", "register data", "logic", "hold delay cells"]
    if sram_cases:
        names += ["SRAM port A", "SRAM port B", "SRAM rest"]
    names.append("leakage")
    class_rows = []
    for name in names:
        label = f"clock buffers, level {name[1]}" if isinstance(name, tuple) else name
        class_rows.append((label, counts[name], classes[name]))
    if partitions:
        class_rows.append((f"{args.partition_cell} copies, each at its own run's power", len(partitions),
                           partition_w))
    total_w = sum(value for _, _, value in class_rows)
    signoff_w = figures["power_mw"] * 1e-3
    if abs(total_w - signoff_w) > TOLERANCE * signoff_w:
        raise InputError(f"the classes add up to {total_w * 1e3:.4f} mW, report.json gives power_mw "
                         f"{signoff_w * 1e3:.4f} mW")

    # units
    flat_clock, flat_rest = ("clock trunk and spine tree", "rest of the spine") if partitions \
        else ("own cells", "own cells")
    macro_column = "partitions" if partitions else "SRAM"
    # Clock tree synthesis names some buffers after hierarchical nets, so a first level
    # counts as a unit only where registers or SRAMs sit.
    real_units = {row["instance"].split("/", 1)[0] for row in instances if "/" in row["instance"]
                  and (row["instance"] in register_by_name or row["cell"] == SRAM_CELL)}
    units = defaultdict(lambda: defaultdict(float))
    for row in instances:
        name = row["instance"]
        first = name.split("/", 1)[0]
        if row["cell"] == args.partition_cell:
            unit = f"{args.partition_cell} copies"
        elif first in real_units:
            unit = first
        else:
            unit = flat_clock if name in tree_by_name else flat_rest
        if name in tree_by_name:
            column = "clock network"
        elif name in register_by_name:
            column = "registers"
        elif row["cell"] == SRAM_CELL:
            column = "SRAM"
        elif row["cell"].startswith(DELAY_PREFIX):
            column = "delay cells"
        else:
            column = "logic"
        units[unit][column] += row["total_w"]
    if partitions:
        units[f"{args.partition_cell} copies"]["partitions"] += partition_w
    columns = ["registers", "clock network", "logic", "delay cells", macro_column]
    unit_rows = []
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_rows.append([unit] + [milliwatts(values[column]) for column in columns]
                         + [milliwatts(sum(values.values()))])
    unit_rows.append(["total"] + [milliwatts(sum(values[column] for values in units.values()))
                                  for column in columns] + [milliwatts(total_w)])

    # register groups
    def pin_activity(instance, pin):
        key = instance.replace("/", ".") + "." + pin
        if key not in activity:
            raise InputError(f"activity.tcl has no entry for {key}")
        return activity[key]

    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "clock_part": 0.0, "clock": [], "q": [],
                                  "gates": set(), "untraced": 0})
    for register in registers:
        name = register["instance"]
        group = groups[group_name(name)]
        group["flops"] += 1
        group["power"] += by_name[name]["total_w"]
        group["clock_part"] += register["clock_internal_w"] + register["clock_switching_w"]
        group["clock"].append(pin_activity(name, register["clock_pin"])[0] / (2 * clock_cycles))
        group["q"].append(pin_activity(name, "Q")[0] / clock_cycles)
        if register["level"] == "-":
            group["untraced"] += 1
        elif register["gate"] != "-":
            group["gates"].add(register["gate"])

    def gate_text(group):
        gates = group["gates"]
        if group["untraced"]:
            return f"{group['untraced']} flops off the {args.clock} tree", "n/a"
        if not gates:
            return "no", "n/a"
        duties = sorted(pin_activity(gate, "GATE")[1] for gate in gates)
        names = ", ".join(sorted(gates)) if len(gates) <= 2 else f"{len(gates)} gates"
        duty = share(duties[0]) if len(duties) == 1 else f"{share(duties[0])} to {share(duties[-1])}"
        return names, duty

    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    group_rows = []
    for name, group in ranked[:GROUP_ROWS]:
        gate, duty = gate_text(group)
        group_rows.append([name, group["flops"], share(sum(group["clock"]) / group["flops"]), gate, duty,
                           share(sum(group["q"]) / group["flops"]), share(max(group["q"])),
                           milliwatts(group["clock_part"]), milliwatts(group["power"])])
    all_flops = sum(group["flops"] for group in groups.values())
    group_rows.append([f"total, {len(groups)} groups", all_flops,
                       share(sum(sum(group["clock"]) for group in groups.values()) / all_flops), "", "",
                       share(sum(sum(group["q"]) for group in groups.values()) / all_flops),
                       share(max(max(group["q"]) for group in groups.values())),
                       milliwatts(sum(group["clock_part"] for group in groups.values())),
                       milliwatts(sum(group["power"] for group in groups.values()))])

    # report
    title = f"Power breakdown of {figures['name']}"
    out = [title, "=" * len(title), ""]
    out.append(f"Sign-off run {run}: power_mw {figures['power_mw']:.3f} from report.json, typical corner, "
               f"workload activity, clock {clock_cycles / 1e6:.1f} MHz. Power is in mW.")
    if partitions:
        out.append(f"The {len(partitions)} {args.partition_cell} copies count at report.json's macro_power_mw "
                   f"{figures['macro_power_mw']:.3f}; every other figure is the top's own power.")
    out.append("")

    out.append(list_table(f"Power by unit (first hierarchy level), {figures['name']}",
                          ["unit"] + columns + ["total"], unit_rows))
    out.append("Each cell counts with its total power (internal, switching and leakage). Cells that synthesis "
               "and layout placed outside any unit are grouped by whether they belong to the clock tree. Logic "
               "holds every cell of no other column, fillers and antenna diodes included.\n")

    class_table = [[name, count, milliwatts(value), f"{100 * value / total_w:.1f}"]
                   for name, count, value in class_rows]
    class_table.append(["total", len(instances), milliwatts(total_w), "100.0"])
    out.append(list_table(f"Power by class, {figures['name']}", ["class", "cells", "mW", "%"], class_table))
    out.append(f"The classes add up to {total_w * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f} "
               f"(within {TOLERANCE:.1%}). Leakage is its own class; every other class holds internal and "
               "switching power. Clock tree levels count buffer and inverter stages from the clock port, and a "
               "clock gate counts as a stage.\n")
    out.append("Register clock pins is an estimate: the power analysis was repeated with every register pin "
               "other than the clock pin (D, Q, SCD, SCE, RESET_B) at zero toggle density and its duty kept, and "
               "the register internal power left is taken as the clock-pin part. Register data is the rest of the "
               "register power.\n")
    if sram_cases:
        library, energies = read_sram_clock_power(run, args.sram_liberty)
        for port, pin in (("A", "A_CLK"), ("B", "B_CLK")):
            if not all(f"{port}_MEN" in when for when, _ in energies[pin]):
                raise InputError(f"{library}: {pin} internal power does not key on {port}_MEN")
        out.append("SRAM ports: the power analysis was repeated with A_MEN, then B_MEN, then both held at static "
                   "0 (toggle density 0, duty 0). A port's access power is the SRAM's internal and switching power "
                   "as is less the same with that port's enable low, and SRAM rest is what neither port accounts "
                   f"for: {classes['SRAM rest'] * 1e3:.3f} mW, against {both_low * 1e3:.3f} mW with both enables "
                   "low. The clock pins' internal power in the liberty keys on the enables, as below.\n")
        energy_rows = [[pin, when, f"{energy:.4g}"]
                       for pin in ("A_CLK", "B_CLK") for when, energy in energies[pin]]
        out.append(list_table(f"{SRAM_CELL} clock pin energy per rising edge, pJ ({Path(library).name})",
                              ["pin", "when", "pJ"], energy_rows))
        out.append("Notes of the re-run:\n")
        out.append("\n".join(f"- {note}" for note in sram_notes) + "\n")
        if any("one net" in note for note in sram_notes):
            out.append("Where an enable shares its net with a read or write enable, the analysis weighs a when "
                       "condition such as A_MEN & A_REN with the product of the two duties, where the true share "
                       "is the duty itself, so that port's access power comes out low by a factor equal to the duty.\n")
            tied_rows, tied_total = tied_enable_estimate(energies, sram_notes, srams, pin_activity, clock_cycles)
            if args.tied_total_only:
                return (f"tied_enable library={Path(library).name} extra_mw={tied_total * 1e3:.3f} "
                        f"as_analysed_mw={sum(float(row[3]) for row in tied_rows):.3f}\n")
            out.append(list_table(f"SRAM clock pin power with shared enable nets counted once, estimate, "
                                  f"{figures['name']}",
                                  ["instance", "pin", "enable duty", "as analysed mW", "shared nets mW",
                                   "difference mW"], tied_rows))
            out.append(f"The estimate takes each clock pin's energy per rising edge from the liberty and weighs each "
                       f"when condition by its probability with the pins of one net as one signal, pins on other "
                       f"nets independent, at {clock_cycles / 1e6:.1f} million rising edges per second. Over the "
                       f"level's macros the clock pins then draw {tied_total * 1e3:.3f} mW more than the sign-off "
                       f"figure counts.\n")

    out.append(list_table(f"Register groups, largest {GROUP_ROWS} by power, {figures['name']}",
                          ["group", "flops", "clock duty", "clock gate", "gate duty", "Q toggles per cycle, mean",
                           "Q toggles per cycle, max", "clock pins mW", "mW"], group_rows))
    out.append("Clock duty is the clock pin's toggle rate over twice the clock frequency (1.0 = clocked every "
               "cycle). Gate duty is the share of time the clock gate's GATE pin is high. Both come from the "
               "sign-off activity, as does Q toggles per cycle.\n")

    if load_rates is not None:
        level = "top" if partitions else "channel"
        rates = {row["group"]: row for row in load_rates if row["level"] == level}
        if not rates:
            raise InputError(f"{args.load_rate} has no {level} groups")
        rate_rows = []
        for name, group in ranked[:GROUP_ROWS]:
            gate, _ = gate_text(group)
            key = name.replace("[]", "")
            if key in rates:
                rtl = rates[key]
                rate = share(rtl["cycles_changed"] / rtl["cycles"])
                counted = f"{rtl['cycles_changed']:.0f} of {rtl['cycles']:.0f}"
                word_rate = rtl["signal_cycles_changed"] / rtl["signals"] / rtl["cycles"]
                words = f"{share(word_rate)} ({rtl['signals']:.0f})"
            else:
                rate, counted, words = "not in the RTL dump", "n/a", "n/a"
            rate_rows.append([name, milliwatts(group["power"]), share(sum(group["clock"]) / group["flops"]),
                              gate, rate, counted, words])
        where = "dut.u_channel0" if level == "channel" else "the top's own units"
        out.append(list_table(f"Register groups, clock duty against RTL load rate (a lower bound of the enable "
                              f"rate), {figures['name']}",
                              ["group", "mW", "clock duty", "clock gate", "RTL load rate, lower bound",
                               "cycles with a change", "mean rate per word (words)"], rate_rows))
        out.append(f"RTL load rate is the share of clock cycles after reset in which any bit of the group changes "
                   f"value, counted on {where} in the RTL workload run. A load that keeps the value is not seen, "
                   "so the enable rate is at least this figure. A word is one signal of the RTL dump, a vector or "
                   "one array element; the per-word rate is the one that an enable per word would see.\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="Breaks the sign-off power of one level down by unit, class and register group, "
                    "as reStructuredText on standard output.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("breakdown", help="folder written by scripts/power_breakdown.tcl")
    parser.add_argument("--load-rate", help="register_activity.tsv of scripts/register_activity.sh")
    parser.add_argument("--instances", help="instances.tsv to read instead of the run's own")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--partition-cell", default="rast_channel", help="cell of the hardened partition")
    parser.add_argument("--sram-liberty", help="SRAM liberty of another corner for the shared-enable estimate")
    parser.add_argument("--tied-total-only", action="store_true",
                        help="print only the shared-enable estimate's difference")
    args = parser.parse_args()
    try:
        text = analyse(args)
    except (InputError, OSError) as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
