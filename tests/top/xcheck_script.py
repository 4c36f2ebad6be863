#!/usr/bin/env python3
"""RGMII script for tb_xcheck: one frame that reads every register of the map."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "host"))
import hostframes as hf  # noqa: E402

REG_PAIRS = 0x0040
REG_UNUSED = 0x000E

# Each run of addresses is one read command. The last two are refused with the
# address status, so the error response is seen too.
READS = [
    (hf.REG_ID, 8),
    (hf.REG_SAT, 6),
    (hf.REG_LINK_IN, 5),
    (hf.REG_LINK_OUT, 4),
    (hf.REG_TRACE_CONTROL, 4),
    (hf.REG_ERRORS, 8),
    (REG_PAIRS, 17),
    (REG_UNUSED, 1),
    (hf.PILOT_BASE, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frame = hf.command_frame(0x5800, [hf.reg_read(address, count) for address, count in READS])
    lines = hf.rgmii_lines([frame]) + ["A 1"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"{args.out}: {sum(count for _, count in READS)} register words")


if __name__ == "__main__":
    main()
