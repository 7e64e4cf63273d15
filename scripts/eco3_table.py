#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco3_table.py
# ECO 3's gates and pin moves on the top's spares
# ----------------------------------------------------------------------

"""Write ECO 3 as a table of spare gates and pin moves for the layout script.

ECO 3 adds a second synchronizer of the reset's assertion, on two spare
flops, and clears every register of the register block, the sequencer,
the bank module and the top's BIST from it. Each change is a rule on the
layout's own registers and nets and on the patched netlist, whose
equivalence with the changed layout is proved afterwards.
"""

import sys

import eco_patch
import eco2_table
from eco2_table import Spares, Table, centre, nearest_groups

MAX_FANOUT = eco2_table.MAX_FANOUT


def fail(message):
    print(f"FAIL eco3 table: {message}")
    raise SystemExit(1)


# The classes of ECO 2's writer report through this module's message.
eco2_table.fail = fail


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

class EcoTable(Table):
    PREFIX = "eco3_n"

    # A constant 1 is a spare whose inputs all stay on their ties.
    GATES = dict(Table.GATES,
                 one=(("sg13g2_nand2_1", {"A": "tie", "B": "tie"}, "Y"),
                      ("sg13g2_nor2_1", {"A": "tie", "B": "tie"}, "Y"),
                      ("sg13g2_inv_1", {"A": "tie"}, "Y")))

    def __init__(self, layout, spares, avoided):
        super().__init__(layout, spares)
        self.taken_flops = set(avoided)
        self.ones = []

    def register(self, inputs, near, output, source):
        """A spare flop with its data and reset pins, stitched into a chain
        by the layout script."""
        choices = [(eco_patch.distance(self.layout.place(name), near), name)
                   for name, (master, _) in self.layout.netlist.instances.items()
                   if eco2_table.SPARE.match(name) and self.layout.cell(name).sequential
                   and not self.layout.loads(self.layout.pins(name).get("Q", ""))
                   and name not in self.taken_flops]
        if not choices:
            fail("no free spare flop is left")
        instance = min(choices)[1]
        self.taken_flops.add(instance)
        master = self.layout.netlist.instances[instance][0]
        place = self.layout.place(instance)
        connections = " ".join(f"{pin}={net}" for pin, net in inputs.items())
        self.rows.append(("register", instance, master, connections, f"Q={output}", source,
                          f"{place[0]:.1f} {place[1]:.1f}"))
        for net in inputs.values():
            self.added[net] += 1
        return output, instance

    def check_fanout(self):
        super().check_fanout()
        for net, extra in sorted(self.added.items()):
            if net.startswith(self.PREFIX) or net in self.new_nets or net not in self.layout.netlist.driver:
                continue
            if len(self.layout.loads(net)) + extra == 0 and self.layout.is_buffer(self.layout.driver(net)):
                fail(f"buffer {self.layout.driver(net)} would be left without a load")


# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

def bank_targets(new_netlist, cells):
    """Flops of the patched netlist whose reset is the bank reset."""
    targets = eco2_table.reset_targets(new_netlist, cells, "bank_reset_held")
    if not targets:
        fail("no register of the patched netlist is reset from the bank reset register")
    return targets


def data_cone_flops(layout, nets):
    """Flops whose outputs reach the nets through logic alone."""
    found = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = layout.netlist.driver.get(net, ("", ""))[0]
        if not instance:
            continue
        if layout.cell(instance).sequential:
            found.add(instance)
            continue
        if layout.netlist.instances[instance][0].startswith("RM_"):
            continue
        pending += [value for pin, value in layout.pins(instance).items() if pin in layout.cell(instance).inputs]
    return found


def target_flop(layout, name):
    """The flop of a register by its name, or the spare flop that an
    earlier ECO gave it, whose output net has the register's name."""
    named = [instance for instance in layout.netlist.instances
             if instance.split("$")[0] == name and layout.cell(instance).sequential]
    spares = [instance for instance, (_, pins) in layout.netlist.instances.items()
              if eco2_table.SPARE.match(instance) and layout.cell(instance).sequential and pins.get("Q") == name]
    if len(named) + len(spares) != 1:
        fail(f"the layout has {len(named) + len(spares)} flops of register {name}")
    return (named + spares)[0]


# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

def synchronizer(layout, table):
    """Two spare flops after the synchronized core reset, the second beside
    the root of ECO 2's tree, which moves onto it, and the first next to
    it. A buffer beside the second takes the bank reset to a second root
    beside the core reset's multiplexer, at the top of the old tree, for
    the registers that leave that tree."""
    state = layout.true_output("u_registers.core_state")
    release = layout.true_output("core_release")
    roots = [instance for instance, pin in layout.loads(state)
             if pin == "A0" and eco2_table.SPARE.match(instance)
             and layout.netlist.instances[instance][0].startswith("sg13g2_mux2_")]
    if len(roots) != 1:
        fail(f"the core state register drives {len(roots)} spare multiplexers, not the one root of ECO 2")
    root = roots[0]
    bypass = [instance for instance, pin in layout.loads(release)
              if pin == "A0" and layout.netlist.instances[instance][0].startswith("sg13g2_mux2_")]
    if len(bypass) != 1:
        fail(f"core_release drives {len(bypass)} multiplexers, not the one scan bypass")
    core_mux = bypass[0]

    sample = "bank_reset_sample"
    table.new_nets.add(sample)
    # The flops' reset pins take a constant 1 from spares that the other
    # rules leave, given at the end.
    root_place = layout.place(root)
    one = table.net()
    table.ones.append((one, "bank_reset_held"))
    held, held_flop = table.register({"D": sample, "RESET_B": one}, root_place, "bank_reset_held", "bank_reset_held")
    table.new_nets.add(held)
    table.move(root, "A0", held, "request_rst_n")

    # The first stage samples the synchronized core reset, the net that
    # clears the core release.
    held_place = layout.place(held_flop)
    synchronized = open_copy(layout, table, layout.pins(layout.register("core_release"))["RESET_B"], held_place)
    one = table.net()
    table.ones.append((one, "bank_reset_sample"))
    table.register({"D": synchronized, "RESET_B": one}, held_place, sample, "bank_reset_sample")

    # The east root is the core reset's multiplexer over again, with the
    # bank reset in place of the core release.
    link, _ = table.gate("buf", [held], held_place, "request_rst_n, link to the east root")
    east_place = layout.place(core_mux)
    mux_pins = layout.pins(core_mux)
    east_root, east_mux = table.gate("mux", [link, open_copy(layout, table, mux_pins["A1"], east_place),
                                             open_copy(layout, table, mux_pins["S"], east_place)],
                                     east_place, "request_rst_n, east")
    return root, held, held_flop, east_root, east_mux

def tree_nets(layout, root):
    """Nets of ECO 2's reset tree under its root, with their polarity:
    its spare gates and the old buffers that joined it whole."""
    nets = {}
    pending = [(layout.output(root), False)]
    while pending:
        net, inverted = pending.pop()
        nets[net] = inverted
        for instance, pin in layout.loads(net):
            if layout.cell(instance).sequential:
                continue
            if eco2_table.SPARE.match(instance) or layout.is_buffer(instance):
                master = layout.netlist.instances[instance][0]
                flip = master.startswith(("sg13g2_inv_", "sg13g2_nand2_", "sg13g2_nor2_"))
                pending.append((layout.output(instance), inverted ^ flip))
    return nets


def open_copy(layout, table, net, near):
    """The net itself or a buffered copy of it that has room for a load,
    nearest first."""
    copies = [net]
    pending = [net]
    while pending:
        for instance, _ in layout.loads(pending.pop()):
            if layout.netlist.instances[instance][0].startswith("sg13g2_buf_") and not eco2_table.SPARE.match(instance):
                copies.append(layout.output(instance))
                pending.append(copies[-1])
    open_nets = [copy for copy in copies if len(layout.loads(copy)) + table.added[copy] < MAX_FANOUT]
    if not open_nets:
        fail(f"no copy of net {net} has room for another load")
    return min(open_nets, key=lambda copy: (eco_patch.distance(layout.place(layout.driver(copy)), near), copy))


def bist_data_root(layout, table, root, held, held_flop, flops):
    """Roots of their own for the registers that set the BIST data pins.

    Their clears reach the macros' BIST data through the data generator's
    logic, which the ECO 2 tree would make late for the setup of the next
    edge. They hang on two bypasses beside the bank reset register, each
    for a group of the nearest registers, to keep the load on each gate
    low: (held and not test_mode) or (rst_n and test_mode), once as NOR
    gates, whose output falls through parallel transistors, and once as
    NAND gates."""
    pins = layout.pins(root)
    near = layout.place(root)
    functional = layout.place(held_flop)
    groups = nearest_groups(layout, flops, -(-len(flops) // 2))

    # The functional branches take the spares beside the bank reset
    # register, and the shift branches any that are left.
    test_mode = open_copy(layout, table, pins["S"], functional)
    not_test, _ = table.gate("inv", [test_mode], functional, "request_rst_n, BIST data", ["sg13g2_inv_1"])
    shift = []
    roots = []
    for index, group in enumerate(groups):
        function = "nor" if index == 0 else "nand"
        test_side = table.net()
        if function == "nor":
            held_side, _ = table.gate("nor", [held, open_copy(layout, table, pins["S"], functional)], functional,
                                      "request_rst_n, BIST data")
            shift.append(("nor", [pins["A1"], not_test], test_side))
        else:
            held_side, _ = table.gate("nand", [held, not_test], functional, "request_rst_n, BIST data")
            shift.append(("nand", [pins["A1"], pins["S"]], test_side))
        bypass, _ = table.gate(function, [held_side, test_side], functional, "request_rst_n, BIST data")
        roots.append((bypass, group))
    for function, (port_reset, test), output in shift:
        inputs = [open_copy(layout, table, port_reset, near),
                  test if test.startswith("eco3_n") else open_copy(layout, table, test, near)]
        table.gate(function, inputs, near, "request_rst_n, BIST data, shift mode", output=output)
    for bypass, group in roots:
        for flop, pin in group:
            table.move(flop, pin, bypass, "request_rst_n, BIST data")

    # The root's multiplexer drives eight nodes over the width of the west
    # banks, and that load made the clears through it late. The nodes in
    # the spare cluster nearest the first group move onto that group's
    # bypass, which has room for them.
    bypass, group = roots[0]
    near = centre([layout.place(flop) for flop, _ in group])
    top = layout.output(root)
    nodes = [(instance, pin) for instance, pin in layout.loads(top) if eco2_table.SPARE.match(instance)]
    if not nodes:
        fail("the root of the ECO 2 tree drives no spare node")
    nearest = min(nodes, key=lambda load: (eco_patch.distance(layout.place(load[0]), near), load))[0]
    cluster = eco2_table.SPARE.match(nearest).group(1)
    moved = sorted(load for load in nodes if eco2_table.SPARE.match(load[0]).group(1) == cluster)
    if len(group) + len(moved) > MAX_FANOUT:
        fail(f"the BIST data bypass has no room for the {len(moved)} nodes of spare cluster {cluster}")
    for node, pin in moved:
        table.move(node, pin, bypass, "request_rst_n, off the root onto the BIST data bypass")
    return len(flops)


def join_old_buffers(layout, table, units):
    """Buffers of the old core reset tree whose loads are mostly targets
    join the new tree whole, and their other loads go to the net above the
    highest buffer that joins, which carries the same reset.

    Each buffer of the old tree is judged by the pin moves that it costs:
    a target left on the old tree moves to a leaf of the new one, and a
    load that is no target moves up out of a buffer that joins. The least
    costly choice is taken at every buffer, from the top down."""
    targets = set(units)
    infinite = float("inf")

    def old_buffer(instance):
        return layout.netlist.instances[instance][0].startswith("sg13g2_buf_") and not eco2_table.SPARE.match(instance)

    def loads_of(buffer):
        return sorted(layout.loads(layout.output(buffer)))

    def movable(instance, pin):
        return not layout.on_held_layer(layout.pins(instance)[pin])

    outside = {}
    inside = {}

    # The buffer left on the old tree: its targets move to leaves.
    def keep_cost(buffer):
        total = 0
        for instance, pin in loads_of(buffer):
            if (instance, pin) in targets:
                total += 1 if movable(instance, pin) else infinite
            elif old_buffer(instance):
                total += outside_cost(instance)
        return total

    # A buffer joins when the loads that leave it fit on the net above it.
    def join_cost(buffer):
        if not movable(buffer, "A"):
            return infinite
        cost, up = inside_cost(buffer)
        above = layout.pins(buffer)["A"]
        if layout.on_held_layer(above) or len(layout.loads(above)) - 1 + up > MAX_FANOUT:
            return infinite
        return 1 + cost

    def outside_cost(buffer):
        if buffer not in outside:
            outside[buffer] = min(keep_cost(buffer), join_cost(buffer))
        return outside[buffer]

    # The buffer under one that joins: its other loads move up. The cost
    # comes with the count of loads that move up. At a tie the buffer moves
    # up whole, so that no buffer is left without a load.
    def inside_cost(buffer):
        if buffer not in inside:
            total = 0
            up = 0
            for instance, pin in loads_of(buffer):
                if (instance, pin) in targets:
                    continue
                step = 1 if movable(instance, pin) else infinite
                if old_buffer(instance):
                    below, below_up = inside_cost(instance)
                    if below < step + keep_cost(instance):
                        total += below
                        up += below_up
                        continue
                    total += step + keep_cost(instance)
                else:
                    total += step
                up += 1
            inside[buffer] = (total, up)
        return inside[buffer]

    chosen = set()
    moves = {}
    joined = set()

    def place_outside(buffer):
        if join_cost(buffer) < keep_cost(buffer):
            chosen.add((buffer, "A"))
            place_inside(buffer, layout.pins(buffer)["A"])
            return
        for instance, pin in loads_of(buffer):
            if (instance, pin) in targets:
                chosen.add((instance, pin))
            elif old_buffer(instance):
                place_outside(instance)

    def place_inside(buffer, up):
        joined.add(buffer)
        for instance, pin in loads_of(buffer):
            if (instance, pin) in targets:
                continue
            if old_buffer(instance) and inside_cost(instance)[0] < 1 + keep_cost(instance):
                place_inside(instance, up)
                continue
            moves[(instance, pin)] = up
            if old_buffer(instance):
                for load, load_pin in loads_of(instance):
                    if (load, load_pin) in targets:
                        chosen.add((load, load_pin))
                    elif old_buffer(load):
                        place_outside(load)

    # The tops of the old tree above the targets
    tops = set()
    for instance, pin in units:
        net = layout.pins(instance)[pin]
        top = None
        while True:
            driver = layout.netlist.driver.get(net, ("", ""))[0]
            if not driver or not old_buffer(driver):
                break
            top = driver
            net = layout.pins(driver)["A"]
        if top is None:
            chosen.add((instance, pin))
        else:
            tops.add(top)
    for top in sorted(tops):
        place_outside(top)

    # A load that moves up goes to the net above its buffer while that net
    # has room, and else to the nearest net of the old tree that has.
    kept = {layout.pins(top)["A"] for top in tops}
    pending = list(tops) + [instance for instance, _ in moves if old_buffer(instance)]
    while pending:
        buffer = pending.pop()
        if buffer in joined or layout.output(buffer) in kept:
            continue
        kept.add(layout.output(buffer))
        pending += [instance for instance, _ in loads_of(buffer) if old_buffer(instance)]
    kept = {net for net in kept if not layout.on_held_layer(net)}
    room = {net: MAX_FANOUT - len(layout.loads(net)) for net in kept}
    for instance, pin in chosen:
        net = layout.pins(instance)[pin]
        if net in room:
            room[net] += 1
    placed = {}
    for (instance, pin), up in sorted(moves.items()):
        if room.get(up, 0) <= 0:
            near = layout.place(instance)
            open_nets = [net for net, free in room.items() if free > 0]
            if not open_nets:
                fail("no net of the old reset tree has room for a load that leaves a joined buffer")
            up = min(open_nets, key=lambda net: (eco_patch.distance(layout.place(layout.driver(net)), near), net))
        room[up] -= 1
        old = layout.pins(instance)[pin]
        if old in room:
            room[old] += 1
        placed[(instance, pin)] = up
        table.move(instance, pin, up, "request_rst_n, other load of a buffer that joins the new tree")
    return chosen, placed


def bank_reset(layout, table, targets):
    root, held, held_flop, east_root, east_mux = synchronizer(layout, table)
    nets = tree_nets(layout, root)

    flops = {}
    for name, pin in sorted(targets.items()):
        flop = target_flop(layout, name)
        if pin not in layout.pins(flop):
            fail(f"{flop} has no pin {pin}")
        flops[flop] = pin

    # The BIST data registers first, wherever they hang now
    banks = [instance for instance, (master, _) in layout.netlist.instances.items() if master.startswith("RM_")]
    data_pins = [net for instance in banks for pin, net in layout.pins(instance).items()
                 if pin.startswith("A_BIST_DIN")]
    data = sorted((flop, flops[flop]) for flop in data_cone_flops(layout, data_pins) if flop in flops)
    if not data:
        fail("no target register reaches the macros' BIST data pins")
    if len(data) > MAX_FANOUT:
        fail(f"{len(data)} target registers reach the BIST data pins, more than one gate drives")
    bist = bist_data_root(layout, table, root, held, held_flop, data)
    for flop, _ in data:
        del flops[flop]

    # Targets that the ECO 2 tree already clears stay on it.
    on_tree = {flop for flop, pin in flops.items() if layout.pins(flop)[pin] in nets
               and nets[layout.pins(flop)[pin]] is False}
    units = {(flop, pin) for flop, pin in flops.items() if flop not in on_tree}
    print(f"bank reset: {len(targets)} targets, {len(on_tree)} already on the tree, {bist} on the BIST data root")

    units, moves = join_old_buffers(layout, table, units)
    joined = sum(layout.is_buffer(instance) for instance, _ in units)
    print(f"bank reset: {len(units)} units, {joined} of them old buffers, after {len(moves)} other loads moved")
    units = sorted(units)

    # The units over the deepest old subtrees hang straight on the east
    # root, as far as it has room beside the leaves of the rest, because
    # their own buffers add the most delay below it.
    def levels(instance):
        if not layout.is_buffer(instance):
            return 0
        return 1 + max((levels(load) for load, _ in layout.loads(layout.output(instance))), default=0)

    deepest = sorted((unit for unit in units if levels(unit[0]) > 1),
                     key=lambda unit: (-levels(unit[0]), unit))
    direct = 0
    while direct < len(deepest) and direct + 1 + -(-(len(units) - direct - 1) // MAX_FANOUT) <= MAX_FANOUT:
        direct += 1
    for instance, pin in deepest[:direct]:
        table.move(instance, pin, east_root, "request_rst_n, east, deepest subtree")
    units = [unit for unit in units if unit not in deepest[:direct]]

    # Leaves of up to MAX_FANOUT units, nearest units together
    groups = nearest_groups(layout, units, MAX_FANOUT)

    # Each leaf hangs on the root nearer to its units that has room: the
    # east root, or the root of ECO 2's tree.
    west_root = layout.output(root)
    roots = {east_root: (layout.place(east_mux), "east"), west_root: (layout.place(root), "west")}

    def loads_on(net):
        return (len(layout.loads(net)) if net in layout.netlist.driver else 0) + table.added[net]

    for group in groups:
        near = centre([layout.place(instance) for instance, _ in group])
        open_roots = [net for net in roots if loads_on(net) < MAX_FANOUT]
        if not open_roots:
            fail("no root of the bank reset has room for another leaf")
        parent = min(open_roots, key=lambda net: (eco_patch.distance(roots[net][0], near), net))
        side = roots[parent][1]
        leaf, _ = table.gate("buf", [parent], near, f"request_rst_n, {side}")
        for instance, pin in group:
            table.move(instance, pin, leaf, f"request_rst_n, {side}")
    return len(targets), len(units), len(groups)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    arguments = eco2_table.read_arguments()
    cells, layout, new_netlist = eco2_table.read_layout(arguments)
    spares = Spares(layout, set(arguments.avoid))
    table = EcoTable(layout, spares, arguments.avoid)

    targets, units, leaves = bank_reset(layout, table, bank_targets(new_netlist, cells))
    for one, source in table.ones:
        flop = next(row[1] for row in table.rows if row[0] == "register" and f"RESET_B={one}" in row[3])
        table.gate("one", [], layout.place(flop), source, output=one)
    table.check_fanout()

    eco2_table.write_table(arguments, "scripts/eco3_table.py", table.rows)
    gates = sum(row[0] == "gate" for row in table.rows)
    flops = sum(row[0] == "register" for row in table.rows)
    moves = sum(row[0] == "reconnect" for row in table.rows)
    print(f"bank reset: {targets} flops, {units} units in {leaves} leaves")
    print(f"PASS eco3 table: {gates} spare gates, {flops} spare flops, {moves} pin moves, "
          f"{len(spares.free)} spare gates left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
