#!/usr/bin/env python3
"""Heaviest fan-out nets of a routed design, with the worst arrival at their sinks."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Clock and constant nets are not logic fan-out.
SKIP = re.compile(r"^\$(glbnet|gbuf|PACKER_)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with routed.json and report.json")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    run = Path(args.run)
    routed = run / "routed.json"
    report_path = run / "report.json"
    if not routed.exists() or not report_path.exists():
        print(f"fanout: {run} has no routed.json or report.json")
        return 1

    # sinks per net bit
    design = json.loads(routed.read_text())["modules"]["top"]
    sinks = collections.Counter()
    for cell in design["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                sinks.update(bit for bit in bits if isinstance(bit, int))
    nets = []
    for name, net in design["netnames"].items():
        bits = net["bits"]
        if len(bits) == 1 and isinstance(bits[0], int) and not SKIP.match(name):
            nets.append((sinks[bits[0]], name))
    nets.sort(reverse=True)
    del design

    # Arrival at each endpoint, launch clock included, from the detailed report
    report = json.loads(report_path.read_text())
    detailed = report.get("detailed_net_timings")
    if detailed is None:
        print(f"fanout: {report_path} has no detailed net timing (--detailed-timing-report)")
        return 1
    arrival = {}
    for entry in detailed:
        # delay is a [min, max] pair of the arrival at the endpoint
        worst = max((max(sink["delay"]) for sink in entry.get("endpoints", [])), default=None)
        if worst is not None:
            arrival[entry["net"]] = (worst, entry.get("event", ""))

    print("| Net | Sinks | Worst arrival at an endpoint ns | Clock |")
    print("|---|---|---|---|")
    for count, name in nets[:args.top]:
        worst, event = arrival.get(name, (None, ""))
        shown = f"{worst:.2f}" if worst is not None else "no endpoint"
        print(f"| `{name[:90]}` | {count} | {shown} | {event} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
