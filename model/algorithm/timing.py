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
    spec = FORMATS[fmt]
    start = spec["cp"]
    return start, start + SEQ_LEN * spec["reps"]


def symbols_in_sequence(fmt):
    """PUSCH symbols whose useful part overlaps the sequence."""
    lo, hi = sequence_span(fmt)
    table = symbol_table(FORMATS[fmt]["subframes"])
    return [(index, start, cp) for index, (start, cp) in enumerate(table)
            if start < hi and start + FFT_SIZE > lo]
