"""Chip clock tap window of the SDRAM interface at a board corner, as the testbench models it."""
# FIGURES
# Times in ns from the clk_mem edge that launches a command. The I/O cell models switch with no
# delay, so clock, commands and write data reach the chip together, and the board's round trip is
# charged to the read data (tb/models/sdram_model.v, sdram_board).
PERIOD = 1000.0 / 122.88
TAP = 0.025
BUDGET_TAP = 12
DQ_TAPS = 42                       # input delay in front of the capture register
CAPTURE = 4.5 * PERIOD             # falling clk_mem edge that captures the first word of a READ
CAS_LATENCY = 3

CLOCK_TO_PAD = 4.5
FLIGHT = 0.5
SKEW = 0.8                         # pin and trace skew charged to command and write setup and hold
T_IS, T_IH = 1.5, 0.8
T_AC, T_OH = 6.0, 2.5
PATH_MAX, PATH_MIN = 1.055, 0.956  # DQ pad to capture register
CAPTURE_SETUP, CAPTURE_HOLD = 0.378, 0.285

CORNERS = [(tco, tac) for tco in (3.5, 4.5, 5.5) for tac in (5.0, 6.0)]
EDGE_TOLERANCE = 3


def chip_edge(tap):
    """Chip clock edge that takes a command, after the inverted ODDRX1F and the tap delay."""
    return PERIOD / 2 + tap * TAP


def command_margins(tap):
    """Setup and hold of commands and write data over tIS and tIH, after the skew."""
    setup = chip_edge(tap) - SKEW - T_IS
    hold = PERIOD - chip_edge(tap) - SKEW - T_IH
    return setup, hold


def read_margins(tap, clock_to_pad=CLOCK_TO_PAD, access=T_AC, dq_taps=DQ_TAPS):
    """Margins before and after the capture window, seen at the FPGA pin."""
    board = clock_to_pad + 2 * FLIGHT
    valid_from = chip_edge(tap) + (CAS_LATENCY - 1) * PERIOD + access + board
    valid_to = chip_edge(tap) + CAS_LATENCY * PERIOD + T_OH + board
    need_from = CAPTURE - dq_taps * TAP - PATH_MAX - CAPTURE_SETUP
    need_to = CAPTURE - dq_taps * TAP - PATH_MIN + CAPTURE_HOLD
    return need_from - valid_from, valid_to - need_to


def sweep_range():
    """Taps with command and write setup and hold met, from tap 0."""
    last = 0
    while last + 1 <= 127 and min(command_margins(last + 1)) >= 0.0:
        last += 1
    return 0, last


def tap_passes(tap, clock_to_pad=CLOCK_TO_PAD, access=T_AC):
    return min(command_margins(tap)) >= 0.0 and min(read_margins(tap, clock_to_pad, access)) >= 0.0


def expected_edges(clock_to_pad, access):
    """Low and high edge of the passing taps inside the sweep range, and whether each was found.

    An edge is found when the tap beyond it, still inside the range, fails.
    """
    first, last = sweep_range()
    passing = [tap for tap in range(first, last + 1) if tap_passes(tap, clock_to_pad, access)]
    if not passing:
        raise ValueError("no passing tap at corner %.1f, %.1f" % (clock_to_pad, access))
    low, high = passing[0], passing[-1]
    if passing != list(range(low, high + 1)):
        raise ValueError("passing taps are not one run")
    return {"low": low, "low_found": low > first, "high": high, "high_found": high < last}


def edge_range(expected):
    """Accepted reported values of a found edge."""
    first, last = sweep_range()
    return max(first, expected - EDGE_TOLERANCE), min(last, expected + EDGE_TOLERANCE)


# MEMORY TEST
# The word address maps to column A[8:0], bank A[10:9] and row A[23:11]. A stuck data pin forces
# its bit on every word of the chip. Shorted address pins read as the AND of the two, on the row
# at ACTIVE and on the start column at READ and WRITE. The chip counts the column on by itself
# through a page burst, so a short shows only where two bursts land on the same words.

def shorted(value, pins):
    if pins is None:
        return value
    mask = (1 << pins[0]) | (1 << pins[1])
    return value if value & mask == mask else value & ~mask


def chip_location(word, short=None):
    column, bank, row = word & 0x1FF, (word >> 9) & 3, word >> 11
    return shorted(row, short), bank, shorted(column, short) & 0x1FF


def first_failure(first, last, pattern, stuck=None, short=None):
    """First failing word of one chip under a write pass then a read pass over words first to last,
    both ascending in bursts that end at a page end or at the last word.

    stuck is (bit, level), short a pair of address pins. Returns None when every word reads back,
    otherwise (word, lowest failing bit, bits that differ).
    """
    bursts = []
    start = first
    while start <= last:
        end = min(last, start | 0x1FF)
        row, bank, column = chip_location(start, short)
        bursts.append([(word, (row, bank, column + word - start)) for word in range(start, end + 1)])
        start = end + 1
    memory = {}
    for burst in bursts:
        for word, location in burst:
            value = pattern(word)
            if stuck is not None:
                value = (value & ~(1 << stuck[0])) | (stuck[1] << stuck[0])
            memory[location] = value
    for burst in bursts:
        for word, location in burst:
            difference = memory[location] ^ pattern(word)
            if difference:
                return word, (difference & -difference).bit_length() - 1, difference
    return None


def corner_name(clock_to_pad, access):
    return "tco%02d_tac%02d" % (round(clock_to_pad * 10), round(access * 10))


def budget_lines():
    """The figures at the budget tap for every corner, for a run record."""
    first, last = sweep_range()
    setup, hold = command_margins(BUDGET_TAP)
    lines = ["commands and write data at tap %d: %.2f ns over tIS, %.2f ns over tIH" % (BUDGET_TAP, setup, hold),
             "sweep range: taps %d to %d" % (first, last)]
    for clock_to_pad, access in CORNERS:
        before, after = read_margins(BUDGET_TAP, clock_to_pad, access)
        edges = expected_edges(clock_to_pad, access)
        lines.append("clock to pad %.1f ns, tAC %.1f ns: read %.2f ns before, %.2f ns after, "
                     "low edge %s, high edge %s" % (
                         clock_to_pad, access, before, after,
                         edges["low"] if edges["low_found"] else "not found",
                         edges["high"] if edges["high_found"] else "not found"))
    return lines


if __name__ == "__main__":
    print("\n".join(budget_lines()))
