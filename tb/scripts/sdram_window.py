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
# The word address maps to column A[8:0], bank A[10:9] and row A[23:11]. Lines 0 to 12 are the
# address pins A0 to A12 and lines 13 and 14 the bank pins BA0 and BA1. A stuck data pin forces its
# bit on every word of the chip. A stuck line forces its level, and two shorted lines read as the
# AND of the two, on the row and bank at ACTIVE and on the start column and bank at READ and WRITE,
# where A9 to A12 are low. The chip counts the column on by itself through a page burst and wraps
# at the page end, so a line fault shows only where two bursts land on the same words.
LINES = 15


def line_name(line):
    return "A%d" % line if line < 13 else "BA%d" % (line - 13)


def faulted(lines, stuck_line=None, short=None):
    """Levels of the 15 lines at the chip. A stuck line wins over a short, as in the model."""
    if short is not None:
        mask = (1 << short[0]) | (1 << short[1])
        if lines & mask != mask:
            lines &= ~mask
    if stuck_line is not None:
        lines = lines & ~(1 << stuck_line[0]) | stuck_line[1] << stuck_line[0]
    return lines


def chip_location(word, stuck_line=None, short=None):
    """Row, bank and start column that a burst starting at word reaches."""
    column, bank, row = word & 0x1FF, (word >> 9) & 3, word >> 11
    opened = faulted(row | bank << 13, stuck_line, short)
    accessed = faulted(column | bank << 13, stuck_line, short)
    if opened >> 13 != accessed >> 13:
        raise ValueError("word %06x is written in a bank other than the one its ACTIVE opens" % word)
    return opened & 0x1FFF, opened >> 13, accessed & 0x1FF


def first_failure(first, last, pattern, stuck=None, stuck_line=None, short=None):
    """First failing word of one chip under a write pass then a read pass over words first to last,
    both ascending in bursts that end at a page end or at the last word.

    stuck is (bit, level) of a data pin, stuck_line (line, level) and short a pair of lines.
    Returns None when every word reads back, otherwise (word, lowest failing bit, bits that differ).
    """
    bursts = []
    start = first
    while start <= last:
        end = min(last, start | 0x1FF)
        bursts.append((start, end) + chip_location(start, stuck_line, short))
        start = end + 1
    writers = {}
    for start, end, row, bank, column in bursts:
        writers.setdefault((row, bank), []).append((start, end, column))

    # Only a page that two bursts write can hold another word's pattern, and its words are worked
    # out when the read pass reaches it.
    for start, end, row, bank, column in bursts:
        page = writers[(row, bank)]
        if len(page) == 1 and stuck is None:
            continue
        holder = {}
        for write_start, write_end, write_column in page:
            for word in range(write_start, write_end + 1):
                holder[(write_column + word - write_start) & 0x1FF] = word
        for word in range(start, end + 1):
            value = pattern(holder[(column + word - start) & 0x1FF])
            if stuck is not None:
                value = (value & ~(1 << stuck[0])) | (stuck[1] << stuck[0])
            difference = value ^ pattern(word)
            if difference:
                return word, (difference & -difference).bit_length() - 1, difference
    return None


def memory_test(first, last, pattern, faults):
    """First failure of both chips tested in step, as (chip, word, bit, difference), or None.

    faults maps a chip (0 for A, 1 for B) to the keyword arguments of first_failure. Both chips
    read the same word in the same cycle, so the lower word wins and chip A wins a tie.
    """
    found = []
    for chip in (0, 1):
        failure = first_failure(first, last, pattern, **faults.get(chip, {}))
        if failure is not None:
            found.append((failure[0], chip) + failure[1:])
    if not found:
        return None
    word, chip, bit, difference = min(found)
    return chip, word, bit, difference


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
