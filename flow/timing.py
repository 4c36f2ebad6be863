#!/usr/bin/env python3
"""Per-clock timing of a nextpnr run, or of a set of seeds."""

import argparse
import json
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent / "build" / "flow"

# nextpnr checks a clock without a constraint at its default of 12 MHz, and
# no clock of this design runs that slowly.
DEFAULT_TARGET = 12.0
HOLD = re.compile(r"(\d+) Hold/min time violations")
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)'")
HOLD_CLOCK = re.compile(r"Hold/min time violation for (?:clock|path) '(.+)'")
ROUTER1_LINE = re.compile(r"^Info:\s+(\d+) \|\s+(\d+)\s+(\d+) \|\s+(-?\d+)\s+(-?\d+) \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|",
                          re.MULTILINE)
ROUTER2_LINE = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+)", re.MULTILINE)


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("posedge ", "")


class NoResult(Exception):
    pass


def router_progress(log):
    """The last progress line of either router, as text."""
    router1 = ROUTER1_LINE.findall(log)
    if router1:
        count, _, _, _, _, remaining, total = router1[-1]
        return f"{int(remaining):,} arcs left in router1's queue after {float(total):,.0f} s of routing"
    router2 = ROUTER2_LINE.findall(log)
    if router2:
        iteration, overused = router2[-1]
        return f"{int(overused):,} overused wires after router2 iteration {iteration}"
    return "no routing progress line, so placement did not finish"


def read_run(run):
    run = Path(run)
    log_path, report_path = run / "nextpnr.log", run / "report.json"
    if not log_path.exists():
        raise NoResult(f"{run} has no nextpnr log, the run never started")
    if not report_path.exists():
        progress = router_progress(log_path.read_text(errors="replace"))
        exit_path = run / "exit"
        if not exit_path.exists():
            raise NoResult(f"{run} has no report and no exit status, the run stopped early: {progress}")
        status, seconds = (int(word) for word in exit_path.read_text().split())
        if status == 124:
            raise NoResult(f"{run} timed out after {seconds:,} s with {progress}")
        raise NoResult(f"{run} ended with status {status} after {seconds:,} s and no report: {progress}")
    log = log_path.read_text(errors="replace")
    report = json.loads(report_path.read_text())

    # The report holds the figures after routing.
    clocks = {}
    for net, figures in report.get("fmax", {}).items():
        achieved, target = figures["achieved"], figures["constraint"]
        clocks[net] = {"achieved": achieved, "target": target, "pass": achieved >= target,
                       "constrained": target != DEFAULT_TARGET, "hold": 0,
                       "slack": 1000 / target - 1000 / achieved}
    if not clocks:
        raise NoResult(f"no clock results in {report_path}")

    # nextpnr prints its hold section only when a hold check fails, so the
    # count is taken from the final timing report and that report must be
    # there, with a frequency line for every clock of report.json.
    routed = log.rfind("Routing complete.")
    if routed < 0:
        raise NoResult(f"{log_path} never finished routing, so no hold analysis ran")
    final = log[routed:]
    if "Program finished normally." not in final:
        raise NoResult(f"{log_path} stops before the end of the timing report")
    timed = set(FMAX_LINE.findall(final))
    for net in clocks:
        if net not in timed:
            raise NoResult(f"{log_path} has no timing result after routing for {clock_name(net)}")
    hold_total = sum(int(m.group(1)) for m in HOLD.finditer(final))
    unparsed = [line for line in final.splitlines() if re.search(r"hold/min|hold violation|hold slack", line, re.I)
                and not HOLD.search(line) and not HOLD_CLOCK.search(line)]
    if unparsed:
        raise NoResult(f"{log_path} has hold lines that the check cannot read: {unparsed[0]}")
    if HOLD_CLOCK.search(final) and hold_total == 0:
        raise NoResult(f"{log_path} lists hold violations without their count")
    for match in HOLD_CLOCK.finditer(final):
        for net in clocks:
            if clock_name(net) in match.group(1):
                clocks[net]["hold"] += 1

    paths = []
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if steps:
            delay = sum(step["delay"] for step in steps)
            paths.append((path["from"], path["to"], delay, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))

    finished = (run / "ok").exists()
    return clocks, hold_total, paths, finished


def report_run(run):
    try:
        clocks, hold_total, paths, finished = read_run(run)
    except NoResult as error:
        print(f"timing: {error}")
        return 1
    lines = ["| Clock | Target MHz | Fmax MHz | Setup slack ns | Hold violations | Result |",
             "|---|---|---|---|---|---|"]
    failed = not finished
    for net in sorted(clocks):
        clock = clocks[net]
        ok = clock["pass"] and clock["constrained"] and clock["hold"] == 0
        failed |= not ok
        verdict = "met" if ok else ("unconstrained" if not clock["constrained"] else "FAILED")
        lines.append(f"| {clock_name(net)} | {clock['target']:.2f} | {clock['achieved']:.2f} | "
                     f"{clock['slack']:.2f} | {clock['hold']} | {verdict} |")
    lines.append("")
    lines.append(f"Hold violations in all: {hold_total}. nextpnr finished {'cleanly' if finished else 'with an error'}.")
    lines.append("")
    # Crossings are only reported, because nextpnr does not time them. The
    # period of the faster clock is the bound for a Gray-coded pointer.
    periods = {clock_name(net): 1000 / clock["target"] for net, clock in clocks.items()}
    lines += ["| From | To | Delay ns | Faster period ns | Start | End |", "|---|---|---|---|---|---|"]
    for start_clock, end_clock, delay, start, end in paths:
        bound = min(periods.get(clock_name(start_clock), 1e9), periods.get(clock_name(end_clock), 1e9))
        shown = f"{bound:.2f}" if bound < 1e9 else ""
        lines.append(f"| {clock_name(start_clock)} | {clock_name(end_clock)} | {delay:.2f} | {shown} | {start} | {end} |")
    failed |= hold_total > 0
    text = "\n".join(lines)
    print(text)
    (Path(run) / "timing.md").write_text(text + "\n")
    return 1 if failed else 0


def report_seeds(seeds, committed):
    met = {}
    lines = ["| Seed | Worst setup slack ns | Hold violations | Result |", "|---|---|---|---|"]
    for seed in seeds:
        run = FLOW / f"pnr-{seed}" / "last"
        try:
            clocks, hold_total, _, finished = read_run(run)
        except NoResult as error:
            met[seed] = False
            lines.append(f"| {seed} | | | FAILED: {error} |")
            continue
        worst = min(clock["slack"] for clock in clocks.values())
        met[seed] = finished and hold_total == 0 and all(c["pass"] and c["constrained"] for c in clocks.values())
        lines.append(f"| {seed} | {worst:.2f} | {hold_total} | {'met' if met[seed] else 'FAILED'} |")
    text = "\n".join(lines)
    print(text)
    (FLOW / "seeds.md").write_text(text + "\n")
    others = [seed for seed in seeds if seed != committed and met[seed]]
    if not met[committed] or not others:
        print(f"timing: the committed seed {committed} and one other must meet every clock")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?")
    parser.add_argument("--seeds", nargs="*")
    parser.add_argument("--committed")
    args = parser.parse_args()
    if args.seeds:
        return report_seeds(args.seeds, args.committed)
    if not args.run:
        parser.error("give a run folder or --seeds")
    return report_run(args.run)


if __name__ == "__main__":
    sys.exit(main())
