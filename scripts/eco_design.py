#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py
# Design file of the top with an ECO applied
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

SOURCE = pathlib.Path("design.json")


# The patched copies of rtl/ and tb/ stand under the ECO's build folder,
# where make writes them from the committed patches.
def moved(path, sources):
    for folder in ("rtl", "tb"):
        if path == folder or path.startswith(folder + "/"):
            return f"{sources}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    parser.add_argument("--eco", type=int, default=1, help="number of the ECO")
    arguments = parser.parse_args()
    target = pathlib.Path(f"eco/rxbf_top_eco{arguments.eco}.json")
    sources = f"build/rxbf_top_eco{arguments.eco}/src"

    design = json.loads(SOURCE.read_text())
    design["files"] = [moved(path, sources) for path in design["files"]]
    design["inc"] = [moved(path, sources) for path in design["inc"]]
    bench = dict(design["bench"])
    bench["files"] = [moved(path, sources) for path in bench["files"]]
    bench["inc"] = [moved(path, sources) for path in bench["inc"]]
    design["bench"] = bench
    moved_count = sum(path.startswith(sources) for path in design["files"] + bench["files"])
    if moved_count != len(design["files"]) + len(bench["files"]):
        raise SystemExit(f"FAIL {SOURCE} names files outside rtl/ and tb/")

    generated = {"generated": f"written by scripts/eco_design.py from {SOURCE}, do not edit"}
    text = json.dumps(generated | design, indent=2) + "\n"
    if arguments.check:
        if not target.exists() or target.read_text() != text:
            print(f"FAIL {target} differs from what scripts/eco_design.py writes")
            return 1
        print(f"PASS {target} matches {SOURCE}")
        return 0
    target.write_text(text)
    print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
