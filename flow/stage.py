#!/usr/bin/env python3
"""Run one flow stage, or reuse its result when the inputs have not changed."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CACHE = ROOT / "build" / "flow"


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_files(paths):
    files = []
    for name in paths:
        path = Path(name)
        if path.is_dir():
            files += sorted(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"stage: input {name} does not exist")
    return files


def tool_version(tool):
    flag = "-V" if tool == "yosys" else "--version"
    try:
        result = subprocess.run([tool, flag], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage: cannot ask {tool} for its version: {error}")
    return result.stdout + result.stderr


def point(last, digest):
    # Parallel seeds share the synthesis stage, so swap the link atomically.
    temporary = last.with_name(f"last.{os.getpid()}")
    temporary.unlink(missing_ok=True)
    temporary.symlink_to(digest)
    os.replace(temporary, last)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--tool", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    # key
    key = hashlib.sha256()
    key.update(args.name.encode())
    key.update("\0".join(command).encode())
    for tool in args.tool:
        key.update(tool_version(tool).encode())
    for path in input_files(args.inputs):
        key.update(f"{path}\0{file_digest(path)}\n".encode())
    digest = key.hexdigest()[:16]

    stage_dir = CACHE / args.name
    out = stage_dir / digest
    last = stage_dir / "last"
    if (out / "ok").exists():
        print(f"{args.name}: cached {digest}")
        point(last, digest)
        return 0

    # run
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    command = [word.replace("{out}", str(out)) for word in command]
    print(f"{args.name}: running {digest}", flush=True)
    start = time.monotonic()
    with open(out / "log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, STAGE_OUT=str(out)))
    seconds = time.monotonic() - start
    point(last, digest)
    if result.returncode != 0:
        print(f"{args.name}: FAILED after {seconds:.0f} s, log {out / 'log'}")
        lines = (out / "log").read_text(errors="replace").splitlines()
        print("\n".join(lines[-40:]))
        return 1
    (out / "ok").write_text(f"{seconds:.1f}\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
