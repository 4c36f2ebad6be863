"""Testbench stimulus and expected words from the bit-exact model."""

import argparse
import sys
from pathlib import Path

import numpy as np

from . import bitexact, channels, lmmse, params


def _hex_lines(values, digits):
    return "".join(f"{int(value):0{digits}x}\n" for value in values)


def _words32(re, im):
    return (np.asarray(bitexact.sample_word(re, im)).ravel() & 0xFFFFFFFF)


def _rows(columns):
    """Decimal table from equal-length integer columns."""
    stacked = np.column_stack([np.asarray(column, dtype=np.int64).ravel() for column in columns])
    return "".join(" ".join(map(str, row)) + "\n" for row in stacked.tolist())


def make_slots(args, P, pilots):
    """Input samples of every slot, with the dropped tail zeroed."""
    slots = []
    for slot in range(args.slots):
        data = channels.make_slot(args.profile, args.snr, [args.seed, slot], P, pilots,
                                  paths=args.paths)
        re, im = (part.reshape(-1).copy() for part in data.samples)
        if slot == args.drop_slot:
            re[args.drop_from_sample:] = 0
            im[args.drop_from_sample:] = 0
        slots.append((re.reshape(P.N_SC, P.N_ANT), im.reshape(P.N_SC, P.N_ANT)))
    return slots


def write(args):
    P = params.load()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pilots = channels.make_pilots(args.seed, P)
    coef = lmmse.integer_table(P)
    thr_factor = lmmse.thr_factor_register(P)
    bounds = lmmse.class_bounds(P)

    config = dict(slots=args.slots, profile=args.profile, snr=args.snr, seed=args.seed,
                  thr_factor=thr_factor, bound0=bounds[0], bound1=bounds[1], bound2=bounds[2],
                  drop_slot=args.drop_slot, drop_from_sample=args.drop_from_sample)
    if args.paths:
        config.update(paths=",".join(f"{path.delay * 1e9:g}:{path.power_db:g}:{path.sine_offset:g}"
                                     for path in args.paths))
    tap_window = args.window or bitexact.Window.reset(P)
    if args.release == 2:
        config.update(release=2, window_start=tap_window.start, window_length=tap_window.length,
                      window_mode=tap_window.mode, window_register=tap_window.register())
    (out / "config.txt").write_text("".join(f"{name} {value}\n" for name, value in config.items()))
    (out / "pilots.hex").write_text(_hex_lines(_words32(*pilots), 8))
    mask = (1 << P.COEF_W) - 1
    (out / "coef.hex").write_text(_hex_lines(((coef[1] & mask) << P.COEF_W) | (coef[0] & mask), 9))

    files = {name: [] for name in ("input", "ls", "bx", "vec", "thr", "dd", "ff", "spread",
                                   "output")}
    for slot, samples in enumerate(make_slots(args, P, pilots)):
        drop_from = args.drop_from_sample if slot == args.drop_slot else None
        result = bitexact.run_slot(samples, pilots, coef, thr_factor, bounds, P,
                                   slot=slot, drop_from_sample=drop_from,
                                   tap_window=tap_window, release=args.release)
        files["input"].append(_hex_lines(_words32(*samples), 8))
        files["output"].append(_hex_lines(result["words"], 16))
        if args.small:
            continue
        files["ls"].append(_hex_lines(_words32(*result["ls"]), 8))
        stage_rows(files, slot, result, P, args.release)

    for name, parts in files.items():
        suffix = "hex" if name in ("input", "ls", "output") else "txt"
        if parts:
            (out / f"{name}.{suffix}").write_text("".join(parts))
    return out


def stage_rows(files, slot, result, P, release=1):
    pilot, beam = np.meshgrid(np.arange(P.N_SC // P.N_LAYER), np.arange(P.N_BEAM), indexing="ij")
    for layer, (re, im) in enumerate(result["bx"]):
        files["bx"].append(_rows([np.full(pilot.size, slot), np.full(pilot.size, layer),
                                  pilot, beam, re, im]))

    for group, info in enumerate(result["groups"]):
        layer, beam = np.meshgrid(np.arange(P.N_LAYER), np.arange(P.N_BEAM), indexing="ij")
        files["vec"].append(_rows([np.full(layer.size, slot), np.full(layer.size, group),
                                   layer, beam, info["power"], info["window"]]))
        masks = " ".join(f"{bitexact.beam_mask(beams):08x}" for beams in info["beams"])
        window = ""
        if release == 2:
            tap_window = info["tap_window"]
            window = f" {tap_window.start} {tap_window.length} {tap_window.mode}"
            owner, rank = np.meshgrid(np.arange(P.N_LAYER), np.arange(P.N_SEL), indexing="ij")
            files["spread"].append(_rows([np.full(owner.size, slot), np.full(owner.size, group),
                                          owner, rank, *info["moments"], info["spread"]]))
        files["thr"].append(f"{slot} {group} {info['noise']} {info['threshold']} "
                            f"{info['noise_class']} {masks}{window}\n")
        for layer in range(P.N_LAYER):
            rank, pilot_index = np.meshgrid(np.arange(P.N_SEL), np.arange(P.PILOTS_PER_GROUP),
                                            indexing="ij")
            re, im = info["cleaned"][layer]
            files["dd"].append(_rows([np.full(rank.size, slot), np.full(rank.size, group),
                                      np.full(rank.size, layer), rank, pilot_index, re, im]))
            subcarrier, rank = np.meshgrid(np.arange(P.SC_PER_GROUP), np.arange(P.N_SEL),
                                           indexing="ij")
            re, im = info["filtered"][layer]
            files["ff"].append(_rows([np.full(rank.size, slot), np.full(rank.size, group),
                                      np.full(rank.size, layer), subcarrier, rank, re, im]))


def window_option(text):
    """START,LENGTH,MODE as the host writes them, for example 60,30,0."""
    try:
        start, length, mode = (int(part) for part in text.split(","))
        return bitexact.Window(start, length, mode)
    except ValueError as error:
        raise argparse.ArgumentTypeError(f"bad window {text!r}: {error}") from None


def paths_option(text):
    """DELAY_NS:POWER_DB[:SINE_OFFSET] for each path, comma separated, for example 0:0."""
    paths = []
    try:
        for part in text.split(","):
            fields = [float(field) for field in part.split(":")]
            if len(fields) not in (2, 3):
                raise ValueError("a path has a delay, a power and an optional sine offset")
            delay, power = fields[:2]
            if not 0 <= delay * 1e-9 <= channels.MAX_DELAY:
                raise ValueError(f"delay {delay:g} ns is outside the delay span")
            paths.append(channels.Path(delay * 1e-9, power, fields[2] if len(fields) == 3 else 0.0))
    except ValueError as error:
        raise argparse.ArgumentTypeError(f"bad paths {text!r}: {error}") from None
    return tuple(paths)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--slots", type=int, required=True)
    parser.add_argument("--profile", default="medium", choices=sorted(channels.PROFILES))
    parser.add_argument("--paths", type=paths_option, metavar="DELAY_NS:POWER_DB[:SINE],...",
                        help="paths of every layer in place of the profile's")
    parser.add_argument("--snr", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drop-slot", type=int, default=-1)
    parser.add_argument("--drop-from-sample", type=int, default=-1)
    parser.add_argument("--small", action="store_true",
                        help="write only config, pilots, coef, input and output")
    parser.add_argument("--release", type=int, choices=(1, 2), default=1,
                        help="2 writes four-word layer headers, the window and the figures")
    parser.add_argument("--window", type=window_option, metavar="START,LENGTH,MODE",
                        help="tap window of release 2, the reset window by default")
    args = parser.parse_args(argv)

    P = params.load()
    if args.slots < 1:
        parser.error("--slots must be at least 1")
    if (args.drop_slot < 0) != (args.drop_from_sample < 0):
        parser.error("--drop-slot and --drop-from-sample go together")
    if args.drop_slot >= args.slots:
        parser.error("--drop-slot is beyond the last slot")
    if args.drop_from_sample >= P.SAMPLES_PER_SLOT:
        parser.error(f"--drop-from-sample must be below {P.SAMPLES_PER_SLOT}")
    if args.window and args.release != 2:
        parser.error("--window needs --release 2")
    out = write(args)
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
