#!/usr/bin/env python3
"""Draw a small placement picture, one colour per unit, from nextpnr's routed netlist."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
SCALE = 4
WIDTH, HEIGHT = 128, 96

# colour-blind safe palette, then greys for anything left
PALETTE = [(0, 114, 178), (230, 159, 0), (0, 158, 115), (204, 121, 167), (86, 180, 233),
           (213, 94, 0), (240, 228, 66), (120, 70, 160), (150, 40, 40), (40, 110, 60)]
EMPTY, OTHER = (245, 245, 245), (160, 160, 160)


def unit_of(cell):
    # proto_top children, and chest_core children one level further down, with
    # the copies of a unit in one colour
    parts = cell.split(".")
    if len(parts) < 2:
        return "top"
    if len(parts) > 2 and "core" in parts[0]:
        return parts[0] + "." + re.sub(r"\[\d+\]$", "", parts[1])
    return parts[0]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    try:
        netlist = json.load(open(args.routed))
        top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"placement: cannot read {args.routed}: {error}")

    tiles = defaultdict(Counter)
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles[int(match[1]), int(match[2])][unit_of(name)] += 1
    if not tiles:
        sys.exit("placement: no placed cells")

    totals = Counter()
    for counts in tiles.values():
        totals.update(counts)
    colours = {unit: PALETTE[i] if i < len(PALETTE) else OTHER
               for i, (unit, _) in enumerate(totals.most_common())}

    pixels = [[EMPTY] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            pixels[row][x * SCALE:x * SCALE + SCALE - 1] = [colour] * (SCALE - 1)
    write_png(args.png, pixels)

    # legend for the run record
    with open(args.png.rsplit(".", 1)[0] + ".txt", "w") as legend:
        for unit, count in totals.most_common():
            legend.write(f"{unit}\t{count}\t#{'%02x%02x%02x' % colours[unit]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
