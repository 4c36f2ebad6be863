#!/usr/bin/env python3
"""Build a Verilator testbench, run it and judge it by its closing line."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, os.environ.get("TB_DIR", os.path.join("build", "tb")))
CLOSING = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?$")
SPEED = re.compile(r"\$finish at (\S+); walltime ([\d.]+) s")
LOOP = re.compile(r"^threshold loop worst (\d+) cycles")

# Lint categories that the models and testbenches use on purpose
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-ZERODLY", "-Wno-MULTITOP", "-j", os.environ.get("TB_BUILD_JOBS", "8"), "-O2", "--x-assign", "unique",
                   "--x-initial", "unique", "--assert", "--timescale", "1ns/1ps"]

# Verilator compiles its C++ with -Os unless told otherwise. The top-level
# testbench runs about 1.4 times faster at -O2, which decides the length of
# the 1,000-slot run. Never -march=native, which gcc 12.2 miscompiles on some
# hosts.
CXX_OPT = os.environ.get("TB_CXX_OPT", "-O2")


def fail(message):
    print(f"run_tb: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def build(args):
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    for path in args.sources:
        if not os.path.exists(path):
            fail(f"missing source {path}")
    objdir = os.path.join(BUILD, "obj", args.name)
    os.makedirs(objdir, exist_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, "-Mdir", objdir, "--top-module", args.top,
               "-o", "tb", "-Itests/sim", "-Irtl/core", "-MAKEFLAGS", f"OPT_FAST={CXX_OPT} OPT_GLOBAL={CXX_OPT}"]
    command += [f"-D{define}" for define in args.define]
    command += [f"-G{param}" for param in args.param]
    command += args.vflags.split() + os.environ.get("TB_VFLAGS", "").split() + args.sources
    log = os.path.join(BUILD, "logs", f"{args.name}.build.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as text:
            errors = [line.rstrip() for line in text if "%Error" in line]
        print("\n".join(errors[:20]))
        fail(f"build of {args.name} failed, see {log}")


def run(args):
    binary = args.vvp or os.path.join(BUILD, "obj", args.name, "tb")
    if not os.path.exists(binary):
        fail(f"no binary {binary}")
    label = args.label or args.name
    log = os.path.join(BUILD, "logs", f"{label}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    if args.vvp:
        if shutil.which("vvp") is None:
            fail("vvp is not on PATH")
        command = ["vvp", "-n", binary, *args.plusargs.split()]
    else:
        command = [binary, *args.plusargs.split(), f"+verilator+seed+{args.seed}"]
        # A coverage build writes its data only when the run ends with $finish, so
        # we remove the old file first and a crashed run leaves none behind.
        coverage = os.environ.get("TB_COVERAGE_DIR")
        if coverage:
            data = os.path.join(ROOT, coverage, f"{label}.dat")
            os.makedirs(os.path.dirname(data), exist_ok=True)
            if os.path.exists(data):
                os.remove(data)
            command.append(f"+verilator+coverage+file+{data}")
    # The log is written as the run goes, line by line where stdbuf is there,
    # so a long run can be followed and one that is stopped keeps what it printed.
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL", *command]
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, text=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            out.write(f"\nrun_tb: time-out after {args.timeout} s\n")
            code = -1
    wall = time.time() - start
    with open(log, errors="replace") as text:
        output = text.read()

    lines = output.splitlines()
    for line in lines:
        if line.startswith(("FAIL", "%Error", "%Fatal", "[")) or LOOP.match(line) or "speed" in line:
            print(f"  {line}")
    counts = [CLOSING.match(line.strip()) for line in lines]
    counts = [match for match in counts if match]
    speed = SPEED.search(output)
    if speed:
        print(f"  {label}: simulated {speed.group(1)} in {speed.group(2)} s")
    if args.expect_fail:
        return judge_expected_failure(args, label, output, code, log, wall)
    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    if not counts:
        problems.append("no closing count")
    elif int(counts[-1].group(2)) != 0 or int(counts[-1].group(1)) == 0:
        problems.append(f"closing count {counts[-1].group(0)}")
    if args.need_loop and not any(LOOP.match(line) for line in lines):
        problems.append("no threshold loop figure")
    for pattern in args.expect:
        if not re.search(pattern, output, re.MULTILINE):
            problems.append(f"expected output missing: {pattern}")
    if problems:
        print(f"{label}: FAILED ({'; '.join(problems)}), log {log}, {wall:.1f} s")
        return 1
    print(f"{label}: {counts[-1].group(0)}, {wall:.1f} s")
    return 0


def judge_expected_failure(args, label, output, code, log, wall):
    """A run that must be stopped by a design assertion passes only if it was."""
    fired = re.search(args.expect_fail, output, re.MULTILINE)
    if code > 0 and fired:
        print(f"  expected failure seen: {fired.group(0)}")
        print(f"{label}: 1 passed, 0 failed, {wall:.1f} s")
        return 0
    print(f"{label}: FAILED (exit code {code}, assertion {'seen' if fired else 'not seen'}), "
          f"log {log}")
    print("0 passed, 1 failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="testbench build name")
    parser.add_argument("--top", help="top module, needed to build")
    parser.add_argument("--label", help="log name of this run")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--param", action="append", default=[], help="top parameter NAME=VALUE")
    parser.add_argument("--vflags", default="")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--run-only", action="store_true")
    parser.add_argument("--vvp", help="run this Icarus image with vvp instead of a Verilator binary")
    parser.add_argument("--need-loop", action="store_true",
                        help="fail unless the run prints the threshold loop figure")
    parser.add_argument("--expect", action="append", default=[],
                        help="regular expression that the output must contain")
    parser.add_argument("--expect-fail", help="regular expression of the assertion that must stop the run")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    if not args.run_only:
        if not args.top:
            fail("--top is needed to build")
        build(args)
    if args.build_only:
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
