# Normal burst generator

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfe_model  # noqa: E402

SYMBOL_RATE = 270833.333333
SAMPLE_BITS = 12
FULL_SCALE = (1 << (SAMPLE_BITS - 1)) - 1
PRECURSOR = 8

FLAT_CHANNEL = (0.28, 1.0, 0.28, 0.0, 0.0)
TWO_PATH_CHANNEL = (1.0, 0.25, 0.0, 0.0, 0.85)


def hertz_to_word(hertz):
    return hertz * (1 << 24) / SYMBOL_RATE


def word_to_hertz(word):
    return word * SYMBOL_RATE / (1 << 24)


def random_channel(rng, profile=(1.0, 0.6, 0.35, 0.2, 0.1)):
    """Five complex Rayleigh taps with a decaying power profile, unit energy."""
    scale = np.sqrt(np.array(profile) / 2)
    taps = (rng.standard_normal(5) + 1j * rng.standard_normal(5)) * scale
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def fixed_channel(taps, rng=None, random_phase=True):
    """A fixed tap profile, each tap turned by its own random phase, unit energy."""
    taps = np.array(taps, dtype=complex)
    if rng is not None and random_phase:
        taps = taps * np.exp(2j * np.pi * rng.random(len(taps)))
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def random_symbols(rng, mod, tsc):
    """Symbol indices 0 to 7 for symbols 0 to 147, with the known ones in place."""
    if mod == 0:
        symbols = 4 * rng.integers(0, 2, cfe_model.EQUALIZED_SYMBOLS)
    else:
        symbols = rng.integers(0, 8, cfe_model.EQUALIZED_SYMBOLS)
    for n, s in cfe_model.known_symbols(mod, tsc).items():
        symbols[n] = s
    return symbols


def make_burst(rng, mod, tsc, channel, offset_hz=0.0, timing=0, snr_db=None, guard_db=None,
               rms=400.0, symbols=None, phase=None):
    """Samples (156 x 2, 12-bit signed) and the transmitted symbols of one burst.

    The offset is a carrier offset in Hz, timing is the delay in symbols (-1,
    0 or +1), snr_db the ratio of the signal power to the noise power per
    sample, guard_db the power of the guard samples against the signal, rms
    the complex RMS level of the burst in LSB.
    """
    if symbols is None:
        symbols = random_symbols(rng, mod, tsc)
    rotation = math.pi / 2 if mod == 0 else 3 * math.pi / 8

    # modulate with the symbol rotation, silent outside the burst
    count = cfe_model.BURST_SAMPLES + PRECURSOR
    transmitted = np.zeros(count, dtype=complex)
    n = np.arange(cfe_model.EQUALIZED_SYMBOLS)
    transmitted[PRECURSOR + n] = np.exp(1j * (np.pi / 4 * symbols + rotation * n))

    # pass the channel with the timing offset
    received = np.zeros(cfe_model.BURST_SAMPLES, dtype=complex)
    for sample in range(cfe_model.BURST_SAMPLES):
        for lag, tap in enumerate(channel):
            source = PRECURSOR + sample - lag - timing
            if 0 <= source < count:
                received[sample] += tap * transmitted[source]

    # turn by the carrier offset
    if phase is None:
        phase = 2 * math.pi * rng.random()
    k = np.arange(cfe_model.BURST_SAMPLES)
    received *= np.exp(1j * (2 * math.pi * offset_hz / SYMBOL_RATE * k + phase))

    # scale, add noise and guard energy
    power = np.mean(np.abs(received[:cfe_model.EQUALIZED_SYMBOLS]) ** 2)
    received *= rms / math.sqrt(power)
    if snr_db is not None:
        sigma = rms / math.sqrt(2) * 10 ** (-snr_db / 20)
        received += sigma * (rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received)))
    guard = slice(cfe_model.EQUALIZED_SYMBOLS, cfe_model.BURST_SAMPLES)
    if guard_db is None:
        received[guard] = 0
    else:
        sigma = rms / math.sqrt(2) * 10 ** (guard_db / 20)
        received[guard] = sigma * (rng.standard_normal(8) + 1j * rng.standard_normal(8))

    samples = np.stack([quantize(received.real), quantize(received.imag)], axis=1)
    return samples, symbols


def quantize(values):
    return np.clip(np.round(values), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


def transmitted_bits(symbols, mod):
    return cfe_model.detected_bits(symbols, mod)
