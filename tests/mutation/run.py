#!/usr/bin/env python3
"""Apply each mutant of mutants.tsv to a copy of the tree and make sure its check fails."""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from draw import ROOT, TABLE, read_table

WORK = ROOT / "build" / "flow" / "mutation"
TIMEOUT = 900
MINIMUM_LIVE = 3
FLOW_FILES = (".lpf", ".tcl", ".sh")


def copy_tree(target):
    shutil.rmtree(target, ignore_errors=True)
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in listed.decode().split("\0"):
        source = ROOT / name
        if name and source.is_file() and not source.is_symlink():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)


def run_check(tree, check, log):
    # The copy builds inside itself, away from the shared build folder.
    (tree / "build").mkdir(exist_ok=True)
    env = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["make", "--no-print-directory", "-C", str(tree), *check.split()],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT, env=env)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "timeout"


def locate(row, lines):
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    matches = [i + 1 for i, line in enumerate(lines) if line == row["original"]]
    return matches[0] if len(matches) == 1 else None


def baseline(numbered):
    number, check = numbered
    tree = WORK / f"clean-{number}"
    copy_tree(tree)
    status = run_check(tree, check, WORK / f"clean-{number}.log")
    shutil.rmtree(tree, ignore_errors=True)
    return check, status


def mutant(row):
    tree = WORK / f"mutant-{row['id']}"
    copy_tree(tree)
    path = tree / row["file"]
    lines = path.read_text().splitlines() if path.exists() else []
    number = locate(row, lines)
    if number is None:
        return row, "gone"
    lines[number - 1] = row["mutated"]
    path.write_text("\n".join(lines) + "\n")
    status = run_check(tree, row["check"], WORK / f"mutant-{row['id']}.log")
    shutil.rmtree(tree, ignore_errors=True)
    return row, "survived" if status == 0 else f"caught ({status})"


def main():
    if not TABLE.exists():
        print(f"mutation: {TABLE} is missing")
        return 1
    rows = read_table()
    live = [row for row in rows if not row["status"].startswith("equivalent")]
    WORK.mkdir(parents=True, exist_ok=True)
    workers = max(1, min(8, (os.cpu_count() or 2) // 2))

    # Every check must pass on the clean tree, or a failure would prove nothing.
    with ThreadPoolExecutor(workers) as pool:
        clean = list(pool.map(baseline, enumerate(sorted({row["check"] for row in live}))))
    broken = [check for check, status in clean if status != 0]
    for check in broken:
        print(f"mutation: check '{check}' fails on the clean tree, see the clean-*.log files in {WORK}")

    with ThreadPoolExecutor(workers) as pool:
        results = list(pool.map(mutant, live))

    print("| id | file | line | operator | check | result |")
    print("|---|---|---|---|---|---|")
    for row, result in results:
        print(f"| {row['id']} | {row['file']} | {row['line']} | {row['operator']} | {row['check']} | {result} |")
    for row in rows:
        if row not in live:
            print(f"| {row['id']} | {row['file']} | {row['line']} | {row['operator']} | {row['check']} | {row['status']} |")

    caught = [row for row, result in results if result.startswith("caught")]
    survived = [row for row, result in results if result == "survived"]
    gone = [row for row, result in results if result == "gone"]
    flow_caught = [row for row in caught if row["file"].endswith(FLOW_FILES)]
    problems = []
    if broken:
        problems.append("a check fails on the clean tree")
    if survived:
        problems.append("mutants " + ", ".join(row["id"] for row in survived) + " survived")
    # A mutant whose line is gone leaves the table by hand (draw.py --prune),
    # so here it only loses its count.
    if gone:
        print("mutation: the lines of mutants " + ", ".join(row["id"] for row in gone)
              + " are gone, run draw.py --prune and draw again")
    if len(caught) < MINIMUM_LIVE:
        problems.append(f"only {len(caught)} mutants caught, at least {MINIMUM_LIVE} must be")
    if not flow_caught:
        problems.append("no mutant in the constraints or flow settings was caught")
    for problem in problems:
        print(f"mutation: {problem}")
    print(f"mutation: {len(caught)} passed, {len(results) - len(caught)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
