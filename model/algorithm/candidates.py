import numpy as np

from .structure import (Structure, assign_shapes, combine_matrix, fit_correction,
                        fit_full_correction, joint_weights, off_grid_weights, overlap_windows,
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
F3_CLASS = 8

# Format 3 preamble tones are also fitted moved by +-625 and +-1,250 Hz (half and one fine tone),
# the ends of the offset register, because weights fitted with the off-grid zeros alone lose
# 7 dB at 1,250 Hz.
F3_MOVES = (-1.0, -0.5, 0.5, 1.0)
F3_MOVE_WEIGHT = 0.5


def chosen(fmt):
    if fmt == 3:
        return format3()
    return overlapped(fmt, CHOSEN["width"], CHOSEN["taps"], CHOSEN["law"])


def weight_classes():
    """(rise, fall) of every weight class of formats 0 and 1, in the order of the lists."""
    classes = []
    for fmt in FORMATS:
        windows = overlap_windows(fmt)
        assign_shapes(windows, CHOSEN["law"])
        for window in windows:
            if (window.rise, window.fall) not in classes:
                classes.append((window.rise, window.fall))
    return classes


def format3(own=True, width=CHOSEN["width"], moves=F3_MOVES, move_weight=F3_MOVE_WEIGHT):
    """F: format 3 on the chosen format 0 windows, with class + 8 for the weights and three rows.

    Classes 0 to 7 hold the sampled weights of formats 0 and 1. Classes 8 to 15 hold format 3's
    own, fitted with the off-grid fine tones as zeros and the moved tones, or with own False a
    copy of 0 to 7.
    """
    classes = weight_classes()
    windows = overlap_windows(0)
    assign_shapes(windows, CHOSEN["law"])
    for window in windows:
        window.shape = classes.index((window.rise, window.fall))
    shapes = [(rise, fall, 0, 0) for rise, fall in classes]
    low, high = guards(width, CHOSEN["taps"])
    structure = Structure("F", 3, windows, shapes, CHOSEN["law"], CHOSEN["taps"], low, guard_high=high)
    shared = sampled_weights(structure)
    structure.weights = np.concatenate([shared, shared])
    for window in structure.windows:
        window.shape += F3_CLASS
    if own:
        fitted = off_grid_weights(structure, moves, move_weight)
        structure.weights[F3_CLASS:] = 0
        structure.weights[F3_CLASS:len(fitted)] = fitted[F3_CLASS:]
    structure.width = width
    fit_correction(structure, [combine_matrix(structure)])
    return structure
