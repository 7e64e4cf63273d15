#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_deck.py
# A stricter run-time variant of the kit's antenna deck
# ----------------------------------------------------------------------
#
# The kit's deck takes a gate as protected once a diode of more than
# 0.16 um2 is on its net at any layer, and then judges the net against the
# diode limit. A diode that only a higher metal joins protects nothing
# while the lower metals are etched. The variant written here
#   - counts a layer's area towards a gate's ratio only while no diode is
#     joined to the gate through that layer and those below it, and
#   - judges every net by the limits without a diode.
# It is written outside the project, to the path given, and points the
# deck's own rule files back at the kit's folder. Every edit must match
# the kit's text exactly as often as expected, or nothing is written.

import argparse
import os
import sys

# (what the kit's deck says, what the variant says, how often it stands)
EDITS = [
    # Each layer's ratio is taken together with the diodes on the net ...
    ("{ var => eval(layer.to_s) },",
     "{ \"d\" => diode, var => eval(layer.to_s) },", 1),
    # ... and is zero where a diode is already joined at this layer.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
    # No net counts as protected for the limits: the ratios above already
    # leave out what a diode protects.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
]
SCRIPT_DIR = "script_dir = File.expand_path(File.dirname(__FILE__))"
ANT_B_LIMIT = "ant_b_ratio = drc_rules['Ant_b'].to_f"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--out", required=True, help="the variant to write")
    parser.add_argument("--ratio-limit", type=float,
                        help="a lower limit for the rule without a diode (Ant.b), for a control run that must fail")
    arguments = parser.parse_args()
    try:
        with open(arguments.kit_deck) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL antenna deck: cannot read {arguments.kit_deck}: {error.strerror}")
        return 1
    edits = EDITS + [(SCRIPT_DIR, f"script_dir = {os.path.dirname(os.path.abspath(arguments.kit_deck))!r}", 1)]
    if arguments.ratio_limit is not None:
        edits.append((ANT_B_LIMIT, f"ant_b_ratio = {arguments.ratio_limit}", 1))
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            print(f"FAIL antenna deck: the kit's deck holds {found} of {old!r}, not {count}")
            return 1
        text = text.replace(old, new)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"antenna deck: {len(edits)} edits written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
