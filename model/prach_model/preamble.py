import numpy as np

from .config import FORMATS, RATIO, SEQ_LEN, TONE_GRID, TONES

ROOT_LENGTH = 839
FULL_SCALE = 32768.0


def zc_sequence(u, cv=0):
    n = np.arange(ROOT_LENGTH)
    x = np.exp(-1j * np.pi * u * n * (n + 1) / ROOT_LENGTH)
    return np.roll(x, -cv)


def tone_numbers(band_start, fmt=0):
    """Fine tone (1.25 kHz) of each preamble tone: 12 band_start + 7 + k for formats 0 and 1,
    12 band_start + 48 + 4 k for format 3 (5 kHz tones)."""
    first, step = TONE_GRID[fmt]
    return RATIO * band_start + first + step * np.arange(TONES)


def zc_preamble(u, cv, delay, level, fmt, n_total, band_start=0, n0=None):
    """Received long preamble as 16-bit complex integers over a capture of n_total samples.

    The sequence tones sit at tone_numbers(band_start, fmt), so a format 3 sequence repeats every
    6,144 samples. level is the rms in dBFS over the preamble. n0 is the sequence start in the
    capture (the format's cyclic prefix by default), and delay shifts the whole preamble, cyclic
    prefix included, later by that many samples.
    """
    spec = FORMATS[fmt]
    cp = spec["cp"]
    n0 = cp if n0 is None else n0
    spectrum = np.fft.fft(zc_sequence(u, cv))
    k_abs = tone_numbers(band_start, fmt)
    grid = np.zeros(SEQ_LEN, dtype=complex)
    grid[k_abs % SEQ_LEN] = spectrum
    period = np.fft.ifft(grid) * SEQ_LEN
    period /= np.sqrt(np.mean(np.abs(period) ** 2))

    n = np.arange(n_total)
    first = n0 - cp + delay
    last = n0 + SEQ_LEN * spec["reps"] + delay
    inside = (n >= first) & (n < last)
    x = np.where(inside, period[(n - n0 - delay) % SEQ_LEN], 0)
    x = x * FULL_SCALE * 10.0 ** (level / 20.0)
    return quantize(x)


def quantize(x):
    re = np.clip(np.floor(np.real(x) + 0.5), -32768, 32767).astype(np.int64)
    im = np.clip(np.floor(np.imag(x) + 0.5), -32768, 32767).astype(np.int64)
    return re + 1j * im


def noise(n_total, level, seed):
    rng = np.random.default_rng(seed)
    sigma = FULL_SCALE * 10.0 ** (level / 20.0) / np.sqrt(2.0)
    return quantize(sigma * (rng.standard_normal(n_total) + 1j * rng.standard_normal(n_total)))


def direct_dft(samples, fmt, n0, band_start=0):
    """839 tones of the direct 24,576-point transform over the sequence, repeats summed."""
    x = np.asarray(samples, dtype=complex)
    reps = FORMATS[fmt]["reps"]
    total = np.zeros(SEQ_LEN, dtype=complex)
    for r in range(reps):
        total += x[n0 + r * SEQ_LEN:n0 + (r + 1) * SEQ_LEN]
    return np.fft.fft(total)[tone_numbers(band_start, fmt) % SEQ_LEN]


def evm_db(grid_abs, ref):
    grid_abs = np.asarray(grid_abs)
    ref = np.asarray(ref)
    return 10.0 * np.log10(np.sum(np.abs(grid_abs - ref) ** 2) / np.sum(np.abs(ref) ** 2))
