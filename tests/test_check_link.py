import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import check_link  # noqa: E402

SCRIPT = os.path.join(ROOT, "tb", "scripts", "check_link.py")
LANE_PS = [1900, 380, 1500, 120, 640, 1720, 240, 1620, 0]
SETTINGS = {"lane_ps": LANE_PS, "clock_ps": 0, "zone_ps": 600, "reset_tap": 40}


def test_zone_width_and_eye():
    # 600 ps of zone leaves 1.43 ns of valid data, 24 bad taps and 57 good ones per bit
    bad = [tap for tap in range(128) if check_link.sample(0.0, 0.583, 0.6, tap)[1] <= 0]
    assert bad[0] >= 50 and bad[-1] <= 78 and 23 <= len(bad) <= 25
    expected = check_link.expected_training(dict(SETTINGS, clock_ps=583))
    window = expected["lanes"][8]["window"]
    assert 56 <= window[1] - window[0] + 1 <= 58 or window[0] == 0 or window[1] == 127


def test_lane8_held_and_hunt_step():
    # half a bit from the clock position that centres the reset tap
    clock_ps = SETTINGS["reset_tap"] * 25 + 1017
    expected = check_link.expected_training(dict(SETTINGS, clock_ps=clock_ps))
    assert check_link.sample(0.0, clock_ps / 1000.0, 0.6, SETTINGS["reset_tap"])[1] < 0
    assert expected["hunt_steps"] == 1
    assert check_link.sample(0.0, clock_ps / 1000.0, 0.6, expected["hold"])[1] > 0
    for lane in range(8):
        window = expected["lanes"][lane]["window"]
        assert window[1] - window[0] + 1 >= check_link.MIN_EYE


def read_lines(expected, change=None):
    lines = []
    for lane in range(9):
        want = expected["lanes"][lane]
        word = (want["tap"] | check_link.OFFSET_CODE[want["offset"]] << 8 | want["window"][0] << 10 |
                want["window"][1] << 17)
        if change and change[0] == "tap" and change[1] == lane:
            word = word + change[2]
        if change and change[0] == "offset" and change[1] == lane:
            word ^= 3 << 8
        lines.append("R %08x %08x 0" % (check_link.lane_address(lane), word))
        for offset in ((0,) if lane == 8 else (-1, 0, 1)):
            bits = list(expected["maps"][lane][offset])
            if change and change[0] == "map" and change[1] == lane and offset == change[2]:
                lo, hi = expected["lanes"][lane]["window"]
                bits[(lo + hi) // 2] = not bits[(lo + hi) // 2]
            for word_index in range(4):
                if change and change[0] == "missing" and change[1] == lane and word_index == 2:
                    continue
                value = sum(1 << k for k in range(32) if bits[32 * word_index + k])
                lines.append("R %08x %08x 0" % (check_link.eye_address(lane, offset, word_index), value))
    return lines


def run_check(tmp_path, lines, link_check, payloads=None):
    (tmp_path / "scenario.json").write_text(json.dumps({"link_check": link_check}))
    (tmp_path / "usb_reads.log").write_text("\n".join(lines) + "\n")
    command = [sys.executable, SCRIPT, "--scenario", str(tmp_path / "scenario.json"),
               "--reads", str(tmp_path / "usb_reads.log")]
    if payloads is not None:
        (tmp_path / "payloads.hex").write_text("\n".join(p.hex() for p in payloads) + "\n")
        command += ["--payloads", str(tmp_path / "payloads.hex")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def hunt_line(steps):
    return "R %08x %08x 0" % (check_link.link_address(0x013), steps)


def test_training_reads_pass(tmp_path):
    expected = check_link.expected_training(SETTINGS)
    status, out = run_check(tmp_path, [hunt_line(expected["hunt_steps"])] + read_lines(expected),
                            {"training": SETTINGS})
    assert status == 0, out


def test_hunt_steps_planted_caught(tmp_path):
    expected = check_link.expected_training(SETTINGS)
    status, out = run_check(tmp_path, [hunt_line(expected["hunt_steps"] + 1)] + read_lines(expected),
                            {"training": SETTINGS})
    assert status == 1 and "hunt steps" in out, out


@pytest.mark.parametrize("change", [("tap", 4, 5), ("offset", 2), ("map", 6, 0), ("missing", 8)])
def test_training_planted_faults_caught(tmp_path, change):
    expected = check_link.expected_training(SETTINGS)
    if change[0] == "offset":
        change = ("offset", change[1])
    status, out = run_check(tmp_path, [hunt_line(expected["hunt_steps"])] + read_lines(expected, change),
                            {"training": SETTINGS})
    assert status == 1 and "FAIL" in out, out


def test_reset_tap_missing_fails(tmp_path):
    expected = check_link.expected_training(SETTINGS)
    settings = dict(SETTINGS, reset_tap=None)
    original = check_link.reset_tap_from_rtl
    status, out = run_check(tmp_path, read_lines(expected), {"training": settings})
    if original() is None:
        assert status == 1 and "reset tap not found" in out, out


def test_reset_tap_from_rtl(tmp_path):
    fpga = tmp_path / "rtl" / "fpga"
    fpga.mkdir(parents=True)
    (fpga / "lnk_gearbox.v").write_text(
        "module g;\n  localparam integer RESET_TAP = 37; // taps\n"
        "  DELAYF #(.DEL_MODE(\"USER_DEFINED\"), .DEL_VALUE(RESET_TAP)) u_delay (.A(a));\nendmodule\n")
    assert check_link.reset_tap_from_rtl(str(tmp_path)) == 37
    (fpga / "prach_top.v").write_text(
        "module prach_top;\n  lnk_gearbox #(.RESET_TAP(7'd42)) u_gear (.lnk_clk(c));\nendmodule\n")
    assert check_link.reset_tap_from_rtl(str(tmp_path)) == 42
    (fpga / "prach_top.v").unlink()
    (fpga / "lnk_gearbox.v").write_text("module g;\n  DELAYG #(.DEL_MODE(\"ECLK_CENTERED\")) u (.A(a));\nendmodule\n")
    assert check_link.reset_tap_from_rtl(str(tmp_path)) is None


def status_lines(slips):
    return ["R %08x %08x 0" % (check_link.link_address(0), 0x403 | slip << 2) for slip in slips]


def test_slips(tmp_path):
    status, out = run_check(tmp_path, status_lines([1, 3, 0, 2, 1]), {"slips": True})
    assert status == 0, out
    status, out = run_check(tmp_path, status_lines([1, 3, 0, 1]), {"slips": True})
    assert status == 1, out


def payload(occasion, trained):
    header = bytearray(32)
    header[4:8] = occasion.to_bytes(4, "big")
    header[14] = 0x40
    header[15] = 0x41 if trained else 0x01
    return bytes(header)


def test_trained_flags(tmp_path):
    payloads = [payload(0, False), payload(0, False), payload(2, True)]
    status, out = run_check(tmp_path, [], {"trained_flags": {"0": False, "2": True}}, payloads)
    assert status == 0, out
    status, out = run_check(tmp_path, [], {"trained_flags": {"0": False, "2": True}},
                            [payload(0, False), payload(2, False)])
    assert status == 1, out
    status, out = run_check(tmp_path, [], {"trained_flags": {"0": False, "2": True}}, [payload(0, False)])
    assert status == 1, out


def test_scenario_settings_leave_a_clear_choice():
    # every clock position of the scenarios, from any reset tap, must leave the nearest window of
    # every lane more than the tolerance ahead of the next one
    for offset_ps in (0, 1017, -600, None):
        for reset_tap in range(128):
            clock_ps = 583 if offset_ps is None else reset_tap * 25 + offset_ps
            expected = check_link.expected_training(dict(SETTINGS, clock_ps=clock_ps, reset_tap=reset_tap))
            assert not expected["failed"]
            chosen8 = expected["lanes"][8]["tap"]
            for lane in range(8):
                distances = sorted(abs((lo + hi) // 2 - chosen8) for offset in (-1, 0, 1)
                                   for lo, hi in check_link.runs(expected["maps"][lane][offset])
                                   if hi - lo + 1 >= check_link.MIN_EYE)
                assert len(distances) < 2 or distances[1] - distances[0] > check_link.TOLERANCE
