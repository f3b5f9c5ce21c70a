import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "tb", "rates")
CORE_NS = 1.0e3 / 49.152
MEM_NS = 1.0e3 / 122.88


def rate_log(windows=4, frames=92160, p2_len=50320, period_ns=9.999e6, efficiency=0.976, stall_cycles=0):
    """A rate log of back-to-back occasions with every figure at its nominal value."""
    lines = []
    for window in range(1, windows + 1):
        opened = 2.0e6 + (window - 1) * period_ns
        lines.append("arm %.1f" % (opened - 1.0e6))
        lines.append("open %.1f" % opened)
        time = opened + 100.0
        passes = [("capture", 2 * frames, frames / 30.72e-3 + 2000.0), ("replay0", 2 * frames, 0.0)]
        if p2_len:
            passes.append(("replay1", 2 * p2_len, 0.0))
        for name, words, span_ns in passes:
            port_cycles = words + stall_cycles
            if name != "capture":
                span_ns = port_cycles * CORE_NS + 2000.0
            cycles = int(span_ns / MEM_NS)
            held = int(round(words / efficiency))
            busy = held - 16 * (name != "capture")
            refreshes = int(span_ns / 7324.0)
            writes = words if name == "capture" else 0
            length = frames if name == "capture" else words
            lines.append("phase %d %s start_ns %.1f end_ns %.1f cycles %d len %d words %d %d writes %d %d "
                         "busy %d %d held %d %d refresh %d %d" % (
                             window, name, time, time + span_ns, cycles, length, words, words, writes, writes,
                             busy, busy, held, held, refreshes, refreshes))
            if name != "capture":
                for lane in range(2):
                    lines.append("replay %d lane %d pass %d start_ns %.1f ns %.1f words %d cycles %d starved 0 "
                                 "stalled %d" % (window, lane, int(name[-1]), time + 500.0, port_cycles * CORE_NS,
                                                 words, port_cycles, stall_cycles))
            time += span_ns + 1000.0
        lines.append("arm %.1f" % (time + 100.0))
    lines.append("end windows %d open_phase 0" % windows)
    return lines


def check(name, lines):
    os.makedirs(BUILD, exist_ok=True)
    path = os.path.join(BUILD, name + ".log")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "scripts", "check_rates.py"), path],
                         capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout


def test_nominal_log_passes():
    status, out = check("nominal_f1", rate_log())
    assert status == 0, out
    status, out = check("nominal_f0", rate_log(frames=30720, p2_len=23984))
    assert status == 0, out


@pytest.mark.parametrize("name, lines, message", [
    ("slow_sdram", rate_log(efficiency=0.69), "efficiency 69.0 % below 70 %"),
    ("stalled_replay", rate_log(stall_cycles=100), "lane 0 pass 0: 3.7520 ms against 3.7500 ms, 0 cycles starved and 100 stalled"),
    ("long_period", rate_log(period_ns=10.001e6), "longer than the 10 ms under test"),
    ("two_periods", rate_log(windows=3), "3 windows, at least 4 needed"),
    ("no_end", rate_log()[:-1], "no end line"),
    ("garbled", rate_log()[:5] + ["phase 1 capture start_ns 1.0"] + rate_log()[5:], "line 6"),
    ("missing_pass", [line for line in rate_log() if not line.startswith("replay 2 lane 1 pass 1")],
     "window 2 lane 1: pass 1 not seen"),
])
def test_doctored_log_fails(name, lines, message):
    status, out = check(name, lines)
    assert status == 1 and message in out, out
