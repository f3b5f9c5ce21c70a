"""check_grids.py keys grids by occasion and occasion index, and judges bytes 28 to 31 of every header."""
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import packets  # noqa: E402
from prach_model.config import TONES  # noqa: E402


def window_payloads(occasions_log2=1, occasion=7, subframe=3, seed=5):
    """Payloads of one window: every occasion n with its four antenna grids, as the core sends them."""
    rng = np.random.default_rng(seed)
    payloads = []
    for index in range(1 << occasions_log2):
        for antenna in range(4):
            record = {"occasion": occasion, "sfn": 17, "subframe": subframe, "format": 0, "antenna": antenna,
                      "exponent": 3, "flags": 0, "band_start": 100 + 72 * index, "drop_count": 0, "link_err": 0,
                      "offset": 0, "occ_index": index, "occ_log2": occasions_log2,
                      "re": rng.integers(-30000, 30000, TONES), "im": rng.integers(-30000, 30000, TONES)}
            payloads.extend(packets.build_payloads(record))
    return payloads


def patched(payloads, select, offset, value):
    """Payloads with one header byte changed in those that select picks."""
    out = []
    for payload in payloads:
        record = packets.parse_payload(payload)
        if select(record):
            payload = payload[:offset] + bytes([value]) + payload[offset + 1:]
        out.append(payload)
    return out


def run(folder, received, expected):
    paths = []
    for name, payloads in (("received", received), ("expected", expected)):
        path = os.path.join(str(folder), name + ".hex")
        with open(path, "w") as f:
            f.write("".join(payload.hex() + "\n" for payload in payloads))
        paths.append(path)
    run = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "scripts", "check_grids.py"),
                          "--received", paths[0], "--expected", paths[1]],
                         capture_output=True, text=True, timeout=120)
    return run.returncode, run.stdout


@pytest.mark.parametrize("occasions_log2", [0, 1, 3])
def test_window_passes(tmp_path, occasions_log2):
    payloads = window_payloads(occasions_log2)
    status, out = run(tmp_path, payloads, payloads)
    assert status == 0, out


def test_two_windows_of_one_occasion_number_pass(tmp_path):
    # after a memory reset the bridge numbers occasions from 0 again
    payloads = window_payloads(2, occasion=0, subframe=1) + window_payloads(1, occasion=0, subframe=3, seed=6)
    status, out = run(tmp_path, payloads, payloads)
    assert status == 0, out


antenna2_n1 = lambda record: record["occ_index"] == 1 and record["antenna"] == 2


@pytest.mark.parametrize("name, offset, value, select, messages", [
    ("wrong_index", 28, 0, antenna2_n1,
     ["missing: occasion 7 n 1 antenna 2 part 0", "unexpected: occasion 7 n 0 antenna 2 part 0 (round 1)"]),
    ("index_past_count", 28, 3, antenna2_n1,
     ["received header: occasion 7 n 3 antenna 2 part 0 carries n 3, log2 M 1", "missing: occasion 7 n 1"]),
    ("wrong_count", 29, 2, lambda record: record["occ_index"] == 0 and record["antenna"] == 1,
     ["differs: occasion 7 n 0 antenna 1 part 0 from byte 29", "carries log2 M 1 and 2"]),
    ("count_cleared", 29, 0, lambda record: record["occ_index"] == 0,
     ["differs: occasion 7 n 0 antenna 0 part 0 from byte 29"]),
    ("byte_30_set", 30, 1, lambda record: record["antenna"] == 3 and record["part"] == 2,
     ["bytes 30 and 31 0100", "differs: occasion 7 n 1 antenna 3 part 2 from byte 30"]),
])
def test_wrong_header_fails(tmp_path, name, offset, value, select, messages):
    expected = window_payloads()
    status, out = run(tmp_path, patched(expected, select, offset, value), expected)
    assert status == 1, out
    for message in messages:
        assert message in out, out


def test_missing_occasion_fails(tmp_path):
    expected = window_payloads(2)
    received = [p for p in expected if packets.parse_payload(p)["occ_index"] != 3]
    status, out = run(tmp_path, received, expected)
    assert status == 1 and "missing: occasion 7 n 3 antenna 0 part 0" in out, out


def test_index_in_a_window_of_one_fails(tmp_path):
    expected = window_payloads(0)
    status, out = run(tmp_path, patched(expected, lambda record: True, 28, 1), expected)
    assert status == 1 and "carries n 1, log2 M 0" in out, out
