"""Receive delay taps of the RGMII interface for a skew of the data against RXC."""
# FIGURES
# The receive budget in ns (specification, "Interface budgets", RGMII). A skew moves the data at the
# pins against RXC, negative for earlier data, and the same skew stands for an RXC insertion delay
# of the opposite sign. The shift is the data's net delay against the clock at the cells.
TAP = 0.025
TAPS = 128
RESET_TAP = 39
VALID = 1.2 - 0.1                  # before and after each edge at the FPGA pins
BUFFER_SKEW = 0.940 - 0.857
SETUP, HOLD = 0.353, 0.215

# The source model changes its data halfway between RXC edges and the cell models sample with no
# setup or hold, so a sample reads the wrong nibble once the shift passes 2 ns. A tap is expected to
# read wrong only with GUARD to spare.
SOURCE_HALF = 2.0
GUARD = 0.1


def shift(tap, skew):
    return tap * TAP + skew


def margins(tap, skew):
    """Setup and hold margins of the capture at one tap."""
    setup = VALID - shift(tap, skew) - BUFFER_SKEW - SETUP
    hold = VALID + shift(tap, skew) - BUFFER_SKEW - HOLD
    return setup, hold


def budget_taps(skew):
    return [tap for tap in range(TAPS) if min(margins(tap, skew)) > 0.0]


def source_reads_wrong(tap, skew):
    return abs(shift(tap, skew)) > SOURCE_HALF + GUARD


def settings(skew):
    """The reset tap, which must read wrong, and the tap with the most even margins, which must read right."""
    if not source_reads_wrong(RESET_TAP, skew):
        raise ValueError("skew %.3f ns: the reset tap %d still reads the source right" % (skew, RESET_TAP))
    taps = budget_taps(skew)
    if not taps:
        raise ValueError("skew %.3f ns: no tap meets the budget" % skew)
    good = min(taps, key=lambda tap: (abs(margins(tap, skew)[0] - margins(tap, skew)[1]), tap))
    return RESET_TAP, good
