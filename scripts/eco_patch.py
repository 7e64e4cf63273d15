#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional patch of a layout, mapped onto its spare cells
# ----------------------------------------------------------------------

"""Find what the resynthesized netlist changes, and map it onto spares.

Both netlists are simulated with the same random words at their register
outputs, inputs and macro outputs, which pair by name. A register of the
new netlist whose next state differs from the layout's, or that the
layout lacks, is changed. Its fan-in cone is copied from the new netlist
back to the first nets whose words some net of the layout already
carries; those nets are the patch's inputs. The cone's gates are then
broken into the kinds of spare cell that the layout holds and given to
the nearest free spares. Random words can pair nets that differ, so the
changed layout must still be proved equal to the new netlist.
"""

import argparse
import collections
import random
import re
import sys

WORD_BITS = 2048
MASK = (1 << WORD_BITS) - 1
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+_\d+)_(\d+)$")

# Spare kinds and the function of each, by input pins
SPARE_FUNCTIONS = {
    "sg13g2_nand2_1": (("A", "B"), lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": (("A", "B"), lambda a, b: ~(a | b)),
    "sg13g2_inv_1": (("A",), lambda a: ~a),
    "sg13g2_buf_1": (("A",), lambda a: a),
    "sg13g2_xor2_1": (("A", "B"), lambda a, b: a ^ b),
    "sg13g2_mux2_1": (("A0", "A1", "S"), lambda a0, a1, s: (a0 & ~s) | (a1 & s)),
}


def fail(message):
    print(f"FAIL eco patch: {message}")
    raise SystemExit(1)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        if not starts:
            fail(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            cell.sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 3000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
                nested = re.search(r"\b(pin|bus)\s*\(", tail)
                if direction is None or (nested and nested.start() < direction.start()):
                    continue
                stem = pin.group(2)
                if direction.group(1) == "input":
                    cell.inputs.add(stem)
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail)
                    if function and (nested is None or function.start() < nested.start()):
                        cell.outputs[stem] = function.group(1)
                    else:
                        cell.outputs[stem] = None
            cells.setdefault(name, cell)
    return cells


FUNCTIONS = {}


def parse_function(expression):
    """A liberty function as a tree of ('not' | 'and' | 'or' | 'xor', ...) and pin names."""
    token = r"[A-Za-z_]\w*|[!*+^()]|[01]"
    if re.sub(token, "", expression).strip():
        fail(f"cannot read function {expression}")
    tokens = re.findall(token, expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                fail(f"unbalanced function {expression}")
            return tree
        return token

    def conjunction():
        tree = primary()
        while peek() in ("*",) or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def disjunction():
        tree = exclusive()
        while peek() == "+":
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = disjunction()
    if position != len(tokens):
        fail(f"cannot read function {expression}")
    return tree


def compile_function(expression):
    """A liberty function as a Python lambda over a dict of input words."""
    def text(tree):
        if isinstance(tree, str):
            return {"0": "0", "1": "(-1)"}.get(tree, f"v[{tree!r}]")
        if tree[0] == "not":
            return f"(~{text(tree[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
        return f"({text(tree[1])} {operator} {text(tree[2])})"
    return eval(f"lambda v: {text(parse_function(expression))}")


# ----------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}       # name -> (cell, {pin: net})
        self.driver = {}          # net -> (instance, pin) or ("", port)
        self.loads = collections.defaultdict(list)
        self.assigns = {}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


TOKEN = r"(\\\S+\s|[\w$]+(?:\s*\[\d+\])?|1'b[01])"


def read_verilog(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = re.split(r";\s*\n", body)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [unescape(name) for name in re.split(r",\s*", declaration.group(5).strip().rstrip(";")) if name.strip()]
            bits = []
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits.append(name)
            if kind == "input":
                netlist.inputs += bits
            elif kind == "output":
                netlist.outputs += bits
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*?)\s*;?$", statement, re.S)
        if assign:
            netlist.assigns[unescape(assign.group(1))] = unescape(assign.group(2))
            continue
        instance = re.match(r"^([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not instance:
            fail(f"{path}: cannot read statement {statement[:80]!r}")
        master, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [unescape(part) for part in re.findall(TOKEN, value[1:-1])]
                width = len(parts)
                for position, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{width - 1 - position}]"] = part
            else:
                pins[pin.group(1)] = unescape(value)
        netlist.instances[name] = (master, pins)
    for port in netlist.inputs:
        netlist.driver[port] = ("", port)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"{path}: {name} is a {master}, which no library holds")
        for pin, net in pins.items():
            stem = pin.split("[")[0]
            if pin in cell.outputs or stem in cell.outputs:
                if net in netlist.driver and not net.startswith("1'b"):
                    fail(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            elif pin in cell.inputs or stem in cell.inputs:
                netlist.loads[net].append((name, pin))
            else:
                fail(f"{path}: {master} has no pin {pin}")
    return netlist


# ----------------------------------------------------------------------
# Random words
# ----------------------------------------------------------------------

class Words:
    """Words of every net, from the random words of named sources."""

    def __init__(self, netlist, cells, source_word, constants, mask=MASK):
        self.netlist = netlist
        self.cells = cells
        self.source_word = source_word
        self.constants = {name: (mask if value else 0) for name, value in constants.items()}
        self.mask = mask
        self.value = {"1'b0": 0, "1'b1": mask}

    def source_name(self, net):
        instance, pin = self.netlist.driver[net]
        if instance == "":
            return pin
        return f"{instance}/{pin}"

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.netlist.driver:
                self.value[current] = 0
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            if instance == "":
                word = self.constants.get(pin)
                self.value[current] = self.source_word(pin) if word is None else word
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            function = cell.outputs.get(pin) if not cell.sequential else None
            if function is None or "IQ" in function:
                self.value[current] = self.source_word(f"{instance}/{pin}")
                stack.pop()
                continue
            waiting = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in FUNCTIONS:
                FUNCTIONS[key] = compile_function(function)
            inputs = {name: self.value.get(pins.get(name, "1'b0"), 0) for name in cell.inputs}
            self.value[current] = FUNCTIONS[key](inputs) & self.mask
            stack.pop()
        return self.value[net]


def random_source(seed):
    cache = {}

    # A register's inverted output carries the complement of its Q.
    def word(name):
        if name.endswith("/Q_N"):
            return ~word(name[:-4] + "/Q") & MASK
        if name not in cache:
            cache[name] = random.Random(f"{seed}:{name}").getrandbits(WORD_BITS)
        return cache[name]
    return word


class Supports:
    """The named sources in each net's cone."""

    def __init__(self, words):
        self.words = words
        self.memo = {}

    def of(self, net):
        netlist, cells = self.words.netlist, self.words.cells
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = frozenset()
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source in self.memo:
                    self.memo[current] = self.memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.memo[current] = frozenset()
                stack.pop()
                continue
            instance, pin = driver
            if instance == "":
                held = pin in self.words.constants
                self.memo[current] = frozenset() if held else frozenset([pin])
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            cell = cells[master]
            function = cell.outputs.get(pin) if not cell.sequential else None
            if function is None or "IQ" in function:
                name = f"{instance}/{pin}"
                self.memo[current] = frozenset([name[:-2] if name.endswith("/Q_N") else name])
                stack.pop()
                continue
            inputs = [pins[name] for name in cell.inputs if name in pins]
            waiting = [net for net in inputs if net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = frozenset().union(*(self.memo[net] for net in inputs))
            stack.pop()
        return self.memo[net]


EXHAUSTIVE_LIMIT = 12
CANDIDATE_LIMIT = 400


def truth_tables(order):
    """Words that enumerate every assignment of the sources in order."""
    size = 1 << len(order)
    tables = {}
    for index, name in enumerate(order):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        tables[name] = pattern
    return tables, (1 << size) - 1


def same_function(first, first_net, second, second_net, first_support, second_support, inverted=False):
    """Exact comparison of two nets over all values of a small common support.

    Returns True or False, or None where the support is too large. With
    inverted, the second net must carry the first one's complement."""
    support = first_support.of(first_net) | second_support.of(second_net)
    if len(support) > EXHAUSTIVE_LIMIT:
        return None
    order = sorted(support)
    tables, full = truth_tables(order)

    def word(name):
        if name.endswith("/Q_N"):
            return ~tables[name[:-4] + "/Q"] & full
        return tables[name]
    values = []
    for words, net in ((first, first_net), (second, second_net)):
        exact = Words(words.netlist, words.cells, word, words.constants, full)
        values.append(exact.of(net))
    return values[0] == (~values[1] & full if inverted else values[1])


class Solver:
    """Exact comparisons of two nets' functions by an SMT solver."""

    def __init__(self, command):
        import subprocess
        self.process = subprocess.Popen(command.split() + ["-in"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.queries = 0

    def terms(self, words, net, prefix, lines, symbols, sources):
        netlist, cells = words.netlist, words.cells
        stack = [net]
        while stack:
            current = stack[-1]
            if current in symbols:
                stack.pop()
                continue
            name = f"{prefix}{len(symbols)}"
            if current.startswith("1'b"):
                symbols[current] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source not in symbols:
                    stack.append(source)
                    continue
                symbols[current] = symbols[source]
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            function = None
            if driver and driver[0]:
                master, pins = netlist.instances[driver[0]]
                cell = cells[master]
                function = cell.outputs.get(driver[1]) if not cell.sequential else None
                if function and "IQ" in function:
                    function = None
            if driver is None:
                symbols[current] = "false"
            elif driver[0] == "" and driver[1] in words.constants:
                symbols[current] = "true" if words.constants[driver[1]] else "false"
            elif function is None:
                source = driver[1] if driver[0] == "" else f"{driver[0]}/{driver[1]}"
                negated = source.endswith("/Q_N")
                source = source[:-2] if negated else source
                if source not in sources:
                    sources[source] = f"s{len(sources)}"
                    lines.append(f"(declare-const {sources[source]} Bool)")
                symbols[current] = f"(not {sources[source]})" if negated else sources[source]
            else:
                inputs = [pins[pin] for pin in cell.inputs if pin in pins]
                waiting = [input_net for input_net in inputs if input_net not in symbols]
                if waiting:
                    stack.extend(waiting)
                    continue
                def term(tree):
                    if isinstance(tree, str):
                        if tree in ("0", "1"):
                            return "true" if tree == "1" else "false"
                        return symbols[pins[tree]] if tree in pins else "false"
                    if tree[0] == "not":
                        return f"(not {term(tree[1])})"
                    operator = {"and": "and", "or": "or", "xor": "xor"}[tree[0]]
                    return f"({operator} {term(tree[1])} {term(tree[2])})"
                lines.append(f"(define-fun {name} () Bool {term(parse_function(function))})")
                symbols[current] = name
            stack.pop()
        return symbols[net]

    def holds(self, lines):
        """True where the assertions in lines cannot be met."""
        self.process.stdin.write("\n".join(["(push 1)"] + lines + ["(check-sat)", "(pop 1)"]) + "\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat"):
            fail(f"the solver answered {answer!r}")
        return answer == "unsat"

    def equal(self, first, first_net, second, second_net, inverted=False):
        lines, sources = ["(push 1)"], {}
        left = self.terms(first, first_net, "a", lines, {}, sources)
        right = self.terms(second, second_net, "b", lines, {}, sources)
        if inverted:
            right = f"(not {right})"
        lines += [f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        self.process.stdin.write("\n".join(lines) + "\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat"):
            fail(f"the solver answered {answer!r} on {first_net} and {second_net}")
        return answer == "unsat"


# ----------------------------------------------------------------------
# Registers and their next state
# ----------------------------------------------------------------------

def registers(netlist, cells):
    """Sequential instances with a D pin, by name."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.sequential and "D" in cell.inputs and "CLK" in cell.inputs:
            found[name] = (master, pins)
    return found


# ----------------------------------------------------------------------
# Places of the layout's cells
# ----------------------------------------------------------------------

def read_places(path):
    places = {}
    text = open(path).read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+\w+)*?\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             text[start:end], re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not places:
        fail(f"{path}: no placed component read")
    return places


def read_via_layers(paths):
    """The layers of each via that a LEF defines, bottom, cut and top."""
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M | re.I)
            if layers:
                vias[match.group(1)] = set(layers)
    return vias


def read_net_layers(path, vias):
    """The layers of each net's routing, its vias' included, from the DEF."""
    layers = collections.defaultdict(set)
    text = open(path).read()

    # Vias that the DEF itself generates name their layers in VIAS.
    vias = dict(vias)
    start, end = text.find("\nVIAS "), text.find("\nEND VIAS")
    if start >= 0 and end >= 0:
        for statement in text[start:end].split(";")[1:]:
            name = re.match(r"\s*-\s+(\S+)", statement)
            if name is None:
                continue
            listed = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            shapes = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
            vias[name.group(1)] = set(listed.groups()) if listed else set(shapes)

    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    net = None
    for line in text[start:end].splitlines()[1:]:
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head:
            net = head.group(1).replace("\\", "")
            layers[net]
        for statement in re.split(r"\s(?=(?:ROUTED|NEW|FIXED|COVER)\s)", line):
            wire = re.match(r"\s*(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement)
            if wire is None:
                continue
            layers[net].add(wire.group(1))
            # A via follows the points of its statement.
            via = re.search(r"\)\s+([^\s();]+)\s*;?\s*$", statement)
            if via and not re.match(r"^(MASK|RECT|VIRTUAL|STYLE|TAPER|TAPERRULE|SHAPE|[NSEW]|F[NSEW])$", via.group(1)):
                if via.group(1) not in vias:
                    fail(f"{path}: net {net} uses via {via.group(1)}, which no LEF or VIAS section defines")
                layers[net] |= vias[via.group(1)]
    return layers


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

class Signal:
    """A net of the layout, or a patch gate's output, and its polarity."""

    def __init__(self, kind, name, inverted=False):
        self.kind = kind          # "layout", "gate", "register", "low"
        self.name = name
        self.inverted = inverted

    def flipped(self):
        return Signal(self.kind, self.name, not self.inverted)

    def key(self):
        return (self.kind, self.name, self.inverted)


class PatchFull(Exception):
    """The spares given to a patch are used up."""


class Patch:
    """Spare-kind gates, built with polarity kept apart from the gates.

    Each function takes the kind of spare that is still free: an AND is
    a NAND, a NOR of the complements or a multiplexer that selects one
    input by the other, and an inverter is an inverter or a NAND or NOR
    with both inputs joined."""

    def __init__(self, free):
        self.gates = []           # dicts: kind, inputs {pin: Signal}, output name, source
        self.cache = {}
        self.free = collections.Counter(free)

    def gate(self, kind, inputs, source):
        key = (kind, tuple((pin, signal.key()) for pin, signal in sorted(inputs.items())))
        if key in self.cache:
            return Signal("gate", self.cache[key])
        if self.free[kind] <= 0:
            raise PatchFull(kind)
        name = f"eco1_n{len(self.gates) + 1}"
        self.gates.append({"kind": kind, "inputs": inputs, "output": name, "source": source})
        self.cache[key] = name
        self.free[kind] -= 1
        return Signal("gate", name)

    def left(self, kind):
        return self.free[kind] > 0

    def positive(self, signal, source):
        if not signal.inverted:
            return signal
        true = Signal(signal.kind, signal.name)
        for kind in ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1"):
            if self.left(kind):
                pins = {"A": true} if kind == "sg13g2_inv_1" else {"A": true, "B": true}
                return self.gate(kind, pins, source)
        raise PatchFull("inverter")

    # a & b, with the fewest inverters the free kinds allow
    def conjunction(self, first, second, source):
        if first.inverted and second.inverted and self.left("sg13g2_nor2_1"):
            return self.gate("sg13g2_nor2_1", {"A": first.flipped(), "B": second.flipped()}, source)
        if not first.inverted and not second.inverted and self.left("sg13g2_nand2_1"):
            return self.gate("sg13g2_nand2_1", {"A": first, "B": second}, source).flipped()
        if not first.inverted and not second.inverted and self.left("sg13g2_mux2_1"):
            return self.gate("sg13g2_mux2_1", {"A0": second, "A1": first, "S": second}, source)
        if first.inverted and second.inverted and self.left("sg13g2_mux2_1"):
            # !a & !b is the complement of a | b, which selects b by b over a
            return self.gate("sg13g2_mux2_1", {"A0": first.flipped(), "A1": second.flipped(),
                                                "S": second.flipped()}, source).flipped()
        if self.left("sg13g2_nand2_1"):
            return self.gate("sg13g2_nand2_1", {"A": self.positive(first, source),
                                                 "B": self.positive(second, source)}, source).flipped()
        if self.left("sg13g2_nor2_1"):
            first, second = first.flipped(), second.flipped()
            return self.gate("sg13g2_nor2_1", {"A": self.positive(first, source),
                                                "B": self.positive(second, source)}, source)
        if self.left("sg13g2_mux2_1"):
            first, second = self.positive(first, source), self.positive(second, source)
            return self.gate("sg13g2_mux2_1", {"A0": second, "A1": first, "S": second}, source)
        raise PatchFull("AND")

    def disjunction(self, first, second, source):
        return self.conjunction(first.flipped(), second.flipped(), source).flipped()

    def exclusive(self, first, second, source):
        inverted = first.inverted != second.inverted
        result = self.gate("sg13g2_xor2_1", {"A": Signal(first.kind, first.name),
                                              "B": Signal(second.kind, second.name)}, source)
        return result.flipped() if inverted else result

    def select(self, low, high, choice, source):
        if not self.left("sg13g2_mux2_1"):
            return self.disjunction(self.conjunction(low, choice.flipped(), source),
                                    self.conjunction(high, choice, source), source)
        choice = self.positive(choice, source)
        if low.inverted and high.inverted:
            return self.gate("sg13g2_mux2_1", {"A0": low.flipped(), "A1": high.flipped(), "S": choice},
                             source).flipped()
        return self.gate("sg13g2_mux2_1", {"A0": self.positive(low, source), "A1": self.positive(high, source),
                                            "S": choice}, source)


def map_tree(tree, inputs, patch, source):
    if isinstance(tree, str):
        return inputs[tree]
    if tree[0] == "not":
        return map_tree(tree[1], inputs, patch, source).flipped()
    first = map_tree(tree[1], inputs, patch, source)
    second = map_tree(tree[2], inputs, patch, source)
    if tree[0] == "and":
        return patch.conjunction(first, second, source)
    if tree[0] == "or":
        return patch.disjunction(first, second, source)
    return patch.exclusive(first, second, source)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout as DEF, for places")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of cells and macros")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--out", required=True, help="patch table (TSV)")
    parser.add_argument("--seed", default="eco1")
    parser.add_argument("--keep-layers", nargs="+", required=True,
                        help="layers and cut layers whose wiring must not change: a net routed on one is not read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--solver", default="z3", help="SMT solver command that reads SMT-LIB from its input")
    parser.add_argument("--max-fanout", type=int, required=True, help="the kit's fanout limit")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    layout = read_verilog(arguments.layout, cells)
    new = read_verilog(arguments.new, cells)
    places = read_places(arguments.def_file)
    net_layers = read_net_layers(arguments.def_file, read_via_layers(arguments.lef))
    kept_layers = set(arguments.keep_layers)
    held_nets = {net for net, layers in net_layers.items() if layers & kept_layers}
    constants = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        constants[port] = value == "1"
    source = random_source(arguments.seed)
    solver = Solver(arguments.solver)
    layout_words = Words(layout, cells, source, constants)
    new_words = Words(new, cells, source, constants)

    # Every net of the layout by its word
    layout_nets = collections.defaultdict(list)
    for net in list(layout.driver) + list(layout.assigns):
        layout_nets[layout_words.of(net)].append(net)
    print(f"eco patch: {len(layout.instances)} layout instances, {len(new.instances)} new, "
          f"{len(layout_nets)} distinct words")

    # ------------------------------------------------------------------
    # Changed registers
    # ------------------------------------------------------------------

    layout_support = Supports(layout_words)
    new_support = Supports(new_words)
    added_sources = set()

    def differs(new_net, layout_net):
        if new_words.of(new_net) != layout_words.of(layout_net):
            return True
        if new_support.of(new_net) & added_sources:
            return True
        exact = same_function(new_words, new_net, layout_words, layout_net, new_support, layout_support)
        if exact is None:
            exact = solver.equal(new_words, new_net, layout_words, layout_net)
        return not exact

    layout_registers = registers(layout, cells)
    new_registers = registers(new, cells)
    changed, added = [], []
    added = sorted(set(new_registers) - set(layout_registers))
    added_sources = {f"{name}/Q" for name in added}
    for name, (master, pins) in sorted(new_registers.items()):
        if name not in layout_registers:
            continue
        layout_pins = layout_registers[name][1]
        for pin in sorted(pins):
            if pin not in cells[master].inputs or pin in ("CLK",):
                continue
            if pin not in layout_pins:
                fail(f"{name}: the layout's register has no pin {pin}")
            if differs(pins[pin], layout_pins[pin]):
                changed.append((name, pin))
    missing = sorted(set(layout_registers) - set(new_registers))
    missing = [name for name in missing if not name.startswith("spare_")
               and not layout_registers[name][0].startswith("sg13g2_dl")]
    if missing:
        fail(f"{len(missing)} registers of the layout are not in the new netlist: {', '.join(missing[:5])}")

    # Outputs and macro inputs must not change outside the registers' cones
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if differs(port, port):
            changed.append(("", port))
    for name, (master, pins) in new.instances.items():
        if cells[master].sequential or name not in layout.instances:
            continue
        if not master.startswith(("RM_", "rxbf_")):
            continue
        layout_pins = layout.instances[name][1]
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master].inputs and differs(net, layout_pins.get(pin, "1'b0")):
                changed.append((name, pin))
    print(f"eco patch: new registers {added}; changed pins {changed}")
    if not added and not changed:
        fail("the new netlist changes nothing")
    unexpected = [item for item in changed if item[0] == "" or item[1] != "D"]
    if unexpected:
        fail(f"changes outside registers' next state: {unexpected}")

    # ------------------------------------------------------------------
    # Cones, cut where the layout already carries a word
    # ------------------------------------------------------------------

    added_set = set(added)
    state = {}
    cut_inputs = set()

    def signal_of(net, near):
        memo, patch = state["memo"], state["patch"]
        if net in memo:
            return memo[net]
        word = new_words.of(net)
        driver = new.driver.get(net)
        if driver and driver[0] in added_set:
            result = Signal("register", driver[0], driver[1] == "Q_N")
        else:
            result = matched(net, word, near)
        if result is None:
            if driver is None or driver[0] == "":
                fail(f"net {net} of the new netlist has no match and no gate to copy")
            instance, pin = driver
            master, pins = new.instances[instance]
            cell = cells[master]
            if cell.sequential:
                fail(f"{instance} is a register of the new netlist that the cone reaches unmatched")
            inputs = {name: signal_of(pins[name], near) for name in cell.inputs if name in pins}
            if master.startswith("sg13g2_mux2"):
                result = patch.select(inputs["A0"], inputs["A1"], inputs["S"], instance)
            else:
                result = map_tree(parse_function(cell.outputs[pin]), inputs, patch, instance)
        memo[net] = result
        return result

    def place_of(candidate, near):
        instance = layout.driver.get(candidate, ("", ""))[0]
        return places.get(instance, near)

    # The nearest net of the layout that provably carries the word, or
    # its complement. A constant stands only where it is proved.
    def matched(net, word, near):
        # A net that no random word moves is a constant only where proved;
        # otherwise it pairs like any other, by proof alone.
        if word == 0 or word == MASK:
            if not new_support.of(net) & added_sources and solver.equal(new_words, net, new_words,
                                                                         "1'b1" if word else "1'b0"):
                return Signal("low", "", word == MASK)
        if new_support.of(net) & added_sources:
            return None
        # Nets routed only below the kept layers come first, in either
        # polarity, and a net on them is read only where no other will do.
        candidates = [(candidate, False) for candidate in layout_nets.get(word, [])] \
            + [(candidate, True) for candidate in layout_nets.get(~word & MASK, [])]
        candidates.sort(key=lambda pair: (pair[0] in held_nets, pair[1], distance(place_of(pair[0], near), near), pair[0]))
        support = new_support.of(net)
        candidates = [pair for pair in candidates if layout_support.of(pair[0]) == support][:CANDIDATE_LIMIT]
        for candidate, inverted in candidates:
            # A port's own net stays between the port and its buffer, and a
            # net near the fanout limit takes no more loads.
            if layout.driver.get(candidate, ("", ""))[0] == "" or candidate in layout.outputs:
                continue
            if len(layout.loads.get(candidate, [])) > arguments.max_fanout - 2:
                continue
            exact = same_function(new_words, net, layout_words, candidate, new_support, layout_support, inverted)
            if exact is None:
                exact = solver.equal(new_words, net, layout_words, candidate, inverted)
            if exact:
                cut_inputs.add(candidate)
                return Signal("layout", candidate, inverted)
        return None

    # ------------------------------------------------------------------
    # Rewiring of a changed register's own cone
    # ------------------------------------------------------------------

    # A changed next state is first sought as the layout's own cone with
    # one gate input moved from its net N to N | T, N & !T or N ^ T, where
    # T is an added register's output, alone or with one net that meets
    # it in the new netlist. Only a gate whose output reaches this one
    # register may change.
    def exclusive_pins(name, pin):
        target = layout.instances[name][1][pin]
        gates, order, frontier = {}, [], [target]
        while frontier:
            net = frontier.pop(0)
            driver = layout.driver.get(net)
            if not driver or not driver[0] or driver[0] in gates:
                continue
            master, pins = layout.instances[driver[0]]
            if cells[master].sequential or master.startswith(("RM_", "rxbf_")):
                continue
            gates[driver[0]] = net
            order.append(driver[0])
            frontier += [pins[input_pin] for input_pin in sorted(cells[master].inputs) if input_pin in pins]
        alone = set()
        for gate in order:
            net = gates[gate]
            loads = layout.loads.get(net, [])
            if net in layout.outputs or net in layout.assigns.values():
                continue
            if all((load == name and load_pin == pin) or load in alone for load, load_pin in loads):
                alone.add(gate)
        candidates = [(name, pin)]
        for gate in order:
            if gate in alone:
                master, pins = layout.instances[gate]
                candidates += [(gate, input_pin) for input_pin in sorted(cells[master].inputs) if input_pin in pins]
        return candidates

    def entry_terms():
        terms = [(name, None, False) for name in added]
        for name in added:
            output = new_registers[name][1]["Q"]
            for load, load_pin in new.loads.get(output, []):
                master, pins = new.instances[load]
                for side_pin, side in pins.items():
                    if side_pin == load_pin or side_pin not in cells[master].inputs:
                        continue
                    match = matched(side, new_words.of(side), places.get(name, (0, 0)))
                    if match is not None and match.kind == "layout":
                        for inverted in (False, True):
                            term = (name, match.name, match.inverted != inverted)
                            if term not in terms:
                                terms.append(term)
        return terms

    def rewired(name, pin):
        new_net = new_registers[name][1][pin]
        terms = entry_terms()
        # A pin leaves its net only where that net is routed below the
        # kept layers, since its wire must be routed again.
        for gate, gate_pin in exclusive_pins(name, pin):
            old_net = layout.instances[gate][1][gate_pin]
            if old_net in held_nets:
                continue
            for register, side, side_inverted in terms:
                for form in ("or", "andnot", "xor"):
                    lines, sources, layout_symbols = [], {}, {}
                    left = solver.terms(new_words, new_net, "a", lines, {}, sources)
                    original = solver.terms(layout_words, old_net, "c", lines, {}, sources)
                    added_source = f"{register}/Q"
                    if added_source not in sources:
                        sources[added_source] = f"s{len(sources)}"
                        lines.append(f"(declare-const {sources[added_source]} Bool)")
                    term = sources[added_source]
                    if side is not None:
                        side_term = solver.terms(layout_words, side, "d", lines, {}, sources)
                        term = f"(and {term} {'(not ' + side_term + ')' if side_inverted else side_term})"
                    changed_net = {"or": f"(or {original} {term})", "andnot": f"(and {original} (not {term}))",
                                   "xor": f"(xor {original} {term})"}[form]
                    if gate == name:
                        right = changed_net
                    else:
                        lines.append(f"(define-fun moved () Bool {changed_net})")
                        master, pins = layout.instances[gate]
                        output_pin = next(out for out in cells[master].outputs if out in pins)
                        right_pins = dict(pins)
                        right_pins[gate_pin] = "eco1_moved"
                        layout_symbols["eco1_moved"] = "moved"
                        saved = layout.instances[gate]
                        layout.instances[gate] = (master, right_pins)
                        try:
                            right = solver.terms(layout_words, layout.instances[name][1][pin], "b", lines,
                                                 layout_symbols, sources)
                        finally:
                            layout.instances[gate] = saved
                    lines.append(f"(assert (not (= {left} {right})))")
                    if solver.holds(lines):
                        return gate, gate_pin, old_net, register, side, side_inverted, form
        return None

    rewires = []
    for name, pin in list(changed):
        found = rewired(name, pin)
        if found:
            gate, gate_pin, old_net, register, side, side_inverted, form = found
            print(f"eco patch: {name}/{pin} by moving {gate}/{gate_pin} from {old_net} to {form} of it "
                  f"with {register.split('$')[0]}" + (f" and {'!' if side_inverted else ''}{side}" if side else ""))
            rewires.append((name, pin) + found)
            changed.remove((name, pin))

    targets = []
    for name in added:
        master, pins = new_registers[name]
        targets.append((name, "D", pins["D"], True))
        if "RESET_B" in pins:
            targets.append((name, "RESET_B", pins["RESET_B"], True))
    for name, pin in changed:
        targets.append((name, pin, new_registers[name][1][pin], False))

    # The added registers are placed first, at the spare flop nearest
    # to the layout registers that their cones reach.
    flops = sorted((name for name in layout.instances if SPARE_NAME.match(name)
                    and layout.instances[name][0].startswith("sg13g2_sdf")), key=lambda name: name)
    spare_flop = {}
    for name in added:
        master, pins = new_registers[name]
        reach = []
        frontier = [pins["D"]]
        seen = set()
        while frontier and len(reach) < 64:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            word = new_words.of(net)
            if word in layout_nets:
                instance = layout.driver.get(layout_nets[word][0], ("", ""))[0]
                if instance in places:
                    reach.append(places[instance])
                continue
            driver = new.driver.get(net)
            if driver and driver[0] and not cells[new.instances[driver[0]][0]].sequential:
                frontier += list(new.instances[driver[0]][1][pin] for pin in cells[new.instances[driver[0]][0]].inputs
                                 if pin in new.instances[driver[0]][1])
        if not reach:
            fail(f"the cone of {name} reaches no register of the layout")
        centre = (sum(x for x, _ in reach) / len(reach), sum(y for _, y in reach) / len(reach))
        free = [flop for flop in flops if flop not in spare_flop.values()]
        if not free:
            fail("no spare flop is left")
        spare_flop[name] = min(free, key=lambda flop: (distance(places[flop], centre), flop))

    def build(free_spares):
        patch = Patch(collections.Counter(layout.instances[spare][0] for spare in free_spares))
        state["patch"], state["memo"] = patch, {}
        reconnect = []
        for name, pin, net, is_added in targets:
            near = places[spare_flop[name]] if is_added else places[name]
            signal = signal_of(net, near)
            if signal.kind == "low":
                fail(f"{name}/{pin} would be a constant")
            signal = patch.positive(signal, name)
            reconnect.append((name, pin, signal))

        for name, pin, gate, gate_pin, old_net, register, side, side_inverted, form in rewires:
            term = Signal("register", register)
            if side is not None:
                term = patch.conjunction(term, Signal("layout", side, side_inverted), gate)
            original = Signal("layout", old_net)
            if form == "or":
                signal = patch.disjunction(original, term, gate)
            elif form == "andnot":
                signal = patch.conjunction(original, term.flipped(), gate)
            else:
                signal = patch.exclusive(original, term, gate)
            reconnect.append((gate, gate_pin, patch.positive(signal, gate)))
        return patch, reconnect

    # The patch takes the spares of the fewest clusters nearest to the
    # registers that it changes, so that its wires stay short.
    gate_spares = [name for name in layout.instances
                   if SPARE_NAME.match(name) and not layout.instances[name][0].startswith("sg13g2_sdf")]
    clusters = collections.defaultdict(list)
    for spare in gate_spares:
        clusters[SPARE_NAME.match(spare).group(1)].append(spare)
    points = [places[spare_flop[name]] for name in added] + [places[name] for name, _ in changed] \
        + [places[gate] for _, _, gate, *_ in rewires]
    anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def cluster_distance(cluster):
        members = clusters[cluster]
        centre = (sum(places[m][0] for m in members) / len(members), sum(places[m][1] for m in members) / len(members))
        return distance(centre, anchor)
    order = sorted(clusters, key=lambda cluster: (cluster_distance(cluster), cluster))
    for count in range(1, len(order) + 1):
        chosen = [spare for cluster in order[:count] for spare in clusters[cluster]]
        try:
            patch, reconnect = build(chosen)
            break
        except PatchFull:
            continue
    else:
        fail("the spares of every cluster together cannot hold the patch")
    print(f"eco patch: spares of clusters {', '.join(order[:count])}, nearest to ({anchor[0]:.1f}, {anchor[1]:.1f}) um")

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------

    spares = collections.defaultdict(list)
    for name in chosen:
        spares[layout.instances[name][0]].append(name)
    need = collections.Counter(gate["kind"] for gate in patch.gates)
    for kind, count in need.items():
        if len(spares[kind]) < count:
            fail(f"the patch needs {count} {kind} and the layout has {len(spares[kind])} spares of it")

    # Each gate goes to the free spare of its kind nearest to the places of
    # its inputs, in the order the gates were made, inputs first.
    used = {}
    place_of_signal = {}

    def signal_place(signal, fallback):
        if signal.kind == "layout":
            instance = layout.driver.get(signal.name, ("", ""))[0]
            return places.get(instance, fallback)
        if signal.kind == "gate":
            return place_of_signal[signal.name]
        if signal.kind == "register":
            return places[spare_flop[signal.name]]
        return fallback

    sinks = collections.defaultdict(list)
    for name, pin, signal in reconnect:
        sinks[signal.name].append(places[spare_flop[name]] if name in spare_flop else places[name])
    for gate in patch.gates:
        points = [signal_place(signal, None) for signal in gate["inputs"].values()]
        points = [point for point in points if point is not None] + sinks.get(gate["output"], [])
        if not points:
            fail(f"gate {gate['output']} has no placed input")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        free = [spare for spare in spares[gate["kind"]] if spare not in used.values()]
        choice = min(free, key=lambda spare: (distance(places[spare], centre), spare))
        used[gate["output"]] = choice
        place_of_signal[gate["output"]] = places[choice]

    # Spares of one kind then trade places while that shortens the patch's
    # nets, each measured as its half perimeter.
    def patch_length():
        pins = collections.defaultdict(list)
        for gate in patch.gates:
            pins[gate["output"]].append(place_of_signal[gate["output"]])
            for signal in gate["inputs"].values():
                point = signal_place(signal, None)
                if point is not None:
                    pins[(signal.kind, signal.name)].append(point)
                    pins[(signal.kind, signal.name)].append(place_of_signal[gate["output"]])
        for output, points in sinks.items():
            if output in place_of_signal:
                pins[output] += points
        total = 0.0
        for points in pins.values():
            xs, ys = [x for x, _ in points], [y for _, y in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    def trade(first, second):
        used[first], used[second] = used[second], used[first]
        place_of_signal[first], place_of_signal[second] = places[used[first]], places[used[second]]

    best = patch_length()
    improved = True
    while improved:
        improved = False
        for index, gate in enumerate(patch.gates):
            options = [other["output"] for other in patch.gates if other["kind"] == gate["kind"]
                       and other["output"] != gate["output"]]
            free = [spare for spare in spares[gate["kind"]] if spare not in used.values()]
            for option in options + free:
                if option in free:
                    old = used[gate["output"]]
                    used[gate["output"]] = option
                    place_of_signal[gate["output"]] = places[option]
                    length = patch_length()
                    if length < best - 1e-6:
                        best, improved = length, True
                    else:
                        used[gate["output"]] = old
                        place_of_signal[gate["output"]] = places[old]
                else:
                    trade(gate["output"], option)
                    length = patch_length()
                    if length < best - 1e-6:
                        best, improved = length, True
                    else:
                        trade(gate["output"], option)
    print(f"eco patch: half perimeter of the patch's nets {best:.1f} um")

    # ------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------

    def net_name(signal):
        if signal.kind == "layout":
            return signal.name
        if signal.kind == "gate":
            return signal.name
        if signal.kind == "register":
            return signal.name.split("$")[0]
        fail("a constant input is left in the patch")

    rows = []
    for gate in patch.gates:
        spare = used[gate["output"]]
        function = "!" if gate["kind"] == "sg13g2_inv_1" else ""
        for pin, signal in gate["inputs"].items():
            if signal.inverted:
                fail(f"{gate['output']}: input {pin} is left inverted")
        inputs = " ".join(f"{pin}={net_name(signal)}" for pin, signal in sorted(gate["inputs"].items()))
        output_pin = "X" if gate["kind"] in ("sg13g2_buf_1", "sg13g2_mux2_1", "sg13g2_xor2_1") else "Y"
        rows.append(("gate", spare, gate["kind"], inputs, f"{output_pin}={gate['output']}", gate["source"],
                     "%.1f %.1f" % places[spare]))
    for name in added:
        flop = spare_flop[name]
        pins = [f"{pin}={net_name(signal)}" for target, pin, signal in reconnect if target == name]
        rows.append(("register", flop, layout.instances[flop][0], " ".join(pins), f"Q={name.split('$')[0]}", name,
                     "%.1f %.1f" % places[flop]))
    for name, pin, signal in reconnect:
        if name not in spare_flop:
            rows.append(("reconnect", name, layout.instances[name][0], f"{pin}={net_name(signal)}", "",
                         f"was {layout.instances[name][1][pin]}", "%.1f %.1f" % places[name]))

    with open(arguments.out, "w") as table:
        table.write("# written by scripts/eco_patch.py, do not edit\n")
        table.write(f"# from the layout netlist {arguments.layout}, its DEF {arguments.def_file}"
                    f" and the new netlist {arguments.new}\n")
        table.write("role\tinstance\tcell\tinputs\toutput\tfrom\tplace_um\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    read_held = sorted(net for net in cut_inputs if net in held_nets)
    print(f"eco patch: {len(read_held)} nets read are routed on kept layers: {', '.join(read_held)}")
    print(f"eco patch: {len(patch.gates)} gates ({dict(need)}), {len(added)} registers, "
          f"{len(reconnect) - len(added) * 2} reconnected pins, {len(cut_inputs)} layout nets read")
    for row in rows:
        print("  " + "  ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
