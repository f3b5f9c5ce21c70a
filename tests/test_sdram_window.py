import os
import re
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import scenarios  # noqa: E402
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
    assert sdram_window.chip_location(0x123456) == (0x246, 2, 0x056)


def test_memory_test_range():
    # a range that starts inside a page sees only its own words
    assert sdram_window.first_failure(0x100, 0xA7F, pattern, stuck=(9, 0)) == (0x200, 9, 1 << 9)
    assert sdram_window.first_failure(0x100, 0xA7F, pattern, short=(0, 4)) == (0x100, 11, 1 << 11)
    assert sdram_window.first_failure(0x100, 0x8FF, pattern, short=(0, 4)) is None
    # a burst that starts on a shorted column is moved whole, and reads back through the same move
    assert sdram_window.first_failure(0x188, 0x1FF, pattern, short=(3, 7)) is None
    assert sdram_window.first_failure(0x200, 0x2FF, pattern, stuck=(9, 1)) is None


def test_line_faults():
    assert sdram_window.faulted(0b101, short=(0, 1)) == 0b100
    assert sdram_window.faulted(0b011, short=(0, 1)) == 0b011
    assert sdram_window.faulted(0b011, stuck_line=(1, 0), short=(0, 1)) == 0b001
    # A0 high moves the row and the start column, and a page burst wraps at the page end
    assert sdram_window.chip_location(0x1FE, stuck_line=(0, 1)) == (1, 0, 0x1FF)
    assert sdram_window.first_failure(0x100, 0x1FF, pattern, stuck_line=(0, 1)) is None
    # row 1 lands on row 0 or row 0 on row 1, and bank 1 on bank 0 or bank 0 on bank 1
    assert sdram_window.first_failure(0, 4095, pattern, stuck_line=(0, 0)) == (0, 11, 1 << 11)
    assert sdram_window.first_failure(0, 4095, pattern, stuck_line=(0, 1)) == (0, 11, 1 << 11)
    assert sdram_window.chip_location(0x200, stuck_line=(13, 0)) == (0, 0, 0)
    assert sdram_window.first_failure(0x100, 0x3FF, pattern, stuck_line=(13, 1)) == (0x100, 9, 1 << 9)
    assert sdram_window.first_failure(0x100, 0x3FF, pattern, short=(13, 14)) == (0x100, 9, 1 << 9)
    # A12 shorted to BA0 opens a row in one bank and writes in another
    with pytest.raises(ValueError):
        sdram_window.chip_location(0x800200, short=(12, 13))


def test_both_chips_in_step():
    low, high = {"stuck_line": (0, 0)}, {"stuck_line": (0, 1)}
    assert sdram_window.memory_test(0, 4095, pattern, {0: low, 1: high}) == (0, 0, 11, 1 << 11)
    assert sdram_window.memory_test(0, 4095, pattern, {1: high}) == (1, 0, 11, 1 << 11)
    assert sdram_window.memory_test(0x100, 0x7FF, pattern, {0: {"stuck": (9, 0)}, 1: {"stuck": (8, 0)}}) == \
        (1, 0x100, 8, 1 << 8)
    assert sdram_window.memory_test(0, 4095, pattern, {}) is None


# LINE FAULT SCENARIOS

def memtest_reads(scenario):
    """The range of a scenario's last memory test and the MEMTEST fields it expects."""
    writes = {step[1]: step[2] for step in scenario["steps"] if step[0] == "write"}
    fields = {}
    for step in scenario["steps"]:
        for name, (register, shift, width) in scenarios.SDRAM_FIELDS.items():
            if step[0] == "read" and step[1] == register and len(step) == 4 and \
                    step[3] == ((1 << width) - 1) << shift:
                fields[name] = step[2] >> shift
    return writes["MEMTEST_FIRST"], writes["MEMTEST_LAST"], fields


def plant(plusargs):
    values = dict(re.match(r"\+(\w+)=(\d+)$", p).groups() for p in plusargs)
    if "sdram_line_stuck" in values:
        return int(values["sdram_line_stuck_chip"]), {
            "stuck_line": (int(values["sdram_line_stuck"]), int(values["sdram_line_stuck_value"]))}
    return int(values["sdram_short_chip"]), {
        "short": (int(values["sdram_short_low"]), int(values["sdram_short_high"]))}


def line_fault_problems(table):
    """Line faults without a scenario that reports them on their own chip, word and bit."""
    problems = []
    wanted = {}
    for line in range(sdram_window.LINES):
        name = sdram_window.line_name(line).lower()
        wanted["sdram_memtest_%s_low" % name] = {"stuck_line": (line, 0)}
        wanted["sdram_memtest_%s_high" % name] = {"stuck_line": (line, 1)}
        if line not in (12, 14):
            wanted["sdram_memtest_%s_%s" % (name, sdram_window.line_name(line + 1).lower())] = {
                "short": (line, line + 1)}
    for name, fault in wanted.items():
        if name not in table:
            problems.append("%s: no scenario" % name)
            continue
        chip, planted = plant(table[name]["plusargs"])
        first, last, fields = memtest_reads(table[name])
        failure = sdram_window.first_failure(first, last, scenarios.memtest_pattern, **fault)
        if planted != fault:
            problems.append("%s: plants %s" % (name, planted))
        elif failure is None:
            problems.append("%s: range %06x to %06x never reaches the fault" % (name, first, last))
        elif (fields.get("test_failed"), fields.get("test_chip"), fields.get("fail_address"), fields.get("fail_bit"),
              fields.get("fail_difference")) != (1, chip) + failure:
            problems.append("%s: expects %s" % (name, fields))
        elif table[name]["full"] != (last - first + 1 > scenarios.MEMTEST_CI_WORDS):
            problems.append("%s: %d words in the %s set" % (name, last - first + 1,
                                                          "full" if table[name]["full"] else "CI"))
    return problems


def test_every_line_fault_caught():
    assert not line_fault_problems(scenarios.SCENARIOS)


def test_line_fault_planted_wrong_expectation_caught():
    table = dict(scenarios.SCENARIOS)
    del table["sdram_memtest_ba1_high"]
    changed = dict(table["sdram_memtest_a3_a4"])
    changed["steps"] = [step if step[:2] != ("read", "MEMTEST_FAIL") or step[3] != 0xFFFFFF else
                        step[:2] + (step[2] + 1, step[3]) for step in changed["steps"]]
    table["sdram_memtest_a3_a4"] = changed
    problems = line_fault_problems(table)
    assert len(problems) == 2 and problems[0].startswith("sdram_memtest_a3_a4: expects"), problems


def full_range_problems(table, makefile):
    """Words of the chip left out of the parts of make sdram-memtest, or covered twice."""
    listed = re.search(r"^SDRAM_MEMTEST_PARTS := \$\(foreach part,([\d ]+),(\w+)\$\(part\)\)", makefile, re.M)
    if not listed:
        return ["the Makefile lists no parts"]
    names = [listed.group(2) + part for part in listed.group(1).split()]
    problems = ["%s: no scenario" % name for name in names if name not in table]
    ranges = sorted(memtest_reads(table[name])[:2] for name in names if name in table)
    position = 0
    for first, last in ranges:
        if first != position:
            problems.append("words %06x to %06x" % (min(first, position), max(first, position) - 1))
        position = max(position, last + 1)
    if position != 1 << 24:
        problems.append("words %06x to ffffff" % position)
    for name in names:
        if name in table and "test_failed" not in memtest_reads(table[name])[2]:
            problems.append("%s: no verdict" % name)
    return problems


def test_full_range_parts_cover_the_chip():
    with open(os.path.join(ROOT, "Makefile")) as f:
        makefile = f.read()
    assert not full_range_problems(scenarios.SCENARIOS, makefile)

    # a part left out of the Makefile leaves its words untested
    planted = makefile.replace("0 1 2 3 4 5 6 7,sdram_memtest_full_", "0 1 2 4 5 6 7,sdram_memtest_full_")
    assert planted != makefile
    assert full_range_problems(scenarios.SCENARIOS, planted) == ["words 600000 to 7fffff"]
