import numpy as np

from .config import FFT_SIZE, RATIO, SEQ_LEN, TONE_GRID, check_band, weight_class
from .fft import round_half_away, saturate

PHASES = SEQ_LEN
OCTANT = PHASES // 8
QUADRANT = PHASES // 4
ACC_BITS = 32
PRODUCT_SHIFT = 12
OFFSET_BITS = 13          # frequency offset register, two's complement
OFFSET_FRAC = 12          # offset LSB is 2^-12 of a tone (1,250 / 4,096 Hz)
ROTATE_SHIFT = 16


# PHASOR ROM

def phasor(p):
    """round(2^16 exp(-j 2 pi p / 24576)) as (re, im)."""
    angle = 2.0 * np.pi * (np.asarray(p, dtype=np.int64) % PHASES) / PHASES
    re = round_half_away(65536.0 * np.cos(angle)).astype(np.int64)
    im = round_half_away(-65536.0 * np.sin(angle)).astype(np.int64)
    return re, im


def octant_table():
    """Phasors of phases 0 to 3,072 inclusive; the last entry saves a special case at 45 degrees."""
    return phasor(np.arange(OCTANT + 1))


def phasor_from_octant(p, table=None):
    """Rebuild any phasor from the octant table, as the ROM rotation logic does."""
    re_table, im_table = table if table is not None else octant_table()
    p = np.asarray(p, dtype=np.int64) % PHASES
    quadrant = p // QUADRANT
    r = p % QUADRANT
    upper = r > OCTANT
    index = np.where(upper, QUADRANT - r, r)
    a = re_table[index]
    b = im_table[index]

    # second octant of the quadrant: P(r) = -j conj(P(6144 - r))
    re = np.where(upper, -b, a)
    im = np.where(upper, -a, b)

    # quadrant rotation by (-j)^quadrant
    for _ in range(3):
        turn = quadrant > 0
        re, im = np.where(turn, im, re), np.where(turn, -re, im)
        quadrant = quadrant - turn
    return re, im


# COMBINE

def wrap(v, bits=ACC_BITS):
    half = 1 << (bits - 1)
    return ((np.asarray(v, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def accumulator_tones(band_start, structure, fmt=0):
    """Fine tone k_abs of every accumulator: 12 band_start + 7 - UM + u for formats 0 and 1,
    12 band_start + 48 + 4 (u - UM) for format 3."""
    check_band(fmt, band_start)
    first, step = TONE_GRID[fmt]
    return RATIO * band_start + first + step * (np.arange(structure.KA) - structure.UM)


def signed_offset(value):
    value = int(value) & ((1 << OFFSET_BITS) - 1)
    return value - (1 << OFFSET_BITS) if value >> (OFFSET_BITS - 1) else value


def window_centre(window):
    """Window centre from the sequence start, from t_w and the turn count of the list entry."""
    return window["t_w"] + PHASES * window.get("turn", 0) + FFT_SIZE // 2


def offset_phase(offset, window):
    """floor(f T / 2^12): the phase in 1/24,576 turns that antenna offset f gives window centre T."""
    return (signed_offset(offset) * window_centre(window)) >> OFFSET_FRAC


def rotate(cr, ci, rr, ri):
    """sat18((c_re r_re >>> 16) - (c_im r_im >>> 16)) and the like: c turned by phasor r."""
    re = saturate((cr * rr >> ROTATE_SHIFT) - (ci * ri >> ROTATE_SHIFT))
    im = saturate((cr * ri >> ROTATE_SHIFT) + (ci * rr >> ROTATE_SHIFT))
    return re, im


def coefficients(k_abs, t_w, cls, structure, theta=0):
    """c = sat18((P C + 2^15) >>> 16) for every tone (rows) and tap (columns), P turned by theta."""
    pr, pi = phasor((k_abs * t_w + theta) % PHASES)
    residue = k_abs % RATIO
    cr = structure.weights_re[cls][residue]
    ci = structure.weights_im[cls][residue]
    pr = pr[:, None]
    pi = pi[:, None]
    re = saturate((pr * cr - pi * ci + (1 << 15)) >> 16)
    im = saturate((pr * ci + pi * cr + (1 << 15)) >> 16)
    return re, im


def tap_index(band_start, structure, fmt=0):
    """Bin buffer index of every tone and tap."""
    k_abs = accumulator_tones(band_start, structure, fmt)
    first = structure.first_tap(k_abs) - (band_start - structure.BM)
    index = first[:, None] + np.arange(structure.J)[None, :]
    if index.min() < 0 or index.max() >= structure.NB:
        raise ValueError("tap outside the bin buffer")
    return index


def lane_coefficients(k_abs, window, structure, offsets, fmt=0):
    """Coefficients of the antennas of one lane: the first from its turned phasor, the second
    from the first turned by the difference of the two offset phases."""
    phases = [offset_phase(f, window) for f in offsets]
    cls = weight_class(window["class"], fmt)
    cr, ci = coefficients(k_abs, window["t_w"], cls, structure, phases[0] % PHASES)
    out = [(cr, ci)]
    for phase in phases[1:]:
        rr, ri = phasor((phase - phases[0]) % PHASES)
        out.append(rotate(cr, ci, rr, ri))
    return out


def window_products(kept_re, kept_im, window, band_start, structure, offsets=None, fmt=0):
    """Products ((c X) + 2^11) >>> 12 of one window, shape (antennas, KA, J).

    Antennas 2 l and 2 l + 1 share lane l, and offsets holds one register value per antenna.
    """
    antennas = kept_re.shape[0]
    offsets = [0] * antennas if offsets is None else list(offsets)
    k_abs = accumulator_tones(band_start, structure, fmt)
    coeffs = []
    for first in range(0, antennas, 2):
        coeffs += lane_coefficients(k_abs, window, structure, offsets[first:first + 2], fmt)
    index = tap_index(band_start, structure, fmt)
    half = 1 << (PRODUCT_SHIFT - 1)
    re = np.zeros((antennas,) + index.shape, dtype=np.int64)
    im = np.zeros((antennas,) + index.shape, dtype=np.int64)
    for antenna, (cr, ci) in enumerate(coeffs):
        xr = kept_re[antenna][index]
        xi = kept_im[antenna][index]
        re[antenna] = (cr * xr - ci * xi + half) >> PRODUCT_SHIFT
        im[antenna] = (cr * xi + ci * xr + half) >> PRODUCT_SHIFT
    return re, im


def combine(kept_re, kept_im, windows, band_start, structure, offsets=None, fmt=0):
    """Accumulators (antennas, KA) after every window of a grid; kept bins are (windows, antennas, NB)."""
    antennas = kept_re.shape[1]
    acc_re = np.zeros((antennas, structure.KA), dtype=np.int64)
    acc_im = np.zeros((antennas, structure.KA), dtype=np.int64)
    for w, window in enumerate(windows):
        re, im = window_products(kept_re[w], kept_im[w], window, band_start, structure, offsets, fmt)
        acc_re += re.sum(axis=-1)
        acc_im += im.sum(axis=-1)

    # the hardware wraps on every update, and wrapping commutes with the sum
    return wrap(acc_re), wrap(acc_im)


def kept_bins(bins_re, bins_im, band_start, structure):
    """Keep NB bins from (band_start - BM) mod 2048 of natural-order bins (..., 2048)."""
    index = (band_start - structure.BM + np.arange(structure.NB)) % FFT_SIZE
    return bins_re[..., index], bins_im[..., index]
