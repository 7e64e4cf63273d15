#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py
# Power, windows and gate activity of the three workloads
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

from power_ratios import COPIES, LIMITS, WORKLOADS, ReportError, chip_mw, read_all, standard_cell_mw

DESIGNS = ["design.json", "designs/rxbf_partition.json"]
SLOTS_PER_SECOND = 25.0e6
TOLERANCE = 0.001
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


# ----------------------------------------------------------------------
# Run folders
# ----------------------------------------------------------------------

def run_folder(report):
    return os.path.dirname(report["path"])


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line.strip())
                if match is None:
                    raise ReportError(f"{path}: unread line {line.strip()[:80]}")
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    return activity


def read_window(folder):
    path = os.path.join(folder, "activity", "run.log")
    window = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in ("power_from_ns", "power_to_ns"):
                    window[fields[1]] = float(fields[2])
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if len(window) != 2:
        raise ReportError(f"{path}: the bench printed no power window")
    return window["power_from_ns"], window["power_to_ns"]


# Power of the SRAMs of one part, from the same instances and activity,
# in mW
def sram_mw(report, sram_cells):
    path = os.path.join(run_folder(report), "power", "instances.tsv")
    total = 0.0
    count = 0
    try:
        with open(path) as handle:
            handle.readline()
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[1] in sram_cells:
                    total += float(fields[5]) * 1e3
                    count += 1
    except (OSError, IndexError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if count == 0:
        raise ReportError(f"{path}: no SRAM instance")
    return total


# Internal, switching and leakage power of the standard cells, from each
# instance, in mW
def standard_cell_parts(report, macro_cells):
    path = os.path.join(run_folder(report), "power", "instances.tsv")
    parts = [0.0, 0.0, 0.0]
    try:
        with open(path) as handle:
            header = handle.readline().split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
                raise ReportError(f"{path}: unexpected columns")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[1] in macro_cells:
                    continue
                for index in range(3):
                    parts[index] += float(fields[2 + index]) * 1e3
    except (OSError, IndexError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")

    expected = standard_cell_mw(report)
    if abs(sum(parts) - expected) > TOLERANCE * expected + 1e-4:
        raise ReportError(f"{path}: instances sum to {sum(parts):.4f} mW, the report to {expected:.4f} mW")
    return parts


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [caption, "", rule, "  ".join(str(name).ljust(width) for name, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json path with WORKLOAD")
    parser.add_argument("--partition", required=True, help="report.json path with WORKLOAD and COPY")
    arguments = parser.parse_args()

    macro_cells = set()
    blocks = set()
    for design in DESIGNS:
        with open(design) as handle:
            contents = json.load(handle)
            macro_cells.update(contents["macros"])
            blocks.add(contents["top"])
    sram_cells = macro_cells - blocks

    try:
        reports = read_all(arguments.top, arguments.partition)
        for (workload, part), report in reports.items():
            pattern = arguments.top if part == "top" else arguments.partition
            report["path"] = pattern.replace("WORKLOAD", workload).replace("COPY", part)

        # Windows, from the top's run of each workload
        rows = []
        for workload in WORKLOADS:
            start, end = read_window(run_folder(reports[workload, "top"]))
            rows.append([f"test={workload}", f"{start:,.0f}", f"{end:,.0f}", f"{(end - start) / 6.666:,.0f}"])
        print(table("Measured windows of the bench runs.",
                    ["Run", "From (ns)", "To (ns)", "clk cycles"], rows))

        # Standard-cell power of each part
        full = chip_mw(reports, "workload")
        for workload in WORKLOADS:
            rows = []
            total = [0.0] * 6
            for part in ["top"] + COPIES:
                report = reports[workload, part]
                internal, switching, leakage = standard_cell_parts(report, macro_cells)
                values = [internal, switching, leakage * 1e3, standard_cell_mw(report),
                          report["figures"]["clock_power_mw"], sram_mw(report, sram_cells)]
                total = [sum(pair) for pair in zip(total, values)]
                rows.append([part] + [f"{value:.3f}" for value in values])
            rows.append(["chip"] + [f"{value:.3f}" for value in total])
            ratio = chip_mw(reports, workload) / full
            limit = LIMITS.get(workload)
            bound = "" if limit is None else f", limit {limit:.0%}"
            print(table(f"Standard-cell power at test={workload}, {ratio:.1%} of full load{bound}.",
                        ["Part", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                         "Clock network (mW)", "SRAMs (mW)"], rows))

        # Root gates and sample bus, from the top's activity
        rows = []
        for workload in WORKLOADS:
            activity = read_activity(run_folder(reports[workload, "top"]))
            clock = activity["clk"][0]
            row = [f"test={workload}"]
            for index in range(4):
                gate = f"root[{index}].u_root_gate.gate"
                enabled = activity[f"{gate}.GATE"][1]
                passed = activity[f"{gate}.GCLK"][0] / clock
                row.append(f"{enabled:.1%} / {passed:.1%}")
            bits = [value[0] for name, value in activity.items() if re.fullmatch(r"smp_data\[\d+\]", name)]
            if len(bits) != 4 * 3 * 14:
                raise ReportError(f"{workload}: {len(bits)} sample bits in the top's activity")
            row.append(f"{sum(bits) / len(bits) / SLOTS_PER_SECOND:.3f}")
            row.append(f"{activity['smp_valid'][0] / SLOTS_PER_SECOND:.3f}")
            rows.append(row)
        print(table("Root gates (enable high / clk edges passed) and sample bus (transitions per bit and slot).",
                    ["Run"] + [f"Gate {index}" for index in range(4)] + ["smp_data", "smp_valid"], rows))
    except KeyError as error:
        print(f"FAIL no activity or figure {error}")
        return 1
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
