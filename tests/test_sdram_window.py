import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import sdram_window  # noqa: E402


def test_margins_at_the_budget_tap():
    setup, hold = sdram_window.command_margins(sdram_window.BUDGET_TAP)
    before, after = sdram_window.read_margins(sdram_window.BUDGET_TAP)
    assert setup == pytest.approx(2.07, abs=0.01) and hold == pytest.approx(2.17, abs=0.01)
    assert before == pytest.approx(1.99, abs=0.01) and after == pytest.approx(1.88, abs=0.01)
    assert min(setup, hold, before, after) >= 1.0


def test_every_corner_passes_at_the_budget_tap():
    for corner in sdram_window.CORNERS:
        assert sdram_window.tap_passes(sdram_window.BUDGET_TAP, *corner), corner


def test_sweep_range():
    assert sdram_window.sweep_range() == (0, 98)
    assert sdram_window.command_margins(98)[1] >= 0.0 > sdram_window.command_margins(99)[1]


@pytest.mark.parametrize("corner, high", [
    ((3.5, 5.0), None), ((3.5, 6.0), None), ((4.5, 5.0), None),
    ((4.5, 6.0), 91), ((5.5, 5.0), 91), ((5.5, 6.0), 51),
])
def test_expected_edges(corner, high):
    edges = sdram_window.expected_edges(*corner)
    assert edges["low"] == 0 and not edges["low_found"]
    if high is None:
        assert edges["high"] == 98 and not edges["high_found"]
    else:
        assert edges["high"] == high and edges["high_found"]
        assert sdram_window.tap_passes(high, *corner) and not sdram_window.tap_passes(high + 1, *corner)


def test_edge_range():
    assert sdram_window.edge_range(91) == (88, 94)
    assert sdram_window.edge_range(97) == (94, 98)


def test_no_passing_tap_is_refused():
    # a corner where even the budget tap reads late has no window to report
    with pytest.raises(ValueError):
        sdram_window.expected_edges(7.5, 6.0)


def pattern(word):
    return (word & 0xFFFFFF) | (~word & 0xFF) << 24


def test_memory_test_expectations():
    assert sdram_window.first_failure(0, 2047, pattern) is None
    assert sdram_window.first_failure(0, 2047, pattern, stuck=(9, 0)) == (512, 9, 1 << 9)
    assert sdram_window.first_failure(0, 2047, pattern, stuck=(9, 1)) == (0, 9, 1 << 9)
    # row 1 lands on row 0, whose word 0 then holds word 2048
    assert sdram_window.first_failure(0, 4095, pattern, short=(0, 4)) == (0, 11, 1 << 11)
    # every burst starts at column 0 of rows 0 to 3, so column and row pins 3 and 7 never meet
    assert sdram_window.first_failure(0, 8191, pattern, short=(3, 7)) is None
    assert sdram_window.chip_location(0x1234567) == (0x1234567 >> 11, 2, 0x167)


def test_memory_test_range():
    # a range that starts inside a page sees only its own words
    assert sdram_window.first_failure(0x100, 0xA7F, pattern, stuck=(9, 0)) == (0x200, 9, 1 << 9)
    assert sdram_window.first_failure(0x100, 0xA7F, pattern, short=(0, 4)) == (0x100, 11, 1 << 11)
    assert sdram_window.first_failure(0x100, 0x8FF, pattern, short=(0, 4)) is None
    # a burst that starts on a shorted column is moved whole, and reads back through the same move
    assert sdram_window.first_failure(0x188, 0x1FF, pattern, short=(3, 7)) is None
    assert sdram_window.first_failure(0x200, 0x2FF, pattern, stuck=(9, 1)) is None
