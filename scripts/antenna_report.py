#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_report.py
# Verdict on a report of the stricter antenna deck
# ----------------------------------------------------------------------
#
# The deck writes a KLayout report database with one category a rule.
# Every rule of the deck must stand in the report, so that a run that
# stopped part way cannot pass, and any item under a rule fails.

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in ("b", "e")]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in ("d", "f")]
         + ["Ant.g", "Ant.h", "Ant.i"])


class ReportError(Exception):
    pass


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{path} has no categories or no items section")
    names = set()
    for category in categories.iter("category"):
        name = category.findtext("name")
        if not name:
            raise ReportError(f"{path}: a category has no name")
        names.add(name)
    counts = collections.Counter()
    for item in items:
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in names:
            raise ReportError(f"{path}: an item names the unknown category {name!r}")
        counts[name] += 1
    return names, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's report database")
    parser.add_argument("--name", required=True, help="the layout's name, for the verdict")
    arguments = parser.parse_args()
    try:
        names, counts = read_report(arguments.report)
        missing = [rule for rule in RULES if rule not in names]
        if missing:
            raise ReportError(f"the report lacks {len(missing)} of the deck's rules, such as {missing[0]}")
    except ReportError as error:
        print(f"FAIL antenna (strict): {error}")
        return 1
    for rule in RULES:
        if counts[rule]:
            print(f"{rule:<18} {counts[rule]} items")
    total = sum(counts.values())
    if total:
        print(f"FAIL antenna (strict): {arguments.name}: {total} items under "
              f"{len([rule for rule in RULES if counts[rule]])} rules")
        return 1
    print(f"PASS antenna (strict): {arguments.name}: no item under any of the {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
