import numpy as np
import pytest

from model import accuracy, channels, report


def _bias_db(profile, snr_db, setup, paths=None, slots=1):
    _, exact, _, _ = accuracy.evaluate_point(profile, snr_db, setup, slots=slots, paths=paths)
    return exact.bias_db()


def test_noise_estimate_with_a_path_at_the_limit(setup):
    half_beam = 1 / 32
    paths = (channels.Path(channels.MAX_DELAY, 0.0, half_beam),)
    for snr_db in (10, 30):
        low, high = report.bias_bounds_db(snr_db)
        bias = _bias_db("limit", snr_db, setup, paths=paths)
        assert low <= bias <= high, (snr_db, bias)


@pytest.mark.parametrize("snr_db", channels.SNRS_DB)
def test_bias_bound_at_every_snr(setup, snr_db):
    low, high = report.bias_bounds_db(snr_db)
    bias = _bias_db("edge", snr_db, setup)
    assert low <= bias <= high


def test_noise_correction_register_matches_derivation(P):
    assert P.NOISE_CORR == report.lmmse.noise_corr_register(P)


def test_crosstalk_below_noise_floor(setup):
    leaks, floor = accuracy.crosstalk(setup, report.CROSSTALK_PATHS)
    assert floor > 0
    for leak in leaks.values():
        assert leak < floor
