#!/usr/bin/env python3
"""Where each unit sits in a routed design: extent, block RAM and multiplier sites."""
import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")

# unit names as doc/floorplan.rst uses them, first match wins
UNITS = [
    (r"^u_core\.g_engine\[(\d)\]", "delay engine {}"),
    (r"^u_core\.u_ns\.", "noise_select"),
    (r"^u_core\.g_beam\[(\d)\]", "beam transform {}"),
    (r"^u_core\.g_filter\[(\d)\]", "filter {}"),
    (r"^u_core\.u_ls\.", "ls_sep"),
    (r"^u_core\.u_of", "out_format"),
    (r"^u_core\.", "chest_core other"),
    (r"^u_link_rx\.", "input link"),
    (r"^u_link_tx\.", "output link"),
    (r"^u_host\.u_sdram", "SDRAM controller"),
    (r"^u_host\.u_trace", "trace capture"),
    (r"^u_host\.", "host port"),
    (r"^u_clocks\.", "clocking"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with routed.json")
    args = parser.parse_args()
    routed = Path(args.run) / "routed.json"
    if not routed.exists():
        print(f"floorplan: {routed} is missing")
        return 1
    cells = json.loads(routed.read_text())["modules"]["top"]["cells"]

    logic = defaultdict(list)
    sites = defaultdict(lambda: defaultdict(set))
    unplaced = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
            logic[unit].append((x, y))
        elif cell["type"] in ("DP16KD", "MULT18X18D"):
            sites[unit][cell["type"]].add((x, y))
    if unplaced:
        print(f"floorplan: {unplaced} cells have no placement")
        return 1

    # Extent is the 5th to 95th percentile, so a few cells pulled towards
    # the pins do not stretch a unit over the die.
    print("| Unit | Logic cells | Columns X | Rows Y | Centre | EBR columns | EBR rows | Multiplier columns |")
    print("|---|---|---|---|---|---|---|---|")
    for unit in sorted(logic, key=lambda u: statistics.median(p[0] for p in logic[u])):
        xs = sorted(p[0] for p in logic[unit])
        ys = sorted(p[1] for p in logic[unit])
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        ebr = sites[unit]["DP16KD"]
        mult = sites[unit]["MULT18X18D"]
        ebr_x = f"{min(x for x, _ in ebr)}-{max(x for x, _ in ebr)} ({len(ebr)})" if ebr else ""
        ebr_y = ", ".join(str(y) for y in sorted({y for _, y in ebr}))
        mult_x = f"{min(x for x, _ in mult)}-{max(x for x, _ in mult)} ({len(mult)})" if mult else ""
        print(f"| {unit} | {len(xs)} | {xs[low]}-{xs[high]} | {ys[low]}-{ys[high]} | "
              f"({statistics.median(xs):.0f}, {statistics.median(ys):.0f}) | {ebr_x} | {ebr_y} | {mult_x} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
