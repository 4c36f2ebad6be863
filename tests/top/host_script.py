#!/usr/bin/env python3
"""RGMII script for tb_top: load the tables and registers of a vector case, then set run."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "host"))
import hostframes as hf  # noqa: E402

REG_WINDOW = 0x0007
WINDOW_RESET = 0x0000403A


def read_hex(path):
    with open(path) as text:
        return [int(line, 16) for line in text if line.strip()]


def read_config(path):
    config = {}
    with open(path) as text:
        for line in text:
            name, value = line.split()
            config[name] = value
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="folder written by model.vectors")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_config(os.path.join(args.cases, "config.txt"))
    pilots = read_hex(os.path.join(args.cases, "pilots.hex"))
    coefs = read_hex(os.path.join(args.cases, "coef.hex"))
    entries = [(word & 0x1FFFF, (word >> 17) & 0x1FFFF) for word in coefs]

    frames = [hf.command_frame(0, [hf.reg_read(hf.REG_ID)])]
    frames += [hf.command_frame(1 + n, commands)
               for n, commands in enumerate(hf.split_writes(hf.REG_WRITE, hf.PILOT_BASE, pilots))]
    frames += hf.coefficient_frames(entries, first_sequence=len(frames))
    bounds = [int(config[f"bound{b}"]) for b in range(3)]
    settings = [hf.reg_write(hf.REG_THR_FACTOR, int(config["thr_factor"])),
                hf.reg_write(hf.REG_NOISE_BOUND, bounds)]

    # The window register is written only when the case set needs another
    # window, so the release 2 default stays tested from reset.
    window = int(config.get("window_register", WINDOW_RESET))
    if window != WINDOW_RESET:
        settings.append(hf.reg_write(REG_WINDOW, window))
    frames.append(hf.command_frame(len(frames), settings + [
        hf.reg_write(hf.REG_CONTROL, 1),
        hf.reg_read(hf.REG_CONTROL)]))

    # One frame in flight at a time, so the command store never fills.
    lines = []
    for count, frame in enumerate(frames, 1):
        lines += hf.rgmii_lines([frame])
        lines.append(f"A {count:x}")
    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")

    # a lone ID read that the testbench sends after a domain reset
    probe = hf.rgmii_lines([hf.command_frame(0x7000, [hf.reg_read(hf.REG_ID)])])
    with open(os.path.join(os.path.dirname(args.out), "probe.txt"), "w") as text:
        text.write("\n".join(probe) + "\n")
    print(f"{args.out}: {len(frames)} frames")


if __name__ == "__main__":
    main()
