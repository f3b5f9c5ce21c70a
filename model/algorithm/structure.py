from dataclasses import dataclass, field

import numpy as np

from .timing import (FFT_SIZE, RATIO, SEQ_LEN, SPECS, TONE_GRID, TONES, preamble_tones,
                     sequence_span, symbols_in_sequence)

L = FFT_SIZE
N = SEQ_LEN


@dataclass
class Window:
    pass_number: int
    start: int          # capture sample of the first FFT input
    lo: int             # mask, capture samples [lo, hi) pass
    hi: int
    shape: int = 0      # window class
    rise: int = 0
    fall: int = 0


@dataclass
class Structure:
    name: str
    fmt: int
    windows: list
    shapes: list            # per class: (rise, fall, first, end) in frame samples
    taper: str              # crossfade law, or "rect"
    taps: int               # J
    guard: int              # accumulator tones kept below the preamble
    weights: np.ndarray = None    # C[class, residue, tap], complex
    width: int = 0          # W
    correction: np.ndarray = None  # H[rowclass, tap], complex
    full_correction: np.ndarray = None  # unbanded H, for floor studies only
    guard_high: int = None  # and above it, same as below unless given
    notes: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.guard_high is None:
            self.guard_high = self.guard

    @property
    def accumulators(self):
        return TONES + self.guard + self.guard_high

    @property
    def step(self):
        return TONE_GRID[self.fmt][1]

    def tones(self, band_start=0):
        return preamble_tones(self.fmt, band_start)

    def acc_tones(self, band_start=0):
        first = self.tones(band_start)[0]
        return first + self.step * (np.arange(self.accumulators) - self.guard)

    def first_bin(self, k):
        odd = self.taps % 2
        return (k + 6 * odd) // RATIO - (self.taps - 1) // 2

    def residue(self, k):
        return np.mod(k, RATIO)

    def rowclass(self):
        return np.mod(self.tones(), RATIO) // self.step

    @property
    def rowclasses(self):
        return RATIO // self.step

    def combine_cycles(self):
        return self.accumulators * self.taps


# CROSSFADE LAWS

def crossfade(t, law):
    if law == "rc":
        return np.sin(np.pi * t / 2) ** 2
    if law == "rc2":
        return np.sin(np.pi / 2 * np.sin(np.pi * t / 2) ** 2) ** 2
    if law == "smoothstep":
        return t * t * t * (10 - 15 * t + 6 * t * t)
    raise ValueError(law)


def window_weight(rise, fall, law):
    q = np.ones(L)
    if law == "rect":
        return q
    m = np.arange(L) + 0.5
    if rise:
        q[:rise] = crossfade(m[:rise] / rise, law)
    if fall:
        q[L - fall:] = crossfade((L - m[L - fall:]) / fall, law)
    return q


# WINDOW LISTS

def rect_windows(fmt, masked=True):
    lo, hi = sequence_span(fmt)
    windows = []
    for _, start, _ in symbols_in_sequence(fmt):
        if masked:
            windows.append(Window(1, start, max(start, lo), min(start + L, hi)))
        else:
            windows.append(Window(1, start, start, start + L))
    return windows


def overlap_windows(fmt, short_fall=256):
    """PUSCH symbols plus one window centred on every prefix between them.

    Where the sequence ends within short_fall samples of the last frame end, one
    more window is placed a half symbol later, so that the last symbol keeps its
    full crossfade and the taper of the new window lies in the masked region.
    """
    lo, hi = sequence_span(fmt)
    symbols = symbols_in_sequence(fmt)
    starts = []
    for index, (_, start, cp) in enumerate(symbols):
        starts.append((start, 1))
        if index + 1 < len(symbols):
            after, cp_after = symbols[index + 1][1], symbols[index + 1][2]
            starts.append((after - cp_after // 2 - L // 2, 2))
    last = starts[-1][0]
    if last + L - hi < short_fall:
        starts.append((last + L // 2 + 144 // 2, 2))
    return [Window(p, s, max(s, lo), min(s + L, hi)) for s, p in starts]


def assign_shapes(windows, law):
    """Crossfade lengths from the neighbours and the mask, then class numbers."""
    keys = []
    for index, window in enumerate(windows):
        first = window.lo - window.start
        end = window.hi - window.start
        if law == "rect":
            rise = fall = 0
        else:
            previous = windows[index - 1] if index else None
            following = windows[index + 1] if index + 1 < len(windows) else None
            fall = window.start + L - following.start if following else None
            rise = previous.start + L - window.start if previous else None
            if rise is None:
                rise = min(first, L - fall)
            if fall is None:
                fall = L - max(end, rise)
            assert 0 <= rise and 0 <= fall and rise + fall <= L
        window.rise, window.fall = rise, fall
        keys.append((rise, fall, first, end))
    shapes = sorted(set(keys), key=keys.index)
    for window, key in zip(windows, keys):
        window.shape = shapes.index(key)
    return shapes


# RESPONSES

def tone_response(first, end, bins, k):
    """FFT bins of a unit tone k (absolute, window start at t = 0), mask [first, end)."""
    delta = k[None, :] / RATIO - bins[:, None]
    z = np.exp(2j * np.pi * delta / L)
    count = end - first
    near = np.abs(np.mod(delta + L / 2, L) - L / 2) < 1e-9
    safe = np.where(near, 0.5, 1 - z)
    value = z ** first * (1 - z ** count) / safe
    return np.where(near, count * z ** first, value)


def weighted_response(q, first, end, kout, kin):
    """sum_m q(m) e^{j 2 pi (kin - kout) m / N} over the mask, for the tone pairs."""
    m = np.arange(first, end)
    basis_in = np.exp(2j * np.pi * np.outer(m, kin) / N)
    basis_out = np.exp(-2j * np.pi * np.outer(kout, m) / N)
    return (basis_out * q[first:end][None, :]) @ basis_in


def weight_spectrum(q, offsets):
    m = np.arange(L)
    return np.exp(-2j * np.pi * np.outer(offsets, m) / L) @ q / L


def tap_offsets(taps):
    """v - b for residue r (rows) and tap j (columns)."""
    r = np.arange(RATIO)
    j = np.arange(taps)
    odd = taps % 2
    base = r / RATIO - (odd * (r >= 6)) + (taps - 1) // 2
    return base[:, None] - j[None, :]


def sampled_weights(structure):
    offsets = tap_offsets(structure.taps)
    table = np.zeros((len(structure.shapes), RATIO, structure.taps), complex)
    for index, (rise, fall, _, _) in enumerate(structure.shapes):
        if structure.taper == "rect":
            q = np.ones(L)
        else:
            q = window_weight(rise, fall, structure.taper)
        table[index] = weight_spectrum(q, offsets.ravel()).reshape(offsets.shape)
    return table


def fitted_weights(structure, ridge=1e-9):
    """Least-squares taps per class and residue against the weighted window transform."""
    kin = structure.tones()
    table = np.zeros((len(structure.shapes), RATIO, structure.taps), complex)
    for index, (rise, fall, first, end) in enumerate(structure.shapes):
        q = window_weight(rise, fall, structure.taper)
        for r in range(RATIO):
            kout = kin[np.mod(kin, RATIO) == r]
            b0 = structure.first_bin(kout)
            bins = np.unique(np.concatenate([b0 + j for j in range(structure.taps)]))
            response = tone_response(first, end, bins, kin)
            target = weighted_response(q, first, end, kout, kin)
            gram = np.zeros((structure.taps, structure.taps), complex)
            cross = np.zeros(structure.taps, complex)
            for row, b in enumerate(b0):
                a = response[np.searchsorted(bins, b + np.arange(structure.taps))]
                gram += a.conj() @ a.T
                cross += a.conj() @ target[row]
            gram += ridge * np.trace(gram).real / structure.taps * np.eye(structure.taps)
            table[index, r] = np.linalg.solve(gram, cross)
    return table


def support(fmt, delay):
    """Capture samples that hold the received preamble for a delay."""
    spec = SPECS[fmt]
    lo, hi = sequence_span(fmt)
    return lo - spec["cp"] + delay, hi + delay


def combine_matrix(structure, delay=0, band_start=0, kin=None, move=0.0):
    """Accumulators per unit tone coefficient, normalised to the direct transform. The input
    tones are the preamble tones unless kin gives others. With move, each input tone is moved by
    that many fine tones and each window turned back by the phase of its centre, as the
    frequency offset of the core does."""
    fmt = structure.fmt
    reps = SPECS[fmt]["reps"]
    if kin is None:
        kin = structure.tones(band_start)
    kin = kin + move
    kacc = structure.acc_tones(band_start)
    b0 = structure.first_bin(kacc)
    r = structure.residue(kacc)
    seq_lo = sequence_span(fmt)[0]
    sig_lo, sig_hi = support(fmt, delay)
    matrix = np.zeros((len(kacc), len(kin)), complex)
    for window in structure.windows:
        first = max(window.lo, sig_lo) - window.start
        end = min(window.hi, sig_hi) - window.start
        if end <= first:
            continue
        t = window.start - seq_lo
        bins = np.arange(b0.min(), b0.max() + structure.taps)
        response = tone_response(first, end, bins, kin) * np.exp(2j * np.pi * kin * t / N)[None, :]
        phasor = np.exp(-2j * np.pi * np.mod(kacc * t, N) / N)
        if move:
            phasor = phasor * np.exp(-2j * np.pi * move * (t + L / 2) / N)
        weights = structure.weights[window.shape, r]
        acc = np.zeros((len(kacc), len(kin)), complex)
        for j in range(structure.taps):
            acc += weights[:, j, None] * response[b0 + j - bins[0]]
        matrix += phasor[:, None] * acc
    return matrix / (N * reps)


def off_grid_tones(structure, band_start=0):
    """Fine tones of the band between the preamble tones (none for formats 0 and 1)."""
    kin = structure.tones(band_start)
    every = np.arange(kin[0], kin[-1] + 1)
    return every[np.mod(every - kin[0], structure.step) != 0]


def correction_matrix(structure):
    """Banded H as a full (839 x KA) matrix; taps outside the accumulators read zero."""
    if structure.full_correction is not None:
        return structure.full_correction
    ka = structure.accumulators
    width = structure.width
    rows = structure.rowclass()
    full = np.zeros((TONES, ka), complex)
    for i in range(TONES):
        for t in range(width):
            column = i + structure.guard + t - width // 2
            if 0 <= column < ka:
                full[i, column] = structure.correction[rows[i], t]
    return full


def fit_correction(structure, matrices, ridge=1e-10):
    """Least-squares banded H per row class, pooled over the given combine matrices."""
    ka = structure.accumulators
    width = structure.width
    rows = structure.rowclass()
    table = np.zeros((structure.rowclasses, width), complex)
    stacked = np.concatenate(matrices, axis=1)
    target = np.concatenate([np.eye(TONES)] * len(matrices), axis=1)
    padded = np.zeros((ka + width, stacked.shape[1]), complex)
    padded[width // 2: width // 2 + ka] = stacked
    for row_class in range(structure.rowclasses):
        members = np.nonzero(rows == row_class)[0]
        a = padded[(members + structure.guard)[:, None] + np.arange(width)[None, :]]
        flat = a.transpose(1, 0, 2).reshape(width, -1)
        gram = flat.conj() @ flat.T
        cross = flat.conj() @ target[members].reshape(-1)
        gram += ridge * np.trace(gram).real / width * np.eye(width)
        table[row_class] = np.linalg.solve(gram, cross)
    structure.correction = table
    return table


def fit_full_correction(structure, matrices, ridge=1e-10):
    stacked = np.concatenate(matrices, axis=1)
    target = np.concatenate([np.eye(TONES)] * len(matrices), axis=1)
    gram = stacked @ stacked.conj().T
    gram += ridge * np.trace(gram).real / len(gram) * np.eye(len(gram))
    structure.full_correction = np.linalg.solve(gram.T, (target @ stacked.conj().T).T).T
    return structure.full_correction


def joint_weights(structure, ridge=1e-9):
    """Least-squares taps per class and residue against the direct transform itself.

    All windows are fitted together, so the weights can also make up the gain that
    the prefixes outside every window take away.
    """
    fmt = structure.fmt
    reps = SPECS[fmt]["reps"]
    kin = structure.tones()
    kacc = structure.acc_tones()
    inside = (kacc >= kin[0]) & (kacc <= kin[-1])
    b0 = structure.first_bin(kacc)
    seq_lo = sequence_span(fmt)[0]
    bins = np.arange(b0.min(), b0.max() + structure.taps)
    classes = len(structure.shapes)
    taps = structure.taps
    responses = []
    for window in structure.windows:
        t = window.start - seq_lo
        response = tone_response(window.lo - window.start, window.hi - window.start, bins, kin)
        responses.append((window.shape, t, response * np.exp(2j * np.pi * kin * t / N)[None, :]))
    table = np.zeros((classes, RATIO, taps), complex)
    for r in range(RATIO):
        members = np.nonzero((np.mod(kacc, RATIO) == r) & inside)[0]
        design = np.zeros((len(members), classes, taps, TONES), complex)
        for shape, t, response in responses:
            phasor = np.exp(-2j * np.pi * np.mod(kacc[members] * t, N) / N)
            for j in range(taps):
                design[:, shape, j] += phasor[:, None] * response[b0[members] + j - bins[0]]
        design /= N * reps
        flat = design.reshape(len(members), classes * taps, TONES).transpose(1, 0, 2)
        flat = flat.reshape(classes * taps, -1)
        target = np.zeros((len(members), TONES))
        target[np.arange(len(members)), kacc[members] - kin[0]] = 1
        gram = flat.conj() @ flat.T
        gram += ridge * np.trace(gram).real / len(gram) * np.eye(len(gram))
        table[:, r] = np.linalg.solve(gram, flat.conj() @ target.reshape(-1)).reshape(classes, taps)
    return table



def off_grid_weights(structure, moves=(), move_weight=0.0, ridge=1e-9):
    """Least-squares taps per class and residue against the direct transform over every fine tone
    of the band, all windows together.

    The fine tones off the preamble grid (format 3: three of every four) are zeros of the target,
    so the combine passes as little of them as four taps allow. Each preamble tone is also fitted
    moved by every fraction of a fine tone in moves, each window turned back by the phase of its
    centre as the frequency offset of the core does, against the tone unmoved, with move_weight.
    The response of a tone pair depends only on the residue and the distance of the two tones, so
    the fit runs over distances, each counted as often as the band holds it. Classes that no
    window uses stay zero.
    """
    fmt = structure.fmt
    reps = SPECS[fmt]["reps"]
    taps = structure.taps
    kin = structure.tones()
    distance = np.arange(kin[0] - kin[-1], kin[-1] - kin[0] + 1)
    on_grid = np.mod(distance, structure.step) == 0
    seq_lo = sequence_span(fmt)[0]
    classes = sorted({window.shape for window in structure.windows})

    def design(kout, distances, move):
        rows = np.zeros((len(distances), len(classes), taps), complex)
        b0 = structure.first_bin(kout)
        for window in structure.windows:
            t = window.start - seq_lo
            response = tone_response(window.lo - window.start, window.hi - window.start,
                                     b0 + np.arange(taps), kout + distances + move)
            turn = np.exp(2j * np.pi * (distances * t - move * L / 2) / N)
            rows[:, classes.index(window.shape)] += (response * turn).T
        return rows.reshape(len(distances), -1) / (N * reps)

    table = np.zeros((max(classes) + 1, RATIO, taps), complex)
    for r in sorted(set(np.mod(kin, RATIO))):
        outputs = kin[np.mod(kin, RATIO) == r]
        count = np.array([np.count_nonzero((outputs + d >= kin[0]) & (outputs + d <= kin[-1]))
                          for d in distance], float)
        scale = np.sqrt(count)
        parts = [design(outputs[0], distance, 0.0) * scale[:, None]]
        targets = [scale * (distance == 0)]
        scale = np.sqrt(move_weight * count[on_grid])
        for move in moves:
            parts.append(design(outputs[0], distance[on_grid], move) * scale[:, None])
            targets.append(scale * (distance[on_grid] == 0))
        rows = np.concatenate(parts)
        target = np.concatenate(targets)
        gram = rows.conj().T @ rows
        gram += ridge * np.trace(gram).real / len(gram) * np.eye(len(gram))
        solution = np.linalg.solve(gram, rows.conj().T @ target).reshape(len(classes), taps)
        table[classes, r] = solution
    return table
