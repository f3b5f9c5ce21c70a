import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import config, regs  # noqa: E402

CORE = os.path.join(ROOT, "rtl", "core")


def read(name):
    with open(os.path.join(CORE, name)) as f:
        return f.read()


def reset_blocks(text):
    """Bodies of the asynchronous reset branches of a module, keyed by reset name."""
    blocks = {}
    pattern = r"always @\(posedge clk or negedge (\w+)\)\s*if \(!\1\) begin(.*?)\n    end"
    for name, body in re.findall(pattern, text, flags=re.S):
        blocks.setdefault(name, []).append(body)
    return {name: "\n".join(bodies) for name, bodies in blocks.items()}


def rtl_reset_mismatches(core_text, regs_text):
    """Ways in which the RTL's shift and list count resets differ from the model's defaults."""
    bad = []
    for name, text in (("prach_core", core_text), ("core_regs", regs_text)):
        found = re.search(r"parameter\s+SH\s*=\s*(\d+)", text)
        if not found:
            bad.append("%s has no SH parameter" % name)
        elif int(found.group(1)) != regs.SH_RESET:
            bad.append("%s: SH = %s, model %d" % (name, found.group(1), regs.SH_RESET))
    if not re.search(r"core_regs\s*#\([^;]*\.SH\s*\(\s*SH\s*\)", core_text):
        bad.append("prach_core does not pass SH to core_regs")

    blocks = reset_blocks(regs_text)
    tables = blocks.get("rst_tables_n", "")
    for register in ("sh0", "sh1"):
        if not re.search(r"\b%s\s*<=\s*SH_RESET\s*;" % register, tables):
            bad.append("%s is not set to SH_RESET by rst_tables_n" % register)
    if not re.search(r"count\[n\]\s*<=\s*7'd0\s*;", tables):
        bad.append("the list counts are not cleared by rst_tables_n")
    for register in ("sh0", "sh1", "count"):
        if re.search(r"\b%s\b" % register, blocks.get("rst_n", "")):
            bad.append("%s is reset by the core soft reset" % register)
    return bad


def test_shift_reset_is_the_chosen_structure():
    assert regs.SH_RESET == config.default_config()["SH"]
    for fmt in (0, 1):
        assert config.Structure.chosen(fmt).SH == regs.SH_RESET
    assert all(regs.RESET_VALUES["WL_COUNT%d" % n] == 0 for n in range(4))


def test_rtl_resets_match_the_model():
    assert rtl_reset_mismatches(read("prach_core.v"), read("core_regs.v")) == []


@pytest.mark.parametrize("old, new", [
    ("parameter SH  = 18", "parameter SH  = 16"),
    ("      sh1 <= SH_RESET;\n", "      sh1 <= 6'd16;\n"),
    ("  always @(posedge clk or negedge rst_tables_n)\n    if (!rst_tables_n) begin",
     "  always @(posedge clk or negedge rst_n)\n    if (!rst_n) begin"),
])
def test_planted_reset_faults_are_found(old, new):
    text = read("core_regs.v")
    assert old in text
    assert rtl_reset_mismatches(read("prach_core.v"), text.replace(old, new, 1))


def test_core_reset_keeps_the_loaded_settings():
    writes = [(regs.byte_address("SH1"), 17), (regs.byte_address("WL_COUNT2"), 0x123),
              (regs.byte_address("WL_DATA"), 5)]
    kept = regs.after_core_reset(writes)
    assert kept == dict(regs.RESET_VALUES, SH1=17, WL_COUNT2=0x23)
