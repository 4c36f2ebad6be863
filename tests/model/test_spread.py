import numpy as np
import pytest

from model import bitexact, channels, floating, params, spread_timing
from model.bitexact import Window


def _taps(kept):
    power = np.zeros(64, dtype=np.int64)
    for tap, value in kept.items():
        power[tap] = value
    return power


def _figure(kept, window, P, threshold=1):
    moments = bitexact.spread_moments(_taps(kept), threshold, window, P)
    return bitexact.spread_figure(*moments, P), floating.moment_spread(*moments)


def _plain_form(m0, m1, m2):
    mean = (m1 << 9) // m0
    return np.sqrt(max((m2 << 18) // m0 - mean * mean, 0)) / 512


def test_adjacent_taps_at_the_end_of_the_window(P):
    # taps 62 and 63 at 1,096 and 61: the plain form reads 0.539 taps for a true 0.223
    figure, exact = _figure({62: 1096, 63: 61}, Window(0, 64), P)
    assert figure == 114 and abs(exact - 0.2235) < 1e-4
    moments = bitexact.spread_moments(_taps({62: 1096, 63: 61}), 1, Window(0, 64), P)
    assert abs(_plain_form(*(int(m) for m in moments)) - 0.539) < 1e-3
    steps = bitexact.spread_steps(*moments, P)
    assert (steps["centre"], steps["distance"], steps["central"], steps["root"]) == (62, 215, 61, 915)


def test_figure_depends_on_offsets_only(P):
    assert _figure({62: 1096, 63: 61}, Window(58, 64), P)[0] == 114
    assert _figure({2: 1096, 3: 61}, Window(4, 64), P)[0] == 114


@pytest.mark.parametrize("tap", [0, 5, 31, 57, 58, 63])
def test_one_kept_tap_reads_zero(P, tap):
    for power in (1, 1000, 2 ** 32 - 1):
        assert _figure({tap: power}, Window.reset(P), P)[0] == 0


def test_no_kept_tap_gets_the_reserved_code(P):
    assert bitexact.spread_figure(0, 0, 0, P) == P.SPREAD_NONE == 16383
    assert _figure({10: 500, 11: 400}, Window.reset(P), P, threshold=501)[0] == P.SPREAD_NONE
    assert _figure({10: 500}, Window(20, 10), P)[0] == P.SPREAD_NONE


def test_largest_figure_stays_below_the_reserved_code(P):
    figure, exact = _figure({0: 2 ** 32 - 1, 63: 2 ** 32 - 1}, Window(0, 64), P)
    assert figure == 16128 == round(31.5 * 512) and exact == 31.5
    assert figure < P.SPREAD_NONE < 1 << P.SPREAD_W


def test_window_of_one_and_of_64_taps(P):
    kept = {20: 300, 21: 200}
    assert _figure(kept, Window(20, 1), P)[0] == 0
    assert _figure(kept, Window(22, 1), P)[0] == P.SPREAD_NONE
    assert _figure(kept, Window(0, 64), P)[0] == round(512 * np.sqrt(0.24))


def test_wrapped_window(P):
    # offsets 2 and 6, and tap 10 lies outside the ten taps from 60
    figure, exact = _figure({62: 1000, 2: 1000, 10: 5000}, Window(60, 10), P)
    assert figure == 1024 and exact == 2.0
    # taps 63, 0 and 1 of a path at 0 us: split at start 0, whole at start 58
    assert _figure({63: 9, 0: 100, 1: 9}, Window(0, 64), P)[0] == 8552
    assert _figure({63: 9, 0: 100, 1: 9}, Window(58, 64), P)[0] == 200


def test_threshold_keeps_taps_equal_to_it(P):
    kept = {30: 100, 32: 100}
    assert _figure(kept, Window.reset(P), P, threshold=100)[0] == 512
    assert _figure(kept, Window.reset(P), P, threshold=101)[0] == P.SPREAD_NONE


def test_steps_stay_inside_their_widths(P):
    rng = np.random.default_rng(12)
    cases = [_taps({tap: 2 ** 32 - 1 for tap in range(64)}), _taps({0: 2 ** 32 - 1, 63: 2 ** 32 - 1})]
    cases += list(rng.integers(0, 2 ** 32, (300, 64)) * (rng.random((300, 64)) < 0.3))
    for power in cases:
        start = int(rng.integers(64))
        m0, m1, m2 = bitexact.spread_moments(power, 1, Window(start, 64), P)
        assert m0 < 2 ** P.MOMENT0_W and m1 < 2 ** P.MOMENT1_W and m2 < 2 ** P.MOMENT2_W
        steps = bitexact.spread_steps(m0, m1, m2, P)
        if m0 == 0:
            continue
        assert steps["mean"] < 2 ** 18 and 0 <= steps["remainder"] < m0
        assert 0 <= steps["centre"] <= 63 and 0 <= steps["distance"] <= 2 ** 11
        assert 0 <= steps["central"] < 2 ** 48 and steps["quotient"] < 2 ** 34
        assert 0 <= steps["variance"] < 2 ** 34 and steps["root"] < 2 ** 17
        assert steps["figure"] <= 16128


def test_figure_within_three_quarters_of_an_lsb(P):
    # The specification bounds the error by 0.75 LSB, inside the 2 LSB that it asks for.
    rng = np.random.default_rng(5)
    worst = 0.0
    for count in (1, 2, 2, 3, 4, 8, 64) * 400:
        power = np.zeros(64, dtype=np.int64)
        taps = rng.choice(64, count, replace=False)
        scale = int(rng.choice([2, 100, 2 ** 20, 2 ** 32]))
        power[taps] = rng.integers(1, scale, count)
        moments = bitexact.spread_moments(power, 1, Window(int(rng.integers(64)), 64), P)
        worst = max(worst, abs(bitexact.spread_figure(*moments, P) - 512 * floating.moment_spread(*moments)))
    assert worst < 0.75


def test_float_figure_of_the_same_taps(P):
    rng = np.random.default_rng(8)
    power = rng.integers(0, 2 ** 20, (4, 8, 64))
    window = Window(40, 50)
    moments = bitexact.spread_moments(power, 2 ** 19, window, P)
    figures = floating.spread(power.astype(float), 2 ** 19, window, P)
    for layer in range(4):
        for rank in range(8):
            exact = floating.moment_spread(*(m[layer, rank] for m in moments))
            assert abs(figures[layer, rank] - exact) < 1e-9
    assert np.isnan(floating.spread(np.zeros(64), 1.0, window, P))


def test_offsets_and_inside(P):
    assert bitexact.window_offsets(58, P)[[58, 63, 0, 57]].tolist() == [0, 5, 6, 63]
    assert bitexact.window_inside(Window.reset(P), P).all()
    inside = np.flatnonzero(bitexact.window_inside(Window(62, 9), P)).tolist()
    assert inside == [0, 1, 2, 3, 4, 5, 6, 62, 63]


def test_window_register(P):
    reset = Window.reset(P)
    assert (reset.start, reset.length, reset.mode) == (58, 64, 0)
    assert reset.register() == 0x403A
    assert Window.from_register(0x0001_2005) == Window(5, 32, 1)
    assert Window.from_register(0xFFFE_C03F) == Window(63, 64, 0)
    for word in (0x0000, 0x4100, 0x7F00, 0x1_0000):
        with pytest.raises(bitexact.WindowRefused):
            Window.from_register(word)


@pytest.fixture(scope="module")
def slot_input(setup):
    return channels.make_slot("medium", 20, [4, 0], setup.P, setup.pilots).samples


def _run(setup, samples, **options):
    return bitexact.run_slot(samples, setup.pilots, setup.coef, setup.thr_factor, setup.bounds,
                             setup.P, slot=3, **options)


def test_mode_off_keeps_the_release_1_words(setup, slot_input):
    reference = _run(setup, slot_input)
    for window in (Window(60, 30, 0), Window(10, 1, 0), Window(0, 64, 0)):
        assert _run(setup, slot_input, tap_window=window)["words"] == reference["words"]
    cleaned = _run(setup, slot_input, tap_window=Window(62, 23, 1))
    assert cleaned["words"] != reference["words"]
    assert cleaned["words"][:9] == reference["words"][:9]


def test_release_2_header(setup, slot_input):
    P = setup.P
    window = Window(60, 30, 0)
    release1 = _run(setup, slot_input, tap_window=window)
    result = _run(setup, slot_input, tap_window=window, release=2)
    words = result["words"]
    assert len(words) == 2 + 16 * (16 + 3072)
    for group, info in enumerate(result["groups"]):
        base = 1 + group * 3088
        assert words[base + 16:base + 3088] == release1["words"][1 + group * 3080 + 8:1 + (group + 1) * 3080]
        for layer in range(4):
            head = words[base + 4 * layer:base + 4 * layer + 4]
            assert head[:2] == release1["words"][1 + group * 3080 + 2 * layer:][:2]
            figures = [(head[2 + rank // 4] >> (14 * (rank % 4))) & 0x3FFF for rank in range(8)]
            assert figures == info["spread"][layer].tolist()
            assert (head[2] >> 56, head[3] >> 56 & 0x7F, head[3] >> 63) == (60, 30, 0)
            assert (head[2] >> 62) == 0
    moments = bitexact.spread_moments(result["groups"][5]["selected_power"],
                                      result["groups"][5]["threshold"], window, P)
    assert all(np.array_equal(a, b) for a, b in zip(moments, result["groups"][5]["moments"]))


def test_window_per_group(setup, slot_input):
    windows = [Window(58, 64)] * 7 + [Window(62, 23, 1)] * 9
    result = _run(setup, slot_input, tap_window=windows, release=2)
    assert [info["tap_window"] for info in result["groups"]] == windows
    assert result["words"][1 + 7 * 3088 + 3] >> 63 == 1
    assert result["words"][1 + 6 * 3088 + 3] >> 63 == 0
    with pytest.raises(ValueError):
        _run(setup, slot_input, tap_window=windows[:15])
    with pytest.raises(ValueError):
        _run(setup, slot_input, release=3)


def test_unit_schedule_meets_its_limits(P):
    latency, peak = spread_timing.group_latency([0], P)
    assert latency == [288] and peak < P.SPREAD_QUEUE
    latency, peak = spread_timing.group_latency([0, 1024], P)
    assert latency == [288, 512] and max(latency) <= P.SPREAD_LIMIT and peak == 6
    assert spread_timing.figure_fifo_depth(P) == P.FIGURE_FIFO == 33
    assert 2 * P.N_SEL * P.SPREAD_CYCLES == 1248


def test_slow_unit_misses_the_limit():
    slow = params.load(SPREAD_CYCLES=83)
    latency, _ = spread_timing.group_latency([0, 1024], slow)
    assert max(latency) > slow.SPREAD_LIMIT
