"""Bit-exact model of chest_core, one function per step, complex values as (re, im) int64 pairs."""

import math
from dataclasses import dataclass

import numpy as np

from . import params as params_module

STAGES = ("ls", "bx", "ifft", "fft", "ff")


def new_counts():
    return {stage: 0 for stage in STAGES}


# rounding and saturation

def rnd(x, shift):
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width, counts=None, stage=None):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    x = np.asarray(x, dtype=np.int64)
    if counts is not None:
        counts[stage] += int(np.count_nonzero((x < low) | (x > high)))
    return np.clip(x, low, high)


def sat_u(x, width, counts=None, stage=None):
    high = (1 << width) - 1
    x = np.asarray(x, dtype=np.int64)
    if counts is not None:
        counts[stage] += int(np.count_nonzero(x > high))
    return np.clip(x, 0, high)


def csat(value, width, counts, stage):
    return sat(value[0], width, counts, stage), sat(value[1], width, counts, stage)


def cround(value, shift):
    return rnd(value[0], shift), rnd(value[1], shift)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


# least squares

def least_squares(samples, pilots, P, counts):
    """samples (..., subcarrier, antenna), pilots (subcarrier,) -> LS values."""
    y_re, y_im = (np.asarray(part, dtype=np.int64) for part in samples)
    p_re = np.asarray(pilots[0], dtype=np.int64)[..., :, None]
    p_im = np.asarray(pilots[1], dtype=np.int64)[..., :, None]
    product = (y_re * p_re + y_im * p_im, y_im * p_re - y_re * p_im)
    return csat(cround(product, P.LS_SHIFT), P.LS_W, counts, "ls")


# radix-2^2 decimation-in-frequency transform

def twiddle_word(angle, frac):
    """Twiddle as integers, round half to even as numpy does."""
    return (np.round(np.cos(angle) * (1 << frac)).astype(np.int64),
            np.round(np.sin(angle) * (1 << frac)).astype(np.int64))


def _butterfly(top, bottom, shift, P, counts, stage):
    total = (top[0] + bottom[0], top[1] + bottom[1])
    difference = (top[0] - bottom[0], top[1] - bottom[1])
    return (csat(cround(total, shift), P.INT_W, counts, stage),
            csat(cround(difference, shift), P.INT_W, counts, stage))


def _rotate(value, inverse, P, counts, stage):
    # -j (a + jb) = b - ja, and +j (a + jb) = -b + ja
    re, im = value
    if inverse:
        return sat(-im, P.INT_W, counts, stage), re
    return im, sat(-re, P.INT_W, counts, stage)


def _dif(value, shifts, inverse, P, counts, stage):
    length = value[0].shape[-1]
    if length == 1:
        return value
    if length == 2:
        upper, lower = _butterfly((value[0][..., 0], value[1][..., 0]),
                                  (value[0][..., 1], value[1][..., 1]),
                                  shifts[0], P, counts, stage)
        return (np.stack([upper[0], lower[0]], axis=-1),
                np.stack([upper[1], lower[1]], axis=-1))

    quarter = length // 4
    batch = value[0].shape[:-1]
    re = value[0].reshape(batch + (2, 2, quarter))
    im = value[1].reshape(batch + (2, 2, quarter))

    # first stage of the pair, over n1
    k1_0, k1_1 = _butterfly((re[..., 0, :, :], im[..., 0, :, :]),
                            (re[..., 1, :, :], im[..., 1, :, :]),
                            shifts[0], P, counts, stage)

    # trivial rotation of k1 = 1, n2 = 1
    rotated = _rotate((k1_1[0][..., 1, :], k1_1[1][..., 1, :]), inverse, P, counts, stage)

    # second stage, over n2
    out_00, out_01 = _butterfly((k1_0[0][..., 0, :], k1_0[1][..., 0, :]),
                                (k1_0[0][..., 1, :], k1_0[1][..., 1, :]),
                                shifts[1], P, counts, stage)
    out_10, out_11 = _butterfly((k1_1[0][..., 0, :], k1_1[1][..., 0, :]),
                                rotated, shifts[1], P, counts, stage)

    # twiddles W_L^(n3 (k1 + 2 k2)) for n3 > 0, index [k1][k2]
    n3 = np.arange(1, quarter)
    sign = 1.0 if inverse else -1.0
    parts = [[out_00, out_01], [out_10, out_11]]
    for k1 in range(2):
        for k2 in range(2):
            if k1 + 2 * k2 == 0 or quarter == 1:
                continue
            word = twiddle_word(sign * 2 * np.pi * n3 * (k1 + 2 * k2) / length, P.TW_FRAC)
            part_re, part_im = parts[k1][k2]
            data = csat((part_re[..., 1:], part_im[..., 1:]), P.TWIN_W, counts, stage)
            turned = csat(cround(cmul(data, word), P.TW_FRAC), P.INT_W, counts, stage)
            parts[k1][k2] = (np.concatenate([part_re[..., :1], turned[0]], axis=-1),
                             np.concatenate([part_im[..., :1], turned[1]], axis=-1))

    # sub-transforms over n3, output index k1 + 2 k2 + 4 k3
    out_re = np.empty(batch + (quarter, 2, 2), dtype=np.int64)
    out_im = np.empty_like(out_re)
    for k1 in range(2):
        for k2 in range(2):
            sub = _dif(parts[k1][k2], shifts[2:], inverse, P, counts, stage)
            out_re[..., k2, k1] = sub[0]
            out_im[..., k2, k1] = sub[1]
    return out_re.reshape(batch + (length,)), out_im.reshape(batch + (length,))


def transform(value, shift_word, inverse, P, counts, stage):
    """Radix-2^2 DIF transform along the last axis, natural order in and out."""
    length = value[0].shape[-1]
    stages = length.bit_length() - 1
    shifts = [(shift_word >> s) & 1 for s in range(stages)]
    value = (np.asarray(value[0], dtype=np.int64), np.asarray(value[1], dtype=np.int64))
    return _dif(value, shifts, inverse, P, counts, stage)


# beam transform

def beam_transform(ls, layer, P, counts):
    """LS values (subcarrier, antenna) -> beams of one layer (pilot 0..767, beam)."""
    antennas = (ls[0][layer::P.N_LAYER, :], ls[1][layer::P.N_LAYER, :])
    return transform(antennas, P.BX_SHIFT, False, P, counts, "bx")


# delay-domain engine

def delay_taps(vectors, P, counts):
    """Vectors (..., 48 pilots) -> 64 taps, inverse transform of the zero-padded vector."""
    pad = [(0, 0)] * (vectors[0].ndim - 1) + [(0, P.N_TAP - P.PILOTS_PER_GROUP)]
    padded = (np.pad(vectors[0], pad), np.pad(vectors[1], pad))
    return transform(padded, P.IFFT_SHIFT, True, P, counts, "ifft")


def tap_power(taps, P, counts=None):
    return sat_u(rnd(taps[0] ** 2 + taps[1] ** 2, P.PWR_SHIFT), P.PWR_W, counts, "ifft")


def vector_sums(power, P):
    """Per vector: power over all taps and the noise-window sum."""
    window = power[..., P.NW_START:P.NW_START + P.NW_LEN]
    return power.sum(axis=-1), window.sum(axis=-1)


def clean_taps(taps, power, threshold, P, counts, inside=None):
    """Zero taps below the threshold, and outside the window if given, and transform back."""
    keep = power >= threshold
    if inside is not None:
        keep = keep & inside
    cleaned = (np.where(keep, taps[0], 0), np.where(keep, taps[1], 0))
    back = transform(cleaned, P.FFT_SHIFT, False, P, counts, "fft")
    return back[0][..., :P.PILOTS_PER_GROUP], back[1][..., :P.PILOTS_PER_GROUP]


# tap window and delay spread (release 2)

_TAPS = params_module.read_package()["N_TAP"]


class WindowRefused(ValueError):
    pass


@dataclass(frozen=True)
class Window:
    """Host tap window: first tap, number of taps and the data mode bit."""
    start: int
    length: int
    mode: int = 0

    def __post_init__(self):
        if not 0 <= self.start < _TAPS or self.mode not in (0, 1):
            raise ValueError(f"no such window {self}")
        if not 1 <= self.length <= _TAPS:
            raise WindowRefused(f"window length {self.length} is refused")

    @classmethod
    def reset(cls, P):
        return cls(P.WINDOW_START_RESET, P.WINDOW_LENGTH_RESET, 0)

    @classmethod
    def from_register(cls, word):
        return cls(word & 0x3F, (word >> 8) & 0x7F, (word >> 16) & 1)

    def register(self):
        return self.start | (self.length << 8) | (self.mode << 16)


def window_offsets(start, P):
    return (np.arange(P.N_TAP) - start) % P.N_TAP


def window_inside(window, P):
    return window_offsets(window.start, P) < window.length


def spread_moments(power, threshold, window, P):
    """M0, M1 and M2 over the taps at or above the threshold inside the window, per vector."""
    offset = window_offsets(window.start, P)
    kept = np.where((power >= threshold) & (offset < window.length), power, 0)
    return kept.sum(axis=-1), (kept * offset).sum(axis=-1), (kept * offset ** 2).sum(axis=-1)


def spread_steps(m0, m1, m2, P):
    """Every integer step of the figure of one beam, named as in the specification."""
    m0, m1, m2 = int(m0), int(m1), int(m2)
    if m0 == 0:
        return dict(figure=P.SPREAD_NONE)
    frac = P.SPREAD_MEAN_FRAC
    half = 1 << (frac - 1)

    # mean with frac fraction bits, then the nearest offset c and |mean - c|
    mean = (m1 << frac) // m0
    remainder = (m1 << frac) - mean * m0
    fraction = mean & ((1 << frac) - 1)
    if fraction < half:
        centre, distance = mean >> frac, fraction
    else:
        centre = (mean >> frac) + 1
        distance = (1 << frac) - fraction - (remainder != 0)

    # second moment about c, its quotient by M0, and the variance
    central = m2 - 2 * centre * m1 + centre * centre * m0
    quotient = (central << 2 * frac) // m0
    variance = quotient - distance * distance

    root = math.isqrt(variance)
    shift = frac - P.SPREAD_FRAC
    figure = (root + (1 << (shift - 1))) >> shift
    return dict(mean=mean, remainder=remainder, centre=centre, distance=distance,
                central=central, quotient=quotient, variance=variance, root=root, figure=figure)


def spread_figure(m0, m1, m2, P):
    return spread_steps(m0, m1, m2, P)["figure"]


def spread_figures(moments, P):
    """Figures of arrays of moments of any shape."""
    m0, m1, m2 = (np.asarray(m, dtype=np.int64) for m in moments)
    flat = [spread_figure(a, b, c, P) for a, b, c in zip(m0.ravel(), m1.ravel(), m2.ravel())]
    return np.array(flat, dtype=np.int64).reshape(m0.shape)


# noise estimate, threshold, class and selection

def noise_estimate(windows, P):
    smallest = np.sort(np.asarray(windows, dtype=np.int64).ravel())[:P.NOISE_Q]
    total = int(smallest.sum())
    return int(sat_u(rnd(total * P.NOISE_CORR, P.NOISE_SHIFT), P.PWR_W))


def threshold(noise, thr_factor, P):
    return int(sat_u(rnd(noise * thr_factor, P.THR_FRAC), P.PWR_W))


def noise_class(noise, bounds):
    return sum(1 for bound in bounds if noise > bound)


def select_beams(powers, P):
    """Eight strongest beams of one layer, lower index first on a tie, ascending."""
    powers = np.asarray(powers, dtype=np.int64)
    beams = np.arange(len(powers))
    order = np.lexsort((beams, -powers))
    return np.sort(order[:P.N_SEL])


def noise_select(powers, windows, thr_factor, bounds, P):
    """powers, windows (layer, beam) of one group -> noise, threshold, class, beams."""
    noise = noise_estimate(windows, P)
    beams = np.array([select_beams(powers[layer], P) for layer in range(P.N_LAYER)])
    return noise, threshold(noise, thr_factor, P), noise_class(noise, bounds), beams


def beam_mask(beams):
    return int(sum(1 << int(beam) for beam in beams))


# frequency filter

def filter_address(noise_class_value, phase, edge, tap, P):
    return ((noise_class_value * P.N_PHASE + phase) * P.N_EDGE + edge) * P.N_FTAP + tap


def filter_positions(layer, P):
    """For subcarriers 0..191 of a group: first pilot m0, phase p and edge e."""
    n = np.arange(P.SC_PER_GROUP)
    j = (n - layer) // P.N_LAYER
    phase = (n - layer) % P.N_LAYER
    first = np.clip(j - (P.N_FTAP // 2 - 1), 0, P.PILOTS_PER_GROUP - P.N_FTAP)
    return first, phase, j - first + 1


def frequency_filter(cleaned, layer, noise_class_value, coef, P, counts):
    """cleaned (rank, 48) of one layer -> (subcarrier 0..191, rank) output samples."""
    first, phase, edge = filter_positions(layer, P)
    taps = np.arange(P.N_FTAP)
    address = filter_address(noise_class_value, phase[:, None], edge[:, None], taps, P)
    c_re, c_im = coef[0][address], coef[1][address]
    data = csat(cleaned, P.TWIN_W, counts, "ff")
    picked = first[:, None] + taps
    y_re = data[0][:, picked]
    y_im = data[1][:, picked]
    acc_re = (c_re * y_re - c_im * y_im).sum(axis=-1)
    acc_im = (c_re * y_im + c_im * y_re).sum(axis=-1)
    out = csat(cround((acc_re, acc_im), P.FF_SHIFT), P.OUT_W, counts, "ff")
    return out[0].T, out[1].T


# output stream

def sample_word(re, im):
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def slot_header(slot, P):
    return (P.TYPE_SLOT_HEAD << 48) | ((slot & 0xFFFF) << 32)


def layer_header(group, layer, noise_class_value, beams, noise, threshold_value, P,
                 figures=None, window=None):
    """Two words, or with the figures and window of release 2 four."""
    indices = sum(int(beam) << (5 * rank) for rank, beam in enumerate(beams))
    first = ((P.TYPE_GROUP_HEAD << 48) | (group << 44) | (layer << 42)
             | (noise_class_value << 40) | indices)
    second = ((noise & 0xFFFFFFFF) << 32) | (threshold_value & 0xFFFFFFFF)
    if figures is None:
        return [first, second]
    half = P.N_SEL // 2
    low, high = (sum(int(figure) << (P.SPREAD_W * rank) for rank, figure in enumerate(part))
                 for part in (figures[:half], figures[half:]))
    third = (window.start << 56) | low
    fourth = (window.mode << 63) | (window.length << 56) | high
    return [first, second, third, fourth]


def slot_trailer(slot, dropped, groups_sent, P):
    return ((P.TYPE_SLOT_TRAIL << 48) | ((slot & 0xFFFF) << 32)
            | (int(dropped) << 31) | (groups_sent << 26))


def data_words(ff):
    """ff[layer] = (re, im) of shape (subcarrier, rank) -> words by subcarrier, layer, pair."""
    words = []
    for re, im in ff:
        samples = sample_word(re, im)
        words.append((samples[:, 1::2] << 32) | samples[:, 0::2])
    return np.stack(words, axis=1).reshape(-1).astype(np.uint64)


# whole slot

def first_dropped_group(drop_from_sample, P):
    if drop_from_sample is None or drop_from_sample < 0:
        return P.N_GROUP
    samples_per_group = P.SC_PER_GROUP * P.N_ANT
    return min(drop_from_sample // samples_per_group, P.N_GROUP)


def group_windows(tap_window, P):
    """One window for every group: the reset window, a single window or a list of them."""
    if tap_window is None:
        tap_window = Window.reset(P)
    if isinstance(tap_window, Window):
        return [tap_window] * P.N_GROUP
    if len(tap_window) != P.N_GROUP:
        raise ValueError(f"{len(tap_window)} windows for {P.N_GROUP} groups")
    return list(tap_window)


def run_slot(samples, pilots, coef, thr_factor, bounds, P, slot=0, drop_from_sample=None,
             tap_window=None, release=1):
    """One slot of input (re, im) of shape (3072, 32) -> every stage and the output words.

    tap_window is the window in force at each group's threshold step. release 1
    writes the two-word layer headers of release 1.0, and release 2 the four
    words with the figures and the window.
    """
    if release not in (1, 2):
        raise ValueError(f"no release {release}")
    windows = group_windows(tap_window, P)
    counts = new_counts()
    ls = least_squares(samples, pilots, P, counts)
    bx = [beam_transform(ls, layer, P, counts) for layer in range(P.N_LAYER)]

    groups = []
    first_drop = first_dropped_group(drop_from_sample, P)
    words = [slot_header(slot, P)]
    for group in range(P.N_GROUP):
        pilots_of_group = slice(group * P.PILOTS_PER_GROUP, (group + 1) * P.PILOTS_PER_GROUP)

        # vectors (layer, beam, pilot) into the delay domain
        vectors = (np.stack([bx[layer][0][pilots_of_group].T for layer in range(P.N_LAYER)]),
                   np.stack([bx[layer][1][pilots_of_group].T for layer in range(P.N_LAYER)]))
        taps = delay_taps(vectors, P, counts)
        power = tap_power(taps, P, counts)
        vector_power, window = vector_sums(power, P)

        noise, threshold_value, group_class, beams = noise_select(
            vector_power, window, thr_factor, bounds, P)

        group_window = windows[group]
        inside = window_inside(group_window, P) if group_window.mode else None
        selected = np.stack([power[layer, beams[layer]] for layer in range(P.N_LAYER)])
        moments = spread_moments(selected, threshold_value, group_window, P)
        figures = spread_figures(moments, P)

        cleaned, filtered = [], []
        for layer in range(P.N_LAYER):
            chosen = beams[layer]
            back = clean_taps((taps[0][layer, chosen], taps[1][layer, chosen]),
                              power[layer, chosen], threshold_value, P, counts, inside)
            cleaned.append(back)
            filtered.append(frequency_filter(back, layer, group_class, coef, P, counts))

        groups.append(dict(power=vector_power, window=window, noise=noise,
                           threshold=threshold_value, noise_class=group_class,
                           beams=beams, cleaned=cleaned, filtered=filtered,
                           tap_peak=int(max(np.abs(taps[0]).max(), np.abs(taps[1]).max())),
                           tap_window=group_window, selected_power=selected,
                           moments=moments, spread=figures))

        if group < first_drop:
            for layer in range(P.N_LAYER):
                header = dict(figures=figures[layer], window=group_window) if release == 2 else {}
                words += layer_header(group, layer, group_class, beams[layer], noise,
                                      threshold_value, P, **header)
            words += data_words(filtered).tolist()

    dropped = first_drop < P.N_GROUP
    words.append(slot_trailer(slot, dropped, first_drop, P))
    sticky = {stage: min(count, 0xFFFF) for stage, count in counts.items()}
    return dict(ls=ls, bx=bx, groups=groups, words=words, counts=sticky,
                raw_counts=counts, groups_sent=first_drop, dropped=dropped)


def load_params(**overrides):
    return params_module.load(**overrides)
