#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratios.py
# Standard-cell power of the chip at three workloads
# ----------------------------------------------------------------------

import argparse
import json
import sys

LIMITS = {"idle": 0.15, "half": 0.45}

# Copies of the partition and the workload that each one runs. In the
# half workload partitions 0 and 3 hold no channel of the line, so their
# root gates stay closed as in idle.
COPIES = {
    "workload": ["workload"] * 4,
    "idle":     ["idle"] * 4,
    "half":     ["idle", "half", "half", "idle"],
}


def standard_cell_mw(path, workload):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        raise SystemExit(f"FAIL {path}: no passing power check")
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    if not total or f"test={workload}" not in total[0].get("text", ""):
        raise SystemExit(f"FAIL {path}: the power run is not test={workload}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise SystemExit(f"FAIL {path}: figure {name} missing")
    return figures["power_mw"] - figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json pattern with WORKLOAD")
    parser.add_argument("--partition", required=True, help="report.json pattern with WORKLOAD")
    arguments = parser.parse_args()

    top = {}
    partition = {}
    for workload in COPIES:
        top[workload] = standard_cell_mw(arguments.top.replace("WORKLOAD", workload), workload)
        partition[workload] = standard_cell_mw(arguments.partition.replace("WORKLOAD", workload), workload)

    chip = {workload: top[workload] + sum(partition[copy] for copy in copies)
            for workload, copies in COPIES.items()}

    print(f"{'workload':<10} {'top_mw':>9} {'partition_mw':>13} {'chip_mw':>9} {'ratio':>7} {'limit':>6}")
    failed = False
    for workload in COPIES:
        ratio = chip[workload] / chip["workload"]
        limit = LIMITS.get(workload)
        verdict = ""
        if limit is not None:
            verdict = "pass" if ratio <= limit else "FAIL"
            failed |= ratio > limit
        print(f"{workload:<10} {top[workload]:9.3f} {partition[workload]:13.3f} {chip[workload]:9.3f} "
              f"{ratio:7.3f} {'' if limit is None else limit:>6} {verdict}")
    print("FAIL power ratios" if failed else "PASS power ratios")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
