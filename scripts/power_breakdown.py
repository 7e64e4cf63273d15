#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Standard-cell power of a level by unit and kind
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import json
import os
import re
import shlex
import subprocess
import sys

TOLERANCE = 0.001
ROOT_GATE = "root"
ROOT_TOP_GATE = "TG1"
PLACED_UNANNOTATED = 0.02
COPIES = [f"u_partition{index}" for index in range(4)]
WORKLOADS = ["workload", "half", "idle"]
KINDS = ["clock_tree", "clock_gates", "clock_pins", "data", "logic"]
KIND_TITLES = ["Clock tree", "Clock gates", "Flop clock", "Flop data", "Logic"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units by register name, first match wins. The identifiers are cited
# by the run record and by RTL changes, so a unit keeps its identifier
# when rows are added.
CHANNEL = r"channels\[\d+\]\.unit\."
UNITS = {
    "rxbf_partition": [
        ("P1",  "Delay generator",           CHANNEL + r"generator\."),
        ("P2",  "Beam windows",              CHANNEL + r"window\."),
        ("P3",  "Weight buffer",             CHANNEL + r"apodization\.weights[01]\["),
        ("P4",  "FIR",                       CHANNEL + r"fir\."),
        ("P5",  "Apodization product",       CHANNEL + r"apodization\.(product_q|output_q)\["),
        ("P6",  "Adder tree",                r"sum\."),
        ("P7",  "Line-buffer wrapper",       CHANNEL + r"line_buffer\."),
        ("P8",  "Sample register",           CHANNEL + r"sample\["),
        ("P9",  "Stage tags, gate enables",  CHANNEL + r"(tag_\w+|flags?_\w+|fields?_\w+|\w+_enable)(\[|\$)"),
        ("P10", "Partition control",         r"control\."),
        ("P11", "MBIST",                     r"mbist\."),
        ("P14", "Spare cells",               r"spare_\d+_"),
    ],
    "rxbf_top": [
        ("T1",  "Beam sum",                  r"u_beam_sum\."),
        ("T2",  "Local-sum FIFO",            r"u_cascade\.(storage|entries\[\d+\]\.word|entry_enable|fill|write_pointer|"
                                             r"read_pointer|head_word)\["),
        ("T3",  "Cascade",                   r"u_cascade\."),
        ("T4",  "Sequencer",                 r"u_sequencer\."),
        ("T5",  "AXI slave",                 r"u_axi_slave\."),
        ("T6",  "Registers",                 r"u_registers\."),
        ("T7",  "Bank wrappers",             r"u_memory_banks\."),
        ("T8",  "MBIST",                     r"u_mbist\."),
        ("T9",  "Root gates and resets",     r"(root\[\d+\]\.|core_release\$|u_core_reset_sync\.|u_axi_reset_sync\.|u_partition\d+$)"),
        ("T12", "Spare cells",               r"spare_\d+_"),
    ],
}

# Clock gates by instance name, in the order of the specification's
# gating table. A gate that matches no group fails the run.
GATES = {
    "rxbf_partition": [
        ("PG1",  "Channel",                  CHANNEL + r"channel_gate\."),
        ("PG2",  "SRAM output",              CHANNEL + r"line_buffer\.dout_gate\."),
        ("PG3",  "Gather",                   CHANNEL + r"gather_gate\."),
        ("PG4",  "Test",                     CHANNEL + r"test_gate\."),
        ("PG5",  "Term",                     CHANNEL + r"beam_gates\[\d+\]\.term_gate\."),
        ("PG6",  "Shift",                    CHANNEL + r"beam_gates\[\d+\]\.shift_gate\."),
        ("PG7",  "Tag field",                CHANNEL + r"field_gates\[\d+\]\.gate\."),
        ("PG8",  "Weight",                   CHANNEL + r"weight_gate\."),
        ("PG9",  "FIR and apodization",      CHANNEL + r"stage_gates\[\d+\]\.gate\."),
        ("PG10", "Load",                     r"control\.load[12]_gate\."),
        ("PG11", "Slot index",               r"control\.index_gate\."),
        ("PG12", "BIST",                     r"bist_gate\."),
    ],
    "rxbf_top": [
        ("TG1",  "Root",                     r"root\[\d+\]\.u_root_gate\."),
        ("TG2",  "Datapath",                 r"u_datapath_gate\."),
        ("TG3",  "Sum stage",                r"u_beam_sum\.u_(input|pair|local)_gate\."),
        ("TG4",  "FIFO entry",               r"u_cascade\.entries\[\d+\]\.u_entry_gate\."),
        ("TG5",  "Control",                  r"u_sequencer\.u_control_gate\."),
        ("TG6",  "Command",                  r"u_registers\.u_command_gate\."),
        ("TG7",  "BIST",                     r"(u_mbist_gate|u_registers\.u_status_gate)\."),
        ("TG8",  "Bank",                     r"u_memory_banks\.memory\[\d+\]\.u_bank_gate\."),
    ],
}
ROOT = {"rxbf_partition": ("P12", "Clock root"), "rxbf_top": ("T10", "Clock root")}
FEEDTHROUGH = {"rxbf_partition": ("P13", "Port feedthrough"), "rxbf_top": ("T11", "Port feedthrough")}


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.sequential = False
        self.gate = False
        self.inverting = False
        self.block = macro and name in UNITS
        self.directions = {}
        self.clocks = set()

    def direction(self, pin):
        base = pin.split("[")[0]
        return self.directions.get(pin, self.directions.get(base))


GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|clock|clock_gating_integrated_cell|function)\s*:\s*"?([^";]*)"?\s*;')
INVERSION = re.compile(r"!\(?\w+\)?")


def read_liberty(path, macro, cells):
    try:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")

    depth = 0
    cell = None
    cell_depth = 0
    pins = []
    for line in text.split("\n"):
        group = GROUP.match(line)
        if group is not None:
            kind, name = group.groups()
            if kind == "cell":
                cell = Cell(name, macro)
                cells[name] = cell
                cell_depth = depth + 1
            elif cell is not None and kind in ("ff", "latch"):
                cell.sequential = True
            elif cell is not None:
                pins.append((depth + 1, name))
        attribute = ATTRIBUTE.match(line)
        if attribute is not None and cell is not None:
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell.gate = True
            elif pins and key == "direction":
                cell.directions[pins[-1][1]] = value
            elif pins and key == "clock" and value == "true":
                cell.clocks.add(pins[-1][1])
            elif pins and key == "function" and INVERSION.fullmatch(value.replace(" ", "")):
                cell.inverting = True

        depth += line.count("{") - line.count("}")
        while pins and depth < pins[-1][0]:
            pins.pop()
        if cell is not None and depth < cell_depth:
            cell = None
    if depth != 0:
        raise BreakdownError(f"{path}: unbalanced braces")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")
CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)

    netlist = Netlist()
    aliases = {}
    connections = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] == "endmodule":
            words = words[1:]
            statement = statement[len("endmodule"):].strip()
            if not words:
                continue
        if words[0] == "module":
            netlist.module = words[1].split("(")[0]
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*" + NAME + r"$", statement)
            if match is None:
                raise BreakdownError(f"{path}: unread declaration {statement[:80]}")
            kind, high, low, name = match.groups()
            if kind != "wire":
                name = plain(name)
                if high is None:
                    netlist.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = kind
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+" + NAME + r"\s*=\s*" + NAME + r"$", statement)
            if match is None:
                raise BreakdownError(f"{path}: unread assignment {statement[:80]}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue

        match = re.match(r"(\S+)\s+" + NAME + r"\s*\((.*)\)$", statement, flags=re.DOTALL)
        if match is None:
            raise BreakdownError(f"{path}: unread statement {statement[:80]}")
        cell_name, instance, body = match.groups()
        instance = plain(instance)
        cell = cells.get(cell_name)
        if cell is None:
            raise BreakdownError(f"{path}: {instance} is a {cell_name}, which no library holds")
        pins = {}
        found = CONNECTION.findall(body)
        if len(found) != len(PIN_START.findall(body)):
            raise BreakdownError(f"{path}: unread connections of {instance}")
        for pin, net in found:
            # A bus pin takes its bits most significant first
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                named = {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
            else:
                named = {pin: plain(net)}
            for name, bit in named.items():
                if bit and not CONSTANT.fullmatch(bit):
                    pins[name] = bit
        netlist.instances[instance] = (cell, pins)
        connections.append(instance)

    if netlist.module is None:
        raise BreakdownError(f"{path}: no module")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Ports drive or load the nets of their names
    for port, kind in netlist.ports.items():
        net = resolve(port)
        if kind == "input":
            netlist.drivers[net] = ("port", port)
        else:
            netlist.loads[net].append(("port", port))

    for instance in connections:
        cell, pins = netlist.instances[instance]
        for pin, net in list(pins.items()):
            net = resolve(net)
            pins[pin] = net
            direction = cell.direction(pin)
            if direction is None:
                raise BreakdownError(f"{path}: pin {pin} of {cell.name} has no direction")
            if direction == "output":
                if net in netlist.drivers:
                    raise BreakdownError(f"{path}: net {net} has two drivers")
                netlist.drivers[net] = (instance, pin)
            elif direction == "input":
                netlist.loads[net].append((instance, pin))
    return netlist


# ----------------------------------------------------------------------
# Units of registers, macros and clock sinks
# ----------------------------------------------------------------------

def unit_of(level, name):
    for identifier, _, pattern in UNITS[level]:
        if re.match(pattern, name):
            return identifier
    return None


# Register group: the name without indices, cell suffix and channel
def group_of(instance):
    group = re.sub(r"\[\d+\]", "", instance.split("$")[0])
    return re.sub(r"^" + CHANNEL, "channels.unit.", group)


def classify(level, netlist):
    units = {}
    unmatched = []
    for instance, (cell, _) in netlist.instances.items():
        if cell.sequential or cell.macro:
            unit = unit_of(level, instance)
            if unit is None:
                unmatched.append(instance)
            units[instance] = unit
    if unmatched:
        shown = ", ".join(unmatched[:5])
        raise BreakdownError(f"{len(unmatched)} registers or macros match no unit of {level}: {shown}")
    return units


# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

def input_pins(cell, pins):
    return [pin for pin in pins if cell.direction(pin) == "input"]


def output_nets(cell, pins):
    return [net for pin, net in pins.items() if cell.direction(pin) == "output"]


# Walks back from every clock pin of a register or macro through gates
# and single-input cells to a port. A clock that passes through other
# logic is refused, because its cells would be neither tree nor gate.
def clock_nets(netlist):
    nets = set()
    roots = set()
    pending = []
    for instance, (cell, pins) in netlist.instances.items():
        if cell.sequential or cell.macro:
            pending += [pins[pin] for pin in cell.clocks if pin in pins]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise BreakdownError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            roots.add(net)
            continue
        cell, pins = netlist.instances[instance]
        if cell.gate:
            pending += [pins[clock] for clock in cell.clocks if clock in pins]
            continue
        inputs = input_pins(cell, pins)
        if cell.sequential or cell.macro or len(inputs) != 1:
            raise BreakdownError(f"clock net {net} is driven by {instance} ({cell.name})")
        pending.append(pins[inputs[0]])
    return nets, roots


def clock_sinks(netlist, units, nets):
    memo = {}

    def sinks(net):
        if net in memo:
            return memo[net]
        found = {}
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                continue
            cell, pins = netlist.instances[instance]
            if cell.macro or (cell.sequential and pin in cell.clocks):
                found[instance] = units[instance]
            elif cell.sequential:
                continue
            else:
                for output in output_nets(cell, pins):
                    if output in nets:
                        found.update(sinks(output))
        memo[net] = found
        return found

    return sinks


# ----------------------------------------------------------------------
# Clock gates and the nets behind them
# ----------------------------------------------------------------------

def classify_gates(level, netlist):
    groups = {}
    unmatched = []
    for instance, (cell, _) in netlist.instances.items():
        if not cell.gate:
            continue
        for identifier, _, pattern in GATES[level]:
            if re.match(pattern, instance):
                groups[instance] = identifier
                break
        else:
            unmatched.append(instance)
    if unmatched:
        shown = ", ".join(unmatched[:5])
        raise BreakdownError(f"{len(unmatched)} clock gates match no gate group of {level}: {shown}")
    return groups


# The clock nets from a gate's output or a clock port down to the clock
# pins of registers, macros and further gates, each net with its
# inversion from the start.
def gate_domain(netlist, start, nets):
    domain = {"nets": {}, "tree": set(), "sinks": set(), "nested": set()}
    pending = [(net, 0) for net in start]
    while pending:
        net, parity = pending.pop()
        if net in domain["nets"]:
            if domain["nets"][net] != parity:
                raise BreakdownError(f"clock net {net} is reached with both polarities")
            continue
        domain["nets"][net] = parity
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                continue
            load_cell, load_pins = netlist.instances[instance]
            if load_cell.gate:
                domain["nested"].add(instance)
            elif load_cell.sequential or load_cell.macro:
                if pin in load_cell.clocks:
                    domain["sinks"].add(instance)
            else:
                domain["tree"].add(instance)
                flip = parity ^ int(load_cell.inverting)
                pending += [(output, flip) for output in output_nets(load_cell, load_pins) if output in nets]

    domain["pins"] = {}
    for net, parity in domain["nets"].items():
        instance, pin = netlist.drivers[net]
        if instance != "port":
            domain["pins"][f"{instance}/{pin}"] = parity
        for instance, pin in netlist.loads.get(net, []):
            if instance != "port":
                domain["pins"][f"{instance}/{pin}"] = parity
    return domain


def write_gate_file(path, netlist, gate_groups, domains, root=None):
    lines = []
    if root is not None:
        port, density, duty, domain = root
        lines.append(f"root {ROOT_GATE} {port} {density} {duty}")
        lines += [f"pin {ROOT_GATE} {port} {pin} {parity}" for pin, parity in sorted(domain["pins"].items())]
        cells = domain["tree"] | domain["sinks"] | domain["nested"]
        lines += [f"cell {ROOT_GATE} {instance}" for instance in sorted(cells)]
    for gate, group in sorted(gate_groups.items()):
        cell, pins = netlist.instances[gate]
        clock = sorted(cell.clocks)[0]
        output = [pin for pin in pins if cell.direction(pin) == "output"][0]
        lines.append(f"gate {group} {gate} {gate}/{clock} {gate}/{output}")
        domain = domains[gate]
        lines += [f"pin {group} {gate} {pin} {parity}" for pin, parity in sorted(domain["pins"].items())]
        cells = {gate} | domain["tree"] | domain["sinks"] | domain["nested"]
        lines += [f"cell {group} {instance}" for instance in sorted(cells)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The partition's clock port without its root gate in the top takes the
# activity of that gate's clock input in the top's run.
def read_root_activity(path, copy):
    key = f"root\\[{copy[len('u_partition'):]}\\].u_root_gate.gate.CLK"
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
                if match is not None and match.group(1) == key:
                    return float(match.group(2)), float(match.group(3))
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    raise BreakdownError(f"{path}: no activity of {key}")


def read_annotation(path):
    try:
        with open(path) as handle:
            match = re.fullmatch(r"annotated (\d+) of (\d+) pins", handle.read().strip())
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if match is None:
        raise BreakdownError(f"{path}: no pin count")
    return int(match.group(1)), int(match.group(2))


GATE_ACTIVITY = re.compile(r"^gate (\S+) (\S+) ([-+.\deE]+) ([-+.\deE]+)$")


def read_gate_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = GATE_ACTIVITY.match(line.strip())
                if match is None:
                    raise BreakdownError(f"{path}: unread line {line.strip()[:80]}")
                activity[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    return activity


# ----------------------------------------------------------------------
# Logic cones
# ----------------------------------------------------------------------

# Registers, gates and macros that a net reaches first, forward, or that
# drive it, backward. Partitions in the top count as ports.
def cone_walker(netlist, nets, forward):
    memo = {}

    def endpoint(cell):
        return cell.sequential or cell.gate or (cell.macro and not cell.block)

    def walk(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo and not expanded:
                continue
            if forward:
                neighbours = [(instance, pin) for instance, pin in netlist.loads.get(net, [])]
            else:
                driver = netlist.drivers.get(net)
                neighbours = [] if driver is None else [driver]
            following = []
            found = set()
            for instance, pin in neighbours:
                if instance == "port":
                    continue
                cell, pins = netlist.instances[instance]
                if endpoint(cell):
                    found.add(instance)
                elif cell.macro:
                    continue
                elif forward:
                    following += [net for net in output_nets(cell, pins) if net not in nets]
                else:
                    following += [pins[pin] for pin in input_pins(cell, pins) if pins[pin] not in nets]
            if not expanded:
                missing = [next_net for next_net in following if next_net not in memo]
                if missing:
                    stack.append((net, True))
                    stack += [(next_net, False) for next_net in missing]
                    memo.setdefault(net, None)
                    continue
            for next_net in following:
                if memo.get(next_net) is None:
                    raise BreakdownError(f"combinational loop through net {next_net}")
                found |= memo[next_net]
            memo[net] = frozenset(found)
        return memo[start] or frozenset()

    return walk


# ----------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------

def read_instances(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != INSTANCE_COLUMNS:
                raise BreakdownError(f"{path}: columns {' '.join(header)}, expected {' '.join(INSTANCE_COLUMNS)}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
                rows[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise BreakdownError(f"{path}: {error}")
    return rows


POWER_LINE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    started = False
    for line in lines:
        if line.startswith("-----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        match = POWER_LINE.match(line)
        if match is None:
            raise BreakdownError(f"{path}: unread line {line[:80]}")
        try:
            values = [float(value) for value in match.groups()[:4]]
        except ValueError:
            raise BreakdownError(f"{path}: unread line {line[:80]}")
        rows[match.group(5).replace("\\", "")] = values
    if not rows:
        raise BreakdownError(f"{path}: no instance power")
    return rows


# ----------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------

def read_run(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    text = " ".join(item.get("text", "") for item in items if item.get("name") == "total")
    workload = re.search(r"on the run test=(\w+),", text)
    if workload is None:
        raise BreakdownError(f"{path}: no power run named")
    figures = report.get("figures", {})
    try:
        standard = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    except (KeyError, TypeError):
        raise BreakdownError(f"{path}: power figures missing")
    copies = [copy for copy in COPIES if f"designs/rxbf_partition.{copy}.json" in report.get("inputs", {})]
    return workload.group(1), copies, standard


def run_tool(arguments, stage):
    environment = dict(os.environ, BREAKDOWN_RUN=os.path.abspath(arguments.run), BREAKDOWN_STAGE=stage,
                       BREAKDOWN_OUT=os.path.abspath(arguments.out), BREAKDOWN_CELL_LIB=arguments.cell_lib)
    if arguments.placed:
        environment.update(BREAKDOWN_DEF=os.path.abspath(arguments.placed), BREAKDOWN_LEFS=" ".join(arguments.lef),
                           BREAKDOWN_RC=arguments.rc)
    log = os.path.join(arguments.out, f"{stage}.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(arguments.tool) + [arguments.script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise BreakdownError(f"the {stage} run ended with exit {result.returncode}, see {log}")


def level_breakdown(arguments):
    run = arguments.run
    workload, copies, standard = read_run(run)
    reference = read_instances(os.path.join(run, "power", "instances.tsv"))
    os.makedirs(arguments.out, exist_ok=True)

    # A placed layout has no netlist of its own, so the tool writes one.
    cells = {}
    read_liberty(arguments.cell_lib, False, cells)
    macro_libs = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    for path in macro_libs:
        read_liberty(path, True, cells)
    if arguments.placed:
        if not arguments.reuse:
            run_tool(arguments, "netlist")
        netlist = read_netlist(os.path.join(arguments.out, "layout.v"), cells)
    else:
        netlist = read_netlist(os.path.join(run, "layout", "final.v"), cells)
    level = netlist.module
    if level not in UNITS:
        raise BreakdownError(f"{run}: no unit table for {level}")
    units = classify(level, netlist)
    gate_groups = classify_gates(level, netlist)
    if level == "rxbf_top":
        copy = "top"
    elif len(copies) == 1:
        copy = copies[0]
    else:
        raise BreakdownError(f"{run}: the run names no single partition copy")

    nets, roots = clock_nets(netlist)
    clock_pins = set(netlist.ports) & roots
    for net in nets:
        driver = netlist.drivers[net]
        for instance, pin in [driver] + netlist.loads.get(net, []):
            if instance != "port":
                clock_pins.add(f"{instance}/{pin}")
    domains = {}
    for gate in gate_groups:
        cell, pins = netlist.instances[gate]
        domains[gate] = gate_domain(netlist, [net for net in output_nets(cell, pins) if net in nets], nets)
    root = None
    if arguments.root_activity:
        if level != "rxbf_partition" or arguments.placed:
            raise BreakdownError("a root gate opens only on the routed partition")
        if len(roots) != 1:
            raise BreakdownError(f"{run}: clock ports {' '.join(sorted(roots))}, expected one")
        port = sorted(roots)[0]
        root = (port, *read_root_activity(arguments.root_activity, copy), gate_domain(netlist, [port], nets))

    reports = ["real.txt", "clock.txt", "gate_activity.txt", "annotation.txt"]
    reports += [f"gate_{identifier}.txt" for identifier in sorted(set(gate_groups.values()))]
    reports += [f"gate_{ROOT_GATE}.txt"] if root else []
    if arguments.reuse:
        for name in reports:
            if not os.path.exists(os.path.join(arguments.out, name)):
                raise BreakdownError(f"{arguments.out}: no {name} to reuse")
    else:
        with open(os.path.join(arguments.out, "clock_pins.txt"), "w") as handle:
            handle.write("\n".join(sorted(clock_pins)) + "\n")
        write_gate_file(os.path.join(arguments.out, "gates.txt"), netlist, gate_groups, domains, root)
        run_tool(arguments, "power")
    real = read_report(os.path.join(arguments.out, "real.txt"))
    clock = read_report(os.path.join(arguments.out, "clock.txt"))
    annotated, pin_count = read_annotation(os.path.join(arguments.out, "annotation.txt"))

    # The real run must repeat the sign-off run. A placed layout has none
    # to repeat, so there the activity must reach nearly every pin.
    reference_total = sum(values[3] for _, values in reference.values())
    real_total = sum(values[3] for values in real.values())
    if arguments.placed:
        if pin_count - annotated > PLACED_UNANNOTATED * pin_count:
            raise BreakdownError(f"the activity reaches {annotated} of {pin_count} pins of the placed layout")
    elif abs(real_total - reference_total) > TOLERANCE * reference_total:
        raise BreakdownError(f"instances sum to {real_total * 1e3:.4f} mW, the sign-off run's "
                             f"instances.tsv to {reference_total * 1e3:.4f} mW")
    missing = [name for name in netlist.instances if name not in real or name not in clock]
    if missing:
        raise BreakdownError(f"{len(missing)} instances without power, first {missing[0]}")
    for name, values in real.items():
        if name not in netlist.instances and values[3] > 0.0:
            raise BreakdownError(f"{name} draws {values[3]:.3e} W and is not in the netlist")

    # Shares of each clock sink, gate and tree cell. A tree cell that
    # reaches every sink of its clock port belongs to the clock root.
    sinks = clock_sinks(netlist, units, nets)
    root_sinks = {root: len(sinks(root)) for root in roots}
    root_id = ROOT[level][0]

    def port_of(net):
        while True:
            instance, pin = netlist.drivers[net]
            if instance == "port":
                return net
            cell, pins = netlist.instances[instance]
            net = pins[sorted(cell.clocks)[0]] if cell.gate else pins[input_pins(cell, pins)[0]]

    def clock_shares(instance):
        cell, pins = netlist.instances[instance]
        counts = collections.Counter()
        reached = {}
        for net in output_nets(cell, pins):
            reached.update(sinks(net))
        counts.update(reached.values())
        return counts, len(reached)

    shares = {}
    kinds = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell.sequential or cell.macro:
            continue
        if cell.gate:
            kinds[instance] = "clock_gates"
            shares[instance], _ = clock_shares(instance)
        elif any(net in nets for net in output_nets(cell, pins)):
            kinds[instance] = "clock_tree"
            counts, reached = clock_shares(instance)
            if reached == root_sinks[port_of(output_nets(cell, pins)[0])]:
                counts = collections.Counter({root_id: 1})
            shares[instance] = counts

    forward = cone_walker(netlist, nets, True)
    backward = cone_walker(netlist, nets, False)

    # Shares by unit and register group of the endpoints
    def endpoint_shares(endpoints):
        counts = collections.Counter()
        for endpoint in endpoints:
            cell, _ = netlist.instances[endpoint]
            if cell.gate:
                gate = shares[endpoint]
                total = sum(gate.values())
                for unit, count in gate.items():
                    counts[unit, group_of(endpoint)] += count / total
            else:
                counts[units[endpoint], group_of(endpoint)] += 1
        return counts

    feedthrough = FEEDTHROUGH[level][0]
    for instance, (cell, pins) in netlist.instances.items():
        if cell.sequential or cell.macro or instance in kinds:
            continue
        kinds[instance] = "logic"
        reached = set()
        for net in output_nets(cell, pins):
            reached |= forward(net)
        if not reached:
            for pin in input_pins(cell, pins):
                reached |= backward(pins[pin])
        counts = endpoint_shares(reached)
        shares[instance] = counts if counts else collections.Counter({(feedthrough, "ports"): 1})

    # Power by unit and kind, in W
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    flops = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    logic_groups = collections.Counter()
    sram = 0.0
    for instance, (cell, pins) in netlist.instances.items():
        total = real[instance][3]
        if cell.macro:
            if not cell.block:
                sram += total
            continue
        if cell.sequential:
            unit = units[instance]
            clock_part = clock[instance][3]
            table[unit]["clock_pins"] += clock_part
            table[unit]["data"] += total - clock_part
            flops[unit] += 1
            group = groups[unit, group_of(instance)]
            group[0] += 1
            group[1] += clock_part
            group[2] += total - clock_part
            continue
        counts = shares[instance]
        weight = sum(counts.values())
        for key, count in counts.items():
            unit = key[0] if kinds[instance] == "logic" else key
            table[unit][kinds[instance]] += total * count / weight
            if kinds[instance] == "logic":
                logic_groups[key] += total * count / weight

    # Dynamic power left on a non-clock cell means the clock run kept
    # activity it should have dropped.
    for instance, kind in kinds.items():
        if kind == "logic" and sum(clock[instance][:2]) > 1e-12:
            raise BreakdownError(f"{instance} keeps {sum(clock[instance][:2]):.3e} W in the clock run")

    cells_total = sum(sum(row.values()) for row in table.values())
    if not arguments.placed and abs(cells_total * 1e3 - standard) > TOLERANCE * standard + 1e-4:
        raise BreakdownError(f"standard cells sum to {cells_total * 1e3:.4f} mW, the report gives {standard:.4f} mW")

    # Each gate group against the same registers on the gate's own input
    # clock. Without the gate its output net stays and switches at the
    # input rate, so only the gate's switching power counts there.
    activity = read_gate_activity(os.path.join(arguments.out, "gate_activity.txt"))
    gates = []
    for identifier, _, _ in GATES[level]:
        members = sorted(gate for gate, group in gate_groups.items() if group == identifier)
        if not members:
            continue
        opened = read_report(os.path.join(arguments.out, f"gate_{identifier}.txt"))
        sinks = set().union(*(domains[gate]["sinks"] for gate in members))
        tree = set().union(*(domains[gate]["tree"] for gate in members))
        nested = set().union(*(domains[gate]["nested"] for gate in members)) - set(members)
        absent = [name for name in sinks | tree | nested | set(members) if name not in opened]
        if absent:
            raise BreakdownError(f"gate group {identifier}: {len(absent)} cells without power, first {absent[0]}")
        gated = sum(clock[name][3] for name in sinks | tree) + sum(real[gate][3] for gate in members)
        ungated = sum(opened[name][3] for name in sinks | tree)
        ungated += sum(opened[name][3] - clock[name][3] for name in nested)
        ungated += sum(opened[gate][1] for gate in members)
        enables = set()
        for gate in members:
            cell, pins = netlist.instances[gate]
            for pin in input_pins(cell, pins):
                if pin not in cell.clocks:
                    enables |= {name for name in backward(pins[pin]) if netlist.instances[name][0].sequential}
        flops_behind = sum(1 for name in sinks if netlist.instances[name][0].sequential)
        gates.append([identifier, len(members), flops_behind,
                      sum(activity[gate][0] for gate in members), sum(activity[gate][1] for gate in members),
                      gated * 1e3, ungated * 1e3, len(enables), sum(real[name][3] for name in enables) * 1e3])

    # The partition side of its root gate, which the top's run sees only
    # as the clock pin of a block
    root_gate = None
    if root is not None:
        port, _, _, domain = root
        opened = read_report(os.path.join(arguments.out, f"gate_{ROOT_GATE}.txt"))
        members = domain["sinks"] | domain["tree"]
        gated = sum(clock[name][3] for name in members)
        ungated = sum(opened[name][3] for name in members)
        ungated += sum(opened[name][3] - clock[name][3] for name in domain["nested"])
        flops_behind = sum(1 for name in domain["sinks"] if netlist.instances[name][0].sequential)
        root_gate = [flops_behind, activity[port][0], activity[port][1], gated * 1e3, ungated * 1e3]

    return {
        "level": level,
        "workload": workload,
        "copy": copy,
        "run": os.path.abspath(run),
        "standard_mw": cells_total * 1e3,
        "real_mw": real_total * 1e3,
        "reference_mw": reference_total * 1e3,
        "sram_mw": sram * 1e3,
        "units": {unit: {kind: value * 1e3 for kind, value in row.items()} for unit, row in table.items()},
        "flops": dict(flops),
        "groups": [[unit, group, count, clock_part * 1e3, data * 1e3]
                   for (unit, group), (count, clock_part, data) in sorted(groups.items())],
        "logic_groups": [[unit, group, value * 1e3] for (unit, group), value in sorted(logic_groups.items())],
        "layout": "placed" if arguments.placed else "routed",
        "annotated_pins": [annotated, pin_count],
        "gates": gates,
        "root_gate": root_gate,
        "clock_nets": len(nets),
        "clock_roots": sorted(roots),
    }


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def rows_of(level):
    return [(identifier, name) for identifier, name, _ in UNITS[level]] + [ROOT[level], FEEDTHROUGH[level]]


def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule, "  ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def unit_rows(level, units, flops):
    rows = []
    totals = dict.fromkeys(KINDS, 0.0)
    count = 0
    for identifier, name in rows_of(level):
        row = units.get(identifier, dict.fromkeys(KINDS, 0.0))
        for kind in KINDS:
            totals[kind] += row[kind]
        count += flops.get(identifier, 0)
        rows.append([identifier, name, flops.get(identifier, "")] + [f"{row[kind]:.3f}" for kind in KINDS]
                    + [f"{sum(row.values()):.3f}"])
    return rows, totals, count


def total_row(name, totals, count):
    return ["", name, count] + [f"{totals[kind]:.3f}" for kind in KINDS] + [f"{sum(totals.values()):.3f}"]


UNIT_HEADER = ["Row", "Unit", "Flops"] + [f"{title} (mW)" for title in KIND_TITLES] + ["Total (mW)"]


GATE_HEADER = ["Row", "Gate", "Gates", "Flops", "Edges passed", "With (mW)", "Without (mW)", "Saving (mW)",
               "Enable flops (mW)", "Net (mW)"]


def sum_gates(results):
    gates = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for result in results:
        for identifier, count, flops, clock, gated_clock, gated, ungated, _, enables in result["gates"]:
            row = gates[identifier]
            for index, value in enumerate([count, flops, clock, gated_clock, gated, ungated, enables]):
                row[index] += value
    return gates


def gate_rows(level, gates, routed=None):
    rows = []
    for identifier, name, _ in GATES[level]:
        if identifier not in gates:
            continue
        count, flops, clock, gated_clock, gated, ungated, enables = gates[identifier]
        passed = gated_clock / clock if clock else 0.0
        row = [identifier, name, count, flops, f"{passed:.1%}", f"{gated:.3f}", f"{ungated:.3f}",
               f"{ungated - gated:.3f}", f"{enables:.3f}", f"{ungated - gated - enables:.3f}"]
        if routed is not None:
            other = routed.get(identifier)
            row.append("" if other is None else f"{other[5] - other[4]:.3f}")
        rows.append(row)
    return rows


def print_level(result):
    name = result["copy"]
    layout = result["layout"]
    rows, totals, count = unit_rows(result["level"], result["units"], result["flops"])
    rows.append(total_row("Standard cells", totals, count))
    rows.append(["", "SRAMs", ""] + [""] * len(KINDS) + [f"{result['sram_mw']:.3f}"])
    if layout == "placed":
        annotated, pin_count = result["annotated_pins"]
        source = (f"The placed layout's instances sum to {result['real_mw']:.3f} mW with the macros, and the "
                  f"activity reaches {annotated} of its {pin_count} pins.")
    else:
        source = (f"The real run's instances sum to {result['real_mw']:.3f} mW with the macros, the sign-off "
                  f"table's to {result['reference_mw']:.3f} mW.")
    print(table(f"Standard-cell power of {name} at test={result['workload']} on the {layout} layout by unit "
                f"and kind. {source}", UNIT_HEADER, rows))
    rows = gate_rows(result["level"], sum_gates([result]))
    print(table(f"Clock gates of {name} at test={result['workload']} on the {layout} layout, against their "
                f"registers on the gates' input clocks.", GATE_HEADER, rows))
    rows = [[unit, group, count, f"{clock_part:.3f}", f"{data:.3f}", f"{clock_part + data:.3f}"]
            for unit, group, count, clock_part, data in sorted(result["groups"], key=lambda row: -(row[3] + row[4]))]
    print(table(f"Flops of {name} at test={result['workload']} by register group.",
                ["Row", "Register group", "Flops", "Clock (mW)", "Data (mW)", "Total (mW)"], rows))
    rows = [[unit, group, f"{value:.3f}"] for unit, group, value in sorted(result["logic_groups"], key=lambda row: -row[2])]
    print(table(f"Logic of {name} at test={result['workload']} by the register group it reaches first.",
                ["Row", "Register group", "Logic (mW)"], rows))


def read_breakdowns(folder):
    results = {}
    for path in sorted(glob.glob(os.path.join(folder, "*", "breakdown.json"))):
        with open(path) as handle:
            result = json.load(handle)
        key = (result["workload"], result["copy"])
        if key in results:
            raise BreakdownError(f"two runs of {key[1]} at test={key[0]}")
        results[key] = result
    layouts = {result["layout"] for result in results.values()}
    if len(layouts) > 1:
        raise BreakdownError(f"{folder}: breakdowns of both placed and routed layouts")

    # A placed breakdown covers the partition copies alone
    parts = COPIES if layouts == {"placed"} else ["top"] + COPIES
    for workload in WORKLOADS:
        absent = [part for part in parts if (workload, part) not in results]
        if absent:
            raise BreakdownError(f"test={workload}: no breakdown of {', '.join(absent)} in {folder}")
    return results, parts, layouts.pop()


def chip_breakdown(arguments):
    results, parts, layout = read_breakdowns(arguments.folder)
    routed = None
    if arguments.routed:
        routed, _, routed_layout = read_breakdowns(arguments.routed)
        if routed_layout != "routed":
            raise BreakdownError(f"{arguments.routed} holds no routed breakdown")

    names = dict(rows_of("rxbf_partition") + rows_of("rxbf_top"))
    rows = []
    for workload in WORKLOADS:
        for part in parts:
            result = results[workload, part]
            if layout == "placed":
                annotated, pin_count = result["annotated_pins"]
                rows.append([f"test={workload}", part, f"{result['real_mw']:.3f}", f"{annotated} of {pin_count}",
                             result["clock_nets"], " ".join(result["clock_roots"])])
            else:
                deviation = abs(result["real_mw"] / result["reference_mw"] - 1.0)
                rows.append([f"test={workload}", part, f"{result['real_mw']:.3f}", f"{result['reference_mw']:.3f}",
                             f"{deviation:.4%}", result["clock_nets"], " ".join(result["clock_roots"])])
    if layout == "placed":
        print(table("Placed runs, with the macros, and the pins that the activity reaches.",
                    ["Run", "Part", "Placed (mW)", "Annotated pins", "Clock nets", "Clock ports"], rows))
    else:
        print(table("Real runs against the sign-off instance tables, with the macros.",
                    ["Run", "Part", "Real run (mW)", "Sign-off (mW)", "Deviation", "Clock nets", "Clock ports"], rows))

    whole = "Chip" if "top" in parts else "Partitions"
    for workload in WORKLOADS:
        units = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
        flops = collections.Counter()
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        logic_groups = collections.Counter()
        for part in parts:
            result = results[workload, part]
            for unit, row in result["units"].items():
                for kind in KINDS:
                    units[unit][kind] += row[kind]
            flops.update(result["flops"])
            for unit, group, count, clock_part, data in result["groups"]:
                groups[unit, group][0] += count
                groups[unit, group][1] += clock_part
                groups[unit, group][2] += data
            for unit, group, value in result["logic_groups"]:
                logic_groups[unit, group] += value

        partition_rows, partition_totals, partition_count = unit_rows("rxbf_partition", units, flops)
        rows = partition_rows + [total_row("Partitions", partition_totals, partition_count)]
        chip_totals = partition_totals
        chip_count = partition_count
        if "top" in parts:
            top_rows, top_totals, top_count = unit_rows("rxbf_top", units, flops)
            chip_totals = {kind: partition_totals[kind] + top_totals[kind] for kind in KINDS}
            chip_count += top_count
            rows += top_rows + [total_row("Top", top_totals, top_count)]
            rows += [total_row("Chip standard cells", chip_totals, chip_count)]
        sram = sum(results[workload, part]["sram_mw"] for part in parts)
        rows += [["", "SRAMs", ""] + [""] * len(KINDS) + [f"{sram:.3f}"]]
        print(table(f"{whole} at test={workload} on the {layout} layout by unit and kind, the partition rows "
                    f"summed over the four copies.", UNIT_HEADER, rows))

        chip = sum(chip_totals.values())
        ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))[:8]
        rows = [[unit, names[unit], f"{sum(row.values()):.3f}", f"{sum(row.values()) / chip:.1%}"]
                for unit, row in ranked]
        print(table(f"Largest consumers at test={workload}.", ["Row", "Unit", "Power (mW)", "Share"], rows))

        header = GATE_HEADER + (["Routed saving (mW)"] if routed else [])
        routed_gates = None
        if routed:
            routed_gates = sum_gates([routed[workload, part] for part in COPIES])
        rows = gate_rows("rxbf_partition", sum_gates([results[workload, part] for part in COPIES]), routed_gates)
        if "top" in parts:
            top_gates = sum_gates([results[workload, "top"]])
            for part in COPIES:
                root_gate = results[workload, part].get("root_gate")
                if root_gate is not None and ROOT_TOP_GATE in top_gates:
                    flops, _, _, gated, ungated = root_gate
                    top_gates[ROOT_TOP_GATE][1] += flops
                    top_gates[ROOT_TOP_GATE][4] += gated
                    top_gates[ROOT_TOP_GATE][5] += ungated
            rows += gate_rows("rxbf_top", top_gates)
        print(table(f"Clock gates at test={workload} on the {layout} layout, the partition rows summed over the "
                    f"four copies, against their registers on the gates' input clocks.", header, rows))

        ranked = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2]))[:arguments.groups]
        rows = [[unit, group, count, f"{clock_part:.3f}", f"{data:.3f}", f"{clock_part + data:.3f}"]
                for (unit, group), (count, clock_part, data) in ranked]
        print(table(f"Register groups at test={workload}, largest first.",
                    ["Row", "Register group", "Flops", "Clock (mW)", "Data (mW)", "Total (mW)"], rows))

        rows = [[unit, group, f"{value:.3f}"] for (unit, group), value in logic_groups.most_common(arguments.groups)]
        print(table(f"Logic at test={workload} by the register group it reaches first, largest first.",
                    ["Row", "Register group", "Logic (mW)"], rows))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one sign-off power run")
    level.add_argument("run", help="sign-off power run folder")
    level.add_argument("--out", required=True, help="folder of this run's tables")
    level.add_argument("--cell-lib", required=True, help="standard-cell Liberty of the power corner")
    level.add_argument("--tool", help="command that runs the script with OpenROAD")
    level.add_argument("--script", default="flow/common/power_breakdown.tcl")
    level.add_argument("--reuse", action="store_true", help="read the power tables already in --out")
    level.add_argument("--placed", help="placed DEF to analyse in place of the run's routed layout")
    level.add_argument("--lef", nargs="*", default=[], help="LEF files of the placed DEF")
    level.add_argument("--rc", help="wire RC settings for the placed DEF")
    level.add_argument("--root-activity", help="the top's activity file, to open the partition's root gate")
    chip = commands.add_parser("chip", help="sum of the levels' breakdowns")
    chip.add_argument("folder", help="folder with one subfolder per run")
    chip.add_argument("--groups", type=int, default=30, help="register groups listed")
    chip.add_argument("--routed", help="folder of the routed breakdowns, whose gate savings are shown beside")
    arguments = parser.parse_args()

    try:
        if arguments.command == "chip":
            return chip_breakdown(arguments)
        if not arguments.reuse and not arguments.tool:
            raise BreakdownError("either --tool or --reuse is needed")
        if arguments.placed and (not arguments.lef or not arguments.rc):
            raise BreakdownError("a placed layout needs --lef and --rc")
        result = level_breakdown(arguments)
        with open(os.path.join(arguments.out, "breakdown.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        print_level(result)
    except BreakdownError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
