import numpy as np

from .structure import (Structure, assign_shapes, combine_matrix, fit_correction,
                        fit_full_correction, joint_weights, overlap_windows,
                        rect_windows, sampled_weights)
from .resources import CYCLE_LIMIT
from .timing import FORMATS, TONES

BAND_GUARD = (7, 18)


def guards(width, taps):
    """Accumulators for every correction tap, or the 864-tone band if that breaks the cycle limit.

    With the band only, taps past the accumulators read zero.
    """
    low, high = width // 2, max(width // 2 - 1, 0)
    if (TONES + low + high) * taps > CYCLE_LIMIT:
        return BAND_GUARD
    return low, high


def baseline(fmt, width):
    """A: whole PUSCH symbols, two nearest bins with Dirichlet weights."""
    windows = rect_windows(fmt, masked=False)
    shapes = assign_shapes(windows, "rect")
    low, high = guards(width, 2)
    structure = Structure("A", fmt, windows, shapes, "rect", 2, low, guard_high=high)
    structure.weights = sampled_weights(structure)
    structure.width = width
    cp = FORMATS[fmt]["cp"]
    fit_correction(structure, [combine_matrix(structure, d) for d in (0, cp // 2, cp)])
    return structure


def rectangular(fmt, width, taps=4, full=False):
    """B: PUSCH symbols masked to the sequence, jointly fitted taps, wide correction."""
    windows = rect_windows(fmt, masked=True)
    shapes = assign_shapes(windows, "rect")
    low, high = guards(width, taps) if width else BAND_GUARD
    structure = Structure("B", fmt, windows, shapes, "rect", taps, low, guard_high=high)
    structure.weights = joint_weights(structure)
    structure.width = width
    matrix = combine_matrix(structure)
    if full:
        fit_full_correction(structure, [matrix])
    else:
        fit_correction(structure, [matrix])
    structure.notes["singular"] = np.linalg.svd(matrix, compute_uv=False)
    return structure


def overlapped(fmt, width, taps=4, law="rc"):
    """C: PUSCH symbols and prefix-centred windows with a crossfade partition."""
    windows = overlap_windows(fmt)
    shapes = assign_shapes(windows, law)
    low, high = guards(width, taps)
    structure = Structure("C", fmt, windows, shapes, law, taps, low, guard_high=high)
    structure.weights = sampled_weights(structure)
    structure.width = width
    fit_correction(structure, [combine_matrix(structure)])
    return structure


CHOSEN = dict(taps=4, width=64, law="rc")


def chosen(fmt):
    return overlapped(fmt, CHOSEN["width"], CHOSEN["taps"], CHOSEN["law"])
