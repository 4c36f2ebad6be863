import numpy as np

from model import bitexact, floating


def test_selection_prefers_lower_beam_on_tie(P):
    powers = np.zeros(32, dtype=np.int64)
    powers[[3, 9, 20, 31]] = 500
    powers[[1, 5, 7, 12, 14, 25, 28]] = 100
    chosen = bitexact.select_beams(powers, P)
    assert chosen.tolist() == [1, 3, 5, 7, 9, 12, 20, 31]
    assert floating.select_beams(powers.astype(float), P).tolist() == chosen.tolist()


def test_selection_of_all_equal_takes_first_eight(P):
    chosen = bitexact.select_beams(np.full(32, 7), P)
    assert chosen.tolist() == list(range(8))
    assert bitexact.beam_mask(chosen) == 0x000000FF


def test_noise_threshold_and_class(P):
    windows = np.arange(128, dtype=np.int64) * 1000 + 5000
    smallest = int(windows[:P.NOISE_Q].sum())
    noise = bitexact.noise_estimate(windows[::-1], P)
    assert noise == (smallest * P.NOISE_CORR + (1 << (P.NOISE_SHIFT - 1))) >> P.NOISE_SHIFT
    assert bitexact.threshold(noise, 1024, P) == noise * 4
    assert bitexact.threshold(noise, 384, P) == (noise * 384 + 128) >> 8
    bounds = [10, 100, 1000]
    assert [bitexact.noise_class(value, bounds) for value in (5, 10, 11, 100, 500, 1001)] == \
        [0, 0, 1, 1, 2, 3]


def test_threshold_keeps_taps_equal_to_it(P):
    taps = (np.array([[100, 0, 30] + [0] * 61]), np.zeros((1, 64), dtype=np.int64))
    power = bitexact.tap_power(taps, P)
    kept = bitexact.clean_taps(taps, power, int(power[0, 2]), P, bitexact.new_counts())
    dropped = bitexact.clean_taps(taps, power, int(power[0, 2]) + 1, P, bitexact.new_counts())
    assert not np.array_equal(kept[0], dropped[0])


def test_path_delay_maps_to_its_tap(P, setup):
    from model import channels

    path = (channels.Path(channels.MAX_DELAY, 0.0, 0.0),)
    slot = channels.make_slot("limit", None, [8], P, setup.pilots, paths=path)
    ls = bitexact.least_squares(slot.samples, setup.pilots, P, bitexact.new_counts())
    beams = bitexact.beam_transform(ls, 0, P, bitexact.new_counts())
    vector = (beams[0][:48, 22][None], beams[1][:48, 22][None])
    power = bitexact.tap_power(bitexact.delay_taps(vector, P, bitexact.new_counts()), P)[0]
    assert np.argmax(power) in (38, 39)
    window = power[P.NW_START:P.NW_START + P.NW_LEN]
    assert window.max() < power.max() * 10 ** (-2.4)
