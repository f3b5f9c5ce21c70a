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


# SDRAM WRITE HAND-OVER
# The case report holds the 33 nets into the DQ cells of u_sda_io, copied unchanged from the routed
# report of run 7, seed 1. Its cell names are those of the real sdram_io behind a thin top.
SDRAM_SPEC = CASES / "xing_sdram.rst"
SDRAM_REPORT = CASES / "xing_sdram_report.json"


def synthesize_sdram(directory, sdram_io=ROOT / "rtl" / "fpga" / "sdram_io.v"):
    assert shutil.which("yosys"), "yosys not found"
    netlist = directory / "xing_sdram.json"
    sources = f"{sdram_io} {CASES / 'xing_sdram.v'}"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {sources}; synth_ecp5 -top xing_sdram -json {netlist}"],
                   check=True, timeout=120)
    return netlist


@pytest.fixture(scope="module")
def sdram_netlist(tmp_path_factory):
    return synthesize_sdram(tmp_path_factory.mktemp("sdram"))


def run_sdram(netlist, report, spec=SDRAM_SPEC):
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(spec), "--netlist", str(netlist),
                             "--report", str(report)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited_report(tmp_path, edit):
    report = json.loads(SDRAM_REPORT.read_text())
    edit(report["detailed_net_timings"])
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return path


def test_handover_case_passes(sdram_netlist):
    code, output = run_sdram(sdram_netlist, SDRAM_REPORT)
    assert code == 0, output
    assert ("u_sda_io.dq_release: 32 bits, arrival 1.44 to 2.97 ns, skew 1.53 ns from the falling edge "
            "against delay under 4.97 ns PASS") in output
    assert "u_sda_io.dq_out_q: 32 bits" in output and "every bound met" in output


def test_rising_release_fails(tmp_path, sdram_netlist):
    def rising(nets):
        moved = [net for net in nets if net["driver"] == "u_sda_io.dq_release_fall_TRELLIS_FF_Q"]
        assert len(moved) == 1, "the enable stage was not found in the case report"
        moved[0]["event"] = "posedge $glbnet$clk_mem"

    code, output = run_sdram(sdram_netlist, edited_report(tmp_path, rising))
    assert code != 0
    assert ("u_sda_io.dq_release: 32 of 32 bits launched on the rising clk_mem edge "
            "(u_sda_io.g_dq[0].u_release), the row gives falling: FAIL") in output
    assert "u_sda_io.dq_out_q: 32 bits, arrival 1.52 to 2.64 ns" in output
    assert "u_sda_io.dq_out_q: 32 of" not in output


def test_falling_launch_into_rising_row_fails(tmp_path, sdram_netlist):
    spec = tmp_path / "spec.rst"
    spec.write_text(SDRAM_SPEC.read_text().replace("``clk_mem`` falling", "``clk_mem``"))
    code, output = run_sdram(sdram_netlist, SDRAM_REPORT, spec)
    assert code != 0
    assert "u_sda_io.dq_out_q: 32 of 32 bits launched on the falling clk_mem edge" in output
    assert "the row gives rising: FAIL" in output


def test_missing_enable_pin_fails(tmp_path, sdram_netlist):
    # The data pin of the same I/O cell stays in the report and must not stand in for the enable.
    def drop(nets):
        for net in nets:
            net["endpoints"] = [endpoint for endpoint in net["endpoints"]
                                if (endpoint["cell"], endpoint["port"]) != ("u_sda_io.g_dq[5].u_pad$IOL", "TSDATA0")]

    code, output = run_sdram(sdram_netlist, edited_report(tmp_path, drop))
    assert code != 0
    assert "u_sda_io.dq_release: no routed arrival for 1 of 32 bits (u_sda_io.g_dq[5].u_release): FAIL" in output


def test_unknown_clock_event_fails(tmp_path, sdram_netlist):
    def garble(nets):
        nets[0]["event"] = "anyedge $glbnet$clk_mem"

    code, output = run_sdram(sdram_netlist, edited_report(tmp_path, garble))
    assert code != 0
    assert "cannot parse the clock event 'anyedge $glbnet$clk_mem'" in output


def test_rising_stage_fails_in_netlist(tmp_path):
    source = (ROOT / "rtl" / "fpga" / "sdram_io.v").read_text()
    assert source.count("always @(negedge clk_mem)") == 1, "the falling-edge stage was not found in sdram_io.v"
    moved = tmp_path / "sdram_io.v"
    moved.write_text(source.replace("always @(negedge clk_mem)", "always @(posedge clk_mem)"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--spec", str(SDRAM_SPEC),
                             "--netlist", str(synthesize_sdram(tmp_path, moved))],
                            capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    assert result.returncode != 0
    assert ("crossing clk_mem -> clk_mem_rd into u_sda_io.dq_release from u_sda_io.dq_release_fall "
            "is launched on the rising edge, the row gives falling") in output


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
