import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "io_cells")
BUILD = os.path.join(ROOT, "build", "tests", "io_cells")
SCRIPT = os.path.join(ROOT, "scripts", "check_io_cells.py")


def pack(name, defines=(), case="usb_pins", sources=()):
    """Synthesize and pack a pin case; returns the packed netlist path."""
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    os.makedirs(BUILD, exist_ok=True)
    synthesized = os.path.join(BUILD, f"{name}.json")
    packed = os.path.join(BUILD, f"{name}_packed.json")
    flags = " ".join(f"-D{d}" for d in defines)
    files = " ".join([*sources, os.path.join(CASES, f"{case}.v")])
    script = f"read_verilog {flags} {files}; synth_ecp5 -top {case} -json {synthesized}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                             "--json", synthesized, "--lpf", os.path.join(CASES, f"{case}.lpf"),
                             "--pack-only", "--write", packed, "-q"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return packed


def check(path, *extra):
    result = subprocess.run([sys.executable, SCRIPT, path, *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_pins_in_io_cells_pass():
    status, out = check(pack("good"), "--only", "USB FIFO")
    assert status == 0 and "7 pins, 0 faults PASS" in out, out


def test_planted_fabric_register_caught():
    status, out = check(pack("fabric_rd", ["FABRIC_RD"]), "--only", "USB FIFO")
    assert status == 1, out
    assert "usb_rd_n: output register is not in the I/O cell, pad driven by fabric flip-flop" in out


def test_missing_interface_ports_fail():
    status, out = check(pack("good"), "--only", "SDRAM A")
    assert status == 1 and "sda_dq: not a port of the netlist" in out, out


def test_unknown_interface_fails():
    status, out = check(pack("good"), "--only", "USB")
    assert status == 1 and "no interface named USB" in out, out


def test_unpacked_or_missing_netlist_fails(tmp_path):
    bare = tmp_path / "synth.json"
    bare.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": {},
                                                     "netnames": {}}}}))
    status, out = check(str(bare))
    assert status == 1 and "not a packed or routed" in out, out
    status, out = check(str(tmp_path / "absent.json"))
    assert status == 1 and "FAIL" in out, out


# SDRAM PINS
# The real sdram_io on the SDRAM A pins, where the read word leaves the IDDRX1F as its falling-edge
# sample only.
SDRAM_IO = os.path.join(ROOT, "rtl", "fpga", "sdram_io.v")


def test_sdram_pins_pass():
    status, out = check(pack("sdram_good", case="sdram_pins", sources=[SDRAM_IO]), "--only", "SDRAM A")
    assert status == 0 and "57 pins, 0 faults PASS" in out, out


def test_sdram_read_in_fabric_caught(tmp_path):
    source = open(SDRAM_IO).read()
    cell = "IDDRX1F u_in (.D(dq_delayed[i]), .SCLK(clk_mem), .RST(1'b0), .Q0(), .Q1(dq_in[i]));"
    assert source.count(cell) == 1, "the IDDRX1F instance was not found in sdram_io.v"
    planted = tmp_path / "sdram_io.v"
    planted.write_text(source.replace(cell, "reg fabric; always @(negedge clk_mem) fabric <= dq_delayed[i]; "
                                            "assign dq_in[i] = fabric;"))
    status, out = check(pack("sdram_fabric_read", case="sdram_pins", sources=[str(planted)]), "--only", "SDRAM A")
    assert status == 1, out
    assert "sda_dq[0]: no DDR input cell" in out
