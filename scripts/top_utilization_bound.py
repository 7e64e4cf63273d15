#!/usr/bin/env python3
# ----------------------------------------------------------------------
# top_utilization_bound.py
# Highest utilization that the top's outline allows
# ----------------------------------------------------------------------

import argparse
import ast
import os
import re
import sys
import tomllib

import text_files

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")


class BoundError(Exception):
    pass


def read_text(path):
    return text_files.read_text(path, BoundError)


# ----------------------------------------------------------------------
# Floorplan numbers
# ----------------------------------------------------------------------

def make_box(path, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[?:]?=\s*(.*?)\s*$", read_text(path), re.MULTILINE)
    try:
        box = [float(value) for value in match.group(1).split()]
    except (AttributeError, ValueError):
        raise BoundError(f"{path}: no {name} of four numbers")
    if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
        raise BoundError(f"{path}: {name} is not a box")
    return box


def tcl_variable(path, name):
    match = re.search(rf"^\s*variable\s+{name}\s+(\S+)", read_text(path), re.MULTILINE)
    if match is None:
        raise BoundError(f"{path}: no variable {name}")
    return match.group(1)


def tcl_number(path, name):
    value = tcl_variable(path, name)
    try:
        return float(value)
    except ValueError:
        raise BoundError(f"{path}: {name} is not a number ({value})")


def python_constant(path, name):
    for node in ast.parse(read_text(path)).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == name for target in node.targets):
            return ast.literal_eval(node.value)
    raise BoundError(f"{path}: no {name}")


def goal(limits, figure, key):
    for entry in limits.get("goal", []):
        if entry.get("figure") == figure and key in entry:
            return float(entry[key])
    raise BoundError(f"the limits have no goal {figure} with {key}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_text(path), re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Masters of the placed layout, by instance
def placed_masters(path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", read_text(path), re.MULTILINE | re.DOTALL)
    if section is None:
        raise BoundError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        raise BoundError(f"{path}: COMPONENTS gives {section.group(1)} and lists {len(masters)}")
    return masters


def clipped_area(box, bound):
    width = min(box[2], bound[2]) - max(box[0], bound[0])
    height = min(box[3], bound[3]) - max(box[1], bound[1])
    return max(0.0, width) * max(0.0, height)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/rxbf_top/def/3_place.def",
                        help="placed layout of the top")
    parser.add_argument("--config", default="flow/rxbf_top/config.mk")
    parser.add_argument("--floorplan", default="flow/rxbf_top/floorplan.tcl")
    parser.add_argument("--partition-config", default="flow/rxbf_partition/config.mk")
    parser.add_argument("--limits", default="signoff/rxbf_top.limits.toml")
    parser.add_argument("--check", default="scripts/check_floorplan.py", help="holds the utilization target")
    parser.add_argument("--lef", nargs="*", help="LEF of the kit's cells and the banks")
    arguments = parser.parse_args()

    try:
        die = make_box(arguments.config, "DIE_AREA")
        core = make_box(arguments.config, "CORE_AREA")
        partition = make_box(arguments.partition_config, "DIE_AREA")
        keepout_size = tcl_number(arguments.floorplan, "keepout_size")
        channel_min = tcl_number(arguments.floorplan, "channel_min")
        channel_max = tcl_number(arguments.floorplan, "channel_max")
        bank_halo = tcl_number(arguments.floorplan, "bank_halo")
        bank_pin_halo = tcl_number(arguments.floorplan, "bank_pin_halo")
        partition_cell = tcl_variable(arguments.floorplan, "partition_cell")
        sram_cell = tcl_variable(arguments.floorplan, "sram_cell")
        target = float(python_constant(arguments.check, "UTILIZATION_TARGET"))
        tolerance = float(python_constant(arguments.check, "UTILIZATION_TOLERANCE"))
        try:
            with open(arguments.limits, "rb") as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise BoundError(f"cannot read {arguments.limits}: {error}")

        # The outline must meet its goals, or the bound is of no use.
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        if die_width * die_height > goal(limits, "die_area_um2", "max"):
            raise BoundError(f"die of {die_width * die_height:,.0f} um2 over its goal")
        ratio = die_width / die_height
        if not goal(limits, "die_aspect_ratio", "min") <= ratio <= goal(limits, "die_aspect_ratio", "max"):
            raise BoundError(f"die ratio {ratio:.3f}:1 outside its goal")

        lefs = arguments.lef or [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                                 os.path.join(KIT, "sg13g2_sram", "lef", f"{sram_cell}.lef")]
        sizes = lef_sizes(lefs)
        if sram_cell not in sizes:
            raise BoundError(f"no LEF size of {sram_cell}")
        masters = placed_masters(arguments.def_path)
        copies = masters.count(partition_cell)
        banks = masters.count(sram_cell)
        cell_area = 0.0
        for master in masters:
            if master in (partition_cell, sram_cell) or master.startswith(PHYSICAL_ONLY):
                continue
            if master not in sizes:
                raise BoundError(f"{arguments.def_path}: no LEF size of {master}")
            cell_area += sizes[master][0] * sizes[master][1]
        if copies < 2 or banks < 1 or cell_area <= 0.0:
            raise BoundError(f"{arguments.def_path}: {copies} partitions, {banks} banks, {cell_area:.0f} um2 of cells")

        # Partitions in a row across the core, with a channel between each
        # two
        core_width = core[2] - core[0]
        core_height = core[3] - core[1]
        partition_width = partition[2] - partition[0]
        partition_height = partition[3] - partition[1]
        channel = (core_width - copies * partition_width) / (copies - 1)
        if not channel_min <= channel <= channel_max:
            raise BoundError(f"channels of {channel:.2f} um outside {channel_min:.0f} to {channel_max:.0f} um")
        if partition_height > core_height:
            raise BoundError("the partition is taller than the core")

        # Space that the top's cells can't use: the keep-out at the die's
        # northeast corner, and the banks with their halos, flush with the
        # core's north edge, where the halo beyond the pin-free edge falls
        # outside the core.
        keepout = clipped_area((die[2] - keepout_size, die[3] - keepout_size, die[2], die[3]), core)
        sram_width, sram_height = sizes[sram_cell]
        bank_area = banks * (sram_width + 2 * bank_halo) * (sram_height + bank_pin_halo)
        if keepout <= 0.0:
            raise BoundError("the keep-out lies outside the core")
        core_area = core_width * core_height
        partitions = copies * partition_width * partition_height

        readings = [
            ("as placed", channel, partition_height),
            (f"channels at {channel_max:.0f} um", channel_max, partition_height),
            (f"channels at {channel_max:.0f} um, partitions as tall as the core", channel_max, core_height),
        ]
    except BoundError as error:
        print(f"FAIL top utilization bound: {error}")
        return 1

    print(f"outline     die {die_width:,.2f} x {die_height:,.2f} um ({ratio:.3f}:1), "
          f"core {core_width:,.2f} x {core_height:,.2f} um, {core_area:,.0f} um2")
    print(f"partitions  {copies} of {partition_width:,.2f} x {partition_height:,.2f} um, {partitions:,.0f} um2, "
          f"channels {channel:.2f} um of at most {channel_max:.0f}")
    print(f"keep-out    {keepout_size:.0f} um square, {keepout:,.0f} um2 inside the core")
    print(f"banks       {banks} of {sram_width:.2f} x {sram_height:.2f} um with halos, {bank_area:,.0f} um2")
    print(f"top cells   {cell_area:,.0f} um2 placed")
    print(f"{'reading':<60}{'rows_um2':>12}{'utilization':>13}")
    highest = 0.0
    for name, width, height in readings:
        rows = core_area - partitions - (copies - 1) * width * height - keepout - bank_area
        utilization = 100.0 * cell_area / rows
        highest = max(highest, utilization)
        print(f"{name:<60}{rows:>12,.0f}{utilization:>12.1f}%")
    print(f"target {target:.0f}% +- {tolerance:.0f} needs at most {cell_area / (target - tolerance) * 100.0:,.0f} um2 "
          f"of rows for these cells")
    print(f"PASS top utilization bound: at most {highest:.1f}% in this outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
