import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import rgmii_window  # noqa: E402

BUILD = os.path.join(ROOT, "build", "tb", "rgmii_window")


# BUDGET

def test_margins_of_the_budget():
    # the reset tap against the assumed 0.975 ns insertion delay
    setup, hold = rgmii_window.margins(39, -0.975)
    assert setup == pytest.approx(0.664, abs=0.001) and hold == pytest.approx(0.802, abs=0.001)


def test_more_data_delay_costs_setup():
    early = rgmii_window.margins(30, -0.975)
    late = rgmii_window.margins(50, -0.975)
    assert late[0] < early[0] and late[1] > early[1]


def test_window_width():
    # 1.466 ns of passing shift is 58 or 59 whole taps, depending on where the run starts
    assert len(rgmii_window.budget_taps(-1.0)) in (58, 59)
    assert rgmii_window.budget_taps(-1.0) == list(range(8, 67))


def test_settings_of_the_scenario():
    assert rgmii_window.settings(-3.2) == (39, 125)
    assert rgmii_window.budget_taps(-3.2) == list(range(96, 128))
    setup, hold = rgmii_window.margins(125, -3.2)
    assert min(setup, hold) > 0.7


@pytest.mark.parametrize("skew", [0.0, -0.975, -2.8])
def test_a_reset_tap_that_reads_right_is_refused(skew):
    with pytest.raises(ValueError, match="still reads"):
        rgmii_window.settings(skew)


def test_late_data_has_no_tap():
    with pytest.raises(ValueError, match="no tap"):
        rgmii_window.settings(1.2)


# SOURCE MODEL

SKEW_BENCH = r"""
`timescale 1ns/1ps
module bench;
    wire refclk, rxc, rx_ctl;
    wire [3:0] rxd;
    wire [31:0] sent_good, sent_bad;
    rgmii_source source (.eth_refclk(refclk), .eth_rxc(rxc), .eth_rx_ctl(rx_ctl), .eth_rxd(rxd),
                         .sent_good(sent_good), .sent_bad(sent_bad));

    // the settling of every pin at time 0 is not a change
    real edge_time = -1.0;
    always @(rxc) edge_time = $realtime;
    always @(rxd or rx_ctl)
        if ($realtime > 10.0)
            $display("CHANGE %0.3f", $realtime - edge_time);

    initial begin
        #3000;
        $display("SENT %0d %0d", sent_good, sent_bad);
        $finish;
    end
endmodule
"""


def change_phases(name, skew_ps):
    """Times from the last RXC edge to every data change of one frame."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "bench.v"), "w") as f:
        f.write(SKEW_BENCH)
    compiled = subprocess.run(["iverilog", "-g2005", "-o", "sim.vvp", "-s", "bench", "bench.v",
                               os.path.join(ROOT, "tb", "models", "rgmii_source.v")],
                              cwd=directory, capture_output=True, text=True)
    assert compiled.returncode == 0, compiled.stderr
    run = subprocess.run(["vvp", "-n", "sim.vvp", "+phy_rx_frames=1", "+phy_rx_start_us=0.1", "+phy_rx_bad=0",
                          "+phy_rx_skew_ps=%d" % skew_ps], cwd=directory, capture_output=True, text=True,
                         timeout=120)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "SENT 1 0" in run.stdout, run.stdout
    return [float(value) for value in re.findall(r"CHANGE ([0-9.]+)", run.stdout)]


@pytest.mark.parametrize("skew_ps, phase", [(0, 2.0), (500, 2.5), (-1500, 0.5), (-3200, 2.8)])
def test_source_skew(skew_ps, phase):
    phases = change_phases("skew_%d" % skew_ps, skew_ps)
    assert len(phases) > 100
    assert all(value == pytest.approx(phase, abs=0.002) for value in phases), sorted(set(phases))
