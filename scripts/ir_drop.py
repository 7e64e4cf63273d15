#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_drop.py
# Static drop of both levels at 1.25 times full load
# ----------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

from power_ratios import COPIES, ReportError, read_report

RAILS = ["VDD", "VSS"]
LIMIT_PCT = 2.0
KEEP_OUT = 300.0
DROP = re.compile(r"^([0-9.e+-]+) % \(at most [0-9.]+\), ([0-9.e+-]+) mV at (.+) \(([0-9.-]+), ([0-9.-]+)\)$")


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# {rail: (mV, place)} of one run at its own power
def read_drops(report, path):
    ir = report.get("checks", {}).get("ir")
    if ir is None or ir.get("status") != "pass":
        raise ReportError(f"{path}: no passing ir check")
    drops = {}
    for item in ir.get("items", []):
        for rail in RAILS:
            if item.get("name") == f"drop/{rail}":
                match = DROP.match(item.get("text", ""))
                if match is None:
                    raise ReportError(f"{path}: unread drop/{rail} item {item.get('text')}")
                drops[rail] = (float(match.group(2)), f"{match.group(3)} ({match.group(4)}, {match.group(5)})")
    if sorted(drops) != RAILS:
        raise ReportError(f"{path}: the ir check has no drop of each rail")
    return drops


def supply_volts(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("Supply voltage"):
                    return float(line.split(":")[1].split()[0])
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    raise ReportError(f"{path}: no supply voltage")


# ----------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------

def read_def_geometry(def_path, lef_path):
    die = None
    partitions = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [float(value) / 1000.0 for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            match = re.match(r"\s+- (\S+) rxbf_partition \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N", line)
            if match:
                partitions.append((match.group(1), float(match.group(2)) / 1000.0, float(match.group(3)) / 1000.0))
            if line.startswith("END COMPONENTS"):
                break
    with open(lef_path) as handle:
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", handle.read())
    if die is None or len(partitions) != 4 or size is None:
        raise ReportError(f"{def_path}: no die, four partitions and their size")
    width, height = float(size.group(1)), float(size.group(2))
    return die, [(name, x, y, x + width, y + height) for name, x, y in partitions]


def read_voltages(path, rail, volts, factor):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = (volts - voltage) if rail == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), drop * factor * 1e3))
    if not drops:
        raise ReportError(f"{path}: no voltages")
    return drops


def draw_map(folder, def_path, lef_path, volts, factor, picture):
    import klayout.db as db
    import klayout.lay as lay

    die, partitions = read_def_geometry(def_path, lef_path)
    maps = {rail: read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail, volts, factor)
            for rail in RAILS}
    top = max(drop for drops in maps.values() for _, _, drop in drops)

    # Eight colour steps from blue to red, in 20 um bins that take the
    # worst drop of the cells in them
    steps = 8
    colours = [0x2040c0, 0x2080e0, 0x20c0c0, 0x40c060, 0xa0d040, 0xf0d020, 0xf08020, 0xe02020]
    bin_um = 20.0
    layout = db.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell("rxbf_top_ir")
    layers = [layout.layer(step + 1, 0) for step in range(steps)]
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    gap = 150.0
    width = die[2] - die[0]

    for panel, rail in enumerate(RAILS):
        shift = panel * (width + gap)
        worst = {}
        for x, y, drop in maps[rail]:
            key = (int(x // bin_um), int(y // bin_um))
            worst[key] = max(drop, worst.get(key, 0.0))
        for (column, row), drop in worst.items():
            step = min(steps - 1, int(drop / top * steps)) if top > 0 else 0
            box = db.DBox(shift + column * bin_um, row * bin_um, shift + (column + 1) * bin_um, (row + 1) * bin_um)
            cell.shapes(layers[step]).insert(box)

        cell.shapes(outline).insert(db.DBox(shift + die[0], die[1], shift + die[2], die[3]))
        for _, x0, y0, x1, y1 in partitions:
            cell.shapes(outline).insert(db.DBox(shift + x0, y0, shift + x1, y1))
        cell.shapes(outline).insert(db.DBox(shift + die[2] - KEEP_OUT, die[3] - KEEP_OUT, shift + die[2], die[3]))
        title = f"{rail}, worst {max(d for _, _, d in maps[rail]):.2f} mV at {factor:.2f} x full load"
        cell.shapes(labels).insert(db.DText(title, db.DTrans(shift + die[0], die[3] + 30.0), 60.0, 0))

    # Colour key below the panels
    for step in range(steps):
        x0 = die[0] + step * 500.0
        cell.shapes(layers[step]).insert(db.DBox(x0, die[1] - 150.0, x0 + 80.0, die[1] - 70.0))
        cell.shapes(labels).insert(db.DText(f"{step * top / steps:.2f}",
                                            db.DTrans(x0 + 100.0, die[1] - 140.0), 60.0, 0))
    cell.shapes(labels).insert(db.DText("mV and more, in 20 um bins",
                                        db.DTrans(die[0] + steps * 500.0, die[1] - 140.0), 60.0, 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for step in range(steps):
        node = lay.LayerPropertiesNode()
        node.source = f"{step + 1}/0"
        node.fill_color = colours[step]
        node.frame_color = colours[step]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("100/0", 0x000000), ("101/0", 0x000000)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 40.0, die[1] - 180.0, 2 * width + gap + 40.0, die[3] + 140.0))
    view.save_image(picture, 1200, 450)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's full-load run")
    parser.add_argument("--partition", required=True, help="report.json path of the full-load runs with COPY")
    parser.add_argument("--factor", type=float, default=1.25, help="times full-load power")
    parser.add_argument("--def", dest="def_path", default="build/rxbf_top/def/6_final.def")
    parser.add_argument("--lef", default="build/rxbf_partition/abstract/rxbf_partition.lef")
    parser.add_argument("--picture", help="PNG of the top's drop map")
    arguments = parser.parse_args()

    try:
        top = read_report(arguments.top, "workload")
        top_drops = read_drops(top, arguments.top)
        top_folder = os.path.dirname(arguments.top)
        volts = supply_volts(top_folder)

        copies = {}
        for copy in COPIES:
            path = arguments.partition.replace("COPY", copy)
            report = read_report(path, "workload", f"designs/rxbf_partition.{copy}.json")
            copies[copy] = (report["figures"]["power_mw"], read_drops(report, path))
            if supply_volts(os.path.dirname(path)) != volts:
                raise ReportError(f"{path}: another supply than the top's")

        # The top draws each partition at the power of the partition's
        # whole run. A copy that measured more scales the top's drop up
        # by its share, which bounds the top's drop from above because
        # the drop is linear in every current.
        drawn = [note for note in top["checks"]["power"].get("notes", []) if "rxbf_partition counts with" in note]
        match = re.search(r"counts with the ([0-9.]+) mW", drawn[0]) if drawn else None
        if match is None:
            raise ReportError(f"{arguments.top}: no note of the partitions' power")
        drawn_mw = float(match.group(1))
        measured_mw = max(power for power, _ in copies.values())
        top_factor = arguments.factor * max(1.0, measured_mw / drawn_mw)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # Every percentage is of the nominal supply of the power corner, which
    # the static solves ran at.
    print(f"base {volts:.2f} V, the nominal supply of the power corner in the IR logs")
    print(f"partitions drawn at {drawn_mw:.2f} mW by the top, measured at most {measured_mw:.3f} mW")
    print(f"factor {arguments.factor:.3f} on the partitions, {top_factor:.4f} on the top")
    print(f"{'rail':<5}{'partition_mv':>14}{'copy':>14}{'top_mv':>10}{'sum_mv':>10}{'sum_pct':>9}{'limit':>7}")
    failed = False
    for rail in RAILS:
        copy, (_, drops) = max(copies.items(), key=lambda entry: entry[1][1][rail][0])
        partition_mv = drops[rail][0] * arguments.factor
        top_mv = top_drops[rail][0] * top_factor
        total_pct = (partition_mv + top_mv) / (volts * 1e3) * 100.0
        verdict = "pass" if total_pct <= LIMIT_PCT else "FAIL"
        failed |= total_pct > LIMIT_PCT
        print(f"{rail:<5}{partition_mv:14.3f}{copy:>14}{top_mv:10.3f}{partition_mv + top_mv:10.3f}"
              f"{total_pct:9.3f}{LIMIT_PCT:7.1f} {verdict}")
        print(f"      at full load: partition {drops[rail][0]:.3f} mV ({drops[rail][0] / volts / 10.0:.3f}%), "
              f"top {top_drops[rail][0]:.3f} mV ({top_drops[rail][0] / volts / 10.0:.3f}%)")
        print(f"      worst in the partition at {drops[rail][1]}, in the top at {top_drops[rail][1]}")

    if arguments.picture:
        try:
            draw_map(top_folder, arguments.def_path, arguments.lef, volts, top_factor, arguments.picture)
        except (OSError, ReportError) as error:
            print(f"FAIL drop map: {error}")
            return 1
        print(f"wrote {arguments.picture}")
    print("FAIL IR drop" if failed else "PASS IR drop")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
