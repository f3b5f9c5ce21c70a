import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"
CASES = ROOT / "tests" / "cases"
LPF = ROOT / "constraints" / "prach_top.lpf"
PLAN = ROOT / "constraints" / "pins.csv"
TOP = ROOT / "rtl" / "fpga" / "prach_top.v"

# Port list of prach_top, used until the top-level Verilog exists
PORTS = """
input clk_osc
input rst_btn_n
output [3:0] led
input lnk_clk_p
input [8:0] lnk_d_p
output sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n
output [1:0] sda_ba
output [12:0] sda_a
inout [31:0] sda_dq
output [3:0] sda_dqm
output sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n
output [1:0] sdb_ba
output [12:0] sdb_a
inout [31:0] sdb_dq
output [3:0] sdb_dqm
input usb_clkout
inout [7:0] usb_d
input usb_rxf_n, usb_txe_n
output usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
input eth_refclk
output eth_txc, eth_tx_ctl
output [3:0] eth_txd
input eth_rxc, eth_rx_ctl
input [3:0] eth_rxd
output eth_mdc, eth_rst_n
inout eth_mdio
"""


@pytest.fixture
def ports(tmp_path):
    if TOP.is_file():
        return []
    path = tmp_path / "ports.txt"
    path.write_text(PORTS)
    return ["--ports", str(path)]


def run(*args, env=None):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True,
                            text=True, env=env, timeout=120)
    return result.returncode, result.stdout + result.stderr


def mutate_lpf(tmp_path, edit):
    path = tmp_path / "prach_top.lpf"
    path.write_text(edit(LPF.read_text()))
    return path


def test_real_plan_passes(ports):
    code, output = run(*ports)
    assert code == 0, output
    assert "check_pins: pass, 161 ports and 10 complement balls" in output


@pytest.mark.parametrize("case, message", [
    ("bank", "sda_dq[5] on ball N21 is in bank 2, not in its planned banks (0, 1)"),
    ("clock_pclk", "clock eth_rxc on ball C4 (no clock function) is not on a PCLK input"),
    ("clock_pll", "clock clk_osc on ball A25 (URC_GPLL1C_IN) is not on a URC PLL input"),
    ("duplicate", "ball U24 is used twice (usb_oe_n, usb_siwu_n)"),
    ("missing", "port sdb_dqm[3] has no row in the pin plan"),
    ("vccio", "bank 4 mixes VCCIO 2.5 V (led[0]) and 3.3 V"),
    ("lvds_pin", "LVDS pin lnk_d_p[3] on ball N3 is PIO C, not the A pin of a true LVDS pair"),
    ("lvds_side", "LVDS pin lnk_d_p[8] on ball W23 is on the right side (bank 3), LVDS is allowed on the left side only"),
    ("termination", "LVDS pin lnk_d_p[0] has no 100 ohm termination"),
])
def test_planted_plan_fault_fails(ports, case, message):
    code, output = run(*ports, "--plan", CASES / f"pins_bad_{case}.csv")
    assert code == 1
    assert message in output, output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text + "BLOCK RESETPATHS;\n", "unparsed LPF line 'BLOCK RESETPATHS;'"),
    (lambda text: text.replace('IOBUF PORT "sda_a[3]"', '# IOBUF PORT "sda_a[3]"'),
     "port sda_a[3] has 0 IOBUF lines, expected exactly one"),
    (lambda text: text + 'LOCATE COMP "led[2]" SITE "AB24";\n', "port led[2] has 2 LOCATE lines"),
    (lambda text: text.replace('FREQUENCY PORT "eth_rxc" 125 MHZ;', ""), "clock input eth_rxc has 0 FREQUENCY lines"),
    (lambda text: text.replace('"lnk_clk_p" 245.76 MHZ', '"lnk_clk_p" 122.88 MHZ'),
     "lnk_clk_p is constrained to 122.88 MHz, the clock plan gives 245.76 MHz"),
    (lambda text: text.replace('SITE "K4"', 'SITE "N6"'), "eth_rxc is N6 IO_TYPE=LVCMOS25 PULLMODE=NONE in the LPF"),
    (lambda text: text.replace('IO_TYPE=LVCMOS25 SLEWRATE=FAST', 'IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST'),
     "eth_txc sets DRIVE on a LVCMOS25 pin"),
])
def test_planted_lpf_fault_fails(ports, tmp_path, edit, message):
    code, output = run(*ports, "--lpf", mutate_lpf(tmp_path, edit))
    assert code == 1
    assert message in output, output


def test_missing_files_fail(ports, tmp_path):
    code, output = run(*ports, "--lpf", tmp_path / "absent.lpf")
    assert code == 1 and "cannot read LPF" in output
    code, output = run(*ports, "--plan", tmp_path / "absent.csv")
    assert code == 1 and "cannot read pin plan" in output
    code, output = run("--top", tmp_path / "absent.v")
    assert code == 1 and "no --ports file was given" in output


def test_missing_database_fails(ports, tmp_path):
    env = dict(os.environ, TRELLIS_DB=str(tmp_path))
    code, output = run(*ports, env=env)
    assert code == 1 and "cannot read Trellis I/O database" in output


def test_verilog_top_is_parsed(tmp_path):
    header = ",\n".join(f"    {line}" for line in PORTS.strip().splitlines())
    top = tmp_path / "prach_top.v"
    top.write_text(f"module prach_top (\n{header}\n);\nendmodule\n")
    code, output = run("--top", top)
    assert code == 0, output


def test_complement_port_in_top_fails(tmp_path):
    header = ",\n".join(f"    {line}" for line in (PORTS.strip() + "\ninput [8:0] lnk_d_n").splitlines())
    top = tmp_path / "prach_top.v"
    top.write_text(f"module prach_top (\n{header}\n);\nendmodule\n")
    code, output = run("--top", top)
    assert code == 1
    assert "lnk_d_n[4] is a top-level port, but nextpnr-ecp5 places the complement" in output
