#!/usr/bin/env python3
"""Random frames and the bit-exact model's transform of them, for tb_chest_fft."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import bitexact  # noqa: E402

SHIFT_NAMES = {"bx": "BX_SHIFT", "ifft": "IFFT_SHIFT", "fft": "FFT_SHIFT"}


def frames(rng, count, points, width):
    """Quiet, full-scale and impulse frames, so that every stage saturates somewhere."""
    full = 1 << (width - 1)
    re = np.zeros((count, points), dtype=np.int64)
    im = np.zeros_like(re)
    for frame in range(count):
        kind = frame % 4
        if kind == 0:
            re[frame] = rng.integers(-1024, 1024, points)
            im[frame] = rng.integers(-1024, 1024, points)
        elif kind == 1:
            re[frame] = rng.integers(-full, full, points)
            im[frame] = rng.integers(-full, full, points)
        elif kind == 2:
            re[frame] = full - 1
            im[frame] = -full
        else:
            re[frame, rng.integers(points)] = -full
            im[frame] = rng.integers(-full // 8, full // 8, points)
    return re, im


def word(re, im, width):
    mask = (1 << width) - 1
    return ((int(im) & mask) << width) | (int(re) & mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--transform", choices=sorted(SHIFT_NAMES), required=True)
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    P = bitexact.load_params()
    points = P.N_BEAM if args.transform == "bx" else P.N_TAP
    inverse = args.transform == "ifft"
    rng = np.random.default_rng(args.seed)
    re, im = frames(rng, args.frames, points, P.INT_W)
    counts = bitexact.new_counts()
    out_re, out_im = bitexact.transform((re, im), getattr(P, SHIFT_NAMES[args.transform]),
                                        inverse, P, counts, args.transform)

    os.makedirs(args.out, exist_ok=True)
    digits = (2 * P.INT_W + 3) // 4
    with open(os.path.join(args.out, "in.hex"), "w") as text:
        for a, b in zip(re.ravel(), im.ravel()):
            text.write(f"{word(a, b, P.INT_W):0{digits}x}\n")
    with open(os.path.join(args.out, "out.hex"), "w") as text:
        for a, b in zip(out_re.ravel(), out_im.ravel()):
            text.write(f"{word(a, b, P.INT_W):0{digits}x}\n")
    with open(os.path.join(args.out, "sat.txt"), "w") as text:
        text.write(f"{counts[args.transform]:x}\n")
    print(f"{args.out}: {args.frames} frames of {points} points, "
          f"{counts[args.transform]} saturations")


if __name__ == "__main__":
    main()
