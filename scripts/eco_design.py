#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design file of the top with ECO 1 applied
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

SOURCE = pathlib.Path("design.json")
TARGET = pathlib.Path("eco/rxbf_top_eco1.json")
SOURCES = "build/rxbf_top_eco1/src"


# The patched copies of rtl/ and tb/ stand under the ECO's build folder,
# where make writes them from the committed patches.
def moved(path):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return f"{SOURCES}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    arguments = parser.parse_args()

    design = json.loads(SOURCE.read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = dict(design["bench"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["bench"] = bench
    moved_count = sum(path.startswith(SOURCES) for path in design["files"] + bench["files"])
    if moved_count != len(design["files"]) + len(bench["files"]):
        raise SystemExit(f"FAIL {SOURCE} names files outside rtl/ and tb/")

    generated = {"generated": f"written by scripts/eco_design.py from {SOURCE}, do not edit"}
    text = json.dumps(generated | design, indent=2) + "\n"
    if arguments.check:
        if not TARGET.exists() or TARGET.read_text() != text:
            print(f"FAIL {TARGET} differs from what scripts/eco_design.py writes")
            return 1
        print(f"PASS {TARGET} matches {SOURCE}")
        return 0
    TARGET.write_text(text)
    print(f"wrote {TARGET}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
