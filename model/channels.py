"""Channel set: tapped-delay-line profiles on a 32-element half-wavelength array."""

from dataclasses import dataclass

import numpy as np

from .params import read_package

_PACKAGE = read_package()
SUBCARRIER_SPACING = 30e3
PILOT_SPACING = _PACKAGE["N_LAYER"] * SUBCARRIER_SPACING
TAP_SPACING = 1.0 / (PILOT_SPACING * _PACKAGE["N_TAP"])
MAX_DELAY = 5.0e-6

# Mean complex input power sits 15 dB below a full-scale sine (RMS 5,827 of
# 32,767), so a Rayleigh-faded component clips with probability below 1e-13.
INPUT_BACKOFF_DB = 15.0
INPUT_RMS = 32768.0 * 10 ** (-INPUT_BACKOFF_DB / 20)

PILOT_AMPLITUDE = 23170
SNRS_DB = (-5, 0, 5, 10, 15, 20, 25, 30)
SLOTS_PER_POINT = 3

# Sine of the centre angle of each layer. Layer 0 sits exactly on beam 22, so
# the single-path profile gives the largest beam and tap values of the set.
LAYER_SINES = (-0.625, -0.21, 0.23, 0.64)


@dataclass(frozen=True)
class Path:
    delay: float
    power_db: float
    sine_offset: float


PROFILES = {
    "single": (Path(2 * TAP_SPACING, 0.0, 0.0),),
    "short": (Path(0.0, 0.0, 0.0), Path(110e-9, -3.0, 0.04),
              Path(290e-9, -6.0, -0.05), Path(450e-9, -9.0, 0.09)),
    "medium": (Path(0.0, 0.0, 0.0), Path(250e-9, -2.0, 0.05), Path(600e-9, -4.0, -0.07),
               Path(1100e-9, -7.0, 0.11), Path(1700e-9, -10.0, -0.13),
               Path(2300e-9, -14.0, 0.17)),
    "long": (Path(0.0, -2.0, 0.0), Path(400e-9, 0.0, -0.04), Path(1300e-9, -3.0, 0.08),
             Path(2000e-9, -5.0, -0.12), Path(3100e-9, -8.0, 0.15),
             Path(3900e-9, -12.0, -0.19)),
    "edge": (Path(0.0, 0.0, 0.0), Path(700e-9, -3.0, 0.06), Path(2000e-9, -4.0, -0.09),
             Path(3500e-9, -7.0, 0.13), Path(MAX_DELAY, -10.0, -0.031)),
}


def make_pilots(seed, P):
    """QPSK pilot table of the host, (re, im) integers."""
    rng = np.random.default_rng([seed, 7])
    signs = rng.integers(0, 2, (2, P.N_SC)) * 2 - 1
    return signs[0] * PILOT_AMPLITUDE, signs[1] * PILOT_AMPLITUDE


def channel(paths, gains, layer_sines, P):
    """Frequency response H[subcarrier, antenna, layer] for unit mean power per layer."""
    subcarriers = np.arange(P.N_SC)
    antennas = np.arange(P.N_ANT)
    response = np.zeros((P.N_SC, P.N_ANT, len(layer_sines)), dtype=complex)
    for layer, centre in enumerate(layer_sines):
        if centre is None:
            continue
        delays = np.array([path.delay for path in paths])
        sines = centre + np.array([path.sine_offset for path in paths])
        spectrum = np.exp(-2j * np.pi * np.outer(subcarriers, delays) * SUBCARRIER_SPACING)
        steering = np.exp(1j * np.pi * np.outer(sines, antennas))
        layer_response = (spectrum * gains[layer]) @ steering
        response[:, :, layer] = layer_response / np.sqrt(np.mean(np.abs(layer_response) ** 2))
    return response


def beam_path_power(paths, gains, layer_sines, P):
    """Power of every path in every beam, (layer, beam, path), before the layer normalization."""
    antennas = np.arange(P.N_ANT)
    power = np.zeros((len(layer_sines), P.N_BEAM, len(paths)))
    for layer, centre in enumerate(layer_sines):
        if centre is None:
            continue
        sines = centre + np.array([path.sine_offset for path in paths])
        beams = np.fft.fft(np.exp(1j * np.pi * np.outer(sines, antennas)), axis=-1)
        power[layer] = (np.abs(gains[layer][:, None] * beams) ** 2).T
    return power


@dataclass
class Slot:
    samples: tuple
    pilots: tuple
    truth: np.ndarray
    noise_tap_power: float
    clipped: int
    path_taps: np.ndarray = None
    beam_path_power: np.ndarray = None


def output_gain(P):
    """Scale from the LS value of an antenna to an output sample, for a coherent beam."""
    from .floating import scale
    return (scale(P.BX_SHIFT, P.N_BEAM) * P.N_TAP * scale(P.IFFT_SHIFT, P.N_TAP)
            * scale(P.FFT_SHIFT, P.N_TAP) * 2.0 ** (P.COEF_FRAC - P.FF_SHIFT))


def noise_tap_power(noise_power, P):
    """Expected tap power (pwr units) of input noise of the given complex power."""
    from .floating import scale
    return (noise_power * P.N_ANT * scale(P.BX_SHIFT, P.N_BEAM) ** 2 * P.PILOTS_PER_GROUP
            * scale(P.IFFT_SHIFT, P.N_TAP) ** 2 / 2.0 ** P.PWR_SHIFT)


def make_slot(profile, snr_db, seed, P, pilots, paths=None, layer_sines=LAYER_SINES,
              input_rms=INPUT_RMS):
    """One slot of 16-bit input samples and its true beam-domain channel in output units.

    An SNR of None gives a slot without noise. input_rms moves the level away
    from the AGC target, while the host registers stay at their defaults.
    """
    rng = np.random.default_rng(seed)
    paths = PROFILES[profile] if paths is None else paths
    powers = 10 ** (np.array([path.power_db for path in paths]) / 10)
    gains = (rng.standard_normal((len(layer_sines), len(paths)))
             + 1j * rng.standard_normal((len(layer_sines), len(paths)))) * np.sqrt(powers / 2)
    response = channel(paths, gains, layer_sines, P)

    if snr_db is None:
        signal_amplitude, noise_power = input_rms, 0.0
    else:
        snr = 10 ** (snr_db / 10)
        signal_amplitude = input_rms * np.sqrt(snr / (1 + snr))
        noise_power = input_rms ** 2 / (1 + snr)

    # every subcarrier carries the pilot of the layer that owns it
    pilot = pilots[0] + 1j * pilots[1]
    magnitude = np.abs(pilot)
    owner = np.arange(P.N_SC) % P.N_LAYER
    own = response[np.arange(P.N_SC), :, owner]
    clean = signal_amplitude * own * (pilot / magnitude)[:, None]
    noise = (rng.standard_normal(clean.shape) + 1j * rng.standard_normal(clean.shape))
    received = clean + noise * np.sqrt(noise_power / 2)

    limit = (1 << (P.IN_W - 1)) - 1
    re, im = np.rint(received.real), np.rint(received.imag)
    clipped = int(np.count_nonzero(np.abs(re) > limit) + np.count_nonzero(np.abs(im) > limit))
    samples = (np.clip(re, -limit - 1, limit).astype(np.int64),
               np.clip(im, -limit - 1, limit).astype(np.int64))

    # truth in output units, beams by the forward DFT over antennas
    truth_ls = signal_amplitude * response * (magnitude / 2.0 ** P.LS_SHIFT)[:, None, None]
    truth = np.fft.fft(truth_ls, axis=1) * output_gain(P)
    return Slot(samples=samples, pilots=pilots, truth=np.transpose(truth, (0, 2, 1)),
                noise_tap_power=noise_tap_power(noise_power, P), clipped=clipped,
                path_taps=np.array([path.delay for path in paths]) / TAP_SPACING,
                beam_path_power=beam_path_power(paths, gains, layer_sines, P))


def slot_seed(profile, snr_db, slot, base=2026):
    return [base, list(PROFILES).index(profile) if profile in PROFILES else 99,
            int(snr_db) + 100, slot]
