#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_designs.py
# Design files of the four partition copies
# ----------------------------------------------------------------------

import json
import pathlib
import sys

SOURCE = pathlib.Path("designs/rxbf_partition.json")
TOP = pathlib.Path("design.json")
COPIES = [f"u_partition{index}" for index in range(4)]


def main():
    design = json.loads(SOURCE.read_text())
    top = json.loads(TOP.read_text())
    rest = [name for name in top["files"] if name not in design["files"]]
    if not rest or len(rest) + len(design["files"]) != len(top["files"]):
        raise SystemExit(f"FAIL {TOP} does not hold the files of {SOURCE}")

    # A copy is tested where it stands, so its bench is the top's, with the
    # rest of the RTL ahead of it and the copy's instance for power.
    for copy in COPIES:
        bench = dict(top["bench"])
        bench["files"] = rest + top["bench"]["files"]
        bench = {key: bench[key] for key in ("top", "files", "inc", "data")} | {"instance": f"dut.{copy}"} \
            | {key: bench[key] for key in bench if key not in ("top", "files", "inc", "data")}
        generated = {"generated": f"written by scripts/partition_designs.py from {SOURCE} and {TOP}, do not edit"}
        target = SOURCE.with_name(f"{SOURCE.stem}.{copy}.json")
        target.write_text(json.dumps(generated | design | {"bench": bench}, indent=2) + "\n")
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
