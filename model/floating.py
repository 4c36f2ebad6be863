"""Floating-point model of chest_core: the bit-exact steps without rounding or saturation."""

import math
from fractions import Fraction

import numpy as np

from .bitexact import filter_positions, filter_address, group_windows, window_inside, window_offsets


def scale(shift_word, points):
    stages = points.bit_length() - 1
    return 2.0 ** -bin(shift_word & ((1 << stages) - 1)).count("1")


def least_squares(samples, pilots, P):
    return samples * np.conj(pilots)[:, None] / 2.0 ** P.LS_SHIFT


def beam_transform(ls, layer, P):
    return np.fft.fft(ls[layer::P.N_LAYER, :], axis=-1) * scale(P.BX_SHIFT, P.N_BEAM)


def delay_taps(vectors, P):
    return np.fft.ifft(vectors, n=P.N_TAP, axis=-1) * P.N_TAP * scale(P.IFFT_SHIFT, P.N_TAP)


def tap_power(taps, P):
    return np.abs(taps) ** 2 / 2.0 ** P.PWR_SHIFT


def vector_sums(power, P):
    return power.sum(axis=-1), power[..., P.NW_START:P.NW_START + P.NW_LEN].sum(axis=-1)


def clean_taps(taps, power, threshold, P, inside=None):
    keep = power >= threshold
    if inside is not None:
        keep = keep & inside
    back = np.fft.fft(np.where(keep, taps, 0), axis=-1) * scale(P.FFT_SHIFT, P.N_TAP)
    return back[..., :P.PILOTS_PER_GROUP]


def spread(power, threshold, window, P):
    """RMS delay spread in taps of the kept taps inside the window, NaN where none is kept."""
    offset = window_offsets(window.start, P)
    kept = np.where((power >= threshold) & (offset < window.length), power, 0.0)
    total = kept.sum(axis=-1)
    with np.errstate(invalid="ignore", divide="ignore"):
        mean = (kept * offset).sum(axis=-1) / total
        variance = (kept * (offset - mean[..., None]) ** 2).sum(axis=-1) / total
    return np.sqrt(variance)


def moment_spread(m0, m1, m2):
    """The same figure from integer moments, exact up to the final square root."""
    if m0 == 0:
        return float("nan")
    return math.sqrt(Fraction(int(m2) * int(m0) - int(m1) ** 2, int(m0) ** 2))


def noise_estimate(windows, P):
    return np.sort(np.ravel(windows))[:P.NOISE_Q].sum() * P.NOISE_CORR / 2.0 ** P.NOISE_SHIFT


def threshold(noise, thr_factor, P):
    return noise * thr_factor / 2.0 ** P.THR_FRAC


def noise_class(noise, bounds):
    return sum(1 for bound in bounds if noise > bound)


def select_beams(powers, P):
    beams = np.arange(len(powers))
    return np.sort(np.lexsort((beams, -np.asarray(powers)))[:P.N_SEL])


def frequency_filter(cleaned, layer, noise_class_value, coef, P):
    """cleaned (rank, 48) -> (subcarrier, rank); coef is the complex table scaled to 1.0."""
    first, phase, edge = filter_positions(layer, P)
    taps = np.arange(P.N_FTAP)
    weights = coef[filter_address(noise_class_value, phase[:, None], edge[:, None], taps, P)]
    picked = cleaned[:, first[:, None] + taps]
    gain = 2.0 ** (P.COEF_FRAC - P.FF_SHIFT)
    return ((weights * picked).sum(axis=-1) * gain).T


def run_slot(samples, pilots, coef, thr_factor, bounds, P, tap_window=None):
    """samples complex (3072, 32), pilots complex (3072,), coef complex (1152,)."""
    windows = group_windows(tap_window, P)
    ls = least_squares(samples, pilots, P)
    bx = [beam_transform(ls, layer, P) for layer in range(P.N_LAYER)]
    groups = []
    for group in range(P.N_GROUP):
        pilots_of_group = slice(group * P.PILOTS_PER_GROUP, (group + 1) * P.PILOTS_PER_GROUP)
        vectors = np.stack([bx[layer][pilots_of_group].T for layer in range(P.N_LAYER)])
        taps = delay_taps(vectors, P)
        power = tap_power(taps, P)
        vector_power, window = vector_sums(power, P)

        noise = noise_estimate(window, P)
        threshold_value = threshold(noise, thr_factor, P)
        group_class = noise_class(noise, bounds)
        beams = np.array([select_beams(vector_power[layer], P) for layer in range(P.N_LAYER)])

        group_window = windows[group]
        inside = window_inside(group_window, P) if group_window.mode else None
        selected = np.stack([power[layer, beams[layer]] for layer in range(P.N_LAYER)])

        filtered = []
        for layer in range(P.N_LAYER):
            chosen = beams[layer]
            back = clean_taps(taps[layer, chosen], power[layer, chosen], threshold_value, P, inside)
            filtered.append(frequency_filter(back, layer, group_class, coef, P))
        groups.append(dict(power=vector_power, window=window, noise=noise,
                           threshold=threshold_value, noise_class=group_class,
                           beams=beams, filtered=filtered, tap_window=group_window,
                           selected_power=selected,
                           spread=spread(selected, threshold_value, group_window, P)))
    return dict(ls=ls, bx=bx, groups=groups)
