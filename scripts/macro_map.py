#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
partition_master = "rast_channel"
top_level = "aflao_rast"
macros_expected = 16
macro_pattern = re.compile(r"^g_bank\[(\d+)\]\.u_sram/u_macro$")
partition_pattern = re.compile(r"^u_channel(\d+)$")
repeater_pattern = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$")


class Failure(Exception):
    pass


def results(level):
    return os.path.join(root, "build", level, "results", "ihp-sg13g2", level, "eco2")


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), root)
    return path if relative.startswith("..") else relative


def plain(name):
    return name.replace("\\", "").strip()


def lef_directions(path):
    directions = {}
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


# netlist parsing
# Escaped identifiers run to the next white space and may hold dots, brackets and
# slashes, so the connection lists are scanned by hand.

def split_escaped(text, separator):
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == separator:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def expand(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for element in split_escaped(expression[1:-1], ","):
            bits.extend(expand(element))
        return bits
    if not expression:
        return []
    match = re.match(r"^([A-Za-z_]\w*)\[(\d+):(\d+)\]$", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [plain(expression)]


def connections(text):
    pins = {}
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char != ".":
            index += 1
            continue
        match = re.compile(r"\.(\w+)\s*\(").match(text, index)
        if not match:
            raise Failure(f"cannot read connection near '{text[index:index + 40]}'")
        start = match.end()
        depth = 1
        index = start
        while depth:
            if index >= len(text):
                raise Failure(f"unbalanced connection of pin {match.group(1)}")
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = expand(text[start:index - 1])
    return pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        for statement in split_escaped(match.group(3), ";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"^(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for name in declaration.group(5).split(","):
                    module.ports[plain(name)] = (keyword, width)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits, right_bits = expand(left), expand(right)
                if len(left_bits) != len(right_bits):
                    raise Failure(f"{path}: cannot read '{statement[:60]}'")
                for left_bit, right_bit in zip(left_bits, right_bits):
                    module.alias[left_bit] = right_bit
            else:
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not instance:
                    raise Failure(f"{path}: cannot read '{statement[:60]}'")
                module.cells[plain(instance.group(2))] = (instance.group(1), connections(instance.group(3)))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def index_nets(module, directions):
    for cell, (master, pins) in module.cells.items():
        for pin, bits in pins.items():
            direction = directions.get(master, {}).get(pin)
            for bit in bits:
                net = module.net(bit)
                if direction == "OUTPUT":
                    module.drivers.setdefault(net, []).append((cell, pin))
                else:
                    module.loads.setdefault(net, []).append((cell, pin))


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def outputs(module, directions, cell):
    master, pins = module.cells[cell]
    return [module.net(bits[0]) for pin, bits in pins.items() if directions.get(master, {}).get(pin) == "OUTPUT"]


def inputs(module, directions, cell):
    master, pins = module.cells[cell]
    return [module.net(bits[0]) for pin, bits in pins.items() if directions.get(master, {}).get(pin) == "INPUT"]


# The register that drives a net through buffers, inverters and delay cells.
def source_register(module, directions, net):
    for depth in range(64):
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell = drivers[0][0]
        master, pins = module.cells[cell]
        if is_scan_flop(pins):
            return cell
        if not repeater_pattern.match(master):
            return None
        net = inputs(module, directions, cell)[0]
    return None


# The output port bits that a net reaches through logic, one register and repeaters.
def reached_ports(module, directions, start):
    output_bits = {bit for name, (direction, width) in module.ports.items() if direction == "output"
                   for bit in port_bits(module, name)}
    registers = set()
    seen = {start}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for cell, pin in module.loads.get(net, []):
            master, pins = module.cells[cell]
            if master == partition_master or master not in directions:
                continue
            if is_scan_flop(pins):
                if pin == "D":
                    registers.add(cell)
                continue
            for following in outputs(module, directions, cell):
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
    ports = set()
    for register in registers:
        nets = deque(outputs(module, directions, register))
        while nets:
            net = nets.popleft()
            if net in output_bits:
                ports.add(net)
            for cell, pin in module.loads.get(net, []):
                if repeater_pattern.match(module.cells[cell][0]):
                    nets.extend(outputs(module, directions, cell))
    return ports


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def chain_text(partition_chains, top_chains):
    partition_part = ", ".join(str(chain) for chain in partition_chains)
    top_part = ", ".join(str(chain) for chain in top_chains)
    return f"{partition_part} (top {top_part})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", default=os.path.join(results(partition_master), "6_final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(results(top_level), "6_final.v"))
    parser.add_argument("--scan-reports", default=os.path.join(root, "build", "checks", "scan_report"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--out", default=os.path.join(root, "build", "handoff", "macro_map.rst"))
    arguments = parser.parse_args()

    partition_order = os.path.join(arguments.scan_reports, f"{partition_master}.order")
    top_chains_file = os.path.join(arguments.scan_reports, f"{top_level}.chains")
    for path in (arguments.partition_netlist, arguments.top_netlist, partition_order, top_chains_file, arguments.lef):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    directions = lef_directions(arguments.lef)
    partition = read_netlist(arguments.partition_netlist).get(partition_master)
    top = read_netlist(arguments.top_netlist).get(top_level)
    if partition is None or top is None:
        raise Failure(f"no module {partition_master} in {arguments.partition_netlist} or {top_level} in {arguments.top_netlist}")
    directions[partition_master] = {name: direction.upper() for name, (direction, width) in partition.ports.items()}
    index_nets(partition, directions)
    index_nets(top, directions)

    # macros
    banks = {}
    for cell, (master, pins) in partition.cells.items():
        if master.startswith("RM_IHPSG13_"):
            match = macro_pattern.match(cell)
            if not match:
                raise Failure(f"macro {cell} is not in a bank")
            banks[int(match.group(1))] = cell
    channels = {}
    for cell, (master, pins) in top.cells.items():
        if master == partition_master:
            match = partition_pattern.match(cell)
            if not match:
                raise Failure(f"partition instance {cell} is not named u_channelN")
            channels[int(match.group(1))] = cell
    found = len(banks) * len(channels)
    if found != macros_expected:
        raise Failure(f"found {found} macros ({len(banks)} in {arguments.partition_netlist} x {len(channels)} "
                      f"{partition_master} instances), expected {macros_expected}")

    # fail bits inside the partition
    fail_bits = port_bits(partition, "mbist_fail")
    for bank in banks:
        register = source_register(partition, directions, partition.net(fail_bits[bank]))
        if register is None or not register.startswith(f"g_bank[{bank}].u_collar/"):
            raise Failure(f"{partition_master} mbist_fail[{bank}] is driven from {register}, not from the collar of bank {bank}")

    # fail bits at the top
    for channel, instance in channels.items():
        fail_nets = top.cells[instance][1]["mbist_fail"]
        for bank in banks:
            ports = reached_ports(top, directions, top.net(fail_nets[len(fail_nets) - 1 - bank]))
            fail_ports = {port for port in ports if port.startswith("mbist_fail[")}
            macro_ports = {port for port in ports if port.startswith("mbist_macro[")}
            if fail_ports != {f"mbist_fail[{channel}]"} or not macro_ports \
                    or not macro_ports <= {f"mbist_macro[{2 * channel}]", f"mbist_macro[{2 * channel + 1}]"}:
                raise Failure(f"{instance} mbist_fail[{bank}] reaches {sorted(ports)}, "
                              f"not mbist_fail[{channel}] and mbist_macro[{2 * channel + 1}:{2 * channel}]")

    # scan chains
    chain_of = {}
    with open(partition_order) as order:
        for line in order:
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                chain_of[plain(words[1])] = int(words[0])
    # spare flops stay off the chains until a metal fix takes one, which then drives its Q
    scan_flops = {cell for cell, (master, pins) in partition.cells.items()
                  if is_scan_flop(pins) and not (cell.startswith("spare_") and not pins.get("Q"))}
    if scan_flops != set(chain_of):
        missing = sorted(scan_flops - set(chain_of))
        extra = sorted(set(chain_of) - scan_flops)
        raise Failure(f"{partition_order} does not match {arguments.partition_netlist}: {len(missing)} flops unlisted, "
                      f"{len(extra)} listed flops not in the netlist")
    top_chain = {}
    with open(top_chains_file) as chains:
        for line in chains:
            match = re.match(r"^chain (\d+) .* through (\S+)/(\d+) ", line)
            if match:
                top_chain[match.group(2), int(match.group(3))] = int(match.group(1))

    def chains(channel, prefix):
        partition_chains = sorted({chain for flop, chain in chain_of.items() if flop.startswith(prefix)})
        if not partition_chains:
            raise Failure(f"no scan flop of {prefix} in {partition_order}")
        instance = channels[channel]
        missing = [chain for chain in partition_chains if (instance, chain) not in top_chain]
        if missing:
            raise Failure(f"{top_chains_file} has no top chain through {instance} chain {missing[0]}")
        return chain_text(partition_chains, [top_chain[instance, chain] for chain in partition_chains])

    # table
    lines = [
        f".. generated by scripts/macro_map.py from {shown(arguments.partition_netlist)},",
        f"   {shown(arguments.top_netlist)},",
        f"   {shown(partition_order)} and {shown(top_chains_file)}",
        "",
        ".. list-table:: SRAM macros",
        "   :header-rows: 1",
        "   :widths: 30 8 6 24 10 12 10 14",
        "",
        "   * - SRAM instance",
        "     - Channel",
        "     - Bank",
        "     - BIST collar",
        "     - Fail bit",
        "     - ``mbist_macro`` code",
        "     - Collar chains",
        "     - Pipeline chains",
    ]
    for channel in sorted(channels):
        instance = channels[channel]
        for bank in sorted(banks):
            lines += [
                f"   * - ``{instance}/{banks[bank]}``",
                f"     - {channel}",
                f"     - {bank}",
                f"     - ``{instance}/g_bank[{bank}].u_collar``",
                f"     - ``mbist_fail[{channel}]``",
                f"     - ``[{2 * channel + 1}:{2 * channel}]`` = {bank}",
                f"     - {chains(channel, f'g_bank[{bank}].u_collar/')}",
                f"     - {chains(channel, f'g_bank[{bank}].u_pipeline/')}",
            ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"macro_map macros={found} channels={len(channels)} banks={len(banks)} scan_flops={len(scan_flops)}")
    print(f"macro_map: wrote {shown(arguments.out)}")
    print("macro_map: PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        print(f"macro_map: FAIL {failure}")
        sys.exit(1)
