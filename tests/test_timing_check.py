import json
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
    ("extra_clock.log", "clock $glbnet$clk_mem_rd is not one of the clocks of the design: FAIL"),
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


# SDRAM I/O PATHS
# The case report holds the nets into and out of the SDRAM I/O cells, copied from the routed report
# of seed 1 with every other net left out.
SDRAM_REPORT = os.path.join(CASES, "sdram_report.json")


def run_sdram(tmp_path, edit=None):
    report = SDRAM_REPORT
    if edit:
        data = json.load(open(SDRAM_REPORT))
        edit(data["detailed_net_timings"])
        report = tmp_path / "report.json"
        report.write_text(json.dumps(data))
    command = [sys.executable, os.path.join(ROOT, "scripts", "timing_check.py"), os.path.join(CASES, "good.log"),
               "--report", str(report), "--nextpnr-version", VERSION]
    return subprocess.run(command, capture_output=True, text=True)


def test_sdram_paths_pass(tmp_path):
    result = run_sdram(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "SDRAM I/O SDRAM B, IDDRX1F to controller: 32 paths in clk_mem" in result.stdout
    assert "timing: 15 passed, 0 failed" in result.stdout


def drop_reads(nets):
    nets[:] = [net for net in nets if not (net["driver"].startswith("u_sdb_io.") and net["port"] == "RXDATA1")]


def second_clock(nets):
    moved = [net for net in nets if net["driver"].startswith("u_sda_io.") and net["port"] == "RXDATA1"]
    moved[0]["event"] = "posedge $glbnet$clk_mem_rd"


def falling_capture(nets):
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint["cell"].startswith("u_sdb_io.") and endpoint["port"] == "TSDATA0":
                endpoint["event"] = "negedge $glbnet$clk_mem"
                return


@pytest.mark.parametrize("edit, message", [
    (drop_reads, "SDRAM I/O SDRAM B, IDDRX1F to controller: 0 paths timed, at least 32 expected: FAIL"),
    (second_clock, "SDRAM I/O SDRAM A, IDDRX1F to controller: launched on posedge clk_mem_rd, taken on posedge "
                   "clk_mem: FAIL"),
    (falling_capture, "SDRAM I/O SDRAM B, controller to DQ output and enable registers: launched on posedge "
                      "clk_mem, taken on negedge clk_mem: FAIL"),
])
def test_planted_sdram_path_fails(tmp_path, edit, message):
    result = run_sdram(tmp_path, edit)
    assert result.returncode != 0
    assert message in result.stdout


def test_missing_sdram_report_fails(tmp_path):
    command = [sys.executable, os.path.join(ROOT, "scripts", "timing_check.py"), os.path.join(CASES, "good.log"),
               "--report", str(tmp_path / "none.json"), "--nextpnr-version", VERSION]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "SDRAM I/O: cannot read the routed report" in result.stdout
