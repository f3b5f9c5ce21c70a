import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CORE_NS = 1.0e3 / 49.152
MEM_NS = 1.0e3 / 122.88


def rate_log(windows=4, frames=92160, p2_len=50320, period_ns=9.999e6, efficiency=0.976, stall_cycles=0,
             occasions=1, ticks_per_window=1, rearm_ns=100.0):
    """A rate log of back-to-back windows with every figure at its nominal value. Each window
    replays its occasions in turn, and ticks_per_window - 1 ticks fall while it is busy, except
    after the last window, whose capture clears the enable."""
    lines = []
    replay = 0
    for window in range(1, windows + 1):
        opened = 2.0e6 + (window - 1) * period_ns
        lines.append("arm %.1f" % (opened - 1.0e6))
        lines.append("open %.1f" % opened)
        lines.append("tick %.1f" % (opened + 500.0))
        for busy in range(1, ticks_per_window if window < windows else 1):
            lines.append("tick %.1f" % (opened + 500.0 + busy * period_ns / ticks_per_window))
        time = opened + 100.0
        passes = [("capture", 0, 2 * frames, frames / 30.72e-3 + 200.0)]
        for occasion in range(occasions):
            passes.append(("replay0", occasion, 2 * frames, 0.0))
            if p2_len:
                passes.append(("replay1", occasion, 2 * p2_len, 0.0))
        for name, occasion, words, span_ns in passes:
            port_cycles = words + stall_cycles
            if name != "capture":
                span_ns = port_cycles * CORE_NS + 200.0
            if name == "replay0":
                replay += 1
            cycles = int(span_ns / MEM_NS)
            held = int(round(words / efficiency))
            busy = held - 16 * (name != "capture")
            refreshes = int(span_ns / 7324.0)
            writes = words if name == "capture" else 0
            length = frames if name == "capture" else words
            lines.append("phase %d %s occasion %d start_ns %.1f end_ns %.1f cycles %d len %d words %d %d "
                         "writes %d %d busy %d %d held %d %d refresh %d %d" % (
                             window, name, occasion, time, time + span_ns, cycles, length, words, words,
                             writes, writes, busy, busy, held, held, refreshes, refreshes))
            if name != "capture":
                for lane in range(2):
                    lines.append("replay %d lane %d pass %d start_ns %.1f ns %.1f words %d cycles %d starved 0 "
                                 "stalled %d" % (replay, lane, int(name[-1]), time + 50.0, port_cycles * CORE_NS,
                                                 words, port_cycles, stall_cycles))
            time += span_ns + 100.0
        lines.append("arm %.1f" % (time + rearm_ns))
    lines.append("end windows %d open_phase 0" % windows)
    return lines


F0 = {"frames": 30720, "p2_len": 23984}
F0_FOUR = dict(F0, occasions=4)                                    # every 10 ms
F0_EIGHT = dict(F0, occasions=8, period_ns=19.999e6)               # every 20 ms
F0_EIGHT_COUNTED = dict(F0_EIGHT, ticks_per_window=2)              # ticks every 10 ms
F1_TWO = {"occasions": 2, "period_ns": 19.999e6}


def check(folder, name, lines, options=()):
    path = os.path.join(str(folder), name + ".log")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    run = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "scripts", "check_rates.py"), path] +
                         list(options), capture_output=True, text=True, timeout=60)
    return run.returncode, run.stdout


def test_nominal_log_passes(tmp_path):
    status, out = check(tmp_path, "nominal_f1", rate_log())
    assert status == 0, out
    status, out = check(tmp_path, "nominal_f0", rate_log(**F0))
    assert status == 0, out


@pytest.mark.parametrize("name, log, options", [
    ("nominal_f0_four", F0_FOUR, ["--occasions", "4"]),
    ("nominal_f0_eight", F0_EIGHT, ["--occasions", "8", "--period-ms", "20"]),
    ("nominal_f0_counted", F0_EIGHT_COUNTED, ["--occasions", "8", "--period-ms", "20", "--ticks-per-window", "2"]),
    ("nominal_f1_two", F1_TWO, ["--occasions", "2", "--period-ms", "20"]),
])
def test_nominal_occasions_pass(tmp_path, name, log, options):
    status, out = check(tmp_path, name, rate_log(**log), options)
    assert status == 0, out
    assert "smallest margin before the next tick" in out, out


def test_four_occasions_margin_printed(tmp_path):
    status, out = check(tmp_path, "margin_f0_four", rate_log(**F0_FOUR), ["--occasions", "4"])
    assert status == 0, out
    margin = float(out.split("smallest margin before the next tick: ")[1].split()[0])
    assert 0.0 < margin < 200.0, out


@pytest.mark.parametrize("name, lines, message", [
    ("slow_sdram", rate_log(efficiency=0.69), "efficiency 69.0 % below 70 %"),
    ("stalled_replay", rate_log(stall_cycles=100),
     "occasion 0 lane 0 pass 0: 3.7520 ms against 3.7500 ms, 0 cycles starved and 100 stalled"),
    ("long_period", rate_log(period_ns=10.001e6), "longer than the 10 ms under test"),
    ("two_periods", rate_log(windows=3), "3 windows, at least 4 needed"),
    ("no_end", rate_log()[:-1], "no end line"),
    ("garbled", rate_log()[:5] + ["phase 1 capture occasion 0 start_ns 1.0"] + rate_log()[5:], "line 6"),
    ("old_format", [line.replace(" occasion 0", "") for line in rate_log()], "line 4"),
    ("missing_pass", [line for line in rate_log() if not line.startswith("replay 2 lane 1 pass 1")],
     "window 2 occasion 0 lane 1 pass 1: not seen at the replay port"),
    ("missing_tick", [line for line in rate_log() if line != "tick %.1f" % (2.0e6 + 9.999e6 + 500.0)],
     "window 2: no tick within 16.7 us of its first frame"),
    ("stray_tick", rate_log() + ["tick 50000000.0"], "1 ticks outside the windows under test"),
])
def test_doctored_log_fails(tmp_path, name, lines, message):
    status, out = check(tmp_path, name, lines)
    assert status == 1 and message in out, out


def without_occasion(lines, window, occasion):
    """A log in which one occasion's replay phases and port passes are missing."""
    replays = sorted({(int(line.split()[1]), int(line.split()[4])) for line in lines
                      if line.startswith("phase") and line.split()[2] == "replay0"})
    number = replays.index((window, occasion)) + 1
    return [line for line in lines
            if not line.startswith("phase %d replay0 occasion %d " % (window, occasion))
            and not line.startswith("phase %d replay1 occasion %d " % (window, occasion))
            and not line.startswith("replay %d lane" % number)]


@pytest.mark.parametrize("name, lines, options, message", [
    ("occasion_missing", without_occasion(rate_log(**F0_FOUR), 2, 3), ["--occasions", "4"],
     "window 2: occasions 0,1,2 replayed, expected 0 to 3"),
    ("occasions_short", rate_log(**dict(F0, occasions=2)), ["--occasions", "4"],
     "window 1: occasions 0,1 replayed, expected 0 to 3"),
    ("occasion_extra", rate_log(**F0_FOUR), ["--occasions", "2"],
     "window 1: occasions 0,1,2,3 replayed, expected 0 to 1"),
    ("late_rearm", rate_log(**dict(F0_FOUR, rearm_ns=150000.0)), ["--occasions", "4"],
     "after the next tick"),
    ("eight_every_ten", rate_log(**dict(F0_EIGHT, period_ns=10.0e6)), ["--occasions", "8", "--period-ms", "10"],
     "bridge not armed again before the next occasion"),
    ("twenty_ms_long", rate_log(**dict(F1_TWO, period_ns=20.001e6)), ["--occasions", "2", "--period-ms", "20"],
     "longer than the 20 ms under test"),
    ("busy_tick_missing", rate_log(**F0_EIGHT), ["--occasions", "8", "--period-ms", "20", "--ticks-per-window", "2"],
     "window 1: 0 ticks before the next window, 1 expected"),
    ("busy_tick_unexpected", rate_log(**F0_EIGHT_COUNTED), ["--occasions", "8", "--period-ms", "20"],
     "window 1: 1 ticks before the next window, 0 expected"),
])
def test_doctored_occasions_fail(tmp_path, name, lines, options, message):
    status, out = check(tmp_path, name, lines, options)
    assert status == 1 and message in out, out
