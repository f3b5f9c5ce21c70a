"""The placer time limit of flow/pnr.sh, run against a stand-in for nextpnr-ecp5."""
import os
import pathlib
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "pnr.sh"

# STAND-IN FOR NEXTPNR
# STUCK repeats the overlap line of a static placer that does not converge, CONVERGED starts routing
# at once and ends after ROUTE_SECONDS, and STUCK_STATIC is stuck with the static placer only.
FAKE = """#!{python}
import os, sys, time
args = sys.argv[1:]
if "--version" in args:
    print("nextpnr-ecp5 stand-in")
    sys.exit(0)
log = open(args[args.index("--log") + 1], "w", buffering=1)
open(os.environ["FAKE_PID"], "w").write(str(os.getpid()))
placer = args[args.index("--placer") + 1]
log.write(f"Info: Running {{placer}} placer...\\n")
mode = os.environ["FAKE_MODE"]
if mode == "converged" or (mode == "stuck_static" and placer != "static"):
    log.write("Info: Routing globals...\\n")
    time.sleep(float(os.environ["ROUTE_SECONDS"]))
    open(os.environ["FAKE_PID"] + ".done", "w").write("routed")
    sys.exit(0)
iteration = 0
while True:
    log.write(f"Info: iter={{iteration}} steplen=1.8\\n")
    log.write("Info: overlap: COMB=2.0%, FF=1.0%, RAM=18.1%, MUL=0.0%\\n")
    iteration += 1
    time.sleep(0.05)
"""


def run(tmp_path, mode, timeout, route_seconds=0, fallback=""):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir(exist_ok=True)
    fake = bin_dir / "nextpnr-ecp5"
    fake.write_text(FAKE.format(python=sys.executable))
    fake.chmod(0o755)
    env = dict(os.environ, PATH=f"{bin_dir}{os.pathsep}{os.environ['PATH']}", SEED="7",
               OUT=str(tmp_path / "out"), NETLIST=str(tmp_path / "none.json"), FLOORPLAN="",
               PLACE_TIMEOUT=str(timeout), FAKE_MODE=mode, FAKE_PID=str(tmp_path / "pid"),
               ROUTE_SECONDS=str(route_seconds), FALLBACK_PLACER=fallback)
    start = time.monotonic()
    try:
        result = subprocess.run(["bash", str(SCRIPT)], cwd=ROOT, env=env, capture_output=True,
                                text=True, timeout=60)
    finally:
        seconds = time.monotonic() - start
        left = stop_stand_in(tmp_path / "pid")
    return result, seconds, left


def stop_stand_in(pid_file):
    """Kill the stand-in if it is still running, and tell whether it was."""
    if not pid_file.is_file():
        return False
    pid = int(pid_file.read_text())
    try:
        command = pathlib.Path(f"/proc/{pid}/cmdline").read_bytes()
    except OSError:
        return False
    if str(pid_file.parent / "bin" / "nextpnr-ecp5").encode() not in command:
        return False
    os.kill(pid, signal.SIGKILL)
    return True


def test_stuck_placer_stopped_at_limit(tmp_path):
    result, seconds, left = run(tmp_path, "stuck", timeout=3)
    assert result.returncode == 3, result.stdout + result.stderr
    message = ("seed 7: placer did not finish within PLACE_TIMEOUT=3 s and was stopped, "
               "last placer line: Info: overlap: COMB=2.0%, FF=1.0%, RAM=18.1%, MUL=0.0%: FAIL")
    assert message in result.stdout
    assert message in (tmp_path / "out" / "summary.txt").read_text()
    assert 3 <= seconds < 20
    assert not left


def test_routing_not_limited(tmp_path):
    # The limit leaves the stand-in eight seconds to start, because a loaded machine can take
    # seconds to start Python.
    result, seconds, left = run(tmp_path, "converged", timeout=8, route_seconds=12)
    assert "did not finish" not in result.stdout
    assert (tmp_path / "pid.done").is_file()
    assert seconds >= 12
    summary = (tmp_path / "out" / "summary.txt").read_text().splitlines()
    assert summary[0] == "nextpnr exit status 0"
    assert summary[1].startswith("placement ") and summary[1].endswith(" s of PLACE_TIMEOUT=8 s, static placer")


def test_limit_must_be_seconds(tmp_path):
    result, _, _ = run(tmp_path, "stuck", timeout="45m")
    assert result.returncode == 2
    assert "PLACE_TIMEOUT must be a whole number of seconds" in result.stdout
    assert not (tmp_path / "pid").exists()


def test_stalled_seed_placed_again(tmp_path):
    result, seconds, left = run(tmp_path, "stuck_static", timeout=3, fallback="heap")
    summary = (tmp_path / "out" / "summary.txt").read_text().splitlines()
    assert summary[0] == ("seed 7: placer did not finish within PLACE_TIMEOUT=3 s and was stopped, "
                          "last placer line: Info: overlap: COMB=2.0%, FF=1.0%, RAM=18.1%, MUL=0.0%: "
                          "placing again with the heap placer"), result.stdout
    assert summary[1] == "nextpnr exit status 0"
    assert summary[2].startswith("placement ") and summary[2].endswith(" s of PLACE_TIMEOUT=3 s, heap placer")
    assert "Running static placer" in (tmp_path / "out" / "pnr_static.log").read_text()
    assert "Running heap placer" in (tmp_path / "out" / "pnr.log").read_text()
    assert (tmp_path / "pid.done").is_file()
    assert not left


def test_fallback_stall_fails(tmp_path):
    result, seconds, left = run(tmp_path, "stuck", timeout=3, fallback="heap")
    assert result.returncode == 3, result.stdout + result.stderr
    summary = (tmp_path / "out" / "summary.txt").read_text().splitlines()
    assert summary[0].endswith("placing again with the heap placer")
    assert summary[1].endswith("RAM=18.1%, MUL=0.0%: FAIL")
    assert 6 <= seconds < 30
    assert not left
