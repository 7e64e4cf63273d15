#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_bank_inputs.py
# Bank macro inputs traced to their resets and synchronizers
# ----------------------------------------------------------------------

import argparse
import fnmatch
import sys

from check_input_registers import Level, cell_of, compile_function, evaluate, names_in, read_liberty
from scan_chains import NetlistError, read_netlist

# Cones are followed by recursion, one level of logic per call.
sys.setrecursionlimit(20000)


# ----------------------------------------------------------------------
# Liberty with the next state of each register
# ----------------------------------------------------------------------

def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).children("library"):
            for group in library.children("cell"):
                name = group.names[0]
                if name in cells:
                    continue
                cell = cell_of(group)
                cell.next_state = None
                states = group.children("ff") or group.children("latch")
                if states:
                    cell.next_state = states[0].value("next_state") or states[0].value("data_in")
                elif cell.kind == "gate":
                    cell.next_state = "+".join(sorted(cell.data))
                cells[name] = cell
    if not cells:
        raise NetlistError("no cell in %s" % " ".join(paths))
    return cells


# ----------------------------------------------------------------------
# Cones under the held inputs
# ----------------------------------------------------------------------

class Cones(Level):
    def __init__(self, module, cells, constants):
        super().__init__(module, cells, constants)
        self.inputs = {bit for port in module.inputs for bit in module.bits(port)}
        self.known = {}
        self.deciding = {}
        self.open = set()
        self.found = {}
        self.compiled = {}
        self.clocks = {}

        driven = set()
        for name, (cell, pins) in module.instances.items():
            library = cells[cell]
            for pin, bits in pins.items():
                if pin not in library.inputs and pin not in library.outputs:
                    raise NetlistError("%s has a pin %s, which %s lacks" % (name, pin, cell))
                if pin not in library.outputs:
                    continue
                for bit in bits:
                    if bit in driven or bit in self.inputs:
                        raise NetlistError("net %s has two drivers" % bit)
                    driven.add(bit)

    def table(self, name, expression):
        """The constant value of an expression over an instance's pins, or
        None and the nets that decide it."""
        cell, pins = self.module.instances[name]
        values = {}
        free = []
        nets = {}
        for pin in sorted(names_in(expression)):
            bits = pins.get(pin)
            if not bits:
                raise NetlistError("%s/%s is not connected" % (name, pin))
            net = self.source(bits[0])
            value = self.settle(net)
            if value is None:
                if net not in free:
                    free.append(net)
                nets[pin] = net
            else:
                values[pin] = value

        size = 1 << len(free)
        full = (1 << size) - 1
        patterns = {}
        for index, net in enumerate(free):
            block = 1 << index
            pattern = 0
            for start in range(block, size, 2 * block):
                pattern |= ((1 << block) - 1) << start
            patterns[net] = pattern
        words = {pin: full if value else 0 for pin, value in values.items()}
        words.update({pin: patterns[net] for pin, net in nets.items()})
        if expression not in self.compiled:
            self.compiled[expression] = compile_function(expression)
        result = evaluate(self.compiled[expression], words, full)

        if result == 0:
            return 0, []
        if result == full:
            return 1, []
        deciding = []
        for index, net in enumerate(free):
            pattern = patterns[net]
            if (result & pattern) >> (1 << index) != result & (full ^ pattern):
                deciding.append(net)
        return None, deciding

    def settle(self, net):
        """A net's constant value under the held inputs, or None."""
        net = self.source(net)
        if net in self.known:
            return self.known[net]
        if net in self.open:
            raise NetlistError("combinational loop through net %s" % net)
        self.open.add(net)

        deciding = []
        if net == "const:x":
            raise NetlistError("a pin is tied to an undefined constant")
        elif net.startswith("const:"):
            value = int(net[-1])
        elif net in self.constants:
            value = self.constants[net]
        elif net in self.drivers:
            name, pin = self.drivers[net]
            cell, pins = self.module.instances[name]
            library = self.cells[cell]
            value = None
            if library.kind == "logic":
                if pin in library.enables:
                    raise NetlistError("%s is a three-state %s, which the check does not follow" % (name, cell))
                if not library.outputs[pin]:
                    raise NetlistError("%s/%s has no function in the library" % (cell, pin))
                value, deciding = self.table(name, library.outputs[pin])
        elif net in self.inputs:
            value = None
        else:
            raise NetlistError("net %s has no driver" % net)

        self.open.discard(net)
        self.known[net] = value
        self.deciding[net] = deciding
        return value

    def sources(self, net):
        """The ports and cell outputs that decide a net through logic, as
        (kind, instance or port, pin)."""
        net = self.source(net)
        if net in self.found:
            return self.found[net]
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = self.source(pending.pop())
            if current in seen:
                continue
            seen.add(current)
            if self.settle(current) is not None:
                continue
            if current not in self.drivers:
                found.add(("port", current, ""))
                continue
            name, pin = self.drivers[current]
            kind = self.cells[self.module.instances[name][0]].kind
            if kind == "logic":
                pending.extend(self.deciding[current])
            else:
                found.add((kind, name, pin))
        self.found[net] = found
        return found

    def single(self, net):
        """The register output that drives a net through buffers and
        inverters alone, or None."""
        net = self.source(net)
        while self.settle(net) is None and net in self.drivers:
            name, pin = self.drivers[net]
            kind = self.cells[self.module.instances[name][0]].kind
            if kind == "register":
                return name
            if kind != "logic" or len(self.deciding[net]) != 1:
                return None
            net = self.source(self.deciding[net][0])
        return None

    def loads_of(self, net):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            pending.extend(self.copies.get(current, []))
            for load in self.loads.get(current, []):
                yield load, current

    def reach(self, net):
        """Pins of other than logic cells that a net decides through
        logic under the held inputs, each with the net at the pin."""
        endpoints = set()
        pending = [self.source(net)]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for (name, pin), bit in self.loads_of(current):
                cell, pins = self.module.instances[name]
                library = self.cells[cell]
                if library.kind != "logic":
                    endpoints.add((name, pin, self.source(bit)))
                    continue
                for output in library.outputs:
                    for target in pins.get(output, []):
                        target = self.source(target)
                        if self.settle(target) is None and current in self.deciding[target]:
                            pending.append(target)
        return endpoints

    # ------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------

    def clock_of(self, name):
        """The clock port of a register or clock gate, and the clock gates
        between them."""
        if name in self.clocks:
            return self.clocks[name]
        cell, pins = self.module.instances[name]
        library = self.cells[cell]
        if len(library.clocks) != 1:
            raise NetlistError("%s (%s) has %d clock pins" % (name, cell, len(library.clocks)))
        bits = pins.get(next(iter(library.clocks)))
        if not bits:
            raise NetlistError("the clock of %s is not connected" % name)
        net = self.source(bits[0])
        gate = None
        while True:
            if self.settle(net) is not None:
                raise NetlistError("the clock of %s is constant" % name)
            if net not in self.drivers:
                root = net
                break
            driver, pin = self.drivers[net]
            kind = self.cells[self.module.instances[driver][0]].kind
            if kind == "gate":
                gate = driver
                root = self.clock_of(driver)[0]
                break
            if kind != "logic" or len(self.deciding[net]) != 1:
                raise NetlistError("the clock of %s comes from %s/%s, which the check does not follow"
                                   % (name, driver, pin))
            net = self.source(self.deciding[net][0])
        self.clocks[name] = (root, gate)
        return root, gate


# ----------------------------------------------------------------------
# Registers and clock gates behind the macro inputs
# ----------------------------------------------------------------------

class Stage:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.root = None
        self.gate = None
        self.data = set()
        self.data_nets = set()
        self.held = []
        self.resets = []
        self.reset_nets = set()
        self.single = None
        self.state = None


class Resets:
    def __init__(self, cones, clock, reset):
        self.cones = cones
        self.clock = clock
        self.reset = reset
        self.stages = {}
        self.tree = set()
        self.unresolved = set()

    def stage(self, name):
        if name in self.stages:
            return self.stages[name]
        cones = self.cones
        cell, pins = cones.module.instances[name]
        library = cones.cells[cell]
        stage = Stage(name, library.kind)
        self.stages[name] = stage
        stage.root, stage.gate = cones.clock_of(name)
        if stage.root != self.clock:
            return stage

        if not library.next_state:
            raise NetlistError("%s has no next state in the library" % cell)
        _, deciding = cones.table(name, library.next_state)
        for net in deciding:
            stage.data_nets.add(net)
            stage.data |= cones.sources(net)
        if len(deciding) == 1:
            stage.single = cones.single(deciding[0])

        for expression in library.asynchronous:
            pin = sorted(names_in(expression))[0]
            value, deciding = cones.table(name, expression)
            if value == 1:
                stage.held.append(pin)
            for net in deciding:
                pin = sorted(pin for pin in names_in(expression) if cones.source(pins[pin][0]) == net)[0]
                stage.reset_nets.add(net)
                stage.resets.append((pin, sorted(cones.sources(net))))
        return stage

    def gather(self, sources):
        """Every register and clock gate that the sources reach back to
        through data, clocks and asynchronous pins, but for other clocks."""
        pending = [source for kind, source, _ in sources if kind in ("register", "gate")]
        while pending:
            name = pending.pop()
            if name in self.stages:
                continue
            stage = self.stage(name)
            if stage.root != self.clock:
                continue
            if stage.gate:
                pending.append(stage.gate)
            for kind, source, _ in stage.data:
                if kind in ("register", "gate"):
                    pending.append(source)
            for _, found in stage.resets:
                pending.extend(source for kind, source, _ in found if kind in ("register", "gate"))

    # ------------------------------------------------------------------
    # Resolution
    # ------------------------------------------------------------------

    def foreign(self, name):
        return self.stages[name].root != self.clock

    def reads(self, stage, names):
        return any(kind == "register" and source in names and not self.foreign(source)
                   for kind, source, _ in stage.data)

    def classify(self):
        """Find the reset tree, then mark every stage of the clock as
        asynchronous, origin (a first stage of the reset port or the tree),
        second, sampled or resolved."""
        ours = [stage for stage in self.stages.values() if stage.root == self.clock]

        # Reset tree
        changed = True
        while changed:
            changed = False
            for stage in ours:
                if stage.name in self.tree or stage.kind != "register":
                    continue
                cleared = any(kind == "port" and source == self.reset
                              or kind == "register" and source in self.tree
                              for _, found in stage.resets for kind, source, _ in found)
                if cleared and all(kind == "register" and source in self.tree for kind, source, _ in stage.data):
                    self.tree.add(stage.name)
                    changed = True

        # Unresolved stages
        for _ in range(len(ours) + 2):
            states = {}
            for stage in ours:
                states[stage.name] = self.state_of(stage)
            unresolved = {name for name, state in states.items()
                          if state in ("asynchronous", "origin", "sampled")}
            for stage in ours:
                stage.state = states[stage.name]
            if unresolved == self.unresolved:
                return
            self.unresolved = unresolved
        raise NetlistError("the resolution of the registers does not settle")

    def state_of(self, stage):
        if stage.kind == "gate":
            if any(kind == "port" and source == self.reset for kind, source, _ in stage.data):
                return "sampled"
            if self.reads(stage, self.unresolved) or stage.gate in self.unresolved:
                return "sampled"
            return "resolved"
        if stage.held:
            return "asynchronous"
        for _, found in stage.resets:
            for kind, source, _ in found:
                if kind != "register" or self.foreign(source) or source in self.unresolved:
                    return "asynchronous"
        if any(kind == "port" and source == self.reset for kind, source, _ in stage.data):
            return "origin"
        if self.reads(stage, self.tree):
            return "origin"
        first = self.stages.get(stage.single)
        if first is not None and first.state == "origin" and stage.gate not in self.unresolved:
            return "second"
        if self.reads(stage, self.unresolved) or stage.gate in self.unresolved:
            return "sampled"
        return "resolved"

    def describe(self, name):
        """An unresolved register as a fault names it."""
        stage = self.stages[name]
        if self.foreign(name):
            return "%s, clocked from %s" % (name, stage.root)
        if stage.state == "origin":
            return "first stage %s" % name
        if stage.state == "sampled":
            for kind, source, _ in sorted(stage.data):
                if kind == "register" and source in self.unresolved:
                    return "%s, which samples %s" % (name, source)
            return "%s, whose clock gate samples a reset" % name
        return "%s, which %s" % (name, self.clearing(name, ()))

    def clearing(self, name, seen):
        """What clears an asynchronous register, from the root of its tree."""
        stage = self.stages[name]
        if stage.held:
            return "is held in reset"
        for _, found in stage.resets:
            for kind, source, pin in sorted(found):
                if kind == "port":
                    return "%s clears at any phase" % source
                if kind != "register":
                    return "%s/%s clears" % (source, pin)
                if source in seen or not (source in self.unresolved or self.foreign(source)):
                    continue
                if self.stages[source].state == "asynchronous" and not self.foreign(source):
                    return self.clearing(source, seen + (name,))
                return "%s clears" % self.describe(source)
        raise NetlistError("the asynchronous resets of %s loop back to it" % name)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", required=True, help="cell of the bank macros")
    parser.add_argument("--instances", default="*", help="pattern of the bank macro instances")
    parser.add_argument("--count", type=int, help="bank macros expected")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held in function")
    parser.add_argument("--clock", required=True, help="clock port of the banks")
    parser.add_argument("--reset-port", required=True, help="asynchronous reset port")
    parser.add_argument("--boundary", action="append", default=[],
                        help="INSTANCE/PIN pattern of a macro or block output where the cone stops")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError("no module %s in %s" % (arguments.top, arguments.netlist))
        module = modules[arguments.top]
        nested = sorted({cell for cell, _ in module.instances.values() if cell in modules})
        if nested:
            raise NetlistError("%s is not flat: it holds %s" % (arguments.top, ", ".join(nested)))
        if arguments.macro not in cells:
            raise NetlistError("no library cell for %s" % arguments.macro)
        for port in (arguments.clock, arguments.reset_port):
            if port not in module.inputs or module.bits(port) != [port]:
                raise NetlistError("%s is no one-bit input of %s" % (port, arguments.top))

        constants = {}
        for setting in arguments.hold:
            name, value = setting.split("=")
            if name not in module.inputs or value not in ("0", "1"):
                raise NetlistError("cannot hold %s: no input %s of %s or no logic value" % (setting, name, arguments.top))
            for bit in module.bits(name):
                constants[bit] = int(value)
        cones = Cones(module, cells, constants)

        macros = sorted(name for name, (cell, _) in module.instances.items()
                        if cell == arguments.macro and fnmatch.fnmatchcase(name, arguments.instances))
        if not macros:
            raise NetlistError("no instance of %s matches %s" % (arguments.macro, arguments.instances))
        if arguments.count is not None and len(macros) != arguments.count:
            raise NetlistError("%d instances of %s match %s, not %d"
                               % (len(macros), arguments.macro, arguments.instances, arguments.count))
        library = cells[arguments.macro]
        checked = sorted(library.inputs - library.clocks)

        # Macro input bits
        bits = []
        for macro in macros:
            _, pins = module.instances[macro]
            for pin in checked:
                nets = pins.get(pin)
                if not nets:
                    raise NetlistError("%s/%s is not connected" % (macro, pin))
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    bits.append((macro, pin, bit, net, cones.sources(net)))

        resets = Resets(cones, arguments.clock, arguments.reset_port)
        for _, _, _, _, found in bits:
            resets.gather(found)
        resets.classify()
        stages = resets.stages

        # Cone
        cone = {}
        pending = [source for _, _, _, _, found in bits for kind, source, _ in found if kind in ("register", "gate")]
        while pending:
            name = pending.pop()
            if name in cone or resets.foreign(name):
                continue
            stage = stages[name]
            cone[name] = stage
            if stage.gate:
                pending.append(stage.gate)
            if stage.state in ("origin", "second"):
                continue
            pending.extend(source for kind, source, _ in stage.data if kind in ("register", "gate"))

        # Faults at their origin
        faults = []
        origin = {}

        def fault(name, text):
            faults.append(text)
            origin.setdefault(name, text)

        boundaries = {}
        bit_faults = {}
        for macro, _, bit, net, found in bits:
            for kind, source, output in sorted(found):
                where = "%s/%s" % (macro, bit)
                if kind == "port" and source == arguments.reset_port:
                    text = "%s: from port %s without a register" % (where, source)
                    faults.append(text)
                    bit_faults.setdefault(where, text)
                elif kind == "macro":
                    boundaries.setdefault("%s/%s" % (source, output), []).append(where)
                elif kind == "gate":
                    raise NetlistError("the gated clock %s/%s reaches %s" % (source, output, where))

        for name in sorted(cone):
            stage = cone[name]
            for pin in stage.held:
                fault(name, "%s: %s held active" % (name, pin))
            for pin, found in stage.resets:
                for kind, source, output in found:
                    if kind == "port":
                        fault(name, "%s: %s from port %s%s" % (name, pin, source,
                                                             ", asserted at any phase" if source == arguments.reset_port else ""))
                    elif kind != "register":
                        fault(name, "%s: %s from %s/%s, a %s output" % (name, pin, source, output, kind))
                    elif source in resets.unresolved or resets.foreign(source):
                        fault(name, "%s: %s from %s" % (name, pin, resets.describe(source)))
            if stage.state == "origin":
                continue
            for kind, source, output in sorted(stage.data):
                if kind == "port" and source == arguments.reset_port:
                    fault(name, "%s: data from port %s, asserted at any phase" % (name, source))
                elif kind == "macro":
                    boundaries.setdefault("%s/%s" % (source, output), []).append(name)
                elif kind == "gate":
                    raise NetlistError("the gated clock %s/%s reaches the data of %s" % (source, output, name))

        # First stages that reach more than second stages
        macro_pins = {(macro, pin) for macro in macros for pin in checked}
        for name in sorted(name for name, stage in stages.items() if stage.state == "origin"):
            cell, pins = module.instances[name]
            reached = set()
            for output in cells[cell].outputs:
                for net in pins.get(output, []):
                    reached |= cones.reach(net)
            asynchronous = []
            data = []
            for load, pin, net in sorted(reached):
                if (load, pin) in macro_pins:
                    data.append("%s/%s" % (load, pin))
                elif load in cone and net in cone[load].reset_nets:
                    asynchronous.append("%s/%s" % (load, pin))
                elif load in cone and net in cone[load].data_nets:
                    if not (cone[load].state == "second" and cone[load].single == name):
                        data.append("%s/%s" % (load, pin))
            if asynchronous or data:
                sampled = sorted(source for kind, source, _ in stages[name].data
                                 if kind == "port" and source == arguments.reset_port
                                 or kind == "register" and source in resets.tree)
                fault(name, "first stage %s, which samples %s, drives %d pins in the cone (%d asynchronous, %d data),"
                      " such as %s" % (name, sampled[0], len(asynchronous) + len(data), len(asynchronous), len(data),
                                       (asynchronous + data)[0]))

        # Macro and block outputs
        used = set()
        for where, consumers in sorted(boundaries.items()):
            matched = [pattern for pattern in arguments.boundary if fnmatch.fnmatchcase(where, pattern)]
            used.update(matched)
            if matched:
                continue
            text = "%s: a macro or block output that no --boundary pattern matches, read by %d registers" \
                   " and macro pins of the cone, such as %s" % (where, len(consumers), sorted(consumers)[0])
            faults.append(text)
            for consumer in consumers:
                if consumer in cone:
                    origin.setdefault(consumer, text)
                else:
                    bit_faults.setdefault(consumer, text)
        for pattern in arguments.boundary:
            if pattern not in used:
                faults.append("--boundary %s matches no macro or block output in the cone" % pattern)

        # Faults carried forward through the cone
        carried = dict(origin)
        followers = {}
        for name, stage in cone.items():
            if stage.gate:
                followers.setdefault(stage.gate, set()).add(name)
            if stage.state in ("origin", "second"):
                continue
            for kind, source, _ in stage.data:
                if source in cone:
                    followers.setdefault(source, set()).add(name)
        pending = sorted(carried)
        while pending:
            name = pending.pop()
            for follower in sorted(followers.get(name, ())):
                if follower not in carried:
                    carried[follower] = carried[name]
                    pending.append(follower)

        # Macro pins
        width = 0
        failing_bits = 0
        failing_pins = 0
        for macro in macros:
            for pin in checked:
                group = [entry for entry in bits if entry[0] == macro and entry[1] == pin]
                failing = []
                registers = set()
                constant = 0
                for _, _, bit, net, found in group:
                    if cones.settle(net) is not None:
                        constant += 1
                    texts = [bit_faults["%s/%s" % (macro, bit)]] if "%s/%s" % (macro, bit) in bit_faults else []
                    for kind, source, _ in sorted(found):
                        if source in cone:
                            registers.add(source)
                            if source in carried:
                                texts.append(carried[source])
                    if texts:
                        failing.append("%s behind %s" % (bit, texts[0]))
                width += len(group)
                failing_bits += len(failing)
                failing_pins += bool(failing)
                where = "%s/%s" % (macro, pin)
                if failing:
                    print("FAIL %s: %d of %d bits, such as %s" % (where, len(failing), len(group), failing[0]))
                elif constant == len(group):
                    print("PASS %s: %d bits, constant" % (where, len(group)))
                else:
                    print("PASS %s: %d bits from %d registers" % (where, len(group), len(registers)))
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print("FAIL bank inputs: %s" % error)
        return 1

    for text in faults:
        print("fault %s" % text)
    registers = sum(stage.kind == "register" for stage in cone.values())
    gates = len(cone) - registers
    groups = len(macros) * len(checked)
    if faults:
        print("FAIL bank inputs: %d of %d bits on %d of %d pins of %d %s macros fail, %d fault%s"
              % (failing_bits, width, failing_pins, groups, len(macros), arguments.macro, len(faults),
                 "" if len(faults) == 1 else "s"))
        return 1
    print("PASS bank inputs: %d bits on %d pins of %d %s macros, from %d registers and %d clock gates of %s"
          " whose resets are all timed" % (width, groups, len(macros), arguments.macro, registers, gates, arguments.clock))
    return 0


if __name__ == "__main__":
    sys.exit(main())
