#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratios.py
# Standard-cell power of the chip at three workloads
# ----------------------------------------------------------------------

import argparse
import json
import sys

WORKLOADS = ["workload", "idle", "half"]
COPIES = [f"u_partition{index}" for index in range(4)]
LIMITS = {"idle": 0.15, "half": 0.45}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------

def read_report(path, workload, design=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")

    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        raise ReportError(f"{path}: no passing power check")
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    if not total or f"on the run test={workload}," not in total[0].get("text", ""):
        raise ReportError(f"{path}: the power run is not test={workload}")

    # A partition copy is known by the design file that names its bench
    # instance.
    if design is not None and design not in report.get("inputs", {}):
        raise ReportError(f"{path}: the run did not read {design}")

    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReportError(f"{path}: figure {name} missing")
    return report


def standard_cell_mw(report):
    figures = report["figures"]
    return figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]


def read_all(top_pattern, partition_pattern):
    reports = {}
    for workload in WORKLOADS:
        path = top_pattern.replace("WORKLOAD", workload)
        reports[workload, "top"] = read_report(path, workload)
        for copy in COPIES:
            path = partition_pattern.replace("WORKLOAD", workload).replace("COPY", copy)
            design = f"designs/rxbf_partition.{copy}.json"
            reports[workload, copy] = read_report(path, workload, design)
    return reports


# ----------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------

def chip_mw(reports, workload):
    return sum(standard_cell_mw(reports[workload, part]) for part in ["top"] + COPIES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json path with WORKLOAD")
    parser.add_argument("--partition", required=True, help="report.json path with WORKLOAD and COPY")
    arguments = parser.parse_args()

    try:
        reports = read_all(arguments.top, arguments.partition)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    full = chip_mw(reports, "workload")
    header = ["top"] + COPIES + ["chip", "ratio", "limit"]
    print("standard-cell power in mW")
    print(f"{'workload':<10}" + "".join(f"{name:>15}" for name in header))
    failed = False
    for workload in WORKLOADS:
        chip = chip_mw(reports, workload)
        ratio = chip / full
        limit = LIMITS.get(workload)
        verdict = ""
        if limit is not None:
            verdict = "pass" if ratio <= limit else "FAIL"
            failed |= ratio > limit
        parts = [standard_cell_mw(reports[workload, part]) for part in ["top"] + COPIES]
        values = "".join(f"{value:15.3f}" for value in parts + [chip])
        limit_text = "" if limit is None else f"{limit:.2f}"
        print(f"{workload:<10}{values}{ratio:15.4f}{limit_text:>15} {verdict}".rstrip())
    print("FAIL power ratios" if failed else "PASS power ratios")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
