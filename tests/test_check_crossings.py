import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_crossings.py"
CASES = ROOT / "tests" / "cases" / "crossings"
SPEC = CASES / "xing_pair.rst"


def synthesize(tmp_path, define=None):
    assert shutil.which("yosys"), "yosys not found"
    netlist = tmp_path / f"xing_pair_{define or 'clean'}.json"
    sources = " ".join(str(path) for path in sorted((ROOT / "rtl" / "common").glob("*.v")))
    read = f"read_verilog {'-D' + define if define else ''} {sources} {CASES / 'xing_pair.v'}"
    subprocess.run(["yosys", "-q", "-p", f"{read}; synth_ecp5 -top xing_pair -json {netlist}"],
                   check=True, timeout=120)
    return netlist


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(SPEC), *map(str, args)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def clean(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("clean"))


def test_clean_case_passes(clean):
    code, output = run("--netlist", clean)
    assert code == 0, output
    assert "4 endpoints  clk_a -> clk_b sync2 u_gray" in output


@pytest.mark.parametrize("define, message", [
    ("PLANT_UNLISTED", "crossing clk_a -> clk_b into u_stray.meta from count_a[0] is not in the table"),
    ("PLANT_DIRECT", "crossing clk_a -> clk_b into stray_b from count_a[0] is not in the table"),
    ("PLANT_SIDE", "enters u_word but not through its first stage"),
    ("PLANT_LOGIC", "reaches synchronizer u_gray.meta through logic"),
])
def test_planted_crossing_fails(tmp_path, define, message):
    code, output = run("--netlist", synthesize(tmp_path, define))
    assert code != 0
    assert message in output


def test_decode_before_a_synchronizer_fails(tmp_path):
    # The row names the decode in its method, which must not let logic in front of a sync2.
    netlist = synthesize(tmp_path, "PLANT_DECODE")
    spec = tmp_path / "spec.rst"
    spec.write_text(SPEC.read_text() + "   * - ``clk_a``\n     - ``clk_b``\n     - state 5 of the sequencer\n"
                    "     - ``sync2`` ``u_decode``\n     - level, decoded through logic from the state bits\n"
                    "     - none, one bit\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(spec), "--netlist", str(netlist)],
                            capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "reaches synchronizer u_decode.meta through logic" in output, output


def test_stale_row_fails(tmp_path, clean):
    spec = tmp_path / "spec.rst"
    spec.write_text(SPEC.read_text().replace("``pulse_sync`` ``u_taken``", "``pulse_sync`` ``u_gone``"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(spec), "--netlist", str(clean)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "instance u_gone is not in the netlist" in result.stdout + result.stderr
    assert "crossing clk_b -> clk_a into u_taken.u_sync.meta" in result.stdout + result.stderr


def test_loose_bound_fails(tmp_path, clean):
    spec = tmp_path / "spec.rst"
    spec.write_text(SPEC.read_text().replace("skew under 6.66 ns\n   * - ``clk_a``", "skew under 9.5 ns\n   * - ``clk_a``", 1))
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(spec), "--netlist", str(clean)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "bound 9.5 ns is longer than the shorter period of clk_a and clk_b (6.67 ns)" in result.stdout + result.stderr


def test_missing_netlist_fails(tmp_path):
    code, output = run("--netlist", tmp_path / "none.json")
    assert code != 0
    assert "cannot read netlist" in output


@pytest.fixture(scope="module")
def routed(tmp_path_factory, clean):
    assert shutil.which("nextpnr-ecp5"), "nextpnr-ecp5 not found"
    out = tmp_path_factory.mktemp("routed")
    report = out / "report.json"
    # The case has no pin plan, so its pins are left to the placer.
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                    "--json", str(clean), "--lpf", str(CASES / "xing_pair.lpf"), "--lpf-allow-unconstrained",
                    "--placer", "static", "--seed", "1", "--report", str(report), "--detailed-timing-report",
                    "--log", str(out / "pnr.log")], check=True, capture_output=True, timeout=300)
    return report


def test_routed_bounds_pass(clean, routed):
    code, output = run("--netlist", clean, "--report", routed)
    assert code == 0, output
    assert "u_gray.meta: 4 bits" in output and "every bound met" in output


def test_planted_late_crossing_fails(tmp_path, clean, routed):
    report = json.loads(routed.read_text())
    late = 0
    for net in report["detailed_net_timings"]:
        if net["net"] == "gray_a[2]":
            for endpoint in net["endpoints"]:
                endpoint["delay"] = [value + 7.0 for value in endpoint["delay"]]
                late += 1
    assert late == 1, "the Gray bit to plant was not found in the report"
    planted = tmp_path / "late.json"
    planted.write_text(json.dumps(report))
    code, output = run("--netlist", clean, "--report", planted)
    assert code != 0
    assert "u_gray.meta: 4 bits" in output and "against skew under 6.66 ns FAIL" in output


def test_planted_late_register_fails(tmp_path):
    netlist = synthesize(tmp_path, "PLANT_LATE")
    spec = tmp_path / "spec.rst"
    spec.write_text(SPEC.read_text() + "   * - ``clk_a``\n     - ``clk_b``\n     - late bit\n"
                    "     - ``register`` ``late``\n     - held\n     - delay under 6.66 ns\n")
    report = tmp_path / "report.json"
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                    "--json", str(netlist), "--lpf", str(CASES / "xing_pair.lpf"), "--lpf-allow-unconstrained",
                    "--placer", "static", "--seed", "1", "--report", str(report), "--detailed-timing-report",
                    "--log", str(tmp_path / "pnr.log")], check=True, capture_output=True, timeout=300)
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(spec), "--netlist", str(netlist),
                             "--report", str(report)], capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert re.search(r"late: 1 bit, arrival [\d.]+ to [\d.]+ ns, skew 0.00 ns against delay under 6.66 ns FAIL",
                     output), output


def test_report_without_net_timings_fails(tmp_path, clean, routed):
    report = json.loads(routed.read_text())
    del report["detailed_net_timings"]
    plain = tmp_path / "plain.json"
    plain.write_text(json.dumps(report))
    code, output = run("--netlist", clean, "--report", plain)
    assert code != 0
    assert "has no detailed_net_timings" in output


# SDRAM PINS
# The real sdram_io behind a thin top. Every register of its pins runs on clk_mem, so the case
# table has no row, and a read word or delayed bit taken in the other clock must fail.
SDRAM_SPEC = CASES / "xing_sdram.rst"


def synthesize_sdram(directory, define=None):
    assert shutil.which("yosys"), "yosys not found"
    netlist = directory / f"xing_sdram_{define or 'clean'}.json"
    sources = f"{ROOT / 'rtl' / 'fpga' / 'sdram_io.v'} {CASES / 'xing_sdram.v'}"
    read = f"read_verilog {'-D' + define if define else ''} {sources}"
    subprocess.run(["yosys", "-q", "-p", f"{read}; synth_ecp5 -top xing_sdram -json {netlist}"],
                   check=True, timeout=120)
    return netlist


def run_sdram(netlist):
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(SDRAM_SPEC), "--netlist", str(netlist)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_sdram_pins_cross_no_clock(tmp_path):
    # The clean case also moves the DELAYF taps from clk_other, which must not count as a crossing.
    code, output = run_sdram(synthesize_sdram(tmp_path))
    assert code == 0, output
    assert "0 crossing endpoints in the netlist" in output


@pytest.mark.parametrize("define, message", [
    ("PLANT_READ_OTHER", "crossing clk_mem -> clk_other into rd_data from dq_in[0] is not in the table"),
    ("PLANT_DELAY", "crossing clk_mem -> clk_other into late from source_q is not in the table"),
])
def test_planted_sdram_crossing_fails(tmp_path, define, message):
    code, output = run_sdram(synthesize_sdram(tmp_path, define))
    assert code != 0
    assert message in output


def with_delay_cell(tmp_path, clean, data_bit):
    """The clean case with a DELAYF into a new clk_b register, stepped from clk_a registers."""
    netlist = json.loads(clean.read_text())
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    cells = top["cells"]
    source = {name: cell["connections"]["Q"][0] for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF"}
    clk_b = cells["count_b_TRELLIS_FF_Q"]["connections"]["CLK"]
    cells["u_delay"] = {
        "type": "DELAYF", "parameters": {"DEL_MODE": "USER_DEFINED", "DEL_VALUE": "00000000000000000000000000100111"},
        "attributes": {},
        "port_directions": {"A": "input", "LOADN": "input", "MOVE": "input", "DIRECTION": "input",
                            "Z": "output", "CFLAG": "output"},
        "connections": {"A": [source[data_bit]], "LOADN": ["1"],
                        "MOVE": [source["count_a_TRELLIS_FF_Q"]],
                        "DIRECTION": [source["gray_a_TRELLIS_FF_Q"]], "Z": [90001], "CFLAG": [90002]}}
    probe = json.loads(json.dumps(cells["count_b_TRELLIS_FF_Q"]))
    probe["connections"].update({"CLK": clk_b, "DI": [90001], "Q": [90003]})
    cells["probe_b_TRELLIS_FF_Q"] = probe
    top["netnames"]["probe_b"] = {"hide_name": 0, "bits": [90003], "attributes": {}}
    path = tmp_path / f"xing_pair_delayf_{data_bit}.json"
    path.write_text(json.dumps(netlist))
    return path


def test_delay_cell_steps_are_no_crossing(tmp_path, clean):
    code, output = run("--netlist", with_delay_cell(tmp_path, clean, "count_b_TRELLIS_FF_Q"))
    assert code == 0, output


def test_data_through_a_delay_cell_is_a_crossing(tmp_path, clean):
    code, output = run("--netlist", with_delay_cell(tmp_path, clean, "count_a_TRELLIS_FF_Q"))
    assert code != 0
    assert "crossing clk_a -> clk_b into probe_b" in output, output
