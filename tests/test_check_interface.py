import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_interface.py"
DOC = ROOT / "doc" / "interface.rst"
TOP = ROOT / "rtl" / "fpga" / "prach_top.v"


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


def edited_rtl(tmp_path, file, edit):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    edited(rtl / Path(file).parent, rtl / file, Path(file).name, edit)
    return rtl


def test_committed_document_and_rtl_agree():
    code, output = run()
    assert code == 0, output
    assert "43 ports and 1422 registers of targets 0 to 5 agree" in output
    assert "widths not checked for 287" in output


# DOCUMENT FAULTS
LNK_OVF_ROW = ("   * - 0x00B\n     - ``LNK_OVF``\n     - 32\n     - RO\n     - 0\n"
               "     - frames lost to a full capture FIFO\n")


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace(LNK_OVF_ROW, ""),
     "LNK_OVF at word 0x00B of target 1 is not in the register tables"),
    (lambda text: text.replace("     - ``LNK_RELOCK``\n     - 24",
                               "     - ``LNK_RELOCK``\n     - 23"),
     "LNK_RELOCK is 23 bits wide in the document, lnk_regs.v reads back 24"),
    (lambda text: text.replace("   * - 0x00E\n     - ``LNK_RELOCK``",
                               "   * - 0x01F\n     - ``LNK_RELOCK``"),
     "LNK_RELOCK at word 0x01F of target 1 is not decoded in the RTL, the RTL decodes it at 0x00E"),
    (lambda text: text.replace("     - ``HOST_SCRATCH``", "     - ``HOST_SPARE``"),
     "word 0x004 of target 0 is HOST_SPARE in the document and HOST_SCRATCH in host_regs.v"),
    (lambda text: text.replace("   * - ``eth_txd``\n     - output\n     - 4",
                               "   * - ``eth_txd``\n     - output\n     - 8"),
     "port eth_txd is output of width 8, prach_top.v has output of width 4"),
    (lambda text: text.replace("   * - ``usb_siwu_n``\n     - output\n     - 1\n"
                               "     - always high\n", ""),
     "port usb_siwu_n (output, width 1) is not in the port tables"),
    (lambda text: text.replace("     - ``SAT_GRIDS``\n     - 32",
                               "     - ``SAT_GRIDS``\n     - wide"),
     "cannot parse the Width cell 'wide'"),
    (lambda text: text.replace("   * - ``led``\n     - output", "   * - ``led``\n     - out"),
     "cannot parse the Direction cell 'out'"),
    (lambda text: text.replace("Top-level ports\n---------------\n", "Pins\n----\n"),
     "expected one section 'Top-level ports', found 0"),
    (lambda text: text.replace("Ethernet registers (target 4)\n", "Ethernet registers\n"),
     "no register section for target 4"),
    (lambda text: text.replace("   * - Word\n     - Name\n     - Width\n",
                               "   * - Word\n     - Name\n", 1),
     "register table columns must be"),
    (lambda text: text.replace("   * - 0x018, 0x019\n", "   * - 0x018\n"),
     "1 words but 2 names"),
])
def test_planted_document_fault(tmp_path, edit, message):
    code, output = run("--doc", edited(tmp_path, DOC, "interface.rst", edit))
    assert code == 1
    assert message in output, output


# RTL FAULTS
@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("    output        eth_rst_n\n",
                               "    output        eth_rst_n,\n    input  [1:0]  spare_in\n"),
     "port spare_in (input, width 2) is not in the port tables"),
    (lambda text: text.replace("    output [3:0]  led,", "    output [4:0]  led,"),
     "port led is output of width 4, prach_top.v has output of width 5"),
    (lambda text: text.replace("    input         rst_btn_n,", "    input         rst_btn_n = 1,"),
     "cannot parse the port declaration"),
])
def test_planted_top_fault(tmp_path, edit, message):
    code, output = run("--top", edited(tmp_path, TOP, "prach_top.v", edit))
    assert code == 1
    assert message in output, output


@pytest.mark.parametrize("file, edit, message", [
    ("link/lnk_regs.v",
     lambda text: text.replace("LNK_OVF      = 14'h00B", "LNK_OVF      = 14'h01B"),
     "LNK_OVF at word 0x00B of target 1 is not decoded in the RTL, the RTL decodes it at 0x01B"),
    ("host/host_regs.v",
     lambda text: text.replace("{19'd0, target_up, 5'd0, status_sync}",
                               "{18'd0, target_up, 6'd0, status_sync}"),
     "HOST_CLOCKS is 13 bits wide in the document, host_regs.v reads back 14"),
    ("bridge/bridge.v",
     lambda text: text.replace("wire [15:0] status = {4'd0, maint_busy,",
                               "wire [15:0] status = {3'd0, 1'b1, maint_busy,"),
     "BR_STATUS is 12 bits wide in the document, bridge_regs.v reads back 13"),
    ("eth/eth_regs.v",
     lambda text: text.replace("localparam [13:0] ETH_RX_BAD      = 14'h00E;\n",
                               "localparam [13:0] ETH_RX_BAD      = 14'h00E;\n"
                               "    localparam [13:0] ETH_SPARE       = 14'h00F;\n"),
     "ETH_SPARE is declared but never decoded"),
    ("core/core_regs.v",
     lambda text: text.replace("A_WL_COUNT     = 14'h020;", "A_WL_COUNT     = 14'h024;"),
     "WL_COUNT0 at word 0x024 of target 3 is not in the register tables"),
])
def test_planted_rtl_fault(tmp_path, file, edit, message):
    code, output = run("--rtl", edited_rtl(tmp_path, file, edit))
    assert code == 1
    assert message in output, output


def test_missing_files_fail(tmp_path):
    code, output = run("--doc", tmp_path / "absent.rst")
    assert code == 1 and "cannot read interface document" in output
    code, output = run("--top", tmp_path / "absent.v")
    assert code == 1 and "cannot read top level" in output
    code, output = run("--rtl", tmp_path)
    assert code == 1 and "cannot read register file" in output
