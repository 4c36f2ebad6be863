#!/usr/bin/env python3
"""Per-unit utilization from Yosys statistics, or the device check from a nextpnr report."""

import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Modules whose children are listed as units of their own.
EXPANDED = {"proto_top", "chest_core"}
COLUMNS = ["LUT", "FF", "LUTRAM", "EBR", "MULT"]


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def resources(cells):
    return Counter({
        "LUT": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
        "FF": cells.get("TRELLIS_FF", 0),
        "LUTRAM": cells.get("TRELLIS_DPR16X4", 0),
        "EBR": cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
        "MULT": cells.get("MULT18X18D", 0),
    })


def load_stat(path):
    try:
        stat = json.loads(Path(path).read_text())
        return {name.lstrip("\\"): module["num_cells_by_type"] for name, module in stat["modules"].items()}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: cannot read {path}: {error}")


def unit_table(modules, top):
    totals = {}

    def total(name):
        if name not in totals:
            cells = modules[name]
            sum_ = resources(cells)
            for child, count in cells.items():
                if child in modules:
                    for key, value in total(child).items():
                        sum_[key] += count * value
            totals[name] = sum_
        return totals[name]

    rows = defaultdict(lambda: [0, Counter()])

    def walk(name):
        cells = modules[name]
        own = rows[base_name(name) + " (own logic)"]
        own[0] = 1
        own[1] += resources(cells)
        for child, count in cells.items():
            if child not in modules:
                continue
            if base_name(child) in EXPANDED:
                walk(child)
            else:
                row = rows[base_name(child)]
                row[0] += count
                for _ in range(count):
                    row[1] += total(child)

    if top not in modules:
        sys.exit(f"utilization: module {top} is not in the statistics")
    walk(top)
    return {name: row for name, row in rows.items() if row[0]}, total(top)


def report_units(path, top):
    rows, design = unit_table(load_stat(path), top)
    lines = ["| Unit | Copies | " + " | ".join(COLUMNS) + " |", "|---" * (len(COLUMNS) + 2) + "|"]
    for name in sorted(rows):
        copies, used = rows[name]
        lines.append(f"| {name} | {copies} | " + " | ".join(f"{used[c]:,}" for c in COLUMNS) + " |")
    lines.append("| total | | " + " | ".join(f"{design[c]:,}" for c in COLUMNS) + " |")
    text = "\n".join(lines)
    print(text)
    Path(path).with_name("units.md").write_text(text + "\n")
    return 0


def report_device(path):
    try:
        utilization = json.loads(Path(path).read_text())["utilization"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: cannot read {path}: {error}")
    over = []
    for kind in sorted(utilization):
        used, available = utilization[kind]["used"], utilization[kind]["available"]
        if used:
            print(f"{kind:16s} {used:7d} of {available:7d}  {100 * used / available:5.1f} %")
        if used > available:
            over.append(kind)
    if "TRELLIS_COMB" not in utilization:
        sys.exit("utilization: the report has no TRELLIS_COMB entry")
    if over:
        print("utilization: over the device in " + ", ".join(over))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="proto_top")
    parser.add_argument("--nextpnr", action="store_true")
    args = parser.parse_args()
    if args.nextpnr:
        return report_device(args.report)
    return report_units(args.report, args.top)


if __name__ == "__main__":
    sys.exit(main())
