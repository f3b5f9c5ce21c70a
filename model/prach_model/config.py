import json
import os

import numpy as np

FFT_SIZE = 2048
SEQ_LEN = 24576
RATIO = 12
SUBFRAME = 30720
SLOT = 15360
TONES = 839
TONE_OFFSET = 7

# long preamble formats: cyclic prefix, sequence repeats, captured subframes
FORMATS = {
    0: {"cp": 3168, "reps": 1, "subframes": 1},
    1: {"cp": 21024, "reps": 2, "subframes": 3},
    3: {"cp": 3168, "reps": 1, "subframes": 1},
}

# preamble tone k is fine tone 12 band_start + first + step k
TONE_GRID = {0: (TONE_OFFSET, 1), 1: (TONE_OFFSET, 1), 3: (48, 4)}

# format 3: band starts that keep every tap bin inside -1024 to 1023, its weight classes
# (class XOR 8 of the list entry) and its correction rows (12 + k3 mod 3)
F3_BAND_RANGE = (-1016, 728)
F3_CLASS = 8
F3_ROW = 12
F3_ROWS = 3

# occasions of one window sit B bins apart, and the descriptor holds the band in 13 bits
OCCASION_BINS = {0: 72, 1: 72, 3: 288}
MAX_OCCASIONS_LOG2 = 3
BAND_FIELD_BITS = 13

SHORT_WINDOW_FRAMES = 6144
LIMITS = {"J": (1, 8), "KA": (1, 1024), "NB": (1, 320), "W": (16, 64)}
MAX_WINDOWS = 64
MAX_CLASSES = 16
MAX_ROWCLASSES = 16

# chosen structure of each format, written by model.algorithm.generate
TABLE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "core", "tables")


def structure_path(fmt):
    return os.path.normpath(os.path.join(TABLE_DIR, "structure_format%d.json" % fmt))


# TONES OF A FORMAT

def band_served(fmt, band_start):
    """Formats 0 and 1 take every band start and wrap modulo 2048. Format 3 takes a range of the
    unwrapped band, because a sum above bin 1,023 would wrap back into it."""
    if fmt == 3:
        return F3_BAND_RANGE[0] <= band_start <= F3_BAND_RANGE[1]
    return fmt in FORMATS


def occasion_band(fmt, band_start, index):
    """Band of occasion `index`: SCHED_BAND sign-extended plus index B, never wrapped.

    band_start is a signed value or its 11-bit field.
    """
    band_start = int(band_start) & 0x7FF
    if band_start & 0x400:
        band_start -= 2048
    return band_start + int(index) * OCCASION_BINS[fmt]


def band_field(band):
    """desc_band_start[12:0] of an occasion's band."""
    return int(band) & ((1 << BAND_FIELD_BITS) - 1)


def occasion_count(occasions_log2):
    if not 0 <= int(occasions_log2) <= MAX_OCCASIONS_LOG2:
        raise ValueError("occasions_log2 must be 0 to %d" % MAX_OCCASIONS_LOG2)
    return 1 << int(occasions_log2)


def check_band(fmt, band_start):
    if not band_served(fmt, band_start):
        raise ValueError("band start %d outside the range of format %d" % (band_start, fmt))


def weight_class(cls, fmt):
    return cls ^ F3_CLASS if fmt == 3 else cls


# FRAME TIMING

def symbol_starts(subframes):
    """Start of the useful part of every PUSCH symbol in a capture of whole subframes."""
    starts = []
    for subframe in range(subframes):
        for slot in range(2):
            position = subframe * SUBFRAME + slot * SLOT
            for symbol in range(7):
                position += 160 if symbol == 0 else 144
                starts.append(position)
                position += FFT_SIZE
    return starts


def sequence_span(fmt):
    spec = FORMATS[fmt]
    return spec["cp"], spec["cp"] + SEQ_LEN * spec["reps"]


def capture_frames(fmt):
    return FORMATS[fmt]["subframes"] * SUBFRAME


def window_entry(start, lo, hi, t_w, pass_=0, cls=0):
    return {"pass": pass_, "start": int(start), "lo": int(lo), "hi": int(hi),
            "class": int(cls), "t_w": int(t_w) % SEQ_LEN, "turn": int(t_w) // SEQ_LEN}


def pusch_windows(fmt):
    """One window per PUSCH symbol that overlaps the sequence, masked to the sequence."""
    first, end = sequence_span(fmt)
    entries = []
    for start in symbol_starts(FORMATS[fmt]["subframes"]):
        if start < end and start + FFT_SIZE > first:
            lo = max(first - start, 0)
            hi = min(end - start, FFT_SIZE)
            entries.append(window_entry(start, lo, hi, start - first))
    return entries


def short_windows(entries=None, frames=SHORT_WINDOW_FRAMES):
    """Windows of both passes that end inside a short capture (default: the chosen format 0 list)."""
    if entries is None:
        with open(structure_path(0)) as f:
            entries = json.load(f)["windows"]["0"]
    return [dict(w) for w in entries if w["start"] + FFT_SIZE <= frames]


# STRUCTURE

def nearest_bin_weights(taps, classes=1):
    """Weight 1.0 on the tap holding the bin nearest each residue, zero elsewhere."""
    weights = np.zeros((classes, RATIO, taps), dtype=np.int64)
    for residue in range(RATIO):
        nearest = 0 if residue * 2 < RATIO else 1
        weights[:, residue, taps // 2 - 1 + nearest] = 1 << 16
    return weights


def identity_h(width):
    h = np.zeros((1, width), dtype=np.int64)
    h[0, width // 2] = 1 << 16
    return h


def default_config():
    """Sizes of the chosen structure with plain tables: nearest bin, identity H, symbol windows."""
    taps = 4
    weights = nearest_bin_weights(taps)
    h = identity_h(64)
    return {
        "J": taps, "KA": 902, "UM": 32, "NB": 320, "BM": 16, "W": 64, "SH": 18,
        "weights": {"re": weights.tolist(), "im": np.zeros_like(weights).tolist()},
        "h": {"re": h.tolist(), "im": np.zeros_like(h).tolist()},
        "rowclass": [0] * TONES,
        "windows": {"0": pusch_windows(0), "1": pusch_windows(1)},
    }


class Structure:
    """Structure parameters and tables of the combine and correction, checked on load."""

    def __init__(self, spec):
        self.J = int(spec["J"])
        self.KA = int(spec["KA"])
        self.UM = int(spec["UM"])
        self.NB = int(spec["NB"])
        self.BM = int(spec["BM"])
        self.W = int(spec["W"])
        self.SH = int(spec["SH"])
        self.weights_re = np.array(spec["weights"]["re"], dtype=np.int64)
        self.weights_im = np.array(spec["weights"]["im"], dtype=np.int64)
        self.h_re = np.array(spec["h"]["re"], dtype=np.int64)
        self.h_im = np.array(spec["h"]["im"], dtype=np.int64)
        self.rowclass = np.array(spec["rowclass"], dtype=np.int64)
        self.windows = {str(k): [dict(w) for w in v] for k, v in spec["windows"].items()}
        self.check()

    @classmethod
    def load(cls, path=None):
        if path is None:
            return cls(default_config())
        with open(path) as f:
            return cls(json.load(f))

    @classmethod
    def chosen(cls, fmt):
        return cls.load(structure_path(fmt))

    def check(self):
        for name, (low, high) in LIMITS.items():
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError("%s = %d outside %d to %d" % (name, value, low, high))
        if self.J % 2 and self.J != 1:
            raise ValueError("J must be 1 or even")
        if self.W % 4:
            raise ValueError("W must be a multiple of 4")
        if not 1 <= self.SH <= 40:
            raise ValueError("SH = %d out of range" % self.SH)
        if self.weights_re.shape[1:] != (RATIO, self.J) or self.weights_re.shape[0] > MAX_CLASSES:
            raise ValueError("weights must be (classes <= 16, 12, J)")
        if self.h_re.shape[1] != self.W or self.h_re.shape[0] > MAX_ROWCLASSES:
            raise ValueError("h must be (rowclasses <= 16, W)")
        for table in (self.weights_re, self.weights_im, self.h_re, self.h_im):
            if table.min() < -(1 << 17) or table.max() >= (1 << 17):
                raise ValueError("table value outside 18 bits")
        if self.rowclass.shape != (TONES,) or self.rowclass.max() >= self.h_re.shape[0] or \
                self.rowclass.min() < 0:
            raise ValueError("rowclass must map 839 tones to rows of h")

        # tap bins inside the bin buffer for the tone grid of every format served
        for fmt in self.formats():
            low_bin, high_bin = self.tap_span(fmt)
            if low_bin < -self.BM or high_bin >= self.NB - self.BM:
                raise ValueError("format %d tap bins %d to %d leave the bin buffer" % (fmt, low_bin, high_bin))
        if self.UM - self.W // 2 < 0 or TONES - 1 + self.UM - self.W // 2 + self.W - 1 >= self.KA:
            raise ValueError("correction taps leave the accumulators")
        for name, entries in self.windows.items():
            if len(entries) > MAX_WINDOWS:
                raise ValueError("window list %s longer than %d" % (name, MAX_WINDOWS))
            fmt = 3 if name == "3" else 0
            for w in entries:
                if not 0 <= w["lo"] <= w["hi"] <= FFT_SIZE or \
                        weight_class(w["class"], fmt) >= self.weights_re.shape[0]:
                    raise ValueError("bad window entry %r" % (w,))

    def formats(self):
        """Tone grids to check: formats 0 and 1 always, format 3 where the structure has its list."""
        return (0, 3) if "3" in self.windows else (0,)

    def tap_span(self, fmt):
        """First and last tap bin of the accumulators, counted from band_start."""
        first, step = TONE_GRID[fmt]
        k_first = first - step * self.UM
        k_last = k_first + step * (self.KA - 1)
        return self.first_tap(k_first), self.first_tap(k_last) + self.J - 1

    def rows(self, fmt):
        """Correction row of each of the 839 tones: the row-class map for formats 0 and 1, and
        12 + k3 mod 3 for format 3."""
        if fmt == 3:
            return F3_ROW + np.arange(TONES) % F3_ROWS
        return self.rowclass

    def has_rows(self, fmt):
        if fmt == 3:
            return self.h_re.shape[0] >= F3_ROW + F3_ROWS
        return fmt in (0, 1)

    def first_tap(self, k_abs):
        """Tap bin of tap 0 for absolute tones."""
        if self.J == 1:
            return k_abs // RATIO
        return k_abs // RATIO - self.J // 2 + 1

    def window_list(self, name):
        return self.windows[str(name)]

    def to_dict(self):
        return {
            "J": self.J, "KA": self.KA, "UM": self.UM, "NB": self.NB, "BM": self.BM,
            "W": self.W, "SH": self.SH,
            "weights": {"re": self.weights_re.tolist(), "im": self.weights_im.tolist()},
            "h": {"re": self.h_re.tolist(), "im": self.h_im.tolist()},
            "rowclass": self.rowclass.tolist(),
            "windows": self.windows,
        }
