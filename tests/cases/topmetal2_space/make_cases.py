#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py
# Layouts for the self-test of scripts/topmetal2_space.py
# ----------------------------------------------------------------------
#
# Writes into the folder given, each with its top cell CASE:
#   wide_pair.gds        two 8 um lines 3 um apart over 100 um (one place)
#   wide_by_narrow.gds   a 10 um and a 2 um line 4.99 um apart over 60 um,
#                        with the 2 um line beside two more (one place)
#   short_run.gds        two 8 um lines 3 um apart over 50 um (none)
#   narrow.gds           two 5 um lines 3 um apart over 100 um (none)
#   at_space.gds         two 10 um lines 5 um apart over 100 um (none)
#   no_metal.gds         a Metal1 line alone (cannot run)
#   no_rule.json         a rule table without TM2_bR (cannot run)

import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
METAL1 = (8, 0)


def write(folder, name, lines, layer=TOPMETAL2):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("CASE")
    index = layout.layer(*layer)
    for x0, y0, x1, y1 in lines:
        cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(os.path.join(folder, f"{name}.gds"))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "wide_pair", [(0, 0, 8, 100), (11, 0, 19, 100)])
    write(folder, "wide_by_narrow", [(0, 0, 10, 60), (14.99, 0, 16.99, 60), (19, 0, 21, 60)])
    write(folder, "short_run", [(0, 0, 8, 50), (11, 0, 19, 50)])
    write(folder, "narrow", [(0, 0, 5, 100), (8, 0, 13, 100)])
    write(folder, "at_space", [(0, 0, 10, 100), (15, 0, 25, 100)])
    write(folder, "no_metal", [(0, 0, 10, 100)], METAL1)
    with open(os.path.join(folder, "no_rule.json"), "w") as handle:
        json.dump({"drc_rules": {"TM2_bR_w": 5.0, "TM2_bR_cr": 50.0}}, handle)


if __name__ == "__main__":
    main()
