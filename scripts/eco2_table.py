#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco2_table.py
# ECO 2's gates and pin moves on the top's spares
# ----------------------------------------------------------------------

"""Write ECO 2 as a table of spare gates and pin moves for the layout script.

ECO 2 changes three next-state functions and the reset of the registers
that drive the bank macros' pins. Each change is written here as a rule
on the layout's own registers and nets, so that the table follows the
layout. The changed layout is proved equal to the patched RTL's netlist
afterwards, which is what holds the rules to the RTL.
"""

import argparse
import collections
import re
import sys

import eco_patch

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+_\d+)_(\d+)$")
MAX_FANOUT = 8


def fail(message):
    print(f"FAIL eco2 table: {message}")
    raise SystemExit(1)


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def read_places(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    scale = None
    for line in open(path):
        if scale is None:
            units = re.search(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not places or scale is None:
        fail(f"{path}: no placed component read")
    return places


class Layout:
    def __init__(self, netlist, cells, places, layers, held):
        self.netlist = netlist
        self.cells = cells
        self.places = places
        self.layers = layers
        self.held = set(held)

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pins(self, instance):
        if instance not in self.netlist.instances:
            fail(f"the layout has no instance {instance}")
        return self.netlist.instances[instance][1]

    def output(self, instance):
        outputs = [net for pin, net in self.pins(instance).items() if pin in self.cell(instance).outputs]
        if len(outputs) != 1:
            fail(f"{instance} has {len(outputs)} outputs")
        return outputs[0]

    def loads(self, net):
        return self.netlist.loads.get(net, [])

    def driver(self, net):
        if net not in self.netlist.driver:
            fail(f"the layout's net {net} has no driver")
        return self.netlist.driver[net][0]

    def place(self, instance):
        if instance not in self.places:
            fail(f"the DEF places no {instance}")
        return self.places[instance]

    def on_held_layer(self, net):
        return bool(self.layers.get(net, set()) & self.held)

    def is_buffer(self, instance):
        master = self.netlist.instances[instance][0]
        return master.startswith(("sg13g2_buf_", "sg13g2_inv_"))

    def register(self, name):
        """The flop of a register, by the name that synthesis gives it."""
        found = [instance for instance in self.netlist.instances
                 if instance.split("$")[0] == name and self.cell(instance).sequential]
        if len(found) != 1:
            fail(f"the layout has {len(found)} flops of register {name}")
        return found[0]

    def inverted(self, flop):
        """Whether a flop holds the complement of its register.

        A register that resets to 1 on a flop that can only be cleared
        holds its complement, which synthesis marks in the name's type
        (such as $_DFFE_PP1P_)."""
        kind = flop.split("$", 1)[1] if "$" in flop else ""
        ones = re.match(r"^_S?DFFE?_[PN][PN]1", kind) is not None
        return ones and "SET_B" not in self.pins(flop)

    def true_output(self, name):
        """The output net of a register that holds its value, not its complement."""
        flop = self.register(name)
        if self.inverted(flop):
            fail(f"{flop} holds the complement of {name}")
        return self.pins(flop)["Q"]


# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

class Spares:
    """Free spare gates of the layout, taken nearest first."""

    def __init__(self, layout, avoided):
        self.layout = layout
        self.free = {}
        for instance, (master, pins) in layout.netlist.instances.items():
            match = SPARE.match(instance)
            if match is None or layout.cell(instance).sequential:
                continue
            output = [net for pin, net in pins.items() if pin in layout.cell(instance).outputs]
            if (output and layout.loads(output[0])) or instance in avoided:
                continue
            self.free[instance] = master
        if not self.free:
            fail("the layout has no free spare gate")

    def count(self, kinds):
        return sum(master in kinds for master in self.free.values())

    def take(self, kinds, near):
        choices = [(eco_patch.distance(self.layout.place(instance), near), instance)
                   for instance, master in self.free.items() if master in kinds]
        if not choices:
            fail(f"no free spare of {', '.join(kinds)} is left")
        instance = min(choices)[1]
        del self.free[instance]
        return instance


def nearest_groups(layout, units, size):
    """Units (instance, pin) in groups of up to size: each group takes the
    first unit left in order of place and the units nearest it."""
    groups = []
    remaining = list(units)
    while remaining:
        remaining.sort(key=lambda unit: layout.place(unit[0]))
        seed = remaining.pop(0)
        seed_place = layout.place(seed[0])
        remaining.sort(key=lambda unit: eco_patch.distance(layout.place(unit[0]), seed_place))
        groups.append([seed] + remaining[:size - 1])
        remaining = remaining[size - 1:]
    return groups


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

class Table:
    # New nets take this prefix and a count. Other nets that the table
    # makes are named in new_nets.
    PREFIX = "eco2_n"

    def __init__(self, layout, spares):
        self.layout = layout
        self.spares = spares
        self.rows = []
        self.count = 0
        self.added = collections.Counter()
        self.new_nets = set()

    def net(self):
        self.count += 1
        return f"{self.PREFIX}{self.count}"

    # Gate functions on spare kinds; an unused input stays on its tie
    # (low), so a multiplexer or an exclusive OR with one input low is
    # a buffer.
    GATES = {
        "inv": (("sg13g2_inv_1", {"A": 0}, "Y"), ("sg13g2_nand2_1", {"A": 0, "B": 0}, "Y"),
                ("sg13g2_nor2_1", {"A": 0, "B": 0}, "Y")),
        "buf": (("sg13g2_buf_1", {"A": 0}, "X"), ("sg13g2_xor2_1", {"A": 0, "B": "tie"}, "X"),
                ("sg13g2_mux2_1", {"A0": 0, "A1": "tie", "S": "tie"}, "X")),
        "nand": (("sg13g2_nand2_1", {"A": 0, "B": 1}, "Y"),),
        "nor": (("sg13g2_nor2_1", {"A": 0, "B": 1}, "Y"),),
        "mux": (("sg13g2_mux2_1", {"A0": 0, "A1": 1, "S": 2}, "X"),),
        "and_not": (("sg13g2_mux2_1", {"A0": 0, "A1": "tie", "S": 1}, "X"),),
    }

    def gate(self, function, inputs, near, source, kinds=None, output=None):
        """A spare gate of the function, whose output net may be named
        before its row."""
        options = [option for option in self.GATES[function] if kinds is None or option[0] in kinds]
        instance = self.spares.take([option[0] for option in options], near)
        master = self.spares.layout.netlist.instances[instance][0]
        _, pins, output_pin = next(option for option in options if option[0] == master)
        connections = " ".join(f"{pin}={'tie' if index == 'tie' else inputs[index]}"
                               for pin, index in pins.items())
        output = output or self.net()
        place = self.layout.place(instance)
        self.rows.append(("gate", instance, master, connections, f"{output_pin}={output}", source,
                          f"{place[0]:.1f} {place[1]:.1f}"))
        for pin, index in pins.items():
            if index != "tie":
                self.added[inputs[index]] += 1
        return output, instance

    def move(self, instance, pin, net, source):
        master = self.layout.netlist.instances[instance][0]
        old = self.layout.pins(instance)[pin]
        if self.layout.on_held_layer(old):
            fail(f"{instance}/{pin} would leave {old}, whose wire is on a held layer")
        place = self.layout.place(instance)
        self.rows.append(("reconnect", instance, master, f"{pin}={net}", "", f"{source}, was {old}",
                          f"{place[0]:.1f} {place[1]:.1f}"))
        self.added[old] -= 1
        self.added[net] += 1

    def check_fanout(self):
        for net, extra in sorted(self.added.items()):
            if net.startswith(self.PREFIX) or net in self.new_nets:
                loads = extra
            else:
                loads = len(self.layout.loads(net)) + extra
            if loads > MAX_FANOUT:
                fail(f"net {net} would drive {loads} loads, over the limit of {MAX_FANOUT}")


# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

def cone(layout, net, stop):
    """Instances in the combinational fan-in of a net."""
    found = set()
    pending = [net]
    while pending:
        instance = layout.driver(pending.pop())
        if instance == "" or instance in found or layout.cell(instance).sequential or instance in stop:
            continue
        found.add(instance)
        pending += [value for pin, value in layout.pins(instance).items() if pin in layout.cell(instance).inputs]
    return found


def functional_loads(layout, net, inverted=False):
    """Loads of a net through its buffers and inverters, with the net that
    feeds each and its polarity, scan inputs left out."""
    for instance, pin in layout.loads(net):
        if pin == "SCD":
            continue
        if layout.is_buffer(instance):
            master = layout.netlist.instances[instance][0]
            yield from functional_loads(layout, layout.output(instance), inverted ^ master.startswith("sg13g2_inv_"))
        else:
            yield instance, pin, net, inverted


def head_after_flush(layout, table):
    """The cascade takes the head bit as head && !flush.

    Every load of the head register's output, through its buffers and
    inverters, moves to the new signal of its polarity, except those in
    the register's own next-state cone. The new signal is made from the
    net that fed those loads, which the layout has already buffered for
    their distance."""
    head = layout.register("u_sequencer.line_head")
    flush_net = layout.true_output("u_sequencer.cascade_flush")
    own = cone(layout, layout.pins(head)["D"], set())
    moved = [load for load in functional_loads(layout, layout.pins(head)["Q"], layout.inverted(head))
             if load[0] not in own]
    sources = {(net, inverted) for _, _, net, inverted in moved}
    if len(sources) != 1:
        fail(f"the head bit's loads outside its own cone hang on {len(sources)} nets, not one")
    source, inverted = sources.pop()
    near = centre([layout.place(instance) for instance, _, _, _ in moved])
    if inverted:
        head_now, _ = table.gate("nor", [source, flush_net], near, "head_now")
        new, _ = table.gate("inv", [head_now], near, "head_now", ["sg13g2_inv_1"])
    else:
        new, _ = table.gate("and_not", [source, flush_net], near, "head_now")
    for instance, pin, _, _ in moved:
        table.move(instance, pin, new, "head_now")
    return len(moved)


def enable_for_taken_word(layout, table):
    """The datapath gate's enable also opens for the input register's next word."""
    layout.true_output("u_cascade.datapath_enable")
    layout.true_output("u_cascade.input_valid")
    enable = layout.register("u_cascade.datapath_enable")
    taken = layout.register("u_cascade.input_valid")
    old = layout.pins(enable)["D"]
    word = layout.pins(taken)["D"]
    near = layout.place(enable)
    either, _ = table.gate("nor", [old, word], near, "datapath_enable")
    new, _ = table.gate("inv", [either], near, "datapath_enable")
    table.move(enable, "D", new, "datapath_enable")


def no_late_arm_in_slots(layout, table):
    """The late-arm bit is not set while the state is RUN (3)."""
    layout.true_output("u_sequencer.late_arm")
    late = layout.register("u_sequencer.late_arm")
    state = [layout.true_output(f"u_sequencer.state[{bit}]") for bit in range(3)]
    old = layout.pins(late)["D"]
    near = layout.place(late)
    low_bits, _ = table.gate("nand", [state[1], state[0]], near, "late_arm")
    running, _ = table.gate("nor", [low_bits, state[2]], near, "late_arm")
    new, _ = table.gate("and_not", [old, running], near, "late_arm")
    table.move(late, "D", new, "late_arm")


def through_buffers(netlist, net):
    """The driver of a net past its buffers and inverters, and the polarity."""
    inverted = False
    while True:
        driver = netlist.driver.get(net, ("", ""))[0]
        if not driver:
            return "", inverted
        master, pins = netlist.instances[driver]
        if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return driver, inverted
        inverted ^= master.startswith("sg13g2_inv_")
        net = pins["A"]


def reset_targets(new_netlist, cells, register):
    """Flops of the patched netlist whose reset comes from a register:
    a multiplexer, through buffers, whose functional input is that
    register, through buffers."""
    targets = {}
    for instance, (master, pins) in new_netlist.instances.items():
        if not cells[master].sequential:
            continue
        for pin in ("RESET_B", "SET_B"):
            if pin not in pins:
                continue
            driver, inverted = through_buffers(new_netlist, pins[pin])
            if inverted or not driver or not new_netlist.instances[driver][0].startswith("sg13g2_mux2_"):
                continue
            chosen, inverted = through_buffers(new_netlist, new_netlist.instances[driver][1]["A0"])
            if not inverted and chosen.split("$")[0] == register:
                targets[instance.split("$")[0]] = pin
    return targets


def request_targets(new_netlist, cells):
    """Flops of the patched netlist whose reset comes from the core state register."""
    targets = reset_targets(new_netlist, cells, "u_registers.core_state")
    if not targets:
        fail("no register of the patched netlist is reset from the core state register")
    return targets


def request_reset(layout, table, targets):
    """A tree from test_mode ? rst_n : core_state to every target's reset pin."""
    flops = {}
    for name, pin in sorted(targets.items()):
        flop = layout.register(name)
        if pin not in layout.pins(flop):
            fail(f"{flop} has no pin {pin}")
        flops[flop] = pin

    # A buffer of the old tree that drives mostly targets joins the new
    # tree as a whole, and its other loads go to the net that fed it, which
    # carries the same reset. Each such buffer saves leaves of the new
    # tree, whose spares are few.
    loads = {}
    net_of = {}
    units = set(flops.items())
    moves = []

    def old_loads(net):
        if net not in loads:
            loads[net] = {(instance, pin) for instance, pin in layout.loads(net)}
        return loads[net]

    def candidates():
        seen = set()
        for instance, pin in list(units):
            net = net_of.get((instance, pin), layout.pins(instance)[pin])
            driver = layout.driver(net)
            if not driver or driver in seen:
                continue
            seen.add(driver)
            if not layout.netlist.instances[driver][0].startswith("sg13g2_buf_"):
                continue
            parent = net_of.get((driver, "A"), layout.pins(driver)["A"])
            if (driver, "A") in units:
                continue
            here = old_loads(net)
            joined = {load for load in here if load in units}
            others = here - joined
            gain = len(joined) - 1 - len(others)
            room = MAX_FANOUT - (len(old_loads(parent)) + len(others) - 1)
            if gain > 0 and room >= 0 and not layout.on_held_layer(parent):
                yield gain, driver, net, parent, joined, others

    while True:
        best = max(candidates(), default=None, key=lambda entry: (entry[0], entry[1]))
        if best is None:
            break
        _, driver, net, parent, joined, others = best
        units -= joined
        units.add((driver, "A"))
        old_loads(parent).discard((driver, "A"))
        for load in sorted(others):
            old_loads(net).discard(load)
            old_loads(parent).add(load)
            net_of[load] = parent
            moves.append((load, parent))
    # A load that was moved up and later joined the new tree itself moves
    # once, with the units.
    moves = {load: parent for load, parent in moves if load not in units}
    for (instance, pin), parent in sorted(moves.items()):
        table.move(instance, pin, parent, "request_rst_n, other load of a buffer that joins the new tree")
    print(f"request_rst_n: {len(units)} units after {len(moves)} other loads moved")
    units = sorted(units)

    # Root beside the core state register, on the nets of the core reset's
    # own scan bypass
    state = layout.true_output("u_registers.core_state")
    release = layout.true_output("core_release")
    bypass = [instance for instance, pin in layout.loads(release)
              if pin == "A0" and layout.netlist.instances[instance][0].startswith("sg13g2_mux2_")]
    if len(bypass) != 1:
        fail(f"core_release drives {len(bypass)} multiplexers, not the one scan bypass")
    bypass_pins = layout.pins(bypass[0])
    root, _ = table.gate("mux", [state, bypass_pins["A1"], bypass_pins["S"]],
                         layout.place(layout.register("u_registers.core_state")), "request_rst_n")

    # Leaves of up to MAX_FANOUT loads, nearest units together
    groups = nearest_groups(layout, units, MAX_FANOUT)

    leaves = [(group, centre([layout.place(instance) for instance, _ in group])) for group in groups]

    # The root drives as many non-inverting leaves as the spares allow,
    # those farthest from it first, and an inverter for each group of
    # inverting leaves near it. A NAND or NOR with joined inputs loads
    # its source twice.
    buffers = table.spares.count([option[0] for option in Table.GATES["buf"]])
    direct = min(buffers, MAX_FANOUT, len(leaves))
    while direct > 0 and direct + -(-(len(leaves) - direct) // (MAX_FANOUT // 2)) > MAX_FANOUT:
        direct -= 1
    root_place = layout.place(layout.register("u_registers.core_state"))
    leaves.sort(key=lambda leaf: -eco_patch.distance(leaf[1], root_place))
    middle = None
    for index, (group, near) in enumerate(leaves):
        if index < direct:
            net, _ = table.gate("buf", [root], near, "request_rst_n")
        else:
            if middle is None or table.added[middle] > MAX_FANOUT - 2:
                middle, _ = table.gate("inv", [root], near, "request_rst_n", ["sg13g2_inv_1"])
            net, _ = table.gate("inv", [middle], near, "request_rst_n")
        for instance, pin in group:
            table.move(instance, pin, net, "request_rst_n")
    driven = table.added[root]
    if driven > MAX_FANOUT:
        fail(f"the root drives {driven} leaves and inverters")
    return len(flops), len(units), len(leaves)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep-layers", nargs="+", required=True, help="layers that the change must not touch")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares whose pins the router cannot reach")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_layout(arguments):
    """The cells, the start layout and the patched netlist."""
    cells = eco_patch.read_liberty(arguments.lib)
    netlist = eco_patch.read_verilog(arguments.layout, cells)
    new_netlist = eco_patch.read_verilog(arguments.new, cells)
    places = read_places(arguments.def_path)
    layers = eco_patch.read_net_layers(arguments.def_path, eco_patch.read_via_layers(arguments.lef))
    return cells, Layout(netlist, cells, places, layers, arguments.keep_layers), new_netlist


def write_table(arguments, writer, rows):
    with open(arguments.out, "w") as out:
        out.write(f"# written by {writer}, do not edit\n")
        out.write(f"# from the layout netlist {arguments.layout}, its DEF {arguments.def_path}"
                  f" and the new netlist {arguments.new}\n")
        out.write("role\tinstance\tcell\tinputs\toutput\tfrom\tplace_um\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def main():
    arguments = read_arguments()
    cells, layout, new_netlist = read_layout(arguments)
    spares = Spares(layout, set(arguments.avoid))
    table = Table(layout, spares)

    head_loads = head_after_flush(layout, table)
    enable_for_taken_word(layout, table)
    no_late_arm_in_slots(layout, table)
    flops, units, leaves = request_reset(layout, table, request_targets(new_netlist, cells))
    table.check_fanout()

    write_table(arguments, "scripts/eco2_table.py", table.rows)
    gates = sum(row[0] == "gate" for row in table.rows)
    moves = sum(row[0] == "reconnect" for row in table.rows)
    print(f"head_now: {head_loads} loads moved")
    print(f"request_rst_n: {flops} flops in {units} units, {leaves} leaves")
    print(f"PASS eco2 table: {gates} spare gates, {moves} pin moves, {len(spares.free)} spare gates left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
