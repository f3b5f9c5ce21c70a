import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "timing")
PLANTED = os.path.join(ROOT, "tests", "cases", "hold")
VERSION = '"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)'


def run(path, version=VERSION):
    command = [sys.executable, os.path.join(ROOT, "scripts", "timing_check.py"), path]
    if version is not None:
        command += ["--nextpnr-version", version]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_log_passes():
    result = run(os.path.join(CASES, "good.log"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold: no hold/min violation in the routed analysis of nextpnr-0.11.1" in result.stdout


@pytest.mark.parametrize("name, message", [
    ("slow_mem.log", "clk_mem"),
    ("late_read.log", "SDRAM read crossing"),
    ("late_write.log", "SDRAM write hand-over"),
    ("rising_write.log", "SDRAM write hand-over launched on the rising clk_mem edge"),
    ("no_eclk.log", "edge clock"),
    ("no_core.log", "clk_core"),
    ("missing.log", "No such file"),
    ("hold.log", "hold: 1 hold/min violations in the routed analysis: FAIL"),
    ("related.log", "hold: related clocks posedge $glbnet$clk_mem -> posedge clk_mem_late"),
    ("unrouted.log", "hold: the log ends before the routed timing analysis"),
])
def test_bad_log_fails(name, message):
    result = run(os.path.join(CASES, name))
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


@pytest.mark.parametrize("version, message", [
    (None, "hold: no nextpnr version given"),
    ("(Version nextpnr-0.12)", "hold: nextpnr-0.12 is not a release whose hold analysis"),
])
def test_unproven_version_fails(version, message):
    result = run(os.path.join(CASES, "good.log"), version)
    assert result.returncode != 0
    assert message in result.stdout


def test_planted_hold_fault_is_reported(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not found"
    netlist, log = tmp_path / "hold_planted.json", tmp_path / "pnr.log"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {PLANTED}/hold_planted.v; "
                    f"synth_ecp5 -top hold_planted -json {netlist}"], check=True, timeout=120)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                    "--json", str(netlist), "--lpf", f"{PLANTED}/hold_planted.lpf",
                    "--placer", "static", "--seed", "2", "--timing-allow-fail", "--log", str(log)],
                   check=True, capture_output=True, timeout=300)
    text = log.read_text()
    assert re.search(r"^Info: 1 Hold/min time violations", text, re.M), text[-3000:]

    # nextpnr-0.11.1 flags the pair whose launch clock is the late one and passes the pair that
    # really violates. A release that changes this needs the record redone.
    flagged = re.findall(r"Hold/min time violation for path '([^']+)' -> '([^']+)'", text)
    assert len(flagged) == 1 and flagged[0][1].startswith("posedge clk"), flagged

    version = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True).stdout
    result = run(str(log), version)
    assert result.returncode != 0
    assert "hold: 1 hold/min violations in the routed analysis: FAIL" in result.stdout


@pytest.mark.parametrize("report, code, message", [
    ("read_report.json", 0, "gives no clock skew between clk_mem_rd and clk_mem, so the 0.5 ns allowance stays assumed"),
    ("read_report_skew.json", 1, "1.89 ns against 1.64 ns with the routed clock skew of -4.50 ns in place of the allowance FAIL"),
    ("read_report_none.json", 1, "no clk_mem_rd -> clk_mem path in"),
    ("missing.json", 1, "cannot read the routed report"),
])
def test_read_crossing_with_routed_skew(report, code, message):
    command = [sys.executable, os.path.join(ROOT, "scripts", "timing_check.py"), os.path.join(CASES, "good.log"),
               "--report", os.path.join(CASES, report), "--nextpnr-version", VERSION]
    result = subprocess.run(command, capture_output=True, text=True)
    assert (result.returncode != 0) == bool(code), result.stdout
    assert message in result.stdout
