import numpy as np
import pytest

from model import bitexact


def _run(values, shift_word, inverse, P):
    counts = bitexact.new_counts()
    re, im = bitexact.transform((values.real.astype(np.int64), values.imag.astype(np.int64)),
                                shift_word, inverse, P, counts, "bx")
    return re + 1j * im, counts


@pytest.mark.parametrize("length, inverse, name", [(32, False, "BX_SHIFT"),
                                                   (64, True, "IFFT_SHIFT"),
                                                   (64, False, "FFT_SHIFT")])
def test_transform_matches_dft(P, length, inverse, name):
    rng = np.random.default_rng(length + inverse)
    values = (rng.integers(-4000, 4000, (50, length))
              + 1j * rng.integers(-4000, 4000, (50, length)))
    reference = np.fft.ifft(values) * length if inverse else np.fft.fft(values)

    out, counts = _run(values, 0, inverse, P)
    assert not any(counts.values())
    assert np.abs(out - reference).max() < 0.01 * np.abs(reference).max()
    assert np.abs(out - reference).max() < 4 * np.log2(length)

    shift_word = getattr(P, name)
    scale = 2.0 ** -bin(shift_word).count("1")
    out, _ = _run(values, shift_word, inverse, P)
    error = np.sqrt(np.mean(np.abs(out - reference * scale) ** 2))
    assert error < 5e-3 * np.sqrt(np.mean(np.abs(reference * scale) ** 2))
    assert error > 0


def test_single_tone_lands_in_its_bin(P):
    n = np.arange(64)
    tone = np.rint(1000 * np.exp(2j * np.pi * 5 * n / 64))
    out, _ = _run(tone, 0, False, P)
    assert np.argmax(np.abs(out)) == 5


def test_twiddle_words(P):
    re, im = bitexact.twiddle_word(-2 * np.pi * np.array([0, 8, 16]) / 64, P.TW_FRAC)
    assert re.tolist() == [32768, 23170, 0]
    assert im.tolist() == [0, -23170, -32768]


def test_rotation_saturates_most_negative_value(P):
    counts = bitexact.new_counts()
    values = np.zeros(4) + 1j * np.zeros(4)
    values[3] = -(2 ** 17) * 1j
    bitexact.transform((values.real.astype(np.int64), values.imag.astype(np.int64)),
                       0, False, P, counts, "fft")
    assert counts["fft"] >= 1
