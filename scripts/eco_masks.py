#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_masks.py
# Layers and nets whose routing an ECO changed
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys


def routing(path):
    """Each net's routed shapes, as a set of (layer, statement) pairs."""
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL eco masks: {path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        shapes = set()
        for statement in re.findall(r"(?:ROUTED|NEW|FIXED)\s+([^\n]*)", block):
            layer = statement.split()[0]
            shapes.add((layer, " ".join(statement.split()[1:])))
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description="layers whose routing differs between two DEF files")
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()

    before, after = routing(arguments.start), routing(arguments.final)
    layers = collections.Counter()
    nets = collections.defaultdict(set)
    for name in sorted(set(before) | set(after)):
        changed = before.get(name, set()) ^ after.get(name, set())
        for layer, statement in changed:
            # A via statement names its via after the coordinates, and the
            # via's cut layer leads its name (Via1_XY is on Via1).
            via = re.search(r"\)\s+(\w+)\s*$", statement)
            touched = [layer] + ([via.group(1).split("_")[0]] if via else [])
            for item in touched:
                layers[item] += 1
                nets[item].add(name)
    print(f"eco masks: {len(before)} nets before, {len(after)} after")
    print("layer or via, changed statements, nets")
    for item, count in sorted(layers.items()):
        print(f"{item}\t{count}\t{len(nets[item])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
