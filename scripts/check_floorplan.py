# ----------------------------------------------------------------------
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------

# It runs in OpenROAD's Python (openroad -python -exit), whose database
# reads the LEF and DEF.

import argparse
import fnmatch
import re
import sys
import tomllib

import odb

UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 3.0
KEEP_OUT = 300.0
CHANNEL_MAX = 30.0
CLOCK_PIN_SPAN = 0.10
CHAIN_LENGTH_MAX = 2000
FANOUT_LIMIT = 8
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

LEVELS = ["rxbf_partition", "rxbf_top", "rxbf_partition_b", "rxbf_top_b"]

# The flow names every spare cell and its tie with this prefix.
SPARE_PREFIX = "spare_"


class Report:
    """Results by rule, the word before the first colon of a check's name.
    A failing rule that the pending list holds is a listed miss."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.listed = listed_rules(pending, level)
        self.rules = {}

    def check(self, name, passed, detail):
        rule = name.split(":")[0]
        self.rules.setdefault(rule, []).append(passed)
        status = "PASS" if passed else "MISS" if rule in self.listed else "FAIL"
        print(f"{status} {name}: {detail}")

    def summary(self):
        failed = 0
        for rule, results in self.rules.items():
            count = f"{results.count(False)} failed of {len(results)}"
            row = self.listed.get(rule)
            if row is None:
                print(f"{'PASS' if all(results) else 'FAIL'} rule {rule}: {count}")
                failed += not all(results)
            elif not all(results):
                print(f"MISS rule {rule}: {count}, listed in {self.pending} as {row}")
            else:
                print(f"FAIL rule {rule}: {count}, so the pending row {row} must be removed")
                failed += 1

        # A row must name a rule that this level checks.
        for rule, row in self.listed.items():
            if rule not in self.rules:
                print(f"FAIL rule {rule or '-'}: the pending row {row} names no rule of {self.level}")
                failed += 1
        return failed

    def missed(self):
        return sum(1 for rule in self.listed if False in self.rules.get(rule, []))


def listed_rules(path, level):
    """Pending rows keyed floorplan_LEVEL_RULE, by rule. The longest level
    name that a key starts with owns the row, so that rxbf_top's rows are
    not taken for rxbf_top_b's."""
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return listed
    for line in lines:
        if not line.strip():
            continue
        key = line.split()[0]
        owners = [name for name in LEVELS if key == f"floorplan_{name}" or key.startswith(f"floorplan_{name}_")]
        if owners and max(owners, key=len) == level:
            listed[key.removeprefix(f"floorplan_{level}").removeprefix("_")] = key
    return listed


def make_variables(path):
    """Assignments of a config.mk that hold no make functions."""
    found = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            found[match.group(1)] = match.group(2)
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def area_of_union(boxes):
    """Area of the union of boxes, by cells of their coordinates."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    total = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                total += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return total


def clip(box, bound):
    clipped = (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(block, inst):
    """Edge of a macro that its signal pins face, from their mean place."""
    box = box_of(block, inst.getBBox())
    points = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((microns(block, x), microns(block, y)))
    mean_x = sum(p[0] for p in points) / len(points)
    mean_y = sum(p[1] for p in points) / len(points)
    offsets = {"west": mean_x - box[0], "east": box[2] - mean_x, "south": mean_y - box[1], "north": box[3] - mean_y}
    return min(offsets, key=offsets.get)


def port_side(block, bterm):
    die = box_of(block, block.getDieArea())
    pin = box_of(block, bterm.getBBox())
    gaps = {"west": pin[0] - die[0], "east": die[2] - pin[2], "south": pin[1] - die[1], "north": die[3] - pin[3]}
    return min(gaps, key=gaps.get)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

def partition_gaps(boxes):
    """(x0, y0, x1, y1, width, between rows) of the gap between each pair
    of partitions that face each other across it with no partition
    between them. The last is true for a gap between a south and a north
    partition."""
    gaps = []
    for first, a in enumerate(boxes):
        for b in boxes[first + 1:]:
            same_row = a[1] < b[3] and b[1] < a[3]
            same_column = a[0] < b[2] and b[0] < a[2]
            if same_row == same_column:
                continue
            if same_row:
                x0, x1 = min(a[2], b[2]), max(a[0], b[0])
                y0, y1 = max(a[1], b[1]), min(a[3], b[3])
                width = x1 - x0
            else:
                y0, y1 = min(a[3], b[3]), max(a[1], b[1])
                x0, x1 = max(a[0], b[0]), min(a[2], b[2])
                width = y1 - y0
            if any(overlaps((x0, y0, x1, y1), c) for c in boxes if c not in (a, b)):
                continue
            gaps.append((x0, y0, x1, y1, width, same_column))
    return gaps


def check_utilization(report, block, level, settings):
    core = box_of(block, block.getCoreArea())
    die = box_of(block, block.getDieArea())
    halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    pin_halo = float(settings.get("MACRO_PIN_HALO", str(halo)))

    cell_area = 0.0
    spare_area = 0.0
    taken = []
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = box_of(block, inst.getBBox())
            if master.getName().startswith("RM_IHPSG13"):
                side = pin_side(block, inst)
                grow = {s: (pin_halo if s == side else halo) for s in ("west", "east", "south", "north")}
                taken.append((box[0] - grow["west"], box[1] - grow["south"],
                              box[2] + grow["east"], box[3] + grow["north"]))
            else:
                partitions.append(box)
        elif inst.getName().startswith(SPARE_PREFIX):
            spare_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
        elif not master.getName().startswith(PHYSICAL_ONLY):
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())

    # The partitions and the channels between them are taken. A wider
    # gap between them is a band of the top region, and its rows count.
    taken.extend(partitions)
    for gap in partition_gaps(partitions):
        if gap[4] <= CHANNEL_MAX:
            taken.append(gap[:4])
    if level == "rxbf_top":
        taken.append((die[2] - KEEP_OUT, die[3] - KEEP_OUT, die[2], die[3]))

    taken = [c for c in (clip(b, core) for b in taken) if c]
    free = (core[2] - core[0]) * (core[3] - core[1]) - area_of_union(taken)
    utilization = 100.0 * cell_area / free
    with_spares = 100.0 * (cell_area + spare_area) / free
    report.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of {free:,.0f} um2 for {cell_area:,.0f} um2 of cells without spares "
                 f"(target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}), {with_spares:.1f}% "
                 f"with {spare_area:,.0f} um2 of spares and their ties")


# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

def check_spares(report, block, settings):
    mix = settings.get("SPARE_MIX", "").split()
    tie_cell = settings.get("SPARE_TIE_CELL", "")
    spares = [i for i in block.getInsts() if i.getName().startswith(SPARE_PREFIX)]
    ties = [i for i in spares if i.getName().endswith("_tie")]
    cells = [i for i in spares if not i.getName().endswith("_tie")]

    # Clusters spread by area stand one in each square that holds logic,
    # so their count is read from the layout, and each must be complete.
    if "SPARE_SQUARE" in settings:
        clusters = len({i.getName().split("_")[1] for i in cells})
    else:
        clusters = int(settings.get("SPARE_CLUSTERS", "0"))
    wanted = {cell: clusters * int(count) for cell, count in zip(mix[::2], mix[1::2])}

    found = {}
    for inst in cells:
        found[inst.getMaster().getName()] = found.get(inst.getMaster().getName(), 0) + 1
    report.check("spares: count", found == wanted and len(ties) == len(cells),
                 f"{len(cells)} spares and {len(ties)} ties, {clusters} clusters of "
                 + ", ".join(f"{count} {cell}" for cell, count in sorted(found.items()))
                 + ("" if found == wanted else f"; wanted {sum(wanted.values())}"))

    wrong_tie = [i.getName() for i in ties if i.getMaster().getName() != tie_cell]
    report.check("spares: ties", not wrong_tie, f"{len(ties)} of {tie_cell}" +
                 (f", not {wrong_tie[0]}" if wrong_tie else ""))

    centres = {}
    for inst in cells:
        cluster = inst.getName().split("_")[1]
        x, y = inst.getLocation()
        centres.setdefault(cluster, []).append((microns(block, x), microns(block, y)))
    report.check("spares: clusters", len(centres) == clusters, f"{len(centres)} of {clusters}" + (
        ", centres from ({:.0f}, {:.0f}) to ({:.0f}, {:.0f}) um".format(
            *(f(sum(p[axis] for p in points) / len(points) for points in centres.values())
              for f, axis in ((min, 0), (min, 1), (max, 0), (max, 1))))
        if centres else ""))

    flops = [i for i in cells if i.getMaster().findMTerm("CLK") is not None]
    if "SPARE_CLOCKS" in settings:
        # Every clock listed must reach at least one spare flop.
        clocks = [entry.split("=")[0] for entry in settings["SPARE_CLOCKS"].split()]
        on_clock = {clock: 0 for clock in clocks}
        unclocked = []
        for inst in flops:
            net = inst.findITerm("CLK").getNet()
            port = clock_port(net) if net is not None else None
            if port in on_clock:
                on_clock[port] += 1
            else:
                unclocked.append(inst.getName())
        missing = [clock for clock, count in on_clock.items() if count == 0]
        report.check("spares: flops on the clocks", not unclocked and not missing,
                     ", ".join(f"{count} on {clock}" for clock, count in on_clock.items()) +
                     (f", not {unclocked[0]}" if unclocked else "") + (f", none on {missing[0]}" if missing else ""))
        return
    clock = settings.get("SPARE_CLOCK", "")
    unclocked = [i.getName() for i in flops if i.findITerm("CLK").getNet() is None
                 or clock_port(i.findITerm("CLK").getNet()) != clock]
    report.check("spares: flops on the clock", not unclocked, f"{len(flops) - len(unclocked)} of {len(flops)} on {clock}" +
                 (f", not {unclocked[0]}" if unclocked else ""))


# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

def check_macros(report, block, level):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    middle_x = (die[0] + die[2]) / 2
    srams = [i for i in block.getInsts() if i.getMaster().isBlock() and i.getMaster().getName().startswith("RM_IHPSG13")]
    if level == "rxbf_partition":
        wanted = len([b for b in block.getBTerms() if b.getName().startswith("smp_data[")]) // 14
    else:
        wanted = 4
    report.check("macros: count", len(srams) == wanted, f"{len(srams)} SRAMs, one a channel or bank ({wanted})")
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in srams}
    centre_x = {name: (box[0] + box[2]) / 2 for name, box in boxes.items()}
    spine = sum(centre_x.values()) / len(srams) if srams else 0.0
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        side = pin_side(block, inst)
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6 and box[3] <= core[3] + 1e-6
        report.check(f"macros: {name} inside the core", inside, f"{box}")
        if level == "rxbf_partition":
            west = centre_x[name] < middle_x
            wanted = "east" if west else "west"
            report.check(f"macros: {name} pins face the centre", side == wanted,
                         f"{inst.getOrient()} on the {'west' if west else 'east'} edge faces {side}")
            edge_gap = box[0] - core[0] if west else core[2] - box[2]
            report.check(f"macros: {name} on its edge", edge_gap < 1.0, f"{edge_gap:.2f} um from the core edge")
            # Each column stacks from the core's south edge, next to the
            # sample pins, with no more than a halo and a row between.
            column = sorted((boxes[other] for other in boxes if (centre_x[other] < middle_x) == west),
                            key=lambda b: b[1])
            below = [b for b in column if b[1] < box[1]]
            floor = below[-1][3] if below else core[1]
            report.check(f"macros: {name} stacked from the south edge", box[1] - floor < 10.0,
                         f"{box[1] - floor:.2f} um above {'the SRAM below' if below else 'the core edge'}")
        elif inst.getOrient() in ("R0", "MY", "MX", "R180"):
            report.check(f"macros: {name} pins face south", side == "south", f"{inst.getOrient()} faces {side}")
        else:
            # Upright banks stand in two stacks that face each other.
            wanted = "east" if centre_x[name] < spine else "west"
            report.check(f"macros: {name} pins face the stacks' spine", side == wanted,
                         f"{inst.getOrient()} faces {side}")


def check_partitions(report, block):
    blocks = sorted((i for i in block.getInsts() if i.getMaster().isBlock()
                     and i.getMaster().getName() == "rxbf_partition"), key=lambda i: i.getName())
    report.check("partitions: count", len(blocks) == 4, f"{len(blocks)} placed")
    for inst in blocks:
        master = inst.getMaster()
        allowed = {"R0": True, "MX": master.getSymmetryX(), "MY": master.getSymmetryY()}
        report.check(f"partitions: {inst.getName()} not turned", allowed.get(inst.getOrient(), False),
                     f"{inst.getOrient()}, the view allows mirroring about"
                     f"{' x' if master.getSymmetryX() else ''}{' y' if master.getSymmetryY() else ''}"
                     f"{' neither axis' if not (master.getSymmetryX() or master.getSymmetryY()) else ''}")
    boxes = [box_of(block, i.getBBox()) for i in blocks]
    for first, a in enumerate(boxes):
        for b in boxes[first + 1:]:
            report.check("partitions: apart", not overlaps(a, b), f"{a} and {b}")

    # A plain channel between neighbours is at most 30 um wide. Only the
    # gap between two rows of partitions may be wider, as a band of the
    # top region, and it must hold rows. A plain channel may hold rows
    # too, so rows alone do not make a band.
    rows = [box_of(block, r.getBBox()) for r in block.getRows()]
    for x0, y0, x1, y1, width, between_rows in partition_gaps(boxes):
        if width <= CHANNEL_MAX or not between_rows:
            report.check("channels: plain", width <= CHANNEL_MAX,
                         f"{width:.2f} um {'between rows' if between_rows else 'side by side'}, "
                         f"limit {CHANNEL_MAX:.0f} um")
            continue
        covered = area_of_union([c for c in (clip(r, (x0, y0, x1, y1)) for r in rows) if c])
        report.check("channels: band with rows", covered >= 0.5 * (x1 - x0) * (y1 - y0),
                     f"{width:.2f} um between rows, {100.0 * covered / ((x1 - x0) * (y1 - y0)):.0f}% under rows")


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def check_pins(report, block, level, outline):
    die = box_of(block, block.getDieArea())
    ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    keep_out_west = die[2] - KEEP_OUT
    keep_out_south = die[3] - KEEP_OUT

    if level == "rxbf_partition":
        rules = [("smp_*", "south"), ("*", "north")]
    elif outline == "B":
        # Outline B brings the core clock and the partitions' chains 0 to
        # 15 in from the south edge, under the partitions.
        partition_scan = [f"scan_{way}[{chain}]" for way in ("in", "out") for chain in range(16)]
        rules = [("smp_*", "south"), ("cas_in_*", "west"), ("cas_out_*", "east"), ("clk", "south")] + \
                [(name, "south") for name in partition_scan] + [("*", "north")]
    else:
        rules = [("smp_*", "south"), ("cas_in_*", "west"), ("cas_out_*", "east"), ("*", "north")]

    for name, bterm in sorted(ports.items()):
        wanted = next(side for pattern, side in rules if name == pattern or fnmatch.fnmatchcase(name, pattern))
        side = port_side(block, bterm)
        if side != wanted:
            report.check(f"pins: {name}", False, f"on the {side} edge, wanted {wanted}")
    report.check("pins: edges", True, f"{len(ports)} ports checked by edge")

    samples = sorted((n for n in ports if n.startswith("smp_data")), key=bit_of)
    xs = [box_of(block, ports[n].getBBox())[0] for n in samples]
    report.check("pins: samples in channel order", xs == sorted(xs) and len(set(xs)) == len(xs),
                 f"{len(samples)} bits from x = {min(xs):.0f} to {max(xs):.0f}")

    clock = box_of(block, ports["clk"].getBBox())
    middle = (die[0] + die[2]) / 2
    report.check("pins: clk near the middle", abs((clock[0] + clock[2]) / 2 - middle) <= CLOCK_PIN_SPAN * (die[2] - die[0]),
                 f"x = {(clock[0] + clock[2]) / 2:.0f}, middle {middle:.0f}")

    if level == "rxbf_top":
        for name, bterm in ports.items():
            pin = box_of(block, bterm.getBBox())
            if name.startswith("s_axi_"):
                report.check(f"pins: {name} west of the keep-out", pin[2] <= keep_out_west, f"x = {pin[2]:.0f}")
            if name.startswith("cas_out_"):
                report.check(f"pins: {name} below the keep-out", pin[3] <= keep_out_south, f"y = {pin[3]:.0f}")


# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

def check_keep_out(report, block):
    die = box_of(block, block.getDieArea())
    square = (die[2] - KEEP_OUT, die[3] - KEEP_OUT, die[2], die[3])
    found = []
    for inst in block.getInsts():
        if overlaps(box_of(block, inst.getBBox()), square):
            found.append(f"cell {inst.getName()}")
    for row in block.getRows():
        if overlaps(box_of(block, row.getBBox()), square):
            found.append(f"row {row.getName()}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if overlaps(box_of(block, shape), square):
                    found.append(f"pin {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_of(block, shape), square):
                    found.append(f"{shape.getTechLayer().getName()} of {net.getName()}")
                    break
    report.check("keep_out: empty", not found, f"{len(found)} objects in the {KEEP_OUT:.0f} um square" +
                 (f", such as {found[0]}" if found else ""))


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        nxt = None
        for pin in ("CLK", "A"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                nxt = iterm.getNet()
                break
        if nxt is None:
            return None
        net = nxt
    return None


def check_chains(report, block, settings):
    ports = settings["SCAN_CHAIN_PORTS"].split()
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    longest = CHAIN_LENGTH_MAX
    not_last = settings.get("SCAN_NOT_LAST", "").split()
    setting = settings.get("SCAN_MAX_LENGTH", "")
    report.check("chains: length in the settings", setting.isdigit() and 0 < int(setting) <= longest,
                 f"SCAN_MAX_LENGTH {setting or 'not set'}, limit {longest}")

    # Spare flops stand off the chains, with their scan pins tied.
    flops = [i for i in block.getInsts() if i.getMaster().findMTerm("SCD") is not None]
    spare_flops = [i.getName() for i in flops if i.getName().startswith(SPARE_PREFIX)]
    flops = [i for i in flops if not i.getName().startswith(SPARE_PREFIX)]

    # Repair puts buffers and pairs of inverters into the links.
    repeaters = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y"}

    # Where the level gates its scan outputs, the chain's end passes an
    # AND whose other input comes from the gate's port.
    gate_port = settings.get("SCAN_OUT_GATE", "")

    def source_port(net):
        """The input port behind a net, found back through repeaters."""
        while net is not None:
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(tuple(repeaters)):
                return None
            net = drivers[0].getInst().findITerm("A").getNet()
        return None

    def behind_buffers(net):
        """Scan inputs and ports that a net reaches through repeaters, and through the gate."""
        inputs, outputs, gated, nets = [], [], False, [net]
        while nets:
            net = nets.pop()
            outputs += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                cell = inst.getMaster().getName()
                if pin == "SCD":
                    inputs.append(inst)
                elif pin == "A" and gate_port and cell.startswith("sg13g2_and2_") \
                        and source_port(inst.findITerm("B").getNet()) == gate_port:
                    gated = True
                    nets.append(inst.findITerm("X").getNet())
                elif pin == "A":
                    for prefix, output in repeaters.items():
                        if cell.startswith(prefix) and inst.findITerm(output).getNet() is not None:
                            nets.append(inst.findITerm(output).getNet())
        return inputs, outputs, gated

    stitched = set()
    for port, clock in zip(ports, clocks):
        bterm = block.findBTerm(f"scan_in[{port}]")
        net = bterm.getNet() if bterm else None
        chain = []
        ends_at_port = False
        ends_gated = False
        while net is not None:
            inputs, outputs, gated = behind_buffers(net)
            if f"scan_out[{port}]" in outputs and not inputs:
                ends_at_port = True
                ends_gated = gated
                break
            if len(inputs) != 1 or inputs[0].getName() in stitched:
                break
            chain.append(inputs[0])
            stitched.add(inputs[0].getName())
            net = inputs[0].findITerm("Q").getNet()

        domains = {clock_port(f.findITerm("CLK").getNet()) for f in chain}
        report.check(f"chains: {port} from scan_in to scan_out", bool(chain) and ends_at_port,
                     f"{len(chain)} flops, {'ends' if ends_at_port else 'does not end'} at scan_out[{port}]")
        if gate_port:
            report.check(f"chains: {port} gated", ends_gated,
                         f"scan_out[{port}] {'is' if ends_gated else 'is not'} gated by {gate_port}")
        report.check(f"chains: {port} length", 0 < len(chain) <= longest, f"{len(chain)} of at most {longest}")
        report.check(f"chains: {port} one clock", domains == {clock}, f"clocks {sorted(map(str, domains))}")
        if chain:
            last = chain[-1].getName()
            first_stage = any(fnmatch.fnmatchcase(last, p) for p in not_last)
            report.check(f"chains: {port} end", not first_stage, f"last flop {last}")

    # The scan enable reaches every flop and clock gate through a tree of
    # repeaters within the kit's fanout limit.
    enable = block.findBTerm("scan_en")
    nets, reached, widest = [enable.getNet()] if enable else [], 0, 0
    while nets:
        net = nets.pop()
        loads = [i for i in net.getITerms() if not i.isOutputSignal()]
        widest = max(widest, len(loads))
        for iterm in loads:
            cell = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() in ("SCE", "SE"):
                reached += 1
            elif cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                nets.append(iterm.getInst().findITerm("Y" if "_inv_" in cell else "X").getNet())
    gates = [i for i in block.getInsts() if i.getMaster().findMTerm("SCE") is not None
             and not i.getName().startswith(SPARE_PREFIX)]
    report.check("chains: scan_en tree", reached == len(gates) and widest <= FANOUT_LIMIT,
                 f"reaches {reached} of {len(gates)} scan enables, widest net {widest} loads")

    chained = [name for name in spare_flops if name in stitched]
    report.check("chains: spare flops off the chains", not chained, f"{len(spare_flops) - len(chained)} of "
                 f"{len(spare_flops)}" + (f", not {chained[0]}" if chained else ""))

    loose = [f.getName() for f in flops if f.getName() not in stitched]
    report.check("chains: every scan flop stitched", not loose,
                 f"{len(flops) - len(loose)} of {len(flops)}" + (f", not {loose[0]}" if loose else ""))
    plain = [i.getName() for i in block.getInsts() if re.match(r"sg13g2_dfr", i.getMaster().getName())]
    report.check("chains: no plain flops", not plain, f"{len(plain)} left" + (f", such as {plain[0]}" if plain else ""))


# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

def check_layers(report, block, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    tech = block.getTech()
    level_of = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    setting = settings.get("MAX_ROUTING_LAYER")
    report.check("layers: signal top in the settings", setting in level_of and level_of[setting] <= level_of[top_layer],
                 f"MAX_ROUTING_LAYER {setting}, limit {top_layer}")

    highest_supply = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None:
                    highest_supply = max(highest_supply, layer.getRoutingLevel())
    supply_name = next((n for n, l in level_of.items() if l == highest_supply), None)
    report.check("layers: supply top", supply_name == supply_layer, f"highest supply layer {supply_name}, limit {supply_layer}")

    too_high = 0
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in paths and decoder.getLayer().getRoutingLevel() > level_of[top_layer]:
                too_high += 1
    report.check("layers: signal wires", too_high == 0, f"{too_high} shapes above {top_layer}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = make_variables(args.config)
    outline = "B" if args.level.endswith("_b") else "A"
    level = args.level.removesuffix("_b")
    limits = tomllib.load(open(args.limits or f"signoff/{level}.limits.toml", "rb"))

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print(f"FAIL read: no design in {args.def_file}")
        return 2
    block = chip.getBlock()

    report = Report(args.level, args.pending)
    check_utilization(report, block, level, settings)
    check_spares(report, block, settings)
    check_macros(report, block, level)
    if level == "rxbf_top":
        check_partitions(report, block)
        check_keep_out(report, block)
    check_pins(report, block, level, outline)
    check_chains(report, block, settings)
    check_layers(report, block, settings, limits)

    failed = report.summary()
    print(f"{args.level}: {failed} failed and {report.missed()} listed of {len(report.rules)} rules")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
