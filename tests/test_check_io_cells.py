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


def pack(name, defines=()):
    """Synthesize and pack the USB pin case; returns the packed netlist path."""
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    os.makedirs(BUILD, exist_ok=True)
    synthesized = os.path.join(BUILD, f"{name}.json")
    packed = os.path.join(BUILD, f"{name}_packed.json")
    flags = " ".join(f"-D{d}" for d in defines)
    script = f"read_verilog {flags} {os.path.join(CASES, 'usb_pins.v')}; synth_ecp5 -top usb_pins -json {synthesized}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                             "--json", synthesized, "--lpf", os.path.join(CASES, "usb_pins.lpf"),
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
