#!/usr/bin/env python3
"""Merge Verilator line coverage of a run set and judge it against the limit."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CLOSING = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?$")
INFO_OTHER = ("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:", "FNF:", "FNH:")


def closing_count(log):
    """Passed and failed counts of a run's last closing line, or None."""
    if not os.path.exists(log):
        return None
    with open(log, errors="replace") as text:
        lines = text.read().splitlines()
    if any("run_tb: time-out" in line for line in lines):
        return None
    counts = [CLOSING.match(line.strip()) for line in lines]
    counts = [match for match in counts if match]
    if not counts:
        return None
    return int(counts[-1].group(1)), int(counts[-1].group(2))


def check_runs(args, runs, known):
    """Data files of the runs that count, the known misses and every problem."""
    data, misses, problems = [], [], []
    for label in runs:
        path = os.path.join(args.data, f"{label}.dat")
        log = os.path.join(args.logs, f"{label}.log")
        count = closing_count(log)
        present = os.path.exists(path) and os.path.getsize(path) > 0
        if label in known and not present:
            if count is None or count[1] == 0:
                problems.append(f"{label}: known failure without a failing closing count in {log}")
            else:
                misses.append(f"{label} ({count[0]} passed, {count[1]} failed)")
            continue
        if not present:
            problems.append(f"{label}: no coverage data {path}")
        elif count is None:
            problems.append(f"{label}: no closing count, or a time-out, in {log}")
        elif count[1] != 0 or count[0] == 0:
            problems.append(f"{label}: closing count {count[0]} passed, {count[1]} failed")
        else:
            data.append(path)
    return data, misses, problems


def merge(data, out, name="merged"):
    if shutil.which("verilator_coverage") is None:
        return None, ["verilator_coverage is not on PATH"]
    info = os.path.join(out, f"{name}.info")
    command = ["verilator_coverage", "--write", os.path.join(out, f"{name}.dat"),
               "--write-info", info, *data]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        return None, [f"verilator_coverage failed: {result.stdout}{result.stderr}".strip()]
    return info, []


def read_info(info):
    """Hit count of every line point, by file, from lcov records."""
    lines, problems, current = {}, [], None
    with open(info) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = lines.setdefault(os.path.normpath(line[3:]), {})
            elif line.startswith("DA:") and current is not None:
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    problems.append(f"{info}:{number}: unparsed line {line}")
                    continue
                current[int(fields[0])] = max(current.get(int(fields[0]), 0), int(fields[1]))
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(INFO_OTHER):
                problems.append(f"{info}:{number}: unparsed line {line}")
    return lines, problems


def read_exclusions(path):
    """Excluded line ranges by file, each between two source lines named by their text."""
    ranges, problems = {}, []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4 or not all(fields):
                problems.append(f"{path}:{number}: unparsed line {line.strip()}")
                continue
            source, first, last, reason = fields
            if not os.path.exists(os.path.join(ROOT, source)):
                problems.append(f"{path}:{number}: no file {source}")
                continue
            with open(os.path.join(ROOT, source), errors="replace") as text_file:
                lines = text_file.read().splitlines()
            if first == "*":
                span = (1, len(lines))
            else:
                start = next((i for i, text_line in enumerate(lines, 1) if first in text_line), None)
                end = next((i for i, text_line in enumerate(lines, 1)
                            if start and i >= start and last in text_line), None)
                if start is None or end is None:
                    problems.append(f"{path}:{number}: {source} has no lines from '{first}' to '{last}'")
                    continue
                span = (start, end)
            ranges.setdefault(source, []).append((span, reason))
    return ranges, problems


def rtl_files():
    files = []
    for folder, _, names in os.walk(os.path.join(ROOT, "rtl")):
        relative = os.path.relpath(folder, ROOT)
        if relative == os.path.join("rtl", "sim") or relative.startswith(os.path.join("rtl", "sim") + os.sep):
            continue
        files += [os.path.join(relative, name) for name in names if name.endswith((".sv", ".v"))]
    return sorted(files)


def changed_lines(commit):
    """Lines of rtl/ added or changed since a commit, by file, or an error."""
    result = subprocess.run(["git", "-C", ROOT, "diff", "--unified=0", "--no-color", commit, "--", "rtl"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"git diff against {commit} failed: {result.stderr.strip()}"
    changed, current = {}, None
    for line in result.stdout.splitlines():
        if line.startswith("+++ "):
            current = None if line == "+++ /dev/null" else line[6:]
        elif line.startswith("@@") and current:
            match = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
            if not match:
                return None, f"unparsed hunk header {line}"
            first, count = int(match.group(1)), int(match.group(2) or 1)
            changed.setdefault(current, set()).update(range(first, first + count))
    return changed, None


def source_line(path, number):
    with open(os.path.join(ROOT, path), errors="replace") as text:
        source = text.read().splitlines()
    return source[number - 1].strip() if number <= len(source) else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", required=True, help="folder of the runs' .dat files, all of which set the lines counted")
    parser.add_argument("--logs", required=True, help="folder of the runs' logs")
    parser.add_argument("--runs", required=True, help="labels of the runs, separated by spaces")
    parser.add_argument("--known-failure", default="", help="labels of runs that fail on a known issue")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--new-since", metavar="COMMIT",
                        help="also judge the lines of rtl/ changed since this commit against the limit")
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "tests", "coverage", "exclusions.txt"))
    args = parser.parse_args()

    runs = args.runs.split()
    known = set(args.known_failure.split())
    if not runs:
        print("coverage: no runs given")
        return 1
    os.makedirs(args.out, exist_ok=True)
    data, misses, problems = check_runs(args, runs, known)
    if not data:
        problems.append("no run has coverage data")
        info = None
    else:
        info, merge_problems = merge(data, args.out)
        problems += merge_problems
        # Every data file in the folder sets which lines count, so a set that
        # leaves a run out also loses the lines that only that run built.
        everything = sorted(os.path.join(args.data, name) for name in os.listdir(args.data)
                            if name.endswith(".dat"))
        universe, merge_problems = merge(everything, args.out, "universe") if info else (None, [])
        problems += merge_problems
        info = info if universe else None

    exclusions, exclusion_problems = read_exclusions(args.exclusions)
    problems += exclusion_problems
    table, unhit, excluded_lines, total_points, total_hit = [], [], [], 0, 0
    changed, new_points, new_hit, new_unhit = None, 0, 0, []
    if args.new_since:
        changed, error = changed_lines(args.new_since)
        if error:
            problems.append(error)
    if info:
        points, info_problems = read_info(info)
        problems += info_problems
        every_point, info_problems = read_info(universe)
        problems += info_problems
        for path in rtl_files():
            counts = {line: points.get(path, {}).get(line, 0) for line in every_point.get(path, {})}
            excluded = 0
            for (first, last), reason in exclusions.get(path, []):
                for line in [line for line in counts if first <= line <= last]:
                    excluded_lines.append(f"{path}:{line}: {reason}")
                    del counts[line]
                    excluded += 1
            if not counts:
                # Verilator gives no points to a module that no run instantiates.
                with open(os.path.join(ROOT, path), errors="replace") as text:
                    code = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.DOTALL)
                    code = re.sub(r"//.*", "", code)
                    if re.search(r"\balways\w*\b", code) and path not in exclusions:
                        problems.append(f"{path}: has processes but no line points in any run")
                table.append(f"| `{path}` | 0 | 0 | {excluded} | no line points |")
                continue
            hit = sum(1 for count in counts.values() if count > 0)
            for line, count in sorted(counts.items()):
                if changed and line in changed.get(path, ()):
                    new_points += 1
                    new_hit += count > 0
                    if count == 0:
                        new_unhit.append(f"{path}:{line}: {source_line(path, line)}")
            total_points += len(counts)
            total_hit += hit
            table.append(f"| `{path}` | {len(counts)} | {hit} | {excluded} | "
                         f"{100.0 * hit / len(counts):.1f} % |")
            unhit += [f"{path}:{line}: {source_line(path, line)}"
                      for line, count in sorted(counts.items()) if count == 0]

    figure = 100.0 * total_hit / total_points if total_points else 0.0
    with open(os.path.join(args.out, "report.md"), "w") as out:
        out.write("| File | Line points | Hit | Excluded | Coverage |\n|---|---|---|---|---|\n")
        out.write("\n".join(table) + "\n")
        out.write(f"| all | {total_points} | {total_hit} | {len(excluded_lines)} | {figure:.1f} % |\n")
    with open(os.path.join(args.out, "unhit.txt"), "w") as out:
        out.write("\n".join(unhit) + ("\n" if unhit else ""))
    with open(os.path.join(args.out, "excluded.txt"), "w") as out:
        out.write("\n".join(excluded_lines) + ("\n" if excluded_lines else ""))

    new_figure = 100.0 * new_hit / new_points if new_points else 0.0
    if args.new_since:
        with open(os.path.join(args.out, "report.md"), "a") as out:
            out.write(f"\nLines changed since {args.new_since}: {new_points} line points, "
                      f"{new_hit} hit, {new_figure:.1f} %\n")
        with open(os.path.join(args.out, "unhit-new.txt"), "w") as out:
            out.write("\n".join(new_unhit) + ("\n" if new_unhit else ""))
        if changed is not None and new_points == 0:
            problems.append(f"no line point among the lines changed since {args.new_since}")

    print("\n".join(table))
    print(f"runs counted: {len(data)} of {len(runs)}")
    for miss in misses:
        print(f"known failure, not counted: {miss}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"coverage: {figure:.1f} % of {total_points} line points in rtl/ less rtl/sim, "
          f"{len(unhit)} unhit, {len(excluded_lines)} excluded, limit {args.limit:g} %")
    if args.new_since:
        print(f"coverage of the lines changed since {args.new_since}: {new_figure:.1f} % of "
              f"{new_points} line points, {len(new_unhit)} unhit, limit {args.limit:g} %")
    if problems or total_points == 0 or figure < args.limit or (args.new_since and new_figure < args.limit):
        print("coverage: FAILED")
        return 1
    print("coverage: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
