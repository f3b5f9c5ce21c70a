import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "timing")


def run(name):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "timing_check.py"),
                           os.path.join(CASES, name)], capture_output=True, text=True)


def test_good_log_passes():
    result = run("good.log")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("name, message", [
    ("slow_mem.log", "clk_mem"),
    ("late_read.log", "SDRAM read crossing"),
    ("no_eclk.log", "edge clock"),
    ("no_core.log", "clk_core"),
    ("missing.log", "No such file"),
])
def test_bad_log_fails(name, message):
    result = run(name)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
