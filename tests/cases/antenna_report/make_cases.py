#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py
# Report databases for the self-test of scripts/antenna_report.py
# ----------------------------------------------------------------------
#
# Writes into the folder given: clean.lyrdb (every rule, no item),
# one_item.lyrdb (one item under Ant.b_Metal2), short.lyrdb (the rules
# after Metal3 missing, as from a run that stopped) and broken.lyrdb (cut
# off in the middle).

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import antenna_report  # noqa: E402

ITEM = """  <item>
   <tags/>
   <category>'Ant.b_Metal2'</category>
   <cell>TOP</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <comment/>
   <image/>
   <values>
    <value>polygon: (0,0;0,1;1,1;1,0)</value>
   </values>
  </item>
"""


def database(rules, items=""):
    categories = "".join(f"  <category>\n   <name>{rule}</name>\n   <description/>\n"
                         f"   <categories>\n   </categories>\n  </category>\n" for rule in rules)
    return ("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <description/>\n"
            " <original-file/>\n <generator/>\n <top-cell>TOP</top-cell>\n <tags>\n </tags>\n"
            f" <categories>\n{categories} </categories>\n <cells>\n  <cell>\n   <name>TOP</name>\n"
            "   <variant/>\n   <layout-name/>\n   <references>\n   </references>\n  </cell>\n </cells>\n"
            f" <items>\n{items} </items>\n</report-database>\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rules = antenna_report.RULES
    cut = rules.index("Ant.b_Metal4")
    cases = {
        "clean.lyrdb": database(rules),
        "one_item.lyrdb": database(rules, ITEM),
        "short.lyrdb": database(rules[:cut]),
    }
    cases["broken.lyrdb"] = cases["clean.lyrdb"][:len(cases["clean.lyrdb"]) // 2]
    for name, text in cases.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
