#!/usr/bin/env python3
"""Picture and block table of a router2 congestion heat map (--router2-heatmap)."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement import SCALE, write_png  # noqa: E402

BLOCK = 8


def read_heatmap(path):
    # one line per column X, one value per row Y, each line ending in a comma
    try:
        lines = Path(path).read_text().splitlines()
        columns = [[int(value) for value in line.rstrip(",").split(",")] for line in lines if line.strip()]
    except (OSError, ValueError) as error:
        sys.exit(f"congestion: cannot read {path}: {error}")
    if not columns or len({len(column) for column in columns}) != 1:
        sys.exit(f"congestion: {path} is not a rectangular heat map")
    return columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="heat_congestion_by_coordinate_N.csv")
    parser.add_argument("png")
    args = parser.parse_args()

    columns = read_heatmap(args.heatmap)
    width, height = len(columns), len(columns[0])
    peak = max(max(column) for column in columns) or 1

    # white for none, then yellow to red with the overuse
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for x, column in enumerate(columns):
        for y, value in enumerate(column):
            if value:
                level = min(1.0, value / peak)
                colour = (255, int(220 * (1 - level)), int(80 * (1 - level)))
                for row in range(y * SCALE, y * SCALE + SCALE):
                    pixels[row][x * SCALE:x * SCALE + SCALE] = [colour] * SCALE
    write_png(args.png, pixels)

    # sums per block of 8 x 8 tiles
    print(f"heat map total {sum(map(sum, columns)):,}, peak {peak} in one tile, sums over blocks of {BLOCK} x {BLOCK} tiles")
    print("| Y \\ X | " + " | ".join(str(x) for x in range(0, width, BLOCK)) + " |")
    print("|---" * (len(range(0, width, BLOCK)) + 1) + "|")
    for y in range(0, height, BLOCK):
        sums = [sum(columns[x][row] for x in range(x0, min(x0 + BLOCK, width))
                    for row in range(y, min(y + BLOCK, height))) for x0 in range(0, width, BLOCK)]
        print(f"| {y} | " + " | ".join(str(value) for value in sums) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
