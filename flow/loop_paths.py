#!/usr/bin/env python3
"""Threshold loop of a routed design: nets between noise_select and the engines."""
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import unit_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with report.json")
    args = parser.parse_args()
    report_path = Path(args.run) / "report.json"
    if not report_path.exists():
        print(f"loop_paths: {report_path} is missing")
        return 1
    detailed = json.loads(report_path.read_text()).get("detailed_net_timings")
    if detailed is None:
        print(f"loop_paths: {report_path} has no detailed net timing")
        return 1

    # endpoints and worst arrival per pair of units, delay being [min, max]
    loops = defaultdict(lambda: [0, 0.0])
    for entry in detailed:
        source = unit_of(entry["driver"])
        for sink in entry.get("endpoints", []):
            target = unit_of(sink["cell"])
            pair = (source, target)
            if source != target and "noise_select" in pair and any(u.startswith("delay engine") for u in pair):
                loops[pair][0] += 1
                loops[pair][1] = max(loops[pair][1], max(sink["delay"]))
    if not loops:
        print("loop_paths: no nets between noise_select and the engines")
        return 1

    print("| From | To | Endpoints | Worst arrival ns |")
    print("|---|---|---|---|")
    for (source, target), (count, worst) in sorted(loops.items()):
        print(f"| {source} | {target} | {count} | {worst:.2f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
