#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_input_registers.py
# Level inputs traced to the registers at their pins
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

from scan_chains import NetlistError, read_netlist

# Logic in front of a pin that reads more signals is a fault without
# its truth table.
WIDEST = 16


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][A-Za-z0-9_.]*(?:\[[0-9:]+\])?|-?[0-9.]+(?:[eE][-+]?[0-9]+)?|[{}();:,]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.values = {}
        self.groups = []

    def value(self, name, default=None):
        return self.values.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1].replace("\\\n", "") if token.startswith('"') else token


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # A value is one token, and the SRAM views leave out some of
            # the semicolons after it.
            stack[-1].values[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            names = [unquote(part) for part in tokens[position + 2:end] if part != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].values[token] = names
                position = end + 1
        else:
            position += 1
    if len(stack) != 1:
        raise NetlistError("%s ends inside a group" % path)
    return root


class Cell:
    """A library cell: its kind and the role of each pin."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = set()
        self.outputs = {}
        self.data = set()
        self.held = {}
        self.clocks = set()
        self.asynchronous = []
        self.enables = {}


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def cell_of(group):
    pins = {}
    for pin in group.children("pin") + group.children("bus"):
        for name in pin.names:
            pins[name] = pin
    flops = group.children("ff")
    latches = group.children("latch")
    tables = group.children("statetable")
    outputs = {name: pin for name, pin in pins.items() if pin.value("direction") == "output"}
    inputs = {name for name, pin in pins.items() if pin.value("direction") == "input"}
    clocks = {name for name in inputs if pins[name].value("clock") == "true"}

    if flops or latches:
        cell = Cell(group.names[0], "register")
        state = (flops or latches)[0]
        functional = state
        tests = group.children("test_cell")
        if tests and (tests[0].children("ff") or tests[0].children("latch")):
            functional = (tests[0].children("ff") or tests[0].children("latch"))[0]
        cell.data = names_in(functional.value("next_state", "") or functional.value("data_in", "")) & inputs
        cell.asynchronous = [state.value(kind) for kind in ("clear", "preset") if state.value(kind)]
        true_state, inverted_state = (state.names + [None, None])[:2]
        for name, pin in outputs.items():
            function = pin.value("function", "").strip()
            if function == true_state:
                cell.held[name] = 0
            elif function == inverted_state:
                cell.held[name] = 1
    elif tables:
        cell = Cell(group.names[0], "gate")
        cell.data = inputs - clocks
    elif group.children("memory") or (outputs and any(pin.value("function") is None for pin in outputs.values())):
        cell = Cell(group.names[0], "macro")
        cell.data = inputs - clocks
    elif outputs:
        cell = Cell(group.names[0], "logic")
    else:
        cell = Cell(group.names[0], "physical")
    cell.inputs = inputs
    cell.clocks = clocks
    for name, pin in outputs.items():
        cell.outputs[name] = pin.value("function") if cell.kind == "logic" else None
        if pin.value("three_state"):
            cell.enables[name] = pin.value("three_state")
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).children("library"):
            for group in library.children("cell"):
                cells.setdefault(group.names[0], cell_of(group))
    if not cells:
        raise NetlistError("no cell in %s" % " ".join(paths))
    return cells


# ----------------------------------------------------------------------
# Boolean functions as truth tables
# ----------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'&*|+^]")


def compile_function(text):
    """A Liberty function as a list of tokens in postfix order."""
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise NetlistError("cannot read the function %r" % text)
    output = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            expression()
            if take() != ")":
                raise NetlistError("unbalanced function %r" % text)
        elif token == "!":
            primary()
            output.append("!")
        else:
            output.append(token)
        while peek() == "'":
            take()
            output.append("!")

    def xor():
        primary()
        while peek() == "^":
            take()
            primary()
            output.append("^")

    def conjunction():
        xor()
        # Two operands side by side are an AND as well
        while peek() not in (None, ")", "|", "+", "^", "'"):
            if peek() in ("&", "*"):
                take()
            xor()
            output.append("&")

    def expression():
        conjunction()
        while peek() in ("|", "+"):
            take()
            conjunction()
            output.append("|")

    expression()
    if peek() is not None:
        raise NetlistError("cannot read the function %r" % text)
    return output


def evaluate(program, values, full):
    stack = []
    for token in program:
        if token == "!":
            stack.append(full ^ stack.pop())
        elif token in ("&", "|", "^"):
            right = stack.pop()
            left = stack.pop()
            stack.append(left & right if token == "&" else left | right if token == "|" else left ^ right)
        elif token == "0":
            stack.append(0)
        elif token == "1":
            stack.append(full)
        else:
            stack.append(values[token])
    return stack[0]


# ----------------------------------------------------------------------
# The level
# ----------------------------------------------------------------------

class Level:
    def __init__(self, module, cells, constants):
        self.module = module
        self.cells = cells
        self.constants = constants
        self.drivers = {}
        self.loads = {}
        self.programs = {}
        unknown = sorted({cell for cell, _ in module.instances.values() if cell not in cells})
        if unknown:
            raise NetlistError("no library cell for %s" % ", ".join(unknown[:5]))
        for name, (cell, pins) in module.instances.items():
            library = cells[cell]
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in library.outputs:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.outputs = {bit for port in module.outputs for bit in module.bits(port)}
        self.copies = {}
        for target, origin in module.aliases.items():
            self.copies.setdefault(origin, []).append(target)

    def source(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def reach(self, port_bit):
        """Pins of other than logic cells that a port bit reaches through
        logic, each with the net at the pin."""
        endpoints = set()
        pending = [port_bit]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                endpoints.add(("port", net, net))
            pending.extend(self.copies.get(net, []))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.module.instances[name]
                if self.cells[cell].kind == "logic":
                    for output in self.cells[cell].outputs:
                        pending.extend(pins.get(output, []))
                else:
                    endpoints.add((name, pin, net))
        return endpoints

    def support(self, net, found, seen):
        """Sources of a net's logic: ports, register outputs and macros."""
        net = self.source(net)
        if net in seen:
            return
        seen.add(net)
        if net.startswith("const:") or net in self.constants:
            return
        driver = self.drivers.get(net)
        if driver is None:
            found.add(net)
            return
        name, pin = driver
        cell, pins = self.module.instances[name]
        if self.cells[cell].kind != "logic":
            found.add(net)
            return
        for input_pin in names_in(self.cells[cell].outputs[pin]):
            for bit in pins.get(input_pin, []):
                self.support(bit, found, seen)
            if len(found) > WIDEST:
                return

    def value(self, net, patterns, full, memo):
        net = self.source(net)
        if net in memo:
            return memo[net]
        if net in patterns:
            result = patterns[net]
        elif net.startswith("const:"):
            result = full if net == "const:1" else 0
        elif net in self.constants:
            result = full if self.constants[net] else 0
        else:
            name, pin = self.drivers[net]
            cell, pins = self.module.instances[name]
            function = self.cells[cell].outputs[pin]
            if (cell, pin) not in self.programs:
                self.programs[(cell, pin)] = compile_function(function)
            values = {}
            for input_pin in names_in(function):
                bits = pins.get(input_pin)
                if not bits:
                    raise NetlistError("%s/%s is not connected" % (name, input_pin))
                values[input_pin] = self.value(bits[0], patterns, full, memo)
            result = evaluate(self.programs[(cell, pin)], values, full)
        memo[net] = result
        return result

    # A bit may reach a register data pin in three forms, judged by the
    # function of the logic in front of the pin with the constant inputs
    # applied:
    #
    #   plain     the pin's value is the input (buffers, inverter pairs)
    #   data      the pin takes the input or holds the register's own
    #             output, by a load enable that does not depend on the input
    #   enable    the input alone is that load enable: the register holds
    #             its own output exactly where the input is inactive
    #
    # The last two are the hold multiplexer of an enable flop, which the
    # kit lacks, so synthesis builds it of gates in front of a plain flop.
    # The register holds where the pin equals its own output at both of
    # that output's values. An enable that holds it anywhere else has
    # logic of other signals in front of the multiplexer's select, as in
    # (smp_valid & ctl_line_active) ? new : Q, and fails.
    # A scan flop's functional D pin is a data pin, and its scan data and
    # scan enable pins are not. A clock gate's enable is the data pin of
    # its latch, and a macro's inputs are those of its input registers,
    # both in the plain form only, since neither holds an output of its
    # own. Clock, reset and scan pins, output ports and any other logic
    # fail.
    def judge(self, port_bit, endpoint):
        """The form in which a port bit reaches an endpoint, or a fault."""
        name, pin, net = endpoint
        if name == "port":
            return None, "drives the output %s" % net
        cell, pins = self.module.instances[name]
        library = self.cells[cell]
        where = "%s/%s" % (name, pin)
        if library.kind == "physical":
            return "none", where
        if pin not in library.data:
            return None, "reaches %s, which is no data pin of %s" % (where, cell)

        found = set()
        self.support(net, found, set())
        if len(found) > WIDEST:
            return None, "reaches %s through logic of more than %d signals" % (where, WIDEST)
        if port_bit not in found:
            return None, "reaches %s but does not decide it" % where
        order = sorted(found)
        size = 1 << len(order)
        full = (1 << size) - 1
        patterns = {}
        for index, source in enumerate(order):
            block = 1 << index
            pattern = 0
            for start in range(block, size, 2 * block):
                pattern |= ((1 << block) - 1) << start
            patterns[source] = pattern
        result = self.value(net, patterns, full, {})

        mine = patterns[port_bit]
        if result == mine:
            return "plain", where
        step = 1 << order.index(port_bit)
        low = result & (full ^ mine)
        high = result & mine
        low |= low << step
        high |= high >> step
        held = []
        for output, inverted in library.held.items():
            for bit in pins.get(output, []):
                source = self.source(bit)
                if source in patterns:
                    held.append((patterns[source], 1 << order.index(source), inverted))
        enable = low ^ high
        for pattern, own_step, inverted in held:
            own = pattern ^ (full if inverted else 0)
            if enable and (result & (full ^ enable)) == (own & (full ^ enable)) and (result & enable) == (mine & enable):
                return "data", where

            same = full ^ result ^ own
            hold = same & (((same & pattern) >> own_step) | ((same & (full ^ pattern)) << own_step))
            if hold in (full ^ mine, mine):
                return "enable", where
            if (low == own) != (high == own):
                select = [source for source in order
                          if ((hold & patterns[source]) >> (1 << order.index(source))) != hold & (full ^ patterns[source])]
                return None, "reaches %s through a load enable of %d signals (%s)" % (where, len(select), ", ".join(select))
        return None, "reaches %s through logic of %d signals" % (where, len(order))


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--free", nargs="*", default=[], help="input names or patterns left free")
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE of an input held in function")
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
        constants = {}
        for setting in arguments.constant:
            name, value = setting.split("=")
            for bit in module.bits(name):
                constants[bit] = int(value)
        level = Level(module, cells, constants)

        checked = []
        free = []
        for port in module.inputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.free):
                free.append(port)
            else:
                checked.append(port)
        if not checked:
            raise NetlistError("no input of %s is checked" % arguments.top)

        faults = []
        print("%-20s %5s  %6s %5s %6s %6s  %s" % ("input", "bits", "plain", "data", "enable", "faults", "first fault"))
        for port in checked:
            counts = {"plain": 0, "data": 0, "enable": 0}
            port_faults = []
            bits = module.bits(port)
            for bit in bits:
                endpoints = level.reach(bit)
                if not endpoints:
                    port_faults.append("%s reaches nothing" % bit)
                for endpoint in sorted(endpoints):
                    form, detail = level.judge(bit, endpoint)
                    if form is None:
                        port_faults.append("%s %s" % (bit, detail))
                    elif form in counts:
                        counts[form] += 1
            faults += [(port, fault) for fault in port_faults]
            print("%-20s %5d  %6d %5d %6d %6d  %s" % (port, len(bits), counts["plain"], counts["data"],
                                                       counts["enable"], len(port_faults),
                                                       port_faults[0] if port_faults else ""))
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print("FAIL input registers: %s" % error)
        return 1

    print("free: %s" % " ".join(free))
    for port, fault in faults:
        print("fault %s" % fault)
    if faults:
        ports = sorted({port for port, _ in faults}, key=checked.index)
        print("FAIL input registers: %d faults on %d of %d inputs of %s (%s)"
              % (len(faults), len(ports), len(checked), arguments.top, ", ".join(ports)))
        return 1
    print("PASS input registers: every bit of %d inputs of %s reaches only register data pins"
          % (len(checked), arguments.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
