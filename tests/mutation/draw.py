#!/usr/bin/env python3
"""Draw mutants into mutants.tsv: random source lines, each with a fault from a fixed list."""

import argparse
import csv
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("mutants.tsv")
TSV = {"delimiter": "\t", "quoting": csv.QUOTE_NONE, "escapechar": "\\", "quotechar": None}
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

SWAPS = [(" + ", " - "), (" - ", " + "), (" == ", " != "), (" != ", " == "), (" && ", " || "),
         (" || ", " && "), (" < ", " >= "), (" > ", " <= "), (" & ", " | "), (" | ", " & ")]
NUMBER = re.compile(r"(?<![\w'.$])(\d+)(?![\w'.])")


def invert_condition(line):
    start = re.search(r"\b(if|while)\s*\(", line)
    if not start:
        return None
    depth, opening = 0, start.end() - 1
    for index in range(opening, len(line)):
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        if depth == 0:
            return line[:opening + 1] + "!(" + line[opening + 1:index] + ")" + line[index:]
    return None


def swap_operator(line):
    code = line.split("//")[0]
    for old, new in SWAPS:
        if old in code:
            return line.replace(old, new, 1)
    return None


def off_by_one(line):
    code = line.split("//")[0]
    match = NUMBER.search(code)
    if not match:
        return None
    return line[:match.start()] + str(int(match[1]) + 1) + line[match.end():]


def drop_statement(line):
    code = line.strip()
    if re.fullmatch(r"(assign\s+)?[\w.\[\]:]+\s*<?=[^;]*;", code):
        return ""
    return None


def io_type(line):
    swaps = {"IO_TYPE=LVDS": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25"}
    for old, new in swaps.items():
        if old in line:
            return line.replace(old, new)
    return None


def frequency(line):
    match = re.match(r'(FREQUENCY PORT "\w+" )([\d.]+)( MHz;)', line)
    if not match:
        return None
    return f"{match[1]}{float(match[2]) / 2:g}{match[3]}"


def remove_pin(line):
    return "" if line.startswith("LOCATE COMP") else None


def move_pin(line):
    match = re.match(r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";)', line)
    if not match:
        return None
    return f"{match[1]}{match[2]}{int(match[3]) + 1}{match[4]}"


OPERATORS = {
    "sv": {"invert-condition": invert_condition, "swap-operator": swap_operator,
           "off-by-one": off_by_one, "drop-statement": drop_statement},
    "lpf": {"io-type": io_type, "frequency": frequency, "remove-pin": remove_pin, "move-pin": move_pin},
}


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "sv"


def candidates(path, only=None):
    lines = (ROOT / path).read_text().splitlines()
    table = OPERATORS[kind_of(path)]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith(("//", "#")):
            continue
        if only is not None and number not in only:
            continue
        applicable = [name for name, operator in table.items() if operator(line) is not None]
        if applicable:
            yield number, line, applicable


def builds(path, number, mutated):
    # A mutant that Verilator cannot even elaborate with all lint warnings off
    # does not build, and is not drawn.
    if kind_of(path) != "sv":
        return True
    lines = (ROOT / path).read_text().splitlines()
    lines[number - 1] = mutated
    sources = sorted(str(p) for p in (ROOT / "rtl").rglob("*.sv") if "sim" not in p.parts)
    sources = [s for s in sources if s.endswith("_pkg.sv")] + [s for s in sources if not s.endswith("_pkg.sv")]
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / Path(path).name
        copy.write_text("\n".join(lines) + "\n")
        sources = [str(copy) if s == str(ROOT / path) else s for s in sources]
        cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                                 "-Wno-MULTITOP", "-Wno-PINMISSING", *sources, "-v", f"{cells}/ecp5/cells_bb.v"],
                                capture_output=True, text=True)
    return result.returncode == 0


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, **TSV))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n", **TSV)
        writer.writeheader()
        writer.writerows(rows)


def line_gone(row):
    path = ROOT / row["file"]
    return not path.exists() or row["original"] not in path.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=False)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--check", help="make target that must fail on each mutant")
    parser.add_argument("--prune", action="store_true", help="drop rows whose line is gone")
    parser.add_argument("--new-since", metavar="COMMIT", help="draw only from lines changed since this commit")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    rows = read_table()

    if args.prune:
        kept = [row for row in rows if not line_gone(row)]
        for row in rows:
            if row not in kept:
                print(f"draw: mutant {row['id']} leaves, its line in {row['file']} is gone")
        write_table(kept)
        return 0

    if args.seed is None or not args.check or not args.files:
        parser.error("give --seed, --check and the files to draw from")
    rng = random.Random(args.seed)
    changed = None
    if args.new_since:
        sys.path.insert(0, str(ROOT / "tests" / "coverage"))
        from report import changed_lines
        changed, error = changed_lines(args.new_since)
        if error:
            sys.exit(f"draw: {error}")
    pool = [(path, number, line, applicable) for path in args.files
            for number, line, applicable in candidates(path, None if changed is None else changed.get(path, set()))]
    if not pool:
        sys.exit("draw: no line in these files takes any operator")
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    added = 0
    for _ in range(50 * args.count):
        if added == args.count:
            break
        path, number, line, applicable = rng.choice(pool)
        name = rng.choice(applicable)
        if (path, str(number), name) in taken:
            continue
        mutated = OPERATORS[kind_of(path)][name](line)
        if not builds(path, number, mutated):
            print(f"draw: {path}:{number} {name} does not build, drawing again")
            continue
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": name,
                     "original": line, "mutated": mutated, "check": args.check, "status": "drawn"})
        taken.add((path, str(number), name))
        print(f"draw: mutant {next_id} {path}:{number} {name}")
        next_id += 1
        added += 1
    write_table(rows)
    return 0 if added == args.count else 1


if __name__ == "__main__":
    sys.exit(main())
