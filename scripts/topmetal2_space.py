#!/usr/bin/env python3
# ----------------------------------------------------------------------
# topmetal2_space.py
# The kit's wide-line spacing rule of TopMetal2 (TM2.bR) on a GDS
# ----------------------------------------------------------------------
#
# TM2.bR: two TopMetal2 lines that run side by side for more than
# TM2_bR_cr um, one of them wider than TM2_bR_w um, must be at least
# TM2_bR um apart. The values are read from the kit's rule table. The
# wide parts are the shapes that survive shrinking by half the width and
# growing back; every edge of TopMetal2 is measured against them, with
# no edge between counted as a shield, and each place is reported once.
#
# The sign-off's DRC runs the kit's deck, which reports this rule where a
# wide line faces a narrow one but not where two wide lines face each
# other: run on its TopMetal2 table alone, it found the case
# wide_by_narrow of tests/cases/topmetal2_space and neither wide_pair nor
# the six places of the top before its mend. This check stands in for
# that part of the sign-off's DRC.
#
# Fails where the GDS, its top cell, its TopMetal2 shapes or a rule value
# is missing, and on any place found.

import argparse
import json
import sys

import klayout.db as db

LAYER = (134, 0)
KEYS = ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")


def fail(name, text):
    print(f"FAIL TM2.bR: {name}: {text}")
    sys.exit(1)


def rule_values(path):
    try:
        with open(path) as handle:
            rules = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read the rule table {path}: {error}")
    # The table keeps its values under one level of sections.
    found = {}
    for section in rules.values() if isinstance(rules, dict) else []:
        if isinstance(section, dict):
            found.update({key: section[key] for key in KEYS if key in section})
    missing = [key for key in KEYS if key not in found]
    if missing:
        raise ValueError(f"the rule table {path} has no {', '.join(missing)}")
    return {key: float(found[key]) for key in KEYS}


def places(gds, top, values):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise ValueError(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{gds} has no cell {top}")
    layer = layout.find_layer(*LAYER)
    if layer is None:
        raise ValueError(f"{gds} has no TopMetal2 layer {LAYER[0]}/{LAYER[1]}")
    metal = db.Region(cell.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        raise ValueError(f"{gds} has no TopMetal2 shape in {top}")

    dbu = layout.dbu
    half = round(values["TM2_bR_w"] / 2 / dbu)
    space = round(values["TM2_bR"] / dbu)
    run = round(values["TM2_bR_cr"] / dbu) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None, False)

    found = {}
    for pair in pairs.each():
        key = tuple(sorted([str(pair.first.bbox()), str(pair.second.bbox())]))
        box = pair.bbox()
        found[key] = (box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                      max(pair.first.length(), pair.second.length()) * dbu)
    summary = (metal.count(), wide.count())
    return sorted(found.values()), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule table (JSON)")
    parser.add_argument("--name", required=True, help="name of the layout in the verdict")
    args = parser.parse_args()

    try:
        values = rule_values(args.rules)
        found, (polygons, wide) = places(args.gds, args.top, values)
    except ValueError as error:
        fail(args.name, str(error))

    rule = (f"{values['TM2_bR']:.1f} um beside a line wider than {values['TM2_bR_w']:.1f} um "
            f"over more than {values['TM2_bR_cr']:.1f} um")
    if found:
        listed = "; ".join(f"({x:.2f}, {y:.2f}) {gap:.2f} um over {length:.1f} um"
                           for x, y, gap, length in found)
        fail(args.name, f"{len(found)} place{'s' if len(found) != 1 else ''} closer than {rule}: {listed}")
    print(f"PASS TM2.bR: {args.name}: no place closer than {rule} "
          f"({polygons} TopMetal2 polygons, {wide} with wide parts)")


if __name__ == "__main__":
    main()
