import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODEL = os.path.join(ROOT, "tb", "models", "sdram_model.v")
CELLS = os.path.join(ROOT, "tb", "models", "ecp5_cells.v")
BUILD = os.path.join(ROOT, "build", "tb", "sdram_board")

# Commands and write data change CHANGE ns after the chip clock edge, and the capture register
# samples the read data +capture_ns after it, behind DQ_TAPS of input delay (0 unless defined). A READ on edge e0 gives its first
# word at the chip from e0 + 2 T + tAC to e0 + 3 T + tOH, and the board returns it 6.933 ns later
# with a 0.762 ns window, so the capture edge after e0 + 3 T passes from 4.80 to 8.67 ns. A clock to
# pad of 3.5 ns moves the late end to 7.67 ns, and DQ_TAPS of input delay move both ends later.
BENCH_HEAD = r"""
`timescale 1ns/1ps
module bench;
    reg clk = 0;
    always #4.069 clk = !clk;
`ifndef CHANGE
`define CHANGE 4.069
`endif
    real capture_ns;
    reg capture = 0;
    initial begin
        if (!$value$plusargs("capture_ns=%f", capture_ns))
            capture_ns = 6.5;
        #(4.069 + capture_ns);
        forever begin
            capture = !capture;
            #4.069;
        end
    end

    reg cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
    reg [1:0] ba = 0;
    reg [12:0] a = 0;
    reg [3:0] dqm = 0;
    reg [31:0] dq_value = 0;
    reg dq_oe = 0;
    wire [31:0] dq = dq_oe ? dq_value : 32'bz;
    wire [31:0] dq_late;

`ifndef DQ_TAPS
`define DQ_TAPS 0
`endif
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_delay
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(`DQ_TAPS)) delay (.A(dq[bit_index]), .Z(dq_late[bit_index]));
        end
    endgenerate

    sdram_board #(.NAME("bench"), .DQ_TAPS(`DQ_TAPS)) board (.clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n),
        .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a), .dq(dq), .dqm(dqm), .dq_oe(dq_oe), .capture(capture));

    localparam [3:0] MRS = 0, REF = 1, PRE = 2, ACT = 3, WRITE = 4, READ = 5, NOP = 7;
    integer mismatches = 0, n;
    reg [31:0] word;

    task issue(input [3:0] command, input [1:0] bank, input [12:0] address);
        begin
            @(posedge clk);
            #(`CHANGE);
            {cs_n, ras_n, cas_n, we_n} = command;
            ba = bank;
            a = address;
        end
    endtask

    task idle(input integer cycles);
        integer k;
        for (k = 0; k < cycles; k = k + 1) issue(NOP, 0, 0);
    endtask

    // bursts go to burst_bank, and salt tells the words of one row from another's
    reg [1:0] burst_bank = 0;
    reg [31:0] salt = 0;

    function [31:0] pattern(input [8:0] column);
        pattern = 32'h9e3779b1 * (column + 1) ^ salt;
    endfunction

    task write_burst(input [8:0] column);
        begin
            issue(WRITE, burst_bank, column);
            dq_oe = 1;
            dq_value = pattern(column);
            for (n = 1; n < 8; n = n + 1) begin
                issue(NOP, 0, 0);
                dq_value = pattern(column + n);
            end
            issue(NOP, 0, 0);
            dq_oe = 0;
            idle(2);
        end
    endtask

    // the first word is taken on the fourth capture edge after the edge that takes the READ
    task read_burst(input [8:0] column, input [8:0] expected);
        begin
            issue(READ, burst_bank, column);
            @(posedge clk);
            fork
                #(`CHANGE) {cs_n, ras_n, cas_n, we_n} = NOP;
                begin
                    repeat (3) @(posedge capture);
                    for (n = 0; n < 8; n = n + 1) begin
                        @(posedge capture);
                        if (dq_late !== pattern(expected + n)) mismatches = mismatches + 1;
                    end
                end
            join
            idle(2);
        end
    endtask

    task initialize;
        begin
            #1500;
            issue(PRE, 0, 13'h400); idle(3);
            issue(REF, 0, 0); idle(9);
            issue(REF, 0, 0); idle(9);
            issue(MRS, 0, 13'h033); idle(2);
        end
    endtask
"""

BENCH = BENCH_HEAD + r"""
    initial begin
        initialize;
        issue(ACT, 0, 13'h000); idle(3);
        write_burst(9'd0);
        write_burst(9'd8);
        read_burst(9'd0, 9'd0);
        read_burst(9'd8, 9'd8);
        idle(4);
        $display("SDRAM board errors %0d faults %0d reads %0d mismatches %0d", board.chip.error_count,
                 board.chip.timing_faults, board.read_faults, mismatches);
        $finish;
    end
endmodule
"""

# Row 0, the 13 rows of one set bit and row 8191 in banks 0 and 1, each page with words of its own,
# or with +pages=N the first N pages in bank order. No refresh is issued, so the runs take
# +sdram_refi_ns far beyond their length.
ROW_BENCH = BENCH_HEAD + r"""
    integer pages, page;
    reg [12:0] row;
    reg [14:0] where [0:4095];

    initial begin
        if ($value$plusargs("pages=%d", pages)) begin
            for (page = 0; page < pages; page = page + 1)
                where[page] = {page[1:0], page[14:2]};
        end else begin
            pages = 30;
            for (page = 0; page < pages; page = page + 1)
                where[page] = {1'b0, page[0], page < 2 ? 13'd0 : page < 28 ? 13'd1 << (page / 2 - 1) : 13'h1fff};
        end
        initialize;
        for (page = 0; page < pages; page = page + 1) begin
            {burst_bank, row} = where[page];
            salt = page << 16;
            issue(ACT, burst_bank, row); idle(3);
            write_burst(9'd0);
            issue(PRE, burst_bank, 0); idle(3);
        end
        for (page = 0; page < pages; page = page + 1) begin
            {burst_bank, row} = where[page];
            salt = page << 16;
            issue(ACT, burst_bank, row); idle(3);
            read_burst(9'd0, 9'd0);
            issue(PRE, burst_bank, 0); idle(3);
        end
        $display("SDRAM board errors %0d faults %0d reads %0d mismatches %0d pages %0d", board.chip.error_count,
                 board.chip.timing_faults, board.read_faults, mismatches, board.chip.slots_used);
        $finish;
    end
endmodule
"""
ROW_PLUSARGS = ["+sdram_refi_ns=1e9"]


def run(name, defines=(), plusargs=(), build=True, text=BENCH):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    bench = os.path.join(directory, "bench.v")
    with open(bench, "w") as f:
        f.write(text)
    command = ["iverilog", "-g2005", "-o", os.path.join(directory, "sim.vvp"), "-s", "bench"]
    command += ["-D%s" % d for d in defines] + [MODEL, CELLS, bench]
    if build:
        compiled = subprocess.run(command, capture_output=True, text=True)
        assert compiled.returncode == 0, compiled.stderr
    result = subprocess.run(["vvp", "-n", "sim.vvp", "+sdram_init_us=1"] + list(plusargs), cwd=directory,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    match = re.search(r"errors (\d+) faults (\d+) reads (\d+) mismatches (\d+)", result.stdout)
    return result.stdout, [int(g) for g in match.groups()] if match else None


def test_clean():
    out, counts = run("clean")
    assert counts == [0, 0, 0, 0], out


@pytest.mark.parametrize("capture, plusargs", [(4.85, []), (8.0, []), (7.6, ["+sdram_tco_ns=3.5"])])
def test_capture_inside_window(capture, plusargs):
    out, counts = run("inside_%d" % round(capture * 100), [], ["+capture_ns=%s" % capture] + plusargs)
    assert counts == [0, 0, 0, 0], out


@pytest.mark.parametrize("capture, plusargs", [(4.75, []), (7.75, ["+sdram_tco_ns=3.5"])])
def test_capture_outside_window_stops(capture, plusargs):
    out, counts = run("outside_%d" % round(capture * 100), [], ["+capture_ns=%s" % capture] + plusargs)
    assert counts is None and "read capture outside the data window" in out, out
    assert "run stopped on a timing violation" in out, out


def test_capture_outside_window_counted_and_corrupted():
    out, counts = run("outside_counted", [], ["+capture_ns=3.5", "+sdram_tolerate"])
    errors, faults, reads, mismatches = counts
    assert errors == 0 and faults == reads == 16 and mismatches == 16, out


def test_corner_moves_the_window():
    # a slower pad delays the word by 1 ns, so a capture 0.6 ns inside the early end fails
    out, counts = run("corner_tco", [], ["+capture_ns=5.4"])
    assert counts == [0, 0, 0, 0], out
    out, counts = run("corner_tco_slow", [], ["+capture_ns=5.4", "+sdram_tco_ns=5.5"])
    assert counts is None and "read capture outside" in out, out
    out, counts = run("corner_tac_fast", [], ["+capture_ns=4.6", "+sdram_tac_ns=5.0"])
    assert counts == [0, 0, 0, 0], out


@pytest.mark.parametrize("change, message", [
    (0.5, "command or address inside tIH"),
    (7.5, "command or address inside tIS"),
])
def test_command_and_write_timing_stops(change, message):
    out, counts = run("change_%d" % round(change * 10), ["CHANGE=%s" % change])
    assert counts is None and message in out, out


def test_write_hold_counted_and_corrupted():
    # 1.2 ns of hold is short of tIH and the board skew (1.6 ns)
    out, counts = run("write_hold_counted", ["CHANGE=1.2"], ["+sdram_tolerate"])
    errors, faults, reads, mismatches = counts
    assert errors == 0 and faults > 0 and reads == 0 and mismatches > 0, out
    assert "write data inside tIH" in out and "command or address inside tIH" in out, out


def test_stuck_data_bit():
    out, counts = run("stuck", plusargs=["+sdram_stuck_chip=0", "+sdram_stuck_bit=4", "+sdram_stuck_value=1"])
    errors, faults, reads, mismatches = counts
    assert errors == 0 and faults == 0 and 0 < mismatches < 16, out
    out, counts = run("stuck_other_chip", plusargs=["+sdram_stuck_chip=1", "+sdram_stuck_bit=4"])
    assert counts == [0, 0, 0, 0], out


def test_shorted_address_pins():
    # A3 and A7 read as their AND, so column 8 lands on column 0 and the first burst reads the second
    out, counts = run("short", plusargs=["+sdram_short_chip=0", "+sdram_short_low=3", "+sdram_short_high=7"])
    errors, faults, reads, mismatches = counts
    assert errors == 0 and faults == 0 and mismatches == 8, out


def run_verilator(name, defines=(), plusargs=(), build=True, text=BENCH):
    if shutil.which("verilator") is None:
        pytest.fail("Verilator is not installed")
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    bench = os.path.join(directory, "bench.v")
    with open(bench, "w") as f:
        f.write(text)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "bench", "-Mdir", os.path.join(directory, "obj"), "-o", "vbench"]
    command += ["-D%s" % d for d in defines] + [MODEL, CELLS, bench]
    if build:
        compiled = subprocess.run(command, capture_output=True, text=True)
        assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run([os.path.join(directory, "obj", "vbench"), "+sdram_init_us=1"] + list(plusargs),
                            cwd=directory, capture_output=True, text=True, timeout=300)
    match = re.search(r"errors (\d+) faults (\d+) reads (\d+) mismatches (\d+)", result.stdout)
    return result.stdout, [int(g) for g in match.groups()] if match else None


# The I/O structure puts 42 taps (1.05 ns) in front of the capture register, so the window runs from
# 5.85 ns to the end of the cycle. A corrupted word must also pass the delay cell model, which under
# Verilator drops pulses shorter than its delay.
@pytest.mark.parametrize("simulator", [run, run_verilator])
def test_capture_behind_input_delay(simulator):
    tag = simulator.__name__
    out, counts = simulator(tag + "_delay", ["DQ_TAPS=42"], ["+capture_ns=6.0"])
    assert counts == [0, 0, 0, 0], out
    out, counts = simulator(tag + "_delay", ["DQ_TAPS=42"], ["+capture_ns=5.75"], build=False)
    assert counts is None and "read capture outside the data window" in out, out
    out, counts = simulator(tag + "_delay", ["DQ_TAPS=42"], ["+capture_ns=5.75", "+sdram_tolerate"], build=False)
    errors, faults, reads, mismatches = counts
    assert errors == 0 and faults == reads == 16 and mismatches == 16, out


# ROWS AND LINE FAULTS

def pages_held(out):
    match = re.search(r"pages (\d+)", out)
    return int(match.group(1)) if match else None


@pytest.mark.parametrize("simulator", [run, run_verilator])
def test_every_row_held_apart(simulator):
    out, counts = simulator(simulator.__name__ + "_rows", plusargs=ROW_PLUSARGS, text=ROW_BENCH)
    assert counts == [0, 0, 0, 0] and pages_held(out) == 30, out


# Each plant lands some of the 30 pages on others, which read back the later page's words: row
# 4096 on row 0 (or row 0 on it), bank 0 on bank 1 in every row, rows 2048 and 4096 on row 0.
@pytest.mark.parametrize("plusargs, note, pages, mismatches", [
    (["+sdram_line_stuck_chip=0", "+sdram_line_stuck=12", "+sdram_line_stuck_value=0"], "A12 planted stuck at 0", 28, 16),
    (["+sdram_line_stuck_chip=0", "+sdram_line_stuck=12", "+sdram_line_stuck_value=1"], "A12 planted stuck at 1", 28, 16),
    (["+sdram_line_stuck_chip=0", "+sdram_line_stuck=13", "+sdram_line_stuck_value=1"], "BA0 planted stuck at 1", 15, 120),
    (["+sdram_short_chip=0", "+sdram_short_low=13", "+sdram_short_high=14"], "BA0 and BA1 planted shorted", 15, 120),
    (["+sdram_short_chip=0", "+sdram_short_low=11", "+sdram_short_high=12"], "A11 and A12 planted shorted", 26, 32),
    (["+sdram_line_stuck_chip=1", "+sdram_line_stuck=12"], None, 30, 0),
])
def test_line_plants_land_rows_on_others(plusargs, note, pages, mismatches):
    name = "rows_" + "_".join(p.split("=")[1] for p in plusargs)
    out, counts = run(name, plusargs=ROW_PLUSARGS + plusargs, text=ROW_BENCH)
    assert counts == [0, 0, 0, mismatches] and pages_held(out) == pages, out
    assert note is None and "planted" not in out or note in out, out


def test_line_outside_the_chip_reported():
    out, counts = run("rows_no_line", plusargs=ROW_PLUSARGS + ["+sdram_line_stuck_chip=0", "+sdram_line_stuck=15"],
                      text=ROW_BENCH)
    assert counts[0] == 1 and "no such address or bank line" in out, out


# 1,100 pages pass the 1,024 that the store holds at the start. Verilator doubles the store, and
# Icarus, which keeps it, reports the pages it cannot hold.
def test_store_grows_under_verilator():
    out, counts = run_verilator("rows_grow", plusargs=ROW_PLUSARGS + ["+pages=1100"], text=ROW_BENCH)
    assert counts == [0, 0, 0, 0] and pages_held(out) == 1100, out


def test_store_full_reported_under_icarus():
    out, counts = run("rows_full", plusargs=ROW_PLUSARGS + ["+pages=1100"], text=ROW_BENCH)
    # every word of the 76 pages left out is reported and reads back wrong
    assert counts == [608, 0, 0, 608] and pages_held(out) == 1024, out
    assert "storage full" in out, out
