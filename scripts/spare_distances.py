#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_distances.py
# Distance from each logic cell to its nearest spare cluster
# ----------------------------------------------------------------------

import argparse
import re
import statistics
import sys

import text_files

# The flow names every spare cell and its tie with this prefix.
SPARE_NAME = re.compile(r"^spare_(\d+)_")


class DistanceError(Exception):
    pass


def read_text(path):
    return text_files.read_text(path, DistanceError)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Class and size of every macro of the LEF files
def lef_macros(paths):
    macros = {}
    for path in paths:
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", read_text(path), re.MULTILINE | re.DOTALL):
            body = found.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.MULTILINE)
            if kind is None or size is None:
                raise DistanceError(f"{path}: macro {found.group(1)} has no CLASS or SIZE")
            macros[found.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    if not macros:
        raise DistanceError("the LEF files hold no macro")
    return macros


# Placed components of the DEF, in microns
def def_components(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if units is None:
        raise DistanceError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise DistanceError(f"{path}: no COMPONENTS section")
    scale = float(units.group(1))
    statement = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                           re.DOTALL)
    components = []
    for text_statement in section.group(2).split(";"):
        if not text_statement.strip():
            continue
        found = statement.search(text_statement)
        if found is None:
            raise DistanceError(f"{path}: unplaced or unread component: {' '.join(text_statement.split())[:80]}")
        name, master, x, y, orient = found.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        raise DistanceError(f"{path}: COMPONENTS gives {section.group(1)} and lists {len(components)}")
    return components


def outline(macros, master, x, y, orient):
    _, width, height = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def middle(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100.0 * (len(ordered) - 1))))]


def report(title, measured, far):
    if not measured:
        print(f"{title:<11} no logic cell")
        return
    distances = [entry[0] for entry in measured]
    worst = max(measured)
    far_x = sorted(entry[4] for entry in measured if entry[0] > far)
    print(f"{title:<11} {len(measured):,} logic cells, median {statistics.median(distances):.1f} um, "
          f"90% {percentile(distances, 90):.1f}, 95% {percentile(distances, 95):.1f}, "
          f"99% {percentile(distances, 99):.1f}, max {worst[0]:.1f} um "
          f"(straight line: median {statistics.median(entry[1] for entry in measured):.1f}, "
          f"max {max(entry[1] for entry in measured):.1f} um)")
    print(f"            farthest {worst[3]} at ({worst[4]:.1f}, {worst[5]:.1f}) um, from cluster {worst[2]:02d}")
    if far_x:
        print(f"            {len(far_x):,} beyond {far:.0f} um ({100.0 * len(far_x) / len(measured):.1f}%), "
              f"x {far_x[0]:,.0f} to {far_x[-1]:,.0f} um, the middle 80% of them at x "
              f"{percentile(far_x, 10):,.0f} to {percentile(far_x, 90):,.0f} um")
    else:
        print(f"            none beyond {far:.0f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final layout of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master in the layout")
    parser.add_argument("--clusters", type=int, help="spare clusters that the level must hold, where the settings fix it")
    parser.add_argument("--cluster-cells", type=int, required=True, help="spares and ties of one cluster")
    parser.add_argument("--cluster-span", type=float, default=100.0, help="widest cluster, um")
    parser.add_argument("--max-distance", type=float, required=True, help="farthest logic cell allowed, um")
    parser.add_argument("--far", type=float, default=150.0, help="distance from which cells are counted, um")
    parser.add_argument("--bound-region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="apply the bound only to cell centres inside this box, um")
    parser.add_argument("--tile", type=float, default=0.0, help="also count tiles of this pitch that hold logic, um")
    arguments = parser.parse_args()

    try:
        macros = lef_macros(arguments.lef)
        components = def_components(arguments.def_path)
        missing = sorted({master for _, master, *_ in components if master not in macros})
        if missing:
            raise DistanceError(f"no LEF macro {missing[0]} ({len(missing)} masters missing)")

        # Logic cells are core cells without a subclass (no fill, decap or
        # antenna diode) and outside the clusters.
        members = {}
        cells = []
        for name, master, x, y, orient in components:
            kind = macros[master][0]
            if kind[0] != "CORE":
                continue
            spare = SPARE_NAME.match(name)
            box = outline(macros, master, x, y, orient)
            if spare:
                members.setdefault(int(spare.group(1)), []).append(box)
            elif len(kind) == 1:
                cells.append((name, middle(box)))
        if not cells:
            raise DistanceError("no logic cell in the layout")
    except DistanceError as error:
        print(f"FAIL spare distances: {error}")
        return 1

    failures = []
    if arguments.clusters is not None and len(members) != arguments.clusters:
        failures.append(f"{len(members)} clusters, not {arguments.clusters}")

    # A cluster's centre is the middle of the box round its cells.
    centres = {}
    for index, boxes in sorted(members.items()):
        bound = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes))
        centres[index] = middle(bound)
        span = max(bound[2] - bound[0], bound[3] - bound[1])
        if len(boxes) != arguments.cluster_cells:
            failures.append(f"cluster {index:02d} holds {len(boxes)} cells, not {arguments.cluster_cells}")
        if span > arguments.cluster_span:
            failures.append(f"cluster {index:02d} spans {span:.1f} um, more than {arguments.cluster_span:.0f}")
    if not centres:
        print("FAIL spare distances: no spare cluster in the layout (" + "; ".join(failures) + ")")
        return 1

    xs = [point[0] for point in centres.values()]
    ys = [point[1] for point in centres.values()]
    print(f"layout      {arguments.def_path}")
    print(f"clusters    {len(centres)}, centres x {min(xs):,.0f} to {max(xs):,.0f} um, "
          f"y {min(ys):,.0f} to {max(ys):,.0f} um")

    # Manhattan distance from a cell's centre to the nearest cluster centre,
    # which is the length of a wire of one bend between them
    measured = []
    for name, (x, y) in cells:
        index, (cx, cy) = min(centres.items(), key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
        measured.append((abs(cx - x) + abs(cy - y), ((cx - x) ** 2 + (cy - y) ** 2) ** 0.5, index, name, x, y))
    for index, (cx, cy) in sorted(centres.items()):
        served = [entry[0] for entry in measured if entry[2] == index]
        print(f"  cluster {index:02d}  ({cx:8.1f}, {cy:8.1f}) um  nearest to {len(served):6d} cells, "
              f"farthest {max(served, default=0.0):6.1f} um")

    bounded = measured
    if arguments.bound_region:
        x0, y0, x1, y1 = arguments.bound_region
        bounded = [entry for entry in measured if x0 <= entry[4] <= x1 and y0 <= entry[5] <= y1]
        outside = [entry for entry in measured if not (x0 <= entry[4] <= x1 and y0 <= entry[5] <= y1)]
        report("all cells", measured, arguments.far)
        report("in region", bounded, arguments.far)
        report("outside", outside, arguments.far)
    else:
        report("all cells", measured, arguments.far)
    if not bounded:
        print("FAIL spare distances: no logic cell in the bounded region")
        return 1

    # Tiles of one pitch that hold logic, each of which would take a
    # cluster at its centre
    if arguments.tile > 0.0:
        tiles = {(int(entry[4] // arguments.tile), int(entry[5] // arguments.tile)) for entry in bounded}
        print(f"tiles       {len(tiles)} tiles of {arguments.tile:.0f} um hold logic of the bounded cells "
              f"(from the centre of a tile no corner is farther than {arguments.tile:.0f} um)")

    worst = max(bounded)
    name = worst[3]
    if worst[0] > arguments.max_distance:
        failures.append(f"{name} lies {worst[0]:.1f} um from a cluster, "
                        f"more than {arguments.max_distance:.0f} um")
    if failures:
        for failure in failures:
            print(f"FAIL spare distances: {failure}")
        return 1
    print(f"PASS spare distances: {len(centres)} clusters, every bounded logic cell within "
          f"{arguments.max_distance:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
