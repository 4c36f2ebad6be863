#!/usr/bin/env python3
"""Build and run every Murphi model and its known-bad variants with rumur."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# model, variant, text the verdict must contain (variant 0 is the design); the
# search runs on several threads, so a safety variant may trip either assertion
SAFETY = ("block FIFO overflow", "block out of order within an epoch")
RUNS = [
    ("link_credit", 0, "No error found."),
    ("link_credit", 1, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 2, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 3, "block out of order within an epoch"),
    ("link_credit", 4, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 5, "block out of order within an epoch"),
    ("link_credit", 6, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 7, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 8, 'liveness property "a whole slot is delivered once faults stop" violated'),
    ("link_credit", 9, SAFETY),
    ("link_credit", 10, "block out of order within an epoch"),
    ("link_rx_pipe", 0, "No error found."),
    ("link_rx_pipe", 1, "block out of order after a restart"),
    ("link_rx_pipe", 2, "block out of order after a restart"),
    ("link_rx_pipe", 3, "frame pattern error on a well-formed line"),
    ("link_rx_pipe", 4, "frame pattern error on a well-formed line"),
]


def run_one(model, variant, expect, build, limit, threads):
    work = build / f"{model}_{variant}"
    work.mkdir(parents=True, exist_ok=True)
    source = (HERE / f"{model}.m").read_text()
    pattern = re.compile(r"^  BUG: 0;$", re.MULTILINE)
    if not pattern.search(source):
        return model, variant, False, "no BUG constant to set", 0.0
    (work / "model.m").write_text(pattern.sub(f"  BUG: {variant};", source))

    subprocess.run(["rumur", "--threads", str(threads), "--output", "model.c", "model.m"],
                   cwd=work, check=True, capture_output=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", "model", "model.c", "-lpthread"],
                   cwd=work, check=True, capture_output=True)

    start = time.monotonic()
    try:
        result = subprocess.run(["./model"], cwd=work, capture_output=True, text=True,
                                timeout=limit)
    except subprocess.TimeoutExpired:
        return model, variant, False, f"time-out after {limit} s", limit
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (work / "run.txt").write_text(log)

    states = re.search(r"(\d+) states, (\d+) rules fired", log)
    found = "No error found." in log
    if variant == 0:
        ok = found and result.returncode == 0 and states is not None
    else:
        expected = expect if isinstance(expect, tuple) else (expect,)
        ok = (not found) and result.returncode != 0 and any(text in log for text in expected)
    detail = f"{states.group(1)} states" if states else "no state count in the output"
    if not ok:
        verdict = re.search(r"Status:\s*\n\s*\n\s*(.*)", log)
        detail += "; verdict: " + (verdict.group(1) if verdict else "none")
        first = re.search(r"^\s*(Assertion failed.*|invariant .*|liveness .*)$", log, re.MULTILINE)
        if first:
            detail += "; " + first.group(1).strip()
    return model, variant, ok, detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(HERE.parent / "build" / "formal"))
    parser.add_argument("--limit", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print(f"{tool} is not installed")
            print("0 passed, 1 failed")
            return 1

    build = pathlib.Path(args.build)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, m, v, e, build, args.limit, args.threads)
                   for m, v, e in RUNS]
        for future in futures:
            try:
                model, variant, ok, detail, seconds = future.result()
            except subprocess.CalledProcessError as error:
                print(f"FAIL build: {error.cmd}: {error.stderr!r}")
                failed += 1
                continue
            kind = "design" if variant == 0 else f"bad variant {variant}"
            print(f"{'PASS' if ok else 'FAIL'} {model} {kind}: {detail}, {seconds:.0f} s")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
