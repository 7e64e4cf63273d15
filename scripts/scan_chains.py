#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a routed netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
AND2 = re.compile(r"^sg13g2_and2")
TIE = re.compile(r"^sg13g2_tie(lo|hi)")
SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_expression(tokens, position, module):
    """One connection or assignment side, as a list of bits, MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:]
        radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        if re.search(r"[xXzZ]", digits):
            return ["const:x"] * int(width), position + 1
        number = int(digits.replace("_", ""), radix)
        return ["const:%d" % ((number >> i) & 1) for i in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)], position + 5
        return ["%s[%d]" % (name, high)], position + 3
    return module.bits(name), position


def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error.strerror))
    try:
        return read_modules(tokens, path)
    except (IndexError, ValueError, KeyError):
        raise NetlistError("%s ends inside a statement" % path)


def expect(tokens, position, token, path, statement):
    if tokens[position] != token:
        raise NetlistError("%s: cannot read %s at %r" % (path, statement, " ".join(tokens[position:position + 6])))


def read_modules(tokens, path):
    modules = {}
    module = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            span = None
            if body and body[0] == "[":
                span = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if span:
                    module.ranges[name] = span
                if token == "input":
                    module.inputs.append(name)
                elif token == "output":
                    module.outputs.append(name)
            position = end + 1
        elif token == "assign":
            statement = "the assignment"
            left, position = read_expression(tokens, position + 1, module)
            expect(tokens, position, "=", path, statement)
            right, position = read_expression(tokens, position + 1, module)
            expect(tokens, position, ";", path, statement)
            if len(left) != len(right):
                raise NetlistError("%s: an assignment of %d bits to %d" % (path, len(right), len(left)))
            for target, source in zip(left, right):
                module.aliases[target] = source
            position += 1
        elif module is not None:
            cell = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            statement = "the instance %s" % name
            expect(tokens, position + 2, "(", path, statement)
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(tokens, position, ".", path, statement)
                expect(tokens, position + 2, "(", path, statement)
                pin = tokens[position + 1]
                bits, position = read_expression(tokens, position + 3, module)
                expect(tokens, position, ")", path, statement)
                pins[pin] = bits
                position += 1
            expect(tokens, position + 1, ";", path, statement)
            module.instances[name] = (cell, pins)
            position += 2
        else:
            raise NetlistError("%s: %r stands outside a module" % (path, token))
    if module is not None:
        raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
    return modules


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

class Level:
    """One module with its load map and the chains of its blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.port_of = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - index))
        for target, source in module.aliases.items():
            self.loads.setdefault(source, []).append(("assign", target, 0))
        for port in module.outputs:
            for bit in module.bits(port):
                self.port_of[bit] = port
        self.drivers = {}
        self.tied = set()
        for name, (cell, pins) in module.instances.items():
            for pin in ("X", "Y", "GCLK"):
                for bit in pins.get(pin, []):
                    self.drivers[bit] = (cell, pins)
            if TIE.match(cell):
                for pin in ("L_LO", "L_HI"):
                    self.tied.update(pins.get(pin, []))
        self.scan_enable = self.spread("scan_en")
        self.test_mode = self.spread("test_mode")

    def spread(self, port):
        """Nets that carry a port, not inverted, through buffers, inverters
        and aliases."""
        reached = set()
        pending = [(net, 0) for net in self.module.bits(port)]
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in reached:
                continue
            reached.add((net, inverted))
            for name, pin, _ in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                cell, pins = self.module.instances[name]
                if BUFFER.match(cell):
                    pending.append((pins["X"][0], inverted))
                elif INVERTER.match(cell):
                    pending.append((pins["Y"][0], inverted ^ 1))
        return {net for net, inverted in reached if not inverted}

    def idle(self, name):
        """A spare flop that the layout left as it placed it: every pin but
        its clock on a tie, and its output on no load."""
        cell, pins = self.module.instances[name]
        for pin, bits in pins.items():
            if pin == "CLK":
                continue
            if pin == "Q":
                if any(self.loads.get(bit) or bit in self.port_of for bit in bits):
                    return False
            elif any(bit not in self.tied for bit in bits):
                return False
        return True

    def clock_port(self, net):
        """The input port behind a clock pin, through the clock tree and
        its gates."""
        for _ in range(1000):
            if net in self.module.inputs:
                return net
            if net not in self.drivers:
                return None
            cell, pins = self.drivers[net]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = pins["CLK"][0]
            else:
                return None
        return None

    def sinks(self, net):
        """Scan inputs reached from a net through buffers, inverters, aliases
        and the AND with test_mode at a scan output."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of and self.port_of[net] == "scan_out":
                found.append(("port", net, inverted))
            for name, pin, bit in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                cell, pins = self.module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif cell in self.blocks and pin == "scan_in":
                    found.append(("block", (name, bit), inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins["X"][0], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"][0], inverted ^ 1))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, inverted))
                elif AND2.match(cell) and pin in ("A", "B"):
                    other = pins["B" if pin == "A" else "A"][0]
                    if other in self.test_mode:
                        pending.append((pins["X"][0], inverted))
        return found

    def trace(self, start):
        """Elements of the chain from one scan_in bit to its scan_out bit."""
        elements = []
        net = start
        inverted = 0
        visited = set()
        while True:
            found = self.sinks(net)
            if not found:
                raise NetlistError("chain from %s stops at net %s after %d elements" % (start, net, len(elements)))
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError("chain from %s branches at net %s to %s" % (start, net, names))
            kind, name, flip = found[0]
            inverted ^= flip
            if kind == "port":
                clocks = sorted({str(element[3]) for element in elements})
                if len(clocks) != 1:
                    raise NetlistError("chain from %s runs on the clocks %s" % (start, ", ".join(map(str, clocks))))
                return elements, name, inverted, clocks[0]
            if name in visited:
                raise NetlistError("chain from %s loops at %s" % (start, name))
            visited.add(name)
            if kind == "block":
                instance, bit = name
                cell, pins = self.module.instances[instance]
                chain = self.blocks[cell][bit]
                clock = self.clock_port(pins[chain["clock"]][0])
                elements.append(("block", "%s.scan_in[%d]" % (instance, bit), chain, clock))
                inverted ^= chain["inverted"]
                net = pins["scan_out"][len(pins["scan_out"]) - 1 - chain["out_bit"]]
                continue
            cell, pins = self.module.instances[name]
            if kind == "latch":
                elements.append(("latch", name, None, self.clock_port(pins["GATE"][0])))
                net = pins["Q"][0]
                continue
            if pins["SCE"][0] not in self.scan_enable:
                raise NetlistError("scan flop %s has SCE on %s, not on scan_en" % (name, pins["SCE"][0]))
            elements.append(("flop", name, None, self.clock_port(pins["CLK"][0])))
            net = pins["Q"][0]


def chains_of(modules, top):
    """Every chain of a module, with the chains of its blocks first."""
    if top not in modules:
        raise NetlistError("no module %s in the netlists" % top)
    blocks = {}
    for cell, _ in modules[top].instances.values():
        if cell in modules and cell not in blocks:
            blocks[cell] = chains_of(modules, cell)
    level = Level(modules[top], blocks)
    chains = []
    for index, bit in enumerate(reversed(level.module.bits("scan_in"))):
        elements, out_bit, inverted, clock = level.trace(bit)
        flops = [name for kind, name, _, _ in elements if kind == "flop"]
        latches = [name for kind, name, _, _ in elements if kind == "latch"]
        length = len(flops) + sum(chain["length"] for kind, _, chain, _ in elements if kind == "block")
        chains.append({
            "index": index,
            "out_bit": int(re.search(r"\[(\d+)\]$", out_bit).group(1)),
            "elements": elements,
            "flops": flops,
            "latches": latches,
            "length": length,
            "inverted": inverted,
            "clock": clock,
        })

    # Every scan flop of the level stands on exactly one chain, but for the
    # idle spare flops. A spare that an ECO takes keeps its name, so only
    # one whose pins are all still on its tie is excused.
    on_chain = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in on_chain:
                raise NetlistError("scan flop %s is on chains %d and %d" % (name, on_chain[name], chain["index"]))
            on_chain[name] = chain["index"]
    all_flops = [name for name, (cell, _) in level.module.instances.items()
                 if SCAN_FLOP.match(cell) and not (name.startswith(SPARE_PREFIX) and level.idle(name))]
    missed = [name for name in all_flops if name not in on_chain]
    if missed:
        raise NetlistError("%d scan flops of %s are on no chain, such as %s" % (len(missed), top, missed[0]))
    return chains


def compare_to_base(chains, base, added):
    """An ECO may only insert its new flops into the base's chains: every
    chain keeps its blocks, clock and flops in order, and the chains hold
    exactly the added number of flops more."""
    if len(chains) != len(base):
        raise NetlistError("%d chains against %d in the base" % (len(chains), len(base)))
    base_flops = {name for chain in base for name in chain["flops"]}
    new_flops = 0
    for chain, before in zip(chains, base):
        kept = [name for name in chain["flops"] if name in base_flops]
        blocks = [name for kind, name, _, _ in chain["elements"] if kind == "block"]
        base_blocks = [name for kind, name, _, _ in before["elements"] if kind == "block"]
        if kept != before["flops"] or blocks != base_blocks or chain["clock"] != before["clock"]:
            raise NetlistError("chain %d does not hold the base's elements in the base's order" % chain["index"])
        new_flops += len(chain["flops"]) - len(kept)
    if new_flops != added:
        lengths = ", ".join("chain %d %d against %d" % (chain["index"], chain["length"], before["length"])
                            for chain, before in zip(chains, base) if chain["length"] != before["length"])
        raise NetlistError("the chains hold %d scan flops more than the base's, not %d (%s)"
                           % (new_flops, added, lengths or "every length as the base's"))


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

def write_header(path, top, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    outputs = ", ".join(str(chain["out_bit"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Scan chains of %s, traced from its netlist\n" % top)
        handle.write("`define SCAN_LEVEL_%s\n" % top)
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam int CHAIN_OUTPUT [CHAINS] = '{%s};\n" % outputs)
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % inverted)


def write_report(handle, top, chains):
    handle.write("%-6s %-8s %-11s %8s %8s %8s  %s\n" % ("chain", "scan_out", "clock", "length", "flops", "latches",
                                                        "through"))
    for chain in chains:
        blocks = ["%s (%d)" % (name, entry["length"]) for kind, name, entry, _ in chain["elements"] if kind == "block"]
        handle.write("%-6d %-8d %-11s %8d %8d %8d  %s\n" % (chain["index"], chain["out_bit"], chain["clock"], chain["length"],
                     len(chain["flops"]), len(chain["latches"]), ", ".join(blocks) or "-"))
    handle.write("%s: %d chains, %d scan elements\n" % (top, len(chains), sum(c["length"] for c in chains)))


# ----------------------------------------------------------------------
# Broken copy for the self-test
# ----------------------------------------------------------------------

def write_broken(source, target, top, chains, chain_index):
    """Swap the scan data inputs of two flops of one chain, a quarter and
    three quarters along it."""
    flops = chains[chain_index]["flops"]
    if len(flops) < 4:
        raise NetlistError("chain %d of %s is too short to break" % (chain_index, top))
    first = flops[len(flops) // 4]
    second = flops[3 * len(flops) // 4]
    with open(source) as handle:
        text = handle.read()
    connections = {}
    for name in (first, second):
        pattern = re.compile(r"(\s\\?%s\s+\([^;]*?\.SCD\()([^)]*)(\))" % re.escape(name), re.S)
        match = pattern.search(text)
        if not match:
            raise NetlistError("flop %s not found in %s" % (name, source))
        connections[name] = (pattern, match.group(2))
    for name, other in ((first, second), (second, first)):
        pattern, _ = connections[name]
        replacement = connections[other][1]
        text = pattern.sub(lambda match: match.group(1) + replacement + match.group(3), text, count=1)
    with open(target, "w") as handle:
        handle.write(text)
    print("%s: scan data inputs of %s and %s swapped on chain %d" % (target, first, second, chain_index))


def pin_pattern(name, pin):
    return re.compile(r"(\s\\?%s\s+\([^;]*?\.%s\()([^)]*)(\))" % (re.escape(name), pin), re.S)


def write_unstitched(source, target, chains, flop, neighbour_only, whole):
    """Undo the stitch of one flop that an ECO put on a chain: the flop
    after it takes the flop's scan input back, and the flop's scan input
    and enable go back to its tie. With neighbour_only the flop keeps its
    scan pins, and with whole its data, reset and output are freed too."""
    for chain in chains:
        if flop in chain["flops"]:
            break
    else:
        raise NetlistError("flop %s is on no chain" % flop)
    elements = chain["elements"]
    position = [name for _, name, _, _ in elements].index(flop)
    if position + 1 >= len(elements) or elements[position + 1][0] != "flop":
        raise NetlistError("%s is not followed by a flop on chain %d" % (flop, chain["index"]))
    after = elements[position + 1][1]
    tie = flop + "_tied"
    with open(source) as handle:
        text = handle.read()

    def connection(name, pin):
        match = pin_pattern(name, pin).search(text)
        if not match:
            raise NetlistError("pin %s of %s not found in %s" % (pin, name, source))
        return match.group(2)

    def connect(name, pin, net):
        return pin_pattern(name, pin).sub(lambda match: match.group(1) + net + match.group(3), text, count=1)

    if not re.search(r"\(\.L_(LO|HI)\(%s\)\);" % re.escape(tie), text):
        raise NetlistError("%s has no tie net %s in %s" % (flop, tie, source))
    scan_in = connection(flop, "SCD")
    text = connect(after, "SCD", scan_in)
    freed = []
    if not neighbour_only:
        freed = ["SCD", "SCE"] + (["D", "RESET_B"] if whole else [])
    for pin in freed:
        text = connect(flop, pin, tie)
    if whole:
        text = connect(flop, "Q", "")
    with open(target, "w") as handle:
        handle.write(text)
    print("%s: %s takes %s back from %s on chain %d%s" % (target, after, scan_in.strip(), flop, chain["index"],
          ", and %s of %s are tied" % ("/".join(freed), flop) if freed else ""))


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--report", help="text report of the chains")
    parser.add_argument("--max-length", type=int, default=2000, help="most scan elements on one chain")
    parser.add_argument("--break-chain", type=int, help="write a copy of the first netlist with this chain broken")
    parser.add_argument("--broken", help="path of that copy")
    parser.add_argument("--base", help="the base's netlist of the level, whose chains an ECO may only lengthen")
    parser.add_argument("--added", type=int, default=0, help="scan flops that the ECO adds to the base's chains")
    parser.add_argument("--unstitch", help="write a copy of the first netlist with this flop's stitch undone")
    parser.add_argument("--unstitch-kind", choices=("scan", "neighbour", "whole"), default="scan",
                        help="undo the flop's scan pins and its neighbour's, the neighbour's alone, or every pin")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        chains = chains_of(modules, arguments.top)
        for chain in chains:
            if chain["length"] > arguments.max_length:
                raise NetlistError("chain %d holds %d scan elements, over %d" % (chain["index"], chain["length"],
                                                                                  arguments.max_length))
        if arguments.base:
            base_modules = dict(modules)
            base_modules.update(read_netlist(arguments.base))
            compare_to_base(chains, chains_of(base_modules, arguments.top), arguments.added)
        if arguments.break_chain is not None:
            write_broken(arguments.netlist[0], arguments.broken, arguments.top, chains, arguments.break_chain)
            return 0
        if arguments.unstitch:
            write_unstitched(arguments.netlist[0], arguments.broken, chains, arguments.unstitch,
                             arguments.unstitch_kind == "neighbour", arguments.unstitch_kind == "whole")
            return 0
    except NetlistError as error:
        print("FAIL scan chains: %s" % error)
        return 1

    write_report(sys.stdout, arguments.top, chains)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            write_report(handle, arguments.top, chains)
    if arguments.header:
        write_header(arguments.header, arguments.top, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
