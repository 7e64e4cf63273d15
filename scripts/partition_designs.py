#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_designs.py
# Design files of the four partition copies
# ----------------------------------------------------------------------

import json
import pathlib
import sys

SOURCE = pathlib.Path("designs/rxbf_partition.json")
COPIES = [f"u_partition{index}" for index in range(4)]


def main():
    design = json.loads(SOURCE.read_text())
    if "instance" not in design.get("bench", {}):
        raise SystemExit(f"FAIL {SOURCE} names no bench instance")

    # Each copy differs from the source only in the bench instance whose
    # activity gives its power.
    for copy in COPIES:
        design["bench"]["instance"] = f"dut.{copy}"
        generated = {"generated": f"written by scripts/partition_designs.py from {SOURCE}, do not edit"}
        target = SOURCE.with_name(f"{SOURCE.stem}.{copy}.json")
        target.write_text(json.dumps(generated | design, indent=2) + "\n")
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
