import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "lint_core.py"
CASES = ROOT / "tests" / "cases"
CORE = ROOT / "rtl" / "core"


def run(*args, env=None):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True,
                            text=True, env=env, timeout=120)
    return result.returncode, result.stdout + result.stderr


def planted_core(tmp_path, *names):
    core = tmp_path / "rtl" / "core"
    core.mkdir(parents=True)
    for name in names:
        shutil.copy(CASES / name, core / name)
    return core


def test_real_core():
    has_source = CORE.is_dir() and any(p.suffix in {".v", ".vh", ".sv", ".svh"} for p in CORE.rglob("*"))
    code, output = run()
    if has_source:
        assert code == 0, output
        assert "lint_core: pass" in output
    else:
        assert code == 1
        assert "an empty core is not a pass" in output


def test_empty_core_fails(tmp_path):
    code, output = run("--root", tmp_path / "absent")
    assert code == 1 and "does not exist, and an empty core is not a pass" in output
    code, output = run("--root", planted_core(tmp_path))
    assert code == 1 and "holds no Verilog source, and an empty core is not a pass" in output


def test_clean_core_passes(tmp_path):
    code, output = run("--root", planted_core(tmp_path, "core_clean.v"))
    assert code == 0, output


@pytest.mark.parametrize("case, messages", [
    ("core_bad_dp16kd.v", ["core_bad_dp16kd.v:9: instantiates FPGA primitive DP16KD"]),
    ("core_bad_library_cell.v", ["core_bad_library_cell.v:7: instantiates FPGA primitive DQSBUFM"]),
    ("core_bad_ramstyle.v", ["core_bad_ramstyle.v:9: attribute syn_ramstyle is an FPGA synthesis directive",
                             "core_bad_ramstyle.v:10: comment directive syn_ramstyle"]),
])
def test_planted_core_fails(tmp_path, case, messages):
    code, output = run("--root", planted_core(tmp_path, "core_clean.v", case))
    assert code == 1
    for message in messages:
        assert message in output, output
    assert "core_clean.v" not in output


def test_missing_cell_library_fails(tmp_path):
    env = dict(os.environ, YOSYS_DATDIR=str(tmp_path))
    code, output = run("--root", planted_core(tmp_path, "core_clean.v"), env=env)
    assert code == 1 and "cannot read the Yosys ECP5 cell library" in output
