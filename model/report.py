"""Accuracy report of the models over the channel set, written to build/model/model-accuracy.md."""

import argparse
import math
import os
import subprocess
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

from . import accuracy, bitexact, channels, lmmse, params

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "build" / "model" / "model-accuracy.md"
MAX_DIFF_DB = 0.5
FLOOR_NMSE_DB = -24.0
GAIN_DB = 4.0
BIAS_LOW_DB = -0.5
BIAS_MARGIN_DB = 0.5
LEAK_OFFSET_DB = 29.0
CROSSTALK_PATHS = (channels.Path(2.0e-6, 0.0, 0.0),
                   channels.Path(channels.MAX_DELAY - 0.1e-6, -3.0, 0.05))
FIGURE_LIMIT_LSB = 2.0
ZERO_PATH = (channels.Path(0.0, 0.0, 0.0),)
ZERO_PATH_LIMIT_TAPS = 8.0
BIAS_SNR_DB = 30
BIAS_LIMIT_TAPS = 6.0


def nmse_limit_db(snr_db):
    """Float NMSE must beat the per-antenna LS error by GAIN_DB, down to the edge floor."""
    return max(-snr_db - GAIN_DB, FLOOR_NMSE_DB)


def bias_bounds_db(snr_db):
    """Noise estimate bias bounds: estimator spread plus leakage SNR - 28 dB below the noise."""
    leak = 10 * math.log10(1 + 10 ** ((snr_db - LEAK_OFFSET_DB) / 10))
    return BIAS_LOW_DB, BIAS_MARGIN_DB + leak


def _point(job):
    values, profile, snr_db, slots, input_rms = job
    P = params.Params(values)
    setup = accuracy.Setup.default(P)
    result = accuracy.evaluate_windows(profile, snr_db, setup, slots=slots, input_rms=input_rms)
    float_errors, exact_errors, counts, peaks = result["totals"]["reset"]
    modes = {name: dict(float=result["totals"][name][0].nmse_db(),
                        exact=result["totals"][name][1].nmse_db(),
                        counts=result["totals"][name][2])
             for name in ("off", "on")}
    return dict(profile=profile, snr=snr_db, float=float_errors.nmse_db(),
                exact=exact_errors.nmse_db(), bias=exact_errors.bias_db(),
                float_bias=float_errors.bias_db(), counts=counts, peaks=peaks,
                classes=sorted(set(exact_errors.classes)), window=result["windows"][0],
                modes=modes, unchanged=result["unchanged"],
                figures={name: summary(figures) for name, figures in result["figures"].items()})


def summary(figures):
    """Figure statistics of one window at one point, in taps unless named otherwise."""
    def mean(values):
        return float(np.mean(values)) if len(values) else float("nan")
    return dict(worst_lsb=figures.worst_lsb, model=mean(figures.model_differences),
                strongest=mean(figures.strongest), rms=math.sqrt(mean(np.square(figures.errors))),
                empty=figures.empty, beams=len(figures.errors) + figures.empty,
                strongest_figure=mean(figures.strongest_figures))


def _zero_path(job):
    values, snr_db, slots = job
    P = params.Params(values)
    windows = (bitexact.Window.reset(P), bitexact.Window(0, P.N_TAP, 0))
    figures = accuracy.window_figures(ZERO_PATH, snr_db, accuracy.Setup.default(P), windows,
                                      slots=slots)
    return dict(snr=snr_db, reset=summary(figures[0]), start0=summary(figures[1]))


def _crosstalk(values):
    P = params.Params(values)
    return accuracy.crosstalk(accuracy.Setup.default(P), CROSSTALK_PATHS)


def commit_id():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "model", "rtl/core/chest_pkg.sv"],
                               cwd=ROOT, check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git failed)"
    return head + (" with uncommitted changes to the model or package" if dirty else "")


def run(P, profiles, snrs, slots, jobs, backoff_db=channels.INPUT_BACKOFF_DB):
    input_rms = 32768.0 * 10 ** (-backoff_db / 20)
    work = [(P.values, profile, snr, slots, input_rms) for profile in profiles for snr in snrs]
    with Pool(jobs) as pool:
        crosstalk_job = pool.apply_async(_crosstalk, (P.values,))
        zero_job = pool.map_async(_zero_path, [(P.values, snr, slots) for snr in snrs])
        points = pool.map(_point, work)
        crosstalk = crosstalk_job.get()
        zero = zero_job.get()
    return points, crosstalk, zero


def expected_class(snr_db):
    return sum(1 for bound_db in lmmse.CLASS_BOUNDS_SNR_DB if snr_db < bound_db)


def judge(points, crosstalk, at_target=True):
    """Mark each point and return the list of misses.

    Away from the AGC target the host bounds no longer match the SNR, so the
    noise class is judged only at the target level.
    """
    misses = []
    for point in points:
        reasons = []
        if at_target and point["classes"] != [expected_class(point["snr"])]:
            reasons.append(f"noise class {point['classes']}, expected {expected_class(point['snr'])}")
        values = (point["float"], point["exact"], point["bias"])
        if not all(math.isfinite(value) for value in values):
            reasons.append("not a number")
        else:
            point["diff"] = point["exact"] - point["float"]
            if abs(point["diff"]) > MAX_DIFF_DB:
                reasons.append(f"bit-exact differs by {point['diff']:+.2f} dB")
            if point["float"] > nmse_limit_db(point["snr"]):
                reasons.append(f"float NMSE above {nmse_limit_db(point['snr']):.1f} dB")
            low, high = bias_bounds_db(point["snr"])
            if not low <= point["bias"] <= high:
                reasons.append(f"noise bias {point['bias']:+.2f} dB outside {low:+.1f} to {high:+.1f}")
        saturated = {stage: count for stage, count in point["counts"].items() if count}
        if saturated:
            reasons.append(f"saturation {saturated}")
        point["reasons"] = reasons
        misses += [f"{point['profile']} {point['snr']} dB: {reason}" for reason in reasons]

    leaks, floor = crosstalk
    for name, leak in leaks.items():
        if not leak < floor:
            misses.append(f"crosstalk ({name}) {leak:.3g} not below the noise floor {floor:.3g}")
    return misses


def judge_windows(points, zero):
    """Misses of the tap window and the figure, kept apart from the release 1.0 verdicts."""
    misses = []
    for point in points:
        reasons = []
        for mode, values in point["modes"].items():
            if not all(math.isfinite(values[name]) for name in ("float", "exact")):
                reasons.append(f"mode {mode}: not a number")
            elif abs(values["exact"] - values["float"]) > MAX_DIFF_DB:
                reasons.append(f"mode {mode}: bit-exact differs by "
                               f"{values['exact'] - values['float']:+.2f} dB")
            if any(values["counts"].values()):
                reasons.append(f"mode {mode}: saturation")
        if not point["unchanged"]:
            reasons.append("mode off changes the data")
        point["window_reasons"] = reasons

        figure_reasons = []
        for name, values in point["figures"].items():
            if not values["worst_lsb"] <= FIGURE_LIMIT_LSB:
                figure_reasons.append(f"{name} window: {values['worst_lsb']:.2f} LSB from float")
            if values["empty"] < values["beams"] and not math.isfinite(values["strongest"]):
                figure_reasons.append(f"{name} window: not a number")
        bias = point["figures"]["reset"]["strongest"]
        if point["snr"] == BIAS_SNR_DB and not bias <= BIAS_LIMIT_TAPS:
            figure_reasons.append(f"bias {bias:.2f} taps above {BIAS_LIMIT_TAPS:g}")
        point["figure_reasons"] = figure_reasons
        misses += [f"{point['profile']} {point['snr']} dB: {reason}"
                   for reason in reasons + figure_reasons]

    for row in zero:
        reasons = []
        if not row["reset"]["strongest_figure"] <= ZERO_PATH_LIMIT_TAPS:
            reasons.append(f"reset window reads {row['reset']['strongest_figure']:.2f} taps")
        if not row["reset"]["worst_lsb"] <= FIGURE_LIMIT_LSB:
            reasons.append(f"reset window {row['reset']['worst_lsb']:.2f} LSB from float")
        row["reasons"] = reasons
        misses += [f"path at 0 us, {row['snr']} dB: {reason}" for reason in reasons]
    return misses


def _verdict(reasons):
    return "pass" if not reasons else "MISS: " + "; ".join(reasons)


def render_windows(points, zero):
    lines = ["", "## Tap window", "",
             "Each channel with the window fitted to its delay span, "
             f"{accuracy.WINDOW_MARGIN_TAPS} taps either side, in both data modes. "
             "With the mode off the output samples must equal those of the reset window "
             "(release 1.0), and in both modes the bit-exact NMSE must be within "
             f"{MAX_DIFF_DB} dB of floating point. The float NMSE with the mode on has no limit.", "",
             "| Profile | SNR (dB) | Window (start, length) | Off, float (dB) | Off, bit-exact (dB) "
             "| On, float (dB) | On, bit-exact (dB) | On, difference (dB) | Off equals 1.0 | Result |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for point in points:
        off, on = point["modes"]["off"], point["modes"]["on"]
        window = point["window"]
        lines.append(f"| {point['profile']} | {point['snr']} | {window.start}, {window.length} | "
                     f"{off['float']:.2f} | {off['exact']:.2f} | {on['float']:.2f} | "
                     f"{on['exact']:.2f} | {on['exact'] - on['float']:+.2f} | "
                     f"{'yes' if point['unchanged'] else 'no'} | "
                     f"{_verdict(point['window_reasons'])} |")

    lines += ["", "## Delay-spread figure", "",
              "Figures of every selected beam, with the data mode off. Float, same taps is the "
              "largest distance of the bit-exact figure from the float figure of the same kept "
              f"taps, which must be within {FIGURE_LIMIT_LSB:g} LSB (1/512 tap). Float model is "
              "the mean distance from the floating-point model's own figure, which keeps its own "
              "taps. Strongest is the mean error, in taps, of the beam of each layer with the "
              "most noiseless power against the RMS delay spread of that beam's paths, and RMS "
              "is the RMS error of every beam with a figure. Empty counts the beams with no kept "
              "tap, which carry the reserved code.", ""]
    header = ("| Profile | SNR (dB) | Float, same taps (LSB) | Float model (taps) | Strongest (taps) "
              "| RMS, all beams (taps) | Empty | Result |")
    for name, title in (("reset", "Reset window (start 58, length 64)"),
                        ("fitted", "Fitted window (as in the tap window table)")):
        lines += [f"### {title}", "", header, "|---|---|---|---|---|---|---|---|"]
        for point in points:
            values = point["figures"][name]
            lines.append(f"| {point['profile']} | {point['snr']} | {values['worst_lsb']:.2f} | "
                         f"{values['model']:.3f} | {values['strongest']:+.2f} | "
                         f"{values['rms']:.2f} | {values['empty']} of {values['beams']} | "
                         f"{_verdict(point['figure_reasons'])} |")
        lines.append("")

    lines += ["## Path at 0 us", "",
              "One path at 0 us on the beam grid, figure of its beam averaged over the groups, "
              "with the reset window and with a window that starts at tap 0. The noiseless "
              f"spread is zero. The reset window must read below {ZERO_PATH_LIMIT_TAPS:g} taps.",
              "", "| SNR (dB) | Reset window (taps) | Start 0 (taps) | Result |", "|---|---|---|---|"]
    for row in zero:
        lines.append(f"| {row['snr']} | {row['reset']['strongest_figure']:.2f} | "
                     f"{row['start0']['strongest_figure']:.2f} | {_verdict(row['reasons'])} |")

    lines += ["", "## Figure bias at high SNR", "",
              f"Mean error of the strongest beam at {BIAS_SNR_DB} dB SNR over the full (reset) "
              "window, where the band-edge leakage of a strong beam stays above the threshold, "
              f"and with the fitted window. The full-window error must stay below "
              f"{BIAS_LIMIT_TAPS:g} taps.", "",
              "| Profile | Full window (taps) | Fitted window (taps) |", "|---|---|---|"]
    for point in points:
        if point["snr"] == BIAS_SNR_DB:
            lines.append(f"| {point['profile']} | {point['figures']['reset']['strongest']:+.2f} | "
                         f"{point['figures']['fitted']['strongest']:+.2f} |")
    return lines


def _db(value):
    return "none (exactly zero)" if value == 0 else f"{10 * math.log10(value):.1f}"


def render(P, points, crosstalk, misses, slots, backoff_db, zero=()):
    lines = ["Written by `python3 -m model.report`. Do not edit by hand.", "",
             "# Model accuracy", "",
             f"Run at commit {commit_id()}, {slots} slots per point, "
             f"maximum supported path delay {channels.MAX_DELAY * 1e6:.2f} us, "
             f"mean input power {backoff_db:g} dB below full scale.", ""]

    lines += ["## NMSE", "",
              "NMSE of the eight output beams per layer against the true beams they name, "
              f"over every subcarrier. The float limit is the larger of -(SNR + {GAIN_DB:.0f} dB) and "
              f"{FLOOR_NMSE_DB:.0f} dB. Class lists the noise classes of the bit-exact groups, "
              "which must all be the class that the SNR falls in.", "",
              "| Profile | SNR (dB) | Float (dB) | Bit-exact (dB) | Difference (dB) | Float limit (dB) | Class | Result |",
              "|---|---|---|---|---|---|---|---|"]
    for point in points:
        verdict = "pass" if not point["reasons"] else "MISS: " + "; ".join(point["reasons"])
        diff = point.get("diff", float("nan"))
        classes = ",".join(str(value) for value in point["classes"])
        lines.append(f"| {point['profile']} | {point['snr']} | {point['float']:.2f} | "
                     f"{point['exact']:.2f} | {diff:+.2f} | {nmse_limit_db(point['snr']):.1f} | "
                     f"{classes} | {verdict} |")

    lines += ["", "## Noise estimate bias", "",
              "Mean bit-exact noise estimate over the true tap noise power, per group, "
              f"in dB. The bound allows {BIAS_MARGIN_DB} dB of estimator error plus the leakage "
              f"of the strongest path, taken as SNR - {LEAK_OFFSET_DB:.0f} dB against the noise "
              "in the vectors that the estimator uses.", "",
              "| SNR (dB) | Lowest (dB) | Highest (dB) | Worst profile | Bound (dB) | Result |",
              "|---|---|---|---|---|---|"]
    for snr in sorted({point["snr"] for point in points}):
        row = [point for point in points if point["snr"] == snr]
        worst = max(row, key=lambda point: abs(point["bias"]))
        low, high = bias_bounds_db(snr)
        inside = all(low <= point["bias"] <= high for point in row)
        lines.append(f"| {snr} | {min(p['bias'] for p in row):+.2f} | {max(p['bias'] for p in row):+.2f} | "
                     f"{worst['profile']} | {low:+.1f} to {high:+.1f} | {'pass' if inside else 'MISS'} |")

    leaks, floor = crosstalk
    lines += ["", "## Crosstalk", "",
              "Layer 0 alone carries a path at 2.0 us and one at "
              f"{CROSSTALK_PATHS[1].delay * 1e6:.1f} us with no noise. The table gives the mean "
              "output power of layers 1 to 3 against the mean error power per output sample "
              "of layer 0 for the same channel at 30 dB SNR.", "",
              "| Model | Crosstalk power (dB LSB^2) | Noise floor at 30 dB (dB LSB^2) | Result |",
              "|---|---|---|---|"]
    for name, leak in leaks.items():
        lines.append(f"| {name} | {_db(leak)} | {_db(floor)} | {'pass' if leak < floor else 'MISS'} |")

    stages = ["input", "ls", "bx", "ifft", "fft", "ff"]
    strongest = max(points, key=lambda point: (point["profile"] == "single", point["snr"]))
    lines += ["", "## Saturation and headroom", "",
              f"The strongest input of the set is profile {strongest['profile']} at "
              f"{strongest['snr']} dB, with one path on the beam and tap grid. Peaks are the largest "
              "I or Q magnitude seen at the stage output, against its full scale.", "",
              "| Stage | Saturations, strongest point | Saturations, whole set | Peak, strongest point | Full scale |",
              "|---|---|---|---|---|"]
    widths = {"input": P.IN_W, "ls": P.LS_W, "bx": P.INT_W, "ifft": P.INT_W, "fft": P.INT_W,
              "ff": P.OUT_W}
    for stage in stages:
        total = sum(point["counts"][stage] for point in points)
        lines.append(f"| {stage} | {strongest['counts'][stage]} | {total} | "
                     f"{strongest['peaks'][stage]} | {(1 << (widths[stage] - 1)) - 1} |")

    lines += render_windows(points, zero)

    lines += ["", "## Result", ""]
    if misses:
        lines.append(f"{len(misses)} misses:")
        lines.append("")
        lines += [f"- {miss}" for miss in misses]
    else:
        lines.append("Every point passes.")
    return "\n".join(lines) + "\n"


def parse_overrides(items):
    overrides = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            raise SystemExit(f"--set wants NAME=VALUE, got {item!r}")
        overrides[name] = int(value, 0)
    return overrides


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.report")
    parser.add_argument("--out", type=Path, default=REPORT)
    parser.add_argument("--slots", type=int, default=channels.SLOTS_PER_POINT)
    parser.add_argument("--profiles", default=",".join(channels.PROFILES))
    parser.add_argument("--snrs", default=",".join(str(snr) for snr in channels.SNRS_DB))
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--backoff", type=float, default=channels.INPUT_BACKOFF_DB,
                        help="input level in dB below full scale, host registers unchanged")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a package value, to see the check fail")
    args = parser.parse_args(argv)

    P = params.load(**parse_overrides(args.set))
    profiles = args.profiles.split(",")
    unknown = [profile for profile in profiles if profile not in channels.PROFILES]
    if unknown:
        raise SystemExit(f"unknown profile {unknown}")
    snrs = [int(snr) for snr in args.snrs.split(",")]

    points, crosstalk, zero = run(P, profiles, snrs, args.slots, args.jobs, args.backoff)
    misses = judge(points, crosstalk, at_target=args.backoff == channels.INPUT_BACKOFF_DB)
    misses += judge_windows(points, zero)
    text = render(P, points, crosstalk, misses, args.slots, args.backoff, zero)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"wrote {args.out}: {len(points)} points, {len(misses)} misses")
    for miss in misses:
        print("MISS", miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
