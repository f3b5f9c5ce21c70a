import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_clocks.py"
SPEC = ROOT / "doc" / "specification.rst"
LPF = ROOT / "constraints" / "prach_top.lpf"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True,
                            text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, source, name, edit):
    path = tmp_path / name
    text = source.read_text()
    changed = edit(text)
    assert changed != text, "the edit did not apply"
    path.write_text(changed)
    return path


def test_committed_table_and_lpf_agree():
    code, output = run()
    assert code == 0, output
    assert "11 clocks in the table, 5 of them constrained" in output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace('FREQUENCY PORT "eth_rxc" 125 MHZ;\n', ""),
     "clock clk_eth_rx (PORT eth_rxc) has 0 FREQUENCY lines"),
    (lambda text: text.replace('"usb_clkout" 60 MHZ', '"usb_clkout" 30 MHZ'),
     "PORT usb_clkout is constrained to 30 MHz, the clock table gives 60 MHz"),
    (lambda text: text.replace('"clk_osc" 30.72 MHZ', '"clk_osc" 30720 KHZ'), None),
    (lambda text: text + 'FREQUENCY PORT "eth_refclk" 125 MHZ;\n',
     "clock eth_refclk (PORT eth_refclk) has 2 FREQUENCY lines"),
    (lambda text: text + 'FREQUENCY PORT "led[0]" 10 MHZ;\n',
     "FREQUENCY on PORT led[0], which is no clock of the table"),
    (lambda text: text + 'FREQUENCY NET "clk_core" 49.152 MHZ;\n',
     "NET clk_core has a FREQUENCY line, but the table derives clk_core from clk_osc"),
    (lambda text: text + 'FREQUENCY PORT "eth_rxc" 8 NS;\n',
     "unparsed FREQUENCY line 'FREQUENCY PORT \"eth_rxc\" 8 NS;'"),
])
def test_planted_lpf_fault(tmp_path, edit, message):
    code, output = run("--lpf", edited(tmp_path, LPF, "prach_top.lpf", edit))
    if message is None:
        assert code == 0, output
    else:
        assert code == 1
        assert message in output, output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("Clocks\n~~~~~~\n", "Clock plan\n~~~~~~~~~~\n"),
     "expected one section 'Clocks', found 0"),
    (lambda text: text.replace("     - 245.76 MHz\n     - forwarded", "     - 245.76\n     - forwarded"),
     "cannot parse the Frequency cell '245.76'"),
    (lambda text: text.replace("     - derived from ``clk_link_edge``", "     - derived from ``clk_edge``"),
     "clk_link is derived from clk_edge, which is not in the clock table"),
    (lambda text: text.replace("   * - ``clk_eth_rx``\n     - port ``eth_rxc``\n     - 125 MHz\n"
                               "     - PHY receive clock on K4 (PCLKT7_1)\n     - LPF\n"
                               "     - RGMII receive counters\n", ""),
     "FREQUENCY on PORT eth_rxc, which is no clock of the table"),
    (lambda text: text.replace("     - Constraint\n", ""), "clock table columns must be"),
])
def test_planted_table_fault(tmp_path, edit, message):
    code, output = run("--spec", edited(tmp_path, SPEC, "specification.rst", edit))
    assert code == 1
    assert message in output, output


def test_missing_files_fail(tmp_path):
    code, output = run("--lpf", tmp_path / "absent.lpf")
    assert code == 1 and "cannot read LPF" in output
    code, output = run("--spec", tmp_path / "absent.rst")
    assert code == 1 and "cannot read specification" in output
