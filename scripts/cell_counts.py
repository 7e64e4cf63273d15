#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_counts.py
# Cells of each level and the chip, by kind
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

import text_files

LEVELS = ["rxbf_partition", "rxbf_top"]
PARTITION = "rxbf_partition"
KINDS = ["logic", "flops", "gates", "ties", "buffers", "clock", "repair", "diodes", "taps", "fill", "spares", "macros"]

# The flow names every spare cell and its tie with this prefix.
SPARE_PREFIX = "spare_"
DEFAULT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                               "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")


class CountError(Exception):
    pass


def read_text(path):
    return text_files.read_text(path, CountError)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# {cell: (kind, output pins)} of every cell, where the kind of a buffer or
# an inverter is settled later by where it stands
def read_liberty(path):
    cells = {}
    name = None
    depth = 0
    pin = None
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
            if match:
                name = match.group(1)
                cell = {"attributes": set(), "pins": {}}
        elif name and depth == 2:
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
            pin = match.group(1) if match else None
            if pin:
                cell["pins"][pin] = {}
            for attribute in ("is_filler_cell : true", "is_decap_cell : true", "is_tap_cell : true",
                              "clock_gating_integrated_cell"):
                if stripped.startswith(attribute):
                    cell["attributes"].add(attribute.split()[0])
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                cell["attributes"].add("sequential")
        elif name and pin and depth == 3:
            match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if match:
                cell["pins"][pin][match.group(1)] = match.group(2).strip()

        depth += line.count("{") - line.count("}")
        if name and depth == 1:
            cells[name] = classify(cell)
            name = None
        if depth < 3:
            pin = None
    if not cells:
        raise CountError(f"{path}: no cells")
    return cells


def classify(cell):
    attributes = cell["attributes"]
    outputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "output"]
    inputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "input"]
    function = cell["pins"][outputs[0]].get("function", "") if len(outputs) == 1 else ""
    function = re.sub(r"[()\s]", "", function)
    if "is_tap_cell" in attributes:
        kind = "taps"
    elif attributes & {"is_filler_cell", "is_decap_cell"} or not cell["pins"]:
        kind = "fill"
    elif not outputs:
        kind = "diodes"
    elif "clock_gating_integrated_cell" in attributes:
        kind = "gates"
    elif "sequential" in attributes:
        kind = "flops"
    elif function in ("0", "1"):
        kind = "ties"
    elif len(inputs) == 1 and function == inputs[0]:
        kind = "buffer"
    elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        kind = "inverter"
    else:
        kind = "logic"
    return kind, outputs


# ----------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


# [(instance, master)] of the one module of a flat netlist
def read_netlist(path, top):
    text = read_text(path)
    match = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise CountError(f"{path}: no module {top}")
    body = match.group(0)
    if re.search(r"^module\b", body[6:], re.MULTILINE):
        raise CountError(f"{path}: module {top} is not flat")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instances = []
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.MULTILINE):
        if found.group(1) not in keywords:
            instances.append((plain(found.group(2)), found.group(1)))
    if not instances:
        raise CountError(f"{path}: no instances in {top}")
    return instances


# [(instance, master)], and the nets that a clock tree carries with the
# instance pins on them
def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise CountError(f"{path}: no COMPONENTS section")
    instances = [(plain(found.group(1)), found.group(2))
                 for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)]
    if len(instances) != int(section.group(1)):
        raise CountError(f"{path}: COMPONENTS gives {section.group(1)} and lists {len(instances)}")

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if nets is None:
        raise CountError(f"{path}: no NETS section")
    clock_pins = set()
    for statement in nets.group(1).split(";"):
        if not re.search(r"\+\s+USE\s+CLOCK\b", statement):
            continue
        connections = statement.split("+", 1)[0]
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            clock_pins.add((plain(found.group(1)), found.group(2)))
    return instances, clock_pins


# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

def kind_of(master, cells, macros, where):
    if master in macros:
        return "macros", []
    if master not in cells:
        raise CountError(f"{where}: {master} is neither a kit cell nor a macro of the configuration")
    return cells[master]


def count_synthesis(instances, cells, macros, where):
    counts = dict.fromkeys(KINDS, 0)
    for instance, master in instances:
        if instance.startswith(SPARE_PREFIX):
            raise CountError(f"{where}: {instance} has the spare prefix, which only the layout may give")
        kind, _ = kind_of(master, cells, macros, where)
        kind = {"buffer": "buffers", "inverter": "logic"}.get(kind, kind)
        counts[kind] += 1
    return counts


# A spare or its tie counts as a spare, whatever its kind. A buffer, an
# inverter or a delay cell is a clock buffer where it drives a clock net,
# is kept from synthesis where the synthesized netlist has its name, and
# is a repair buffer otherwise.
def count_final(instances, clock_pins, synthesized, cells, macros, where):
    counts = dict.fromkeys(KINDS, 0)
    for instance, master in instances:
        kind, outputs = kind_of(master, cells, macros, where)
        if instance.startswith(SPARE_PREFIX):
            kind = "spares"
        elif kind in ("buffer", "inverter"):
            if any((instance, pin) in clock_pins for pin in outputs):
                kind = "clock"
            elif instance in synthesized:
                kind = "buffers" if kind == "buffer" else "logic"
            else:
                kind = "repair"
        counts[kind] += 1
    return counts


def configured_files(level, build):
    path = os.path.join("signoff", f"{level}.toml")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CountError(f"cannot read {path}: {error}")
    files = config.get("files", {})
    macros = {entry["name"] for entry in config.get("macro", [])}

    # Macros may stand in an included file of settings that both the top
    # and its ECO share.
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        try:
            with open(name, "rb") as handle:
                macros |= {entry["name"] for entry in tomllib.load(handle).get("macro", [])}
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CountError(f"cannot read {name}, which {path} includes: {error}")
    if "synth" not in files or "def" not in files:
        raise CountError(f"{path}: no synth and def under [files]")

    # The configuration names the project's own build folder.
    def moved(name):
        return os.path.join(build, name[len("build/"):]) if name.startswith("build/") else name

    return moved(files["synth"]), moved(files["def"]), macros


def print_table(rows):
    headings = ["level", "stage"] + KINDS + ["total"]
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(headings, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{text:<{width}}" if index < 2 else f"{text:>{width}}"
                        for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="build folder that holds each level's results")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        counts = {}
        copies = None
        for level in LEVELS:
            synth_path, def_path, macros = configured_files(level, arguments.build)
            synthesized = read_netlist(synth_path, level)
            instances, clock_pins = read_def(def_path)
            names = {instance for instance, _ in synthesized}
            counts[level, "synthesis"] = count_synthesis(synthesized, cells, macros, synth_path)
            counts[level, "final"] = count_final(instances, clock_pins, names, cells, macros, def_path)
            if level == "rxbf_top":
                copies = sum(1 for _, master in synthesized if master == PARTITION)
                placed = sum(1 for _, master in instances if master == PARTITION)
                if copies == 0 or placed != copies:
                    raise CountError(f"{def_path}: {placed} partitions placed, {copies} synthesized")
    except CountError as error:
        print(f"FAIL cell counts: {error}")
        return 1

    # The chip counts every partition copy and leaves the partitions out of
    # the top's macros.
    for stage in ("synthesis", "final"):
        counts["chip", stage] = {kind: copies * counts[PARTITION, stage][kind] + counts["rxbf_top", stage][kind]
                                 for kind in KINDS}
        counts["chip", stage]["macros"] -= copies

    rows = []
    for (level, stage), row in counts.items():
        rows.append([level, stage] + [f"{row[kind]:,}" for kind in KINDS] + [f"{sum(row.values()):,}"])
    print(f"{copies} copies of {PARTITION} in the chip")
    print_table(rows)

    # The sums that the sign-off reports and the README quote
    print()
    for level in LEVELS + ["chip"]:
        synthesis = counts[level, "synthesis"]
        final = counts[level, "final"]
        without_macros = sum(synthesis.values()) - synthesis["macros"]
        logic = without_macros - synthesis["buffers"] - synthesis["ties"]
        placed = sum(final.values()) - final["fill"] - final["macros"] - final["spares"]
        print(f"{level:<16}synthesis without macros {without_macros:>8,}, and without buffers and ties "
              f"{logic:>8,}; final without fill, macros and spares {placed:>8,}, and spares {final['spares']:>6,}")
    print("PASS cell counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
