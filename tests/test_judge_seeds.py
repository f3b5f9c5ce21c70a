import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "judge_seeds.py")
FIGURES = {"clk_link": 122.88, "clk_mem": 122.88, "clk_core": 49.152, "clk_host": 60.0,
           "clk_eth_tx": 125.0, "eth_rxc": 125.0}


def write_seed(root, seed, status=0, slow=None, crossings="pass", drop=None):
    folder = root / f"seed{seed}"
    folder.mkdir()
    lines = [f"nextpnr exit status {status}"]
    for clock, target in FIGURES.items():
        if clock == drop:
            continue
        achieved = target * (0.95 if clock == slow else 1.2)
        verdict = "FAIL" if clock == slow else "PASS"
        lines.append(f"{clock:<12}{achieved:>8.2f} MHz against {target:>9.3f} MHz (+x %) {verdict}")
    lines.append(f"timing: {10 - (slow is not None)} passed, {int(slow is not None)} failed")
    lines.append(f"check_crossings: {crossings}, 1212 crossing endpoints")
    lines.append("io cells: PASS")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    if status is not None:
        (folder / "status").write_text(f"{status}\n")


def judge(root, committed=1):
    result = subprocess.run([sys.executable, SCRIPT, str(root), "--committed", str(committed)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_committed_and_one_other_pass(tmp_path):
    write_seed(tmp_path, 1)
    write_seed(tmp_path, 2, status=1, slow="clk_mem")
    write_seed(tmp_path, 3, status=1, slow="clk_core")
    write_seed(tmp_path, 4)
    code, out = judge(tmp_path)
    assert code == 0, out
    assert "seeds 4 meet" in out


def test_committed_seed_failing_fails(tmp_path):
    write_seed(tmp_path, 1, status=1, slow="clk_mem")
    for seed in (2, 3, 4):
        write_seed(tmp_path, seed)
    code, out = judge(tmp_path)
    assert code == 1 and "committed seed 1 fails" in out


def test_only_committed_seed_passing_fails(tmp_path):
    write_seed(tmp_path, 1)
    for seed in (2, 3, 4):
        write_seed(tmp_path, seed, status=1, slow="eth_rxc")
    code, out = judge(tmp_path)
    assert code == 1 and "no seed other" in out


def test_missing_status_or_line_is_never_a_pass(tmp_path):
    write_seed(tmp_path, 1, drop="clk_host")
    write_seed(tmp_path, 2, status=None)
    write_seed(tmp_path, 3, crossings="FAIL (0 table errors, 1 bounds missed)")
    write_seed(tmp_path, 4)
    code, out = judge(tmp_path)
    assert code == 1
    assert "no clk_host line" in out and "no " in out.splitlines()[2]
    code, out = judge(tmp_path, committed=4)
    assert code == 1 and "not placed, routed and reported" in out


def test_seed_stopped_by_the_placer_limit_fails(tmp_path):
    for seed in (1, 3, 4):
        write_seed(tmp_path, seed)
    folder = tmp_path / "seed2"
    folder.mkdir()
    (folder / "summary.txt").write_text(
        "seed 2: placer did not finish within PLACE_TIMEOUT=2700 s and was stopped, last placer "
        "line: Info: overlap: COMB=1.8%, FF=0.8%, RAM=18.1%, MUL=0.0%: FAIL\n")
    (folder / "status").write_text("3\n")
    code, out = judge(tmp_path)
    assert code == 1 and "seeds 2 were not placed" in out
