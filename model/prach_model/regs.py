import numpy as np

from .config import F3_CLASS, F3_ROW, F3_ROWS, RATIO, TONES

CORE_TARGET = 3

# core register words (target 3), table ports auto-increment their address
REGISTERS = {
    "ACTIVE_BANK": 0x001,
    "NO_ROWS": 0x008,
    "BAND_REFUSED": 0x009,
    "WL_ADDR": 0x010,
    "WL_DATA": 0x011,
    "WT_ADDR": 0x012,
    "WT_DATA": 0x013,
    "H_ADDR": 0x014,
    "H_DATA": 0x015,
    "RC_ADDR": 0x016,
    "RC_DATA": 0x017,
    "SH0": 0x018,
    "SH1": 0x019,
    "SH0_F3": 0x01A,
    "SH1_F3": 0x01B,
    "ROWS_LOADED": 0x01C,
    "WL_COUNT0": 0x020,
    "WL_COUNT1": 0x021,
    "WL_COUNT2": 0x022,
    "WL_COUNT3": 0x023,
}

# Values after the button or power-on reset. The shifts, list counts and rows-loaded flags belong
# to the loaded tables, so a core reset alone leaves them as the host wrote them, and every other
# register returns to its reset value.
SH_RESET = 18
SH_F3_RESET = 18
RESET_VALUES = {"SH0": SH_RESET, "SH1": SH_RESET, "SH0_F3": SH_F3_RESET, "SH1_F3": SH_F3_RESET,
                "WL_COUNT0": 0, "WL_COUNT1": 0, "WL_COUNT2": 0, "WL_COUNT3": 0, "ROWS_LOADED": 0}
KEPT_BY_CORE_RESET = {"SH0": 0x3F, "SH1": 0x3F, "SH0_F3": 0x3F, "SH1_F3": 0x3F, "WL_COUNT0": 0x7F,
                      "WL_COUNT1": 0x7F, "WL_COUNT2": 0x7F, "WL_COUNT3": 0x7F}   # with the bits each register holds
H_TAPS = 64


def after_core_reset(writes):
    """Register values that a core reset alone keeps, from the writes the host made before it.

    Every write is taken as accepted, so the writes must not meet a bank in use.
    """
    values = dict(RESET_VALUES)
    names = {byte_address(name): name for name in KEPT_BY_CORE_RESET}
    h_port = 0
    stored = set()
    for address, data in writes:
        if address in names:
            values[names[address]] = data & KEPT_BY_CORE_RESET[names[address]]
        elif address == byte_address("H_ADDR"):
            h_port = data & 0x1FFF
        elif address == byte_address("H_DATA"):
            row = row_stored(h_port)
            if row is not None:
                stored.add(row)
            h_port = next_h_port(h_port)
    values["ROWS_LOADED"] = rows_loaded_value(stored)
    return values


def next_h_port(port):
    """H_ADDR after an H_DATA access: {bank, row, tap, half} counts on, and the high half of the
    last tap moves to tap 0 of the next row."""
    tap = (port >> 1) & (H_TAPS - 1)
    if port & 1 and tap == H_TAPS - 1:
        return ((port >> 7) + 1) << 7
    return port + 1


def row_stored(port):
    """(bank, row) whose last word an H_DATA access at this port stores, or None.

    A row counts as written when the high half of tap 63 is stored, so the host must write a row's
    words in order from its start. Row 15 is never counted.
    """
    tap = (port >> 1) & (H_TAPS - 1)
    if not port & 1 or tap != H_TAPS - 1:
        return None
    bank, row = (port >> 12) & 1, (port >> 7) & 31
    if row >= F3_ROW + F3_ROWS:
        return None
    return bank, row


def rows_loaded_value(stored):
    """ROWS_LOADED from the (bank, row) pairs written: bit {bank, 0} when rows 0 to 11 all are,
    bit {bank, 1} when rows 12 to 14 all are."""
    value = 0
    for bank in range(2):
        if all((bank, row) in stored for row in range(F3_ROW)):
            value |= 1 << (2 * bank)
        if all((bank, row) in stored for row in range(F3_ROW, F3_ROW + F3_ROWS)):
            value |= 1 << (2 * bank + 1)
    return value


def byte_address(name, target=CORE_TARGET):
    return (target << 28) | (REGISTERS[name] << 2)


def pack_window(entry):
    """64-bit window list entry: turn 62:61, pass 60, start 59:43, lo 42:31, hi 30:19, class 18:15,
    t_w 14:0."""
    return ((entry.get("turn", 0) & 3) << 61) | ((entry["pass"] & 1) << 60) | \
        ((entry["start"] & 0x1FFFF) << 43) | \
        ((entry["lo"] & 0xFFF) << 31) | ((entry["hi"] & 0xFFF) << 19) | \
        ((entry["class"] & 0xF) << 15) | (entry["t_w"] & 0x7FFF)


def unpack_window(word):
    turn = (word >> 61) & 3
    return {"turn": turn - 4 if turn & 2 else turn, "pass": (word >> 60) & 1,
            "start": (word >> 43) & 0x1FFFF, "lo": (word >> 31) & 0xFFF, "hi": (word >> 19) & 0xFFF,
            "class": (word >> 15) & 0xF, "t_w": word & 0x7FFF}


def complex18(re, im):
    """36-bit table word {re[17:0], im[17:0]} as two register words, low word first."""
    word = ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)
    return [word & 0xFFFFFFFF, word >> 32]


def table_writes(structure, fmt, windows, bank):
    """Register writes that load one format's window list and its tables into a bank.

    Formats 0 and 1 take weight classes 0 to 7, rows 0 to 11, the row-class map and SH<bank>.
    Format 3 takes the list slot of format 0, classes 8 to 15, rows 12 to 14 and SH<bank>_F3, and
    no map, so a bank can hold format 0 or 1 beside it.
    """
    writes = []

    def write(name, value):
        writes.append((byte_address(name), int(value) & 0xFFFFFFFF, name))

    # window list of {bank, format}, WL_ADDR is {bank, format, entry, half}
    slot = 1 if fmt == 1 else 0
    write("WL_ADDR", (bank << 8) | (slot << 7))
    for entry in windows:
        word = pack_window(entry)
        write("WL_DATA", word & 0xFFFFFFFF)
        write("WL_DATA", word >> 32)
    write("WL_COUNT%d" % (2 * bank + slot), len(windows))

    # combine weights, class then residue then tap
    classes = structure.weights_re.shape[0]
    first_class = F3_CLASS if fmt == 3 else 0
    write("WT_ADDR", (bank << 12) | (first_class << 7))
    for c in range(first_class, min(classes, first_class + F3_CLASS)):
        for r in range(RATIO):
            for j in range(structure.J):
                for half in complex18(structure.weights_re[c, r, j], structure.weights_im[c, r, j]):
                    write("WT_DATA", half)

    # correction rows
    rows = structure.h_re.shape[0]
    first_row = F3_ROW if fmt == 3 else 0
    last_row = F3_ROW + F3_ROWS if fmt == 3 else min(rows, F3_ROW)
    write("H_ADDR", (bank << 12) | (first_row << 7))
    for row in range(first_row, last_row):
        for t in range(structure.W):
            for half in complex18(structure.h_re[row, t], structure.h_im[row, t]):
                write("H_DATA", half)
    if fmt == 3:
        write("SH%d_F3" % bank, structure.SH)
        return writes

    # row-class map of formats 0 and 1
    write("RC_ADDR", bank << 10)
    for k in range(TONES):
        write("RC_DATA", structure.rowclass[k])
    write("SH%d" % bank, structure.SH)
    return writes


def table_words(writes):
    return np.array([w[1] for w in writes], dtype=np.int64)
