import numpy as np

from model import bitexact, channels, floating, lmmse

DF = channels.SUBCARRIER_SPACING


def test_table_address_and_positions(P):
    assert bitexact.filter_address(0, 0, 0, 0, P) == 0
    assert bitexact.filter_address(3, 3, 8, 7, P) == P.COEF_ENTRIES - 1
    assert bitexact.filter_address(1, 2, 4, 5, P) == ((1 * 4 + 2) * 9 + 4) * 8 + 5
    addresses = {bitexact.filter_address(c, p, e, t, P) for c in range(4) for p in range(4)
                 for e in range(9) for t in range(8)}
    assert addresses == set(range(P.COEF_ENTRIES))

    first, phase, edge = bitexact.filter_positions(2, P)
    assert (first[0], phase[0], edge[0]) == (0, 2, 0)
    assert (first[2], phase[2], edge[2]) == (0, 0, 1)
    assert (first[100], phase[100], edge[100]) == (21, 2, 4)
    assert (first[191], phase[191], edge[191]) == (40, 1, 8)


def _interpolate(weights, delay, phase, edge):
    pilots = np.exp(-2j * np.pi * 4 * np.arange(8) * DF * delay)
    target = np.exp(-2j * np.pi * (4 * (edge - 1) + phase) * DF * delay)
    return (weights * pilots).sum(), target


def test_path_at_7_5_us_keeps_its_sign_midway(P):
    # A table designed for a span that reaches 7.5 us puts the path there, while a
    # real table of the same width sees it at -0.83 us and flips the sign.
    span = 7.8e-6
    weights = lmmse.coefficients(2, 4, 35.0, span, P)
    value, target = _interpolate(weights, 7.5e-6, 2, 4)
    assert abs(np.angle(value / target)) < np.radians(5)
    assert abs(value - target) < 0.2

    real = lmmse.coefficients(2, 4, 35.0, span / 2, P, start=-span / 2)
    assert np.abs(real.imag).max() < 1e-9
    value, target = _interpolate(real, 7.5e-6, 2, 4)
    assert abs(np.angle(value / target)) > np.radians(170)


def test_default_table_interpolates_the_upper_half(P):
    weights = lmmse.table(P)
    for delay in (0.3e-6, 4.2e-6, channels.MAX_DELAY):
        for phase in range(4):
            address = bitexact.filter_address(0, phase, 4, np.arange(8), P)
            value, target = _interpolate(weights[address], delay, phase, 4)
            assert abs(value - target) < 0.05, (delay, phase)


def test_integer_table_fits_and_matches(P):
    re, im = lmmse.integer_table(P)
    limit = (1 << (P.COEF_W - 1)) - 1
    assert re.shape == (P.COEF_ENTRIES,) and np.abs(re).max() <= limit and np.abs(im).max() <= limit
    weights = lmmse.table(P)
    assert np.abs((re + 1j * im) / 2 ** P.COEF_FRAC - weights).max() <= 2 ** -P.COEF_FRAC


def test_filter_stage_matches_float(P):
    rng = np.random.default_rng(9)
    coef = lmmse.integer_table(P)
    cleaned = rng.integers(-30000, 30000, (2, 8, 48))
    out = bitexact.frequency_filter((cleaned[0], cleaned[1]), 1, 2, coef, P,
                                    bitexact.new_counts())
    weights = (coef[0] + 1j * coef[1]) / 2 ** P.COEF_FRAC
    reference = floating.frequency_filter(cleaned[0] + 1j * cleaned[1], 1, 2, weights, P)
    assert out[0].shape == (192, 8)
    assert np.abs(out[0] + 1j * out[1] - reference).max() <= 0.71
