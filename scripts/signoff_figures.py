#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_figures.py
# Key figures of the whole sign-off runs of the levels and ECOs
# ----------------------------------------------------------------------
"""Usage: signoff_figures.py [SIGNOFF_DIR]

Prints the figures that the README quotes, from the report of each
level's and the ECO's last whole run (SIGNOFF_DIR/LEVEL/report.json, default
build/signoff). Fails on a missing report or figure.
"""

import json
import os
import sys

LEVELS = ["rxbf_partition", "rxbf_top", "rxbf_top_eco1", "rxbf_top_eco2", "rxbf_top_eco3"]
ECOS = ["rxbf_top_eco1", "rxbf_top_eco2", "rxbf_top_eco3"]
ECO_FIGURES = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]

ROWS = [
    ("verdict", None, "{}"),
    ("setup slack, slow (ns)", "setup_slack_ns", "{:+.3f}"),
    ("hold slack, fast (ns)", "hold_slack_ns", "{:+.3f}"),
    ("shift setup slack, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns", "{:+.3f}"),
    ("die (um)", None, "{}"),
    ("die area (mm2)", "die_area_um2", "{:.4f}"),
    ("aspect ratio", "die_aspect_ratio", "{:.3f}"),
    ("cells after synthesis", "synth_cells", "{:.0f}"),
    ("utilization, cells and macros over the core (%)", "utilisation_pct", "{:.1f}"),
    ("power at full load (mW)", "power_mw", "{:.2f}"),
    ("static IR drop at full load (%)", "ir_drop_pct", "{:.3f}"),
    ("clock skew (ns)", "clock_skew_ns", "{:.3f}"),
    ("lines / branches covered (%)", None, "{}"),
    ("mutants / control mutants caught (%)", None, "{}"),
    ("DRC violations", "drc_violations", "{:.0f}"),
]


def figure(report, name):
    figures = report["figures"]
    if name not in figures:
        sys.exit(f"FAIL {report['name']}: no figure {name}")
    return figures[name]


# Figures that a level's limits don't ask for, so its report lacks them
ABSENT = {("rxbf_partition", "die_aspect_ratio")}


def value(report, label, name, form):
    if (report["name"], name) in ABSENT:
        return "-"
    if label == "verdict":
        return report["verdict"]
    if label.startswith("die (um)"):
        return "{:.2f} x {:.2f}".format(figure(report, "die_width_um"), figure(report, "die_height_um"))
    if label.startswith("lines"):
        return "{:.1f} / {:.1f}".format(figure(report, "lines_percent"), figure(report, "branches_percent"))
    if label.startswith("mutants"):
        return "{:.1f} / {:.1f}".format(figure(report, "mutants_percent"), figure(report, "control_mutants_percent"))
    number = figure(report, name)
    if name == "die_area_um2":
        number /= 1e6
    return form.format(number)


def main(folder):
    reports = {}
    for level in LEVELS:
        path = os.path.join(folder, level, "report.json")
        if not os.path.isfile(path):
            sys.exit(f"FAIL no report {path}")
        reports[level] = json.load(open(path))
    width = max(len(label) for label, _, _ in ROWS)
    print(f"{'figure':<{width}}" + "".join(f"  {level:>22}" for level in LEVELS))
    for label, name, form in ROWS:
        cells = [value(reports[level], label, name, form) for level in LEVELS]
        print(f"{label:<{width}}" + "".join(f"  {cell:>22}" for cell in cells))
    for eco in ECOS:
        print(f"{eco} against its start: " + ", ".join(f"{name} {figure(reports[eco], name):.0f}" for name in ECO_FIGURES))
    for name in ["rxbf_top"] + ECOS:
        top = reports[name]
        print(f"cells over all levels ({name}'s all_levels_cells): {figure(top, 'all_levels_cells'):.0f}")
        for corner in ["slow_1p08V_125C", "fast_1p32V_m40C"]:
            core = figure(top, f"clock_arrival_clk_func_{corner}_ns")
            axi = figure(top, f"clock_arrival_s_axi_aclk_func_{corner}_ns")
            print(f"{name} clock gap clk - s_axi_aclk at {corner}: {core - axi:.3f} ns ({core:.3f} and {axi:.3f} ns)")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")
