"""NMSE, noise-estimate bias and crosstalk of both models over the channel set."""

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


def run_both(slot, setup, slot_number=0):
    P = setup.P
    exact = bitexact.run_slot(slot.samples, setup.pilots, setup.coef, setup.thr_factor,
                              setup.bounds, P, slot=slot_number)
    samples = slot.samples[0] + 1j * slot.samples[1]
    pilots = setup.pilots[0] + 1j * setup.pilots[1]
    approx = floating.run_slot(samples, pilots, setup.float_coef(), setup.thr_factor,
                               setup.bounds, P)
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
    P = setup.P
    exact, approx = run_both(slot, setup)
    float_errors = estimate_error(approx["groups"], slot.truth, P, lambda value: value)
    exact_errors = estimate_error(exact["groups"], slot.truth, P,
                                  lambda value: value[0] + 1j * value[1])
    exact_errors.noise_ratios = [info["noise"] / slot.noise_tap_power for info in exact["groups"]]
    exact_errors.classes = [info["noise_class"] for info in exact["groups"]]
    float_errors.noise_ratios = [info["noise"] / slot.noise_tap_power for info in approx["groups"]]
    counts = dict(exact["raw_counts"], input=slot.clipped)
    return float_errors, exact_errors, counts, peaks(exact, slot.samples)


def evaluate_point(profile, snr_db, setup, slots=channels.SLOTS_PER_POINT, paths=None,
                   input_rms=channels.INPUT_RMS):
    float_total, exact_total = Errors(), Errors()
    counts, largest = {}, {}
    for slot_index in range(slots):
        slot = channels.make_slot(profile, snr_db, channels.slot_seed(profile, snr_db, slot_index),
                                  setup.P, setup.pilots, paths=paths, input_rms=input_rms)
        float_errors, exact_errors, slot_counts, slot_peaks = evaluate_slot(slot, setup)
        float_total.add(float_errors)
        exact_total.add(exact_errors)
        for stage, count in slot_counts.items():
            counts[stage] = counts.get(stage, 0) + count
            largest[stage] = max(largest.get(stage, 0), slot_peaks[stage])
    return float_total, exact_total, counts, largest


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
