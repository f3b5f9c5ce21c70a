import numpy as np

FFT_SIZE = 2048
SEQ_LEN = 24576
RATIO = SEQ_LEN // FFT_SIZE
SUBFRAME = 30720
SLOT = 15360
TONES = 839
TONE_OFFSET = 7

# PRACH long preamble formats (cp, sequence repeats, subframes captured)
FORMATS = {
    0: dict(cp=3168, reps=1, subframes=1),
    1: dict(cp=21024, reps=2, subframes=3),
}

# Format 3 runs on the format 0 capture and window list, so it is kept apart from the formats
# that have window lists of their own.
FORMAT3 = dict(cp=3168, reps=1, subframes=1)
SPECS = {**FORMATS, 3: FORMAT3}

# preamble tone k is fine tone 12 band_start + first + step k
TONE_GRID = {0: (TONE_OFFSET, 1), 1: (TONE_OFFSET, 1), 3: (48, 4)}


def preamble_tones(fmt, band_start=0):
    first, step = TONE_GRID[fmt]
    return RATIO * band_start + first + step * np.arange(TONES)


def symbol_table(subframes):
    """(useful start, cp length) of every PUSCH symbol in the capture."""
    table = []
    for subframe in range(subframes):
        for slot in range(2):
            position = subframe * SUBFRAME + slot * SLOT
            for symbol in range(7):
                cp = 160 if symbol == 0 else 144
                position += cp
                table.append((position, cp))
                position += FFT_SIZE
    return table


def sequence_span(fmt):
    spec = SPECS[fmt]
    start = spec["cp"]
    return start, start + SEQ_LEN * spec["reps"]


def symbols_in_sequence(fmt):
    """PUSCH symbols whose useful part overlaps the sequence."""
    lo, hi = sequence_span(fmt)
    table = symbol_table(SPECS[fmt]["subframes"])
    return [(index, start, cp) for index, (start, cp) in enumerate(table)
            if start < hi and start + FFT_SIZE > lo]
