import numpy as np

from .prach import combine, fft
from .structure import L, N, correction_matrix, support
from .timing import SPECS, SUBFRAME, TONES, preamble_tones, sequence_span

FULL_SCALE = 32768
LEVEL_RANGE = (-55.0, -12.0)     # preamble band content in dBFS
COEFF_SHIFT = 16
OUTPUT_SHIFT = 18
PRODUCT_SHIFT = combine.PRODUCT_SHIFT
ACC_BITS = 32
MAX_EXPONENT = 14


def zadoff_chu(root, shift):
    n = np.arange(TONES)
    base = np.exp(-1j * np.pi * root * n * (n + 1) / TONES)
    return np.fft.fft(np.roll(base, -shift)) / np.sqrt(TONES)


def received(fmt, tones, delay, band_start, level_db=-12.0, integer=True):
    """Capture of one occasion holding the delayed preamble and nothing else."""
    spec = SPECS[fmt]
    length = SUBFRAME * spec["subframes"]
    k = preamble_tones(fmt, band_start)
    spectrum = np.zeros(N, complex)
    spectrum[np.mod(k, N)] = tones
    period = np.fft.ifft(spectrum) * N
    first, last = support(fmt, delay)
    samples = np.zeros(length, complex)
    n = np.arange(first, min(last, length))
    samples[n] = period[np.mod(n - first, N)]
    rms = np.sqrt(np.mean(np.abs(samples[n]) ** 2))
    samples *= FULL_SCALE * 10 ** (level_db / 20) / rms
    if integer:
        samples = (np.clip(np.round(samples.real), -32768, 32767)
                   + 1j * np.clip(np.round(samples.imag), -32768, 32767))
    return samples


def direct(fmt, samples, band_start):
    """Sum of the direct 24,576-point transforms of every sequence repeat."""
    lo, _ = sequence_span(fmt)
    k = np.mod(preamble_tones(fmt, band_start), N)
    total = np.zeros(TONES, complex)
    for rep in range(SPECS[fmt]["reps"]):
        total += np.fft.fft(samples[lo + rep * N: lo + (rep + 1) * N])[k]
    return total


def window_input(window, samples):
    segment = samples[window.start: window.start + L].copy()
    n = window.start + np.arange(L)
    segment[(n < window.lo) | (n >= window.hi)] = 0
    return segment


def run_float(structure, samples, band_start, delta=0.0, centre=0, weights=None):
    """Corrected grid and accumulators in float. A frequency offset of delta tones turns each window
    by its phase at start + centre, and weights may replace the structure's own."""
    fmt = structure.fmt
    seq_lo = sequence_span(fmt)[0]
    kacc = structure.acc_tones(band_start)
    b0 = structure.first_bin(kacc)
    r = structure.residue(kacc)
    acc = np.zeros(len(kacc), complex)
    for window in structure.windows:
        spectrum = np.fft.fft(window_input(window, samples))
        t = window.start - seq_lo
        phase = np.mod(kacc * t, N)
        if delta:
            phase = phase + delta * (t + centre)
        phasor = np.exp(-2j * np.pi * phase / N)
        taps = (structure.weights if weights is None else weights)[window.shape, r]
        for j in range(structure.taps):
            acc += phasor * taps[:, j] * spectrum[np.mod(b0 + j, L)]
    return correction_matrix(structure) @ acc, acc


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def saturate(value, bits=18):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def quantize(value, shift):
    """Complex float to 18-bit (re, im) integers at 2^shift."""
    re = saturate(round_half_away(np.real(value) * 2.0 ** shift).astype(np.int64))
    im = saturate(round_half_away(np.imag(value) * 2.0 ** shift).astype(np.int64))
    return re, im


def wrap(value, bits=ACC_BITS):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


class FixedTables:
    """Integer tables: C and the phasor ROM at 2^16, H at 2^16 unless it needs more range."""

    def __init__(self, structure):
        self.weights = quantize(structure.weights, COEFF_SHIFT)
        self.phasor = quantize(np.exp(-2j * np.pi * np.arange(N) / N), COEFF_SHIFT)
        self.full = structure.full_correction
        if self.full is not None:
            return
        peak = max(np.abs(structure.correction.real).max(), np.abs(structure.correction.imag).max())
        self.correction_scale = COEFF_SHIFT
        while peak * 2.0 ** self.correction_scale >= 1 << 17:
            self.correction_scale -= 1
        self.output_shift = self.correction_scale + OUTPUT_SHIFT - COEFF_SHIFT
        self.correction = quantize(structure.correction, self.correction_scale)


def block_exponent(re, im):
    for exponent in range(MAX_EXPONENT + 1):
        low, high = -(1 << 17), (1 << 17) - 1
        if all(((v >> exponent).min() >= low) and ((v >> exponent).max() <= high) for v in (re, im)):
            return exponent
    return MAX_EXPONENT


def run_fixed(structure, tables, samples, band_start):
    """Integer datapath; returns the grid rescaled to direct-transform units."""
    fmt = structure.fmt
    seq_lo = sequence_span(fmt)[0]
    kacc = structure.acc_tones(band_start)
    b0 = structure.first_bin(kacc)
    r = structure.residue(kacc)
    acc_r = np.zeros(len(kacc), np.int64)
    acc_i = np.zeros(len(kacc), np.int64)

    # lane transforms
    inputs = np.array([window_input(w, samples) for w in structure.windows])
    spec_r, spec_i = fft.fft_bins(inputs.real.astype(np.int64), inputs.imag.astype(np.int64))

    # rotate and combine
    for index, window in enumerate(structure.windows):
        p = np.mod(kacc * (window.start - seq_lo), N)
        pr, pi = tables.phasor[0][p], tables.phasor[1][p]
        for j in range(structure.taps):
            cr = tables.weights[0][window.shape, r, j]
            ci = tables.weights[1][window.shape, r, j]
            wr = saturate((pr * cr - pi * ci + (1 << 15)) >> 16)
            wi = saturate((pr * ci + pi * cr + (1 << 15)) >> 16)
            b = np.mod(b0 + j, L)
            xr, xi = spec_r[index, b], spec_i[index, b]
            half = 1 << (PRODUCT_SHIFT - 1)
            acc_r = wrap(acc_r + ((wr * xr - wi * xi + half) >> PRODUCT_SHIFT))
            acc_i = wrap(acc_i + ((wr * xi + wi * xr + half) >> PRODUCT_SHIFT))

    # block exponent
    exponent = block_exponent(acc_r, acc_i)
    mant_r, mant_i = acc_r >> exponent, acc_i >> exponent
    scale = 2.0 ** (exponent + OUTPUT_SHIFT + fft.GAIN_SHIFT + PRODUCT_SHIFT - 2 * COEFF_SHIFT)
    if tables.full is not None:
        # floor study only: unbanded float inverse applied to the integer mantissas
        grid = tables.full @ (mant_r + 1j * mant_i) / 2 ** (OUTPUT_SHIFT - COEFF_SHIFT)
        return grid * scale, dict(exponent=exponent, saturated=False)

    # correction
    width = structure.width
    rows = structure.rowclass()
    ka = structure.accumulators
    pad_r = np.zeros(ka + width, np.int64)
    pad_i = np.zeros(ka + width, np.int64)
    pad_r[width // 2: width // 2 + ka] = mant_r
    pad_i[width // 2: width // 2 + ka] = mant_i
    index = (np.arange(TONES) + structure.guard)[:, None] + np.arange(width)[None, :]
    mr, mi = pad_r[index], pad_i[index]
    hr, hi = tables.correction[0][rows], tables.correction[1][rows]
    half = 1 << (tables.output_shift - 1)
    sum_r = (np.sum(hr * mr - hi * mi, axis=1) + half) >> tables.output_shift
    sum_i = (np.sum(hr * mi + hi * mr, axis=1) + half) >> tables.output_shift
    grid_r, grid_i = saturate(sum_r, 16), saturate(sum_i, 16)
    saturated = bool(np.any(grid_r != sum_r) or np.any(grid_i != sum_i))
    return (grid_r + 1j * grid_i) * scale, dict(exponent=exponent, saturated=saturated)
