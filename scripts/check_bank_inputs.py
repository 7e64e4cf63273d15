#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_bank_inputs.py
# Bank macro inputs traced to asynchronous resets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import sys

from check_input_registers import Level, compile_function, evaluate, names_in, read_cells
from scan_chains import NetlistError, read_netlist

# Cones are followed by recursion, one level of logic per call.
sys.setrecursionlimit(20000)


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
        self.faults = {}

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
            cell = self.module.instances[name][0]
            kind = self.cells[cell].kind
            if kind == "logic":
                pending.extend(self.deciding[current])
            elif kind == "register":
                found.add((kind, name, pin))
            else:
                raise NetlistError("%s/%s (%s) reaches %s, and a cell without a function in the library is not followed"
                                   % (name, pin, cell, net))
        self.found[net] = found
        return found

    # ------------------------------------------------------------------
    # Asynchronous pins
    # ------------------------------------------------------------------

    def timed(self, name):
        """True for a register that changes only at its clock: every
        asynchronous clear and preset is held inactive."""
        cell, _ = self.module.instances[name]
        return all(self.table(name, expression)[0] == 0 for expression in self.cells[cell].asynchronous)

    def resets(self, name, seen=()):
        """The faults of a register's asynchronous pins, each as the chain
        of sources from its root to the register."""
        if name in self.faults:
            return self.faults[name]
        if name in seen:
            raise NetlistError("the asynchronous resets of %s loop back to it" % name)
        cell, pins = self.module.instances[name]
        faults = []
        for expression in self.cells[cell].asynchronous:
            value, deciding = self.table(name, expression)
            if value == 1:
                faults.append(["%s, held in reset" % name])
                continue
            for net in deciding:
                pin = sorted(pin for pin in names_in(expression) if self.source(pins[pin][0]) == net)[0]
                for kind, source, _ in sorted(self.sources(net)):
                    if kind == "port":
                        chain = ["port %s" % source]
                    elif self.timed(source):
                        continue
                    else:
                        below = self.resets(source, seen + (name,))
                        chain = below[0] if below else ["register %s" % source]
                    faults.append(chain + ["%s/%s" % (name, pin)])
        self.faults[name] = faults
        return faults

    def judge(self, net):
        """The faults of one macro input bit and the registers behind it."""
        faults = []
        registers = set()
        for kind, source, _ in sorted(self.sources(net)):
            if kind == "register":
                registers.add(source)
                for chain in self.resets(source):
                    faults.append("asynchronous reset from %s through %s" % (chain[0], ", ".join(chain[1:])))
            else:
                faults.append("driven from port %s without a register" % source)
        return faults, registers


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

        faults = []
        width = 0
        failing_bits = 0
        failing_pins = 0
        for macro in macros:
            _, pins = module.instances[macro]
            for pin in checked:
                bits = pins.get(pin)
                if not bits:
                    raise NetlistError("%s/%s is not connected" % (macro, pin))
                failing = []
                registers = set()
                constant = 0
                for index, net in enumerate(bits):
                    bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if cones.settle(net) is not None:
                        constant += 1
                    bit_faults, bit_registers = cones.judge(net)
                    registers |= bit_registers
                    if bit_faults:
                        failing.append("%s %s" % (bit, bit_faults[0]))
                        faults += ["%s/%s: %s" % (macro, bit, fault) for fault in bit_faults]
                width += len(bits)
                failing_bits += len(failing)
                failing_pins += bool(failing)
                where = "%s/%s" % (macro, pin)
                if failing:
                    print("FAIL %s: %d of %d bits, such as %s" % (where, len(failing), len(bits), failing[0]))
                elif constant == len(bits):
                    print("PASS %s: %d bits, constant" % (where, len(bits)))
                else:
                    print("PASS %s: %d bits from %d registers" % (where, len(bits), len(registers)))
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print("FAIL bank inputs: %s" % error)
        return 1

    for fault in faults:
        print("fault %s" % fault)
    groups = len(macros) * len(checked)
    if faults:
        print("FAIL bank inputs: %d of %d bits on %d of %d pins of %d %s macros fail"
              % (failing_bits, width, failing_pins, groups, len(macros), arguments.macro))
        return 1
    print("PASS bank inputs: %d bits on %d pins of %d %s macros, none reset asynchronously"
          % (width, groups, len(macros), arguments.macro))
    return 0


if __name__ == "__main__":
    sys.exit(main())
