"""NMSE, noise-estimate bias, crosstalk and delay-spread figures of both models over the channel set."""

import math
from dataclasses import dataclass, field

import numpy as np

from . import bitexact, channels, floating, lmmse


@dataclass
class Setup:
    P: object
    coef: tuple
    thr_factor: int
    bounds: list
    pilots: tuple = None

    @classmethod
    def default(cls, P, pilot_seed=1):
        return cls(P=P, coef=lmmse.integer_table(P), thr_factor=lmmse.thr_factor_register(P),
                   bounds=lmmse.class_bounds(P), pilots=channels.make_pilots(pilot_seed, P))

    def float_coef(self):
        return (self.coef[0] + 1j * self.coef[1]) / 2.0 ** self.P.COEF_FRAC


@dataclass
class Errors:
    error: float = 0.0
    energy: float = 0.0
    noise_ratios: list = field(default_factory=list)
    classes: list = field(default_factory=list)

    def add(self, other):
        self.error += other.error
        self.energy += other.energy
        self.noise_ratios += other.noise_ratios
        self.classes += other.classes

    def nmse_db(self):
        if self.energy <= 0:
            return float("nan")
        return 10 * np.log10(max(self.error, 1e-300) / self.energy)

    def bias_db(self):
        return 10 * np.log10(np.mean(self.noise_ratios))


def estimate_error(groups, truth, P, to_complex, layers=None):
    """Squared error of the output beams against the true beams they name."""
    result = Errors()
    for group, info in enumerate(groups):
        subcarriers = np.arange(P.SC_PER_GROUP) + group * P.SC_PER_GROUP
        for layer in range(P.N_LAYER) if layers is None else layers:
            estimate = to_complex(info["filtered"][layer])
            reference = truth[subcarriers][:, layer, :][:, info["beams"][layer]]
            result.error += float(np.sum(np.abs(estimate - reference) ** 2))
            result.energy += float(np.sum(np.abs(reference) ** 2))
    return result


def run_both(slot, setup, slot_number=0, tap_window=None):
    P = setup.P
    exact = bitexact.run_slot(slot.samples, setup.pilots, setup.coef, setup.thr_factor,
                              setup.bounds, P, slot=slot_number, tap_window=tap_window)
    samples = slot.samples[0] + 1j * slot.samples[1]
    pilots = setup.pilots[0] + 1j * setup.pilots[1]
    approx = floating.run_slot(samples, pilots, setup.float_coef(), setup.thr_factor,
                               setup.bounds, P, tap_window=tap_window)
    return exact, approx


def _peak(values):
    return max(int(np.abs(value).max()) for value in values)


def peaks(exact, samples):
    """Largest I or Q magnitude at the output of each stage."""
    groups = exact["groups"]
    return dict(input=_peak(samples), ls=_peak(exact["ls"]),
                bx=max(_peak(layer) for layer in exact["bx"]),
                ifft=max(info["tap_peak"] for info in groups),
                fft=max(_peak(part) for info in groups for part in info["cleaned"]),
                ff=max(_peak(part) for info in groups for part in info["filtered"]))


def evaluate_slot(slot, setup):
    """Float errors, bit-exact errors, saturation counts and peaks of one slot."""
    return evaluate_run(slot, setup, *run_both(slot, setup))


def evaluate_run(slot, setup, exact, approx):
    P = setup.P
    float_errors = estimate_error(approx["groups"], slot.truth, P, lambda value: value)
    exact_errors = estimate_error(exact["groups"], slot.truth, P,
                                  lambda value: value[0] + 1j * value[1])
    exact_errors.noise_ratios = [info["noise"] / slot.noise_tap_power for info in exact["groups"]]
    exact_errors.classes = [info["noise_class"] for info in exact["groups"]]
    float_errors.noise_ratios = [info["noise"] / slot.noise_tap_power for info in approx["groups"]]
    counts = dict(exact["raw_counts"], input=slot.clipped)
    return float_errors, exact_errors, counts, peaks(exact, slot.samples)


@dataclass
class Totals:
    """Errors, saturation counts and peaks of one point, summed over its slots."""
    float: Errors = field(default_factory=Errors)
    exact: Errors = field(default_factory=Errors)
    counts: dict = field(default_factory=dict)
    largest: dict = field(default_factory=dict)

    def add(self, float_errors, exact_errors, counts, peaks):
        self.float.add(float_errors)
        self.exact.add(exact_errors)
        for stage, count in counts.items():
            self.counts[stage] = self.counts.get(stage, 0) + count
            self.largest[stage] = max(self.largest.get(stage, 0), peaks[stage])

    def result(self):
        return self.float, self.exact, self.counts, self.largest


def point_slots(profile, snr_db, setup, slots, paths, input_rms):
    for slot_index in range(slots):
        yield channels.make_slot(profile, snr_db, channels.slot_seed(profile, snr_db, slot_index),
                                 setup.P, setup.pilots, paths=paths, input_rms=input_rms)


def evaluate_point(profile, snr_db, setup, slots=channels.SLOTS_PER_POINT, paths=None,
                   input_rms=channels.INPUT_RMS):
    totals = Totals()
    for slot in point_slots(profile, snr_db, setup, slots, paths, input_rms):
        totals.add(*evaluate_slot(slot, setup))
    return totals.result()


# tap window and delay-spread figure (release 2)

WINDOW_MARGIN_TAPS = 2


def fitted_window(paths, mode, P):
    """Window over the delay span of the paths with WINDOW_MARGIN_TAPS either side."""
    taps = [round(path.delay / channels.TAP_SPACING, 6) for path in paths]
    first = math.floor(min(taps)) - WINDOW_MARGIN_TAPS
    last = math.ceil(max(taps)) + WINDOW_MARGIN_TAPS
    return bitexact.Window(first % P.N_TAP, last - first + 1, mode)


def true_spread(slot):
    """RMS delay spread in taps of the paths of each beam without noise, (layer, beam)."""
    weight = slot.beam_path_power
    total = weight.sum(axis=-1)
    with np.errstate(invalid="ignore", divide="ignore"):
        mean = (weight * slot.path_taps).sum(axis=-1) / total
        return np.sqrt((weight * (slot.path_taps - mean[..., None]) ** 2).sum(axis=-1) / total)


@dataclass
class Figures:
    """Bit-exact figures of one window against the float figures and the noiseless spread.

    worst_lsb compares with the float figure of the same kept taps. The float
    model keeps its own taps, so its difference is only collected. Errors are
    figure minus noiseless spread in taps, for every selected beam and for the
    strongest beam of each layer.
    """
    worst_lsb: float = 0.0
    model_differences: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    strongest: list = field(default_factory=list)
    strongest_figures: list = field(default_factory=list)
    empty: int = 0

    def add(self, other):
        self.worst_lsb = max(self.worst_lsb, other.worst_lsb)
        self.model_differences += other.model_differences
        self.errors += other.errors
        self.strongest += other.strongest
        self.strongest_figures += other.strongest_figures
        self.empty += other.empty


def figure_errors(exact, approx, slot, tap_window, P):
    result = Figures()
    reference = true_spread(slot)
    beam_power = slot.beam_path_power.sum(axis=-1)
    unit = 2.0 ** -P.SPREAD_FRAC
    for exact_group, float_group in zip(exact["groups"], approx["groups"]):
        moments = bitexact.spread_moments(exact_group["selected_power"], exact_group["threshold"],
                                          tap_window, P)
        codes = bitexact.spread_figures(moments, P)
        model = floating.spread(float_group["selected_power"], float_group["threshold"],
                                tap_window, P)
        for layer in range(P.N_LAYER):
            beams = exact_group["beams"][layer]
            strongest = int(np.argmax(beam_power[layer, beams]))
            for rank, beam in enumerate(beams):
                code = int(codes[layer, rank])
                if code == P.SPREAD_NONE:
                    result.empty += 1
                    continue
                figure = code * unit
                same_taps = floating.moment_spread(*(m[layer, rank] for m in moments))
                result.worst_lsb = max(result.worst_lsb, abs(figure - same_taps) / unit)
                if float_group["beams"][layer][rank] == beam and np.isfinite(model[layer, rank]):
                    result.model_differences.append(abs(figure - model[layer, rank]))
                result.errors.append(figure - reference[layer, beam])
                if rank == strongest:
                    result.strongest.append(figure - reference[layer, beam])
                    result.strongest_figures.append(figure)
    return result


def same_data(first, second):
    """True when two runs of each model give the same output samples."""
    return all(np.array_equal(np.asarray(a), np.asarray(b))
               for one, other in zip(first, second)
               for group_one, group_other in zip(one["groups"], other["groups"])
               for a, b in zip(group_one["filtered"], group_other["filtered"]))


def evaluate_windows(profile, snr_db, setup, slots=channels.SLOTS_PER_POINT, paths=None,
                     input_rms=channels.INPUT_RMS):
    """The reset window as release 1.0, the fitted window in both modes, and the figures."""
    P = setup.P
    fitted = [fitted_window(channels.PROFILES[profile] if paths is None else paths, mode, P)
              for mode in (0, 1)]
    totals = dict(reset=Totals(), off=Totals(), on=Totals())
    figures = dict(reset=Figures(), fitted=Figures())
    unchanged = True
    for slot in point_slots(profile, snr_db, setup, slots, paths, input_rms):
        runs = dict(reset=run_both(slot, setup), off=run_both(slot, setup, tap_window=fitted[0]),
                    on=run_both(slot, setup, tap_window=fitted[1]))
        for name, run in runs.items():
            totals[name].add(*evaluate_run(slot, setup, *run))
        for name, tap_window in (("reset", bitexact.Window.reset(P)), ("fitted", fitted[0])):
            figures[name].add(figure_errors(*runs["reset"], slot, tap_window, P))
        unchanged = unchanged and same_data(runs["reset"], runs["off"])
    return dict(totals={name: total.result() for name, total in totals.items()},
                figures=figures, unchanged=unchanged, windows=fitted)


def window_figures(paths, snr_db, setup, windows, slots=channels.SLOTS_PER_POINT):
    """Figures of one channel with each of several windows, from the same runs."""
    P = setup.P
    figures = [Figures() for _ in windows]
    for slot in point_slots("window", snr_db, setup, slots, paths, channels.INPUT_RMS):
        run = run_both(slot, setup)
        for total, tap_window in zip(figures, windows):
            total.add(figure_errors(*run, slot, tap_window, P))
    return figures


def crosstalk(setup, paths, noise_floor_snr_db=30, seed=5):
    """Output power of the silent layers over the output noise power at the given SNR.

    Only layer 0 carries the paths and no noise is added; the noise power is the
    mean error power per output sample of the same channel at the given SNR.
    """
    P = setup.P
    sines = (channels.LAYER_SINES[0], None, None, None)
    quiet = channels.make_slot("crosstalk", None, [seed], P, setup.pilots, paths=paths,
                               layer_sines=sines)
    exact, approx = run_both(quiet, setup)
    leaks = {}
    for name, result, to_complex in (("bit-exact", exact, lambda v: v[0] + 1j * v[1]),
                                     ("float", approx, lambda v: v)):
        power = [np.mean(np.abs(to_complex(info["filtered"][layer])) ** 2)
                 for info in result["groups"] for layer in range(1, P.N_LAYER)]
        leaks[name] = float(np.mean(power))
    noisy = channels.make_slot("crosstalk", noise_floor_snr_db, [seed, 1], P, setup.pilots,
                               paths=paths, layer_sines=sines)
    _, approx = run_both(noisy, setup)
    errors = estimate_error(approx["groups"], noisy.truth, P, lambda value: value, layers=[0])
    floor = errors.error / (P.N_GROUP * P.SC_PER_GROUP * P.N_SEL)
    return leaks, floor
