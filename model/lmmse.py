"""LMMSE filter table, noise-class bounds and the noise-estimate correction."""

import numpy as np

from . import channels
from .bitexact import filter_address

# Filter input SNR assumed per class: the class centre input SNR plus about
# 18 dB of beam and threshold gain on the strong beams.
DESIGN_SNR_DB = (45.0, 35.0, 25.0, 15.0)
CLASS_BOUNDS_SNR_DB = (22.5, 12.5, 2.5)
THR_FACTOR = 4.0


def correlation(lag, span, start=0.0):
    """Frequency correlation at a lag in subcarriers, uniform delay profile on [start, start + span]."""
    lag = np.asarray(lag, dtype=float) * channels.SUBCARRIER_SPACING
    return np.exp(-2j * np.pi * lag * (start + span / 2)) * np.sinc(lag * span)


def coefficients(phase, edge, design_snr_db, max_delay, P, limit=None, start=0.0):
    """Complex weights of the filter taps that estimate the subcarrier at (phase, edge).

    Extrapolation past the group edge wants large weights at a high design SNR.
    Where a weight would pass the limit, the SNR is lowered in 1 dB steps for
    that position alone, so the noise gain stays bounded.
    """
    offsets = np.arange(P.N_FTAP)
    spacing = P.N_LAYER
    signal = correlation(spacing * (offsets[:, None] - offsets[None, :]), max_delay - start, start)
    cross = correlation(spacing * (edge - 1 - offsets) + phase, max_delay - start, start)
    while True:
        covariance = signal + np.eye(P.N_FTAP) * 10 ** (-design_snr_db / 10)
        weights = np.linalg.solve(covariance.T, cross)
        biggest = max(np.abs(weights.real).max(), np.abs(weights.imag).max())
        if limit is None or biggest <= limit:
            return weights
        design_snr_db -= 1.0


def table(P, max_delay=channels.MAX_DELAY, design_snr_db=DESIGN_SNR_DB):
    """Complex table of 1,152 weights, in filter-address order, scaled to 1.0."""
    weights = np.zeros(P.COEF_ENTRIES, dtype=complex)
    limit = ((1 << (P.COEF_W - 1)) - 1.5) / 2.0 ** P.COEF_FRAC
    for noise_class in range(P.N_CLASS):
        for phase in range(P.N_PHASE):
            for edge in range(P.N_EDGE):
                address = filter_address(noise_class, phase, edge, np.arange(P.N_FTAP), P)
                weights[address] = coefficients(phase, edge, design_snr_db[noise_class],
                                                 max_delay, P, limit)
    return weights


def quantize(weights, P):
    """Weights to COEF_W-bit I and Q; a weight out of range is an error, never clipped."""
    scaled = np.rint(np.asarray(weights) * 2.0 ** P.COEF_FRAC)
    limit = (1 << (P.COEF_W - 1)) - 1
    if np.abs(scaled.real).max() > limit or np.abs(scaled.imag).max() > limit:
        raise ValueError("filter weight beyond the COEF_W range")
    return scaled.real.astype(np.int64), scaled.imag.astype(np.int64)


def integer_table(P, **options):
    return quantize(table(P, **options), P)


def class_bounds(P, input_power=channels.INPUT_RMS ** 2, snrs_db=CLASS_BOUNDS_SNR_DB):
    """Host register values: tap noise power at each class boundary SNR."""
    bounds = []
    for snr_db in snrs_db:
        snr = 10 ** (snr_db / 10)
        bounds.append(int(round(channels.noise_tap_power(input_power / (1 + snr), P))))
    return bounds


def thr_factor_register(P, factor=THR_FACTOR):
    return int(round(factor * (1 << P.THR_FRAC)))


def noise_correction(P, groups=20000, seed=11):
    """Mean window sum over the mean of the NOISE_Q smallest, for noise alone.

    The window taps of one vector are correlated because 48 points are padded
    to 64, so the factor comes from the transform itself rather than a chi-square table.
    """
    rng = np.random.default_rng(seed)
    vectors = P.N_LAYER * P.N_BEAM
    smallest = []
    for _ in range(groups // 100):
        noise = (rng.standard_normal((100, vectors, P.PILOTS_PER_GROUP))
                 + 1j * rng.standard_normal((100, vectors, P.PILOTS_PER_GROUP)))
        taps = np.fft.ifft(noise, n=P.N_TAP, axis=-1) * P.N_TAP
        window = (np.abs(taps[..., P.NW_START:P.NW_START + P.NW_LEN]) ** 2).sum(axis=-1)
        smallest.append(np.sort(window, axis=-1)[:, :P.NOISE_Q].mean(axis=-1))
    expected_window = P.NW_LEN * 2 * P.PILOTS_PER_GROUP
    return expected_window / float(np.mean(np.concatenate(smallest)))


def noise_corr_register(P, correction=None):
    """NOISE_CORR for the current NOISE_SHIFT: correction / (NOISE_Q * NW_LEN)."""
    correction = noise_correction(P) if correction is None else correction
    return int(round(correction / (P.NOISE_Q * P.NW_LEN) * 2 ** P.NOISE_SHIFT))
