import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_ebr_modes.py"
CASES = ROOT / "tests" / "cases" / "ebr"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]


def synthesize(tmp_path, case, top, defines=(), narrow=False):
    assert shutil.which("yosys"), "yosys not found"
    netlist = tmp_path / f"{top}{''.join('_' + d.lower() for d in defines)}.json"
    flags = " ".join(f"-D{define}" for define in defines)
    if narrow:
        steps = (f"synth_ecp5 -top {top} -run :map_ram; script flow/narrow_rom.ys; "
                 f"synth_ecp5 -top {top} -json {netlist} -run map_ram:")
    else:
        steps = f"synth_ecp5 -top {top} -json {netlist}"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {flags} {CASES / case}; {steps}"],
                   cwd=ROOT, check=True, timeout=120)
    return netlist


def pack(tmp_path, netlist):
    assert shutil.which("nextpnr-ecp5"), "nextpnr-ecp5 not found"
    packed = tmp_path / f"{netlist.stem}_packed.json"
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--pack-only",
                             "--write", str(packed), "-q"], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return packed


def data_pins(netlist):
    """Port bit on every data pin of the netlist's one DP16KD, with its widths."""
    module = next(m for m in json.loads(netlist.read_text())["modules"].values()
                  if any(c["type"] == "DP16KD" for c in m["cells"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            match = re.fullmatch(r"(wdata|rdata)(\[(\d+)\])?(\$TRELLIS_IO_(IN|OUT))?", name)
            if match and isinstance(bit, int):
                names[bit] = f"{match.group(1)}[{match.group(3) if match.group(2) else index}]"
    cells = [c for c in module["cells"].values() if c["type"] == "DP16KD"]
    assert len(cells) == 1, f"{len(cells)} DP16KD in {netlist}"
    cell = cells[0]
    pins = {port: names.get(bits[0]) for port, bits in cell["connections"].items()
            if re.fullmatch(r"D[IO][AB]\d+", port) and bits and isinstance(bits[0], int)}
    widths = [int(str(cell["parameters"][key]), 2) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
    return pins, widths


def check(netlist):
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def inferred(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("ram36"), "ram36.v", "ram36")


def test_yosys_puts_the_low_half_on_port_a(inferred):
    pins, widths = data_pins(inferred)
    assert widths == [36, 36]
    for bit in range(18):
        assert pins[f"DIA{bit}"] == f"wdata[{bit}]" and pins[f"DIB{bit}"] == f"wdata[{bit + 18}]"
        assert pins[f"DOA{bit}"] == f"rdata[{bit}]" and pins[f"DOB{bit}"] == f"rdata[{bit + 18}]"


def test_nextpnr_packs_the_generator_wiring_onto_the_same_pins(tmp_path, inferred):
    pins, widths = data_pins(pack(tmp_path, inferred))
    vendor, vendor_widths = data_pins(pack(tmp_path, synthesize(tmp_path, "pdp36.v", "pdp36")))
    assert widths == vendor_widths == [36, 36]
    assert len(pins) == 72 and pins == vendor


def test_bit_for_bit_wiring_of_pdpw16kd_reads_swapped_halves(tmp_path, inferred):
    pins, _ = data_pins(pack(tmp_path, inferred))
    naive, _ = data_pins(pack(tmp_path, synthesize(tmp_path, "pdp36.v", "pdp36", ["NAIVE_ORDER"])))
    assert naive["DIA0"] == pins["DIA0"] == "wdata[0]"
    assert naive["DOB0"] == "rdata[0]" and pins["DOA0"] == "rdata[0]"


def test_ram_at_36_bits_passes(inferred):
    code, output = check(inferred)
    assert code == 0, output
    assert "check_ebr_modes: pass, 1 block, 1 in the 36-bit mode, none initialised" in output


def test_rom_at_36_bits_fails(tmp_path):
    code, output = check(synthesize(tmp_path, "rom36.v", "rom36"))
    assert code == 1, output
    assert re.search(r"FAIL mem\S*: DP16KD 36/36 bits with INITVAL set", output), output


def test_rom_through_the_narrow_flow_passes(tmp_path):
    netlist = synthesize(tmp_path, "rom36.v", "rom36", narrow=True)
    code, output = check(netlist)
    assert code == 0, output
    assert "check_ebr_modes: pass, 2 blocks, 0 in the 36-bit mode, none initialised" in output


def test_unreadable_or_empty_netlist_fails(tmp_path):
    code, output = check(tmp_path / "absent.json")
    assert code == 1 and "FAIL" in output, output
    bare = tmp_path / "bare.json"
    bare.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "cells": {}}}}))
    code, output = check(bare)
    assert code == 1 and "no DP16KD or PDPW16KD" in output, output


SELF_TEST_ROM = "rom.0.0"


def check_self_test(netlist, name=SELF_TEST_ROM):
    result = subprocess.run([sys.executable, str(SCRIPT), "--self-test-rom", name, str(netlist)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_self_test_rom_in_the_36_bit_mode_passes_only_by_name(tmp_path):
    netlist = synthesize(tmp_path, "selftest36.v", "selftest36", narrow=True)
    code, output = check_self_test(netlist)
    assert code == 0, output
    assert f"initialised only the self-test ROM {SELF_TEST_ROM}" in output, output
    code, output = check(netlist)
    assert code == 1 and f"FAIL {SELF_TEST_ROM}: DP16KD 36/36 bits with INITVAL set" in output, output


def test_another_initialised_36_bit_block_still_fails(tmp_path):
    netlist = synthesize(tmp_path, "selftest36.v", "selftest36", ["EXTRA"], narrow=True)
    code, output = check_self_test(netlist)
    assert code == 1, output
    assert re.search(r"FAIL other\S*: DP16KD 36/36 bits with INITVAL set", output), output
    assert f"FAIL {SELF_TEST_ROM}" not in output, output


def test_self_test_rom_outside_the_36_bit_mode_fails(tmp_path):
    netlist = synthesize(tmp_path, "selftest36.v", "selftest36")
    code, output = check_self_test(netlist)
    assert code == 1, output
    assert f"FAIL self-test ROM {SELF_TEST_ROM}: DP16KD 18/18 bits, expected" in output, output


def test_self_test_rom_missing_or_not_initialised_fails(tmp_path, inferred):
    code, output = check_self_test(inferred)
    assert code == 1 and "is not in the netlist" in output, output
    cell = next(name for name, c in json.loads(inferred.read_text())["modules"]["ram36"]["cells"].items()
                if c["type"] == "DP16KD")
    code, output = check_self_test(inferred, cell)
    assert code == 1 and "without INITVAL" in output, output
