import numpy as np

from .config import TONES
from .fft import saturate

MANTISSA_BITS = 18
MAX_EXPONENT = 14


def block_exponent(acc_re, acc_im):
    """Smallest e in 0..14 with every acc >>> e inside 18 bits, per antenna (rows)."""
    acc_re = np.atleast_2d(acc_re)
    acc_im = np.atleast_2d(acc_im)
    low = -(1 << (MANTISSA_BITS - 1))
    high = (1 << (MANTISSA_BITS - 1)) - 1
    exponent = np.full(acc_re.shape[0], MAX_EXPONENT, dtype=np.int64)
    for e in range(MAX_EXPONENT, -1, -1):
        fits = ((acc_re >> e).min(axis=1) >= low) & ((acc_re >> e).max(axis=1) <= high) & \
            ((acc_im >> e).min(axis=1) >= low) & ((acc_im >> e).max(axis=1) <= high)
        exponent = np.where(fits, e, exponent)
    return exponent


def mantissas(acc_re, acc_im, exponent):
    e = np.asarray(exponent, dtype=np.int64)[:, None]
    return np.atleast_2d(acc_re) >> e, np.atleast_2d(acc_im) >> e


def correct(m_re, m_im, structure, fmt=0):
    """Banded correction of mantissas (antennas, KA) to 16-bit grid tones (antennas, 839).

    Returns grid re, grid im and a per-antenna flag set where any component saturated.
    """
    W = structure.W
    first = np.arange(TONES) + structure.UM - W // 2
    index = first[:, None] + np.arange(W)[None, :]
    rows = structure.rows(fmt)
    hr = structure.h_re[rows]
    hi = structure.h_im[rows]
    xr = m_re[:, index]
    xi = m_im[:, index]
    s_re = (hr * xr - hi * xi).sum(axis=-1)
    s_im = (hr * xi + hi * xr).sum(axis=-1)
    half = 1 << (structure.SH - 1)
    v_re = (s_re + half) >> structure.SH
    v_im = (s_im + half) >> structure.SH
    g_re = saturate(v_re, 16)
    g_im = saturate(v_im, 16)
    clipped = ((g_re != v_re) | (g_im != v_im)).any(axis=-1)
    return g_re, g_im, clipped


def header_exponent(e, structure):
    return np.asarray(e, dtype=np.int64) + structure.SH - 12
