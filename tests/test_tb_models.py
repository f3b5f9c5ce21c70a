import os
import re
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import link, packets  # noqa: E402

MODELS = os.path.join(ROOT, "tb", "models")
BUILD = os.path.join(ROOT, "build", "tb", "models")
BIT_NS = 1.0e3 / 491.52


def simulate(name, bench, sources, plusargs=(), defines=()):
    """Compile one bench with Icarus and run it; returns the simulator output."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    bench_path = os.path.join(directory, "bench.v")
    with open(bench_path, "w") as f:
        f.write(bench)
    files = [os.path.join(MODELS, s) for s in sources] + [bench_path]
    command = ["iverilog", "-g2005", "-o", os.path.join(directory, "sim.vvp"), "-s", "bench"]
    command += ["-D%s" % d for d in defines] + files
    compiled = subprocess.run(command, capture_output=True, text=True)
    assert compiled.returncode == 0, compiled.stderr
    run = subprocess.run(["vvp", "-n", "sim.vvp"] + list(plusargs), cwd=directory,
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    return directory, run.stdout


def count(pattern, text):
    return len(re.findall(pattern, text))


# ECP5 CELLS

CELLS_BENCH = r"""
`timescale 1ns/1ps
module bench;
    // PLL: 30.72 MHz in, VCO 737.28 MHz, 122.88, 49.152 and a 90 degree 122.88
    reg osc = 0;
    real osc_ppm;
    real osc_time = 0.0;
    initial begin
        if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
        forever begin
            osc_time = osc_time + 500.0 / 30.72 / (1.0 + osc_ppm * 1.0e-6);
            #(osc_time - $realtime) osc = !osc;
        end
    end

    wire clk_mem, clk_core, clk_rd, lock;
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOS_DIV(15),
              .CLKOS_CPHASE(14), .CLKOS_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6),
              .CLKOS2_FPHASE(4), .CLKOS2_ENABLE("ENABLED"))
        pll (.CLKI(osc), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0), .CLKOP(clk_mem), .CLKOS(clk_core),
             .CLKOS2(clk_rd), .LOCK(lock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
             .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1),
             .ENCLKOS2(1'b1), .ENCLKOS3(1'b1));

    integer mem_edges = 0, core_edges = 0;
    real mem_rise = 0.0, rd_offset = 0.0;
    reg counting = 0;
    always @(posedge clk_mem) if (counting) mem_edges = mem_edges + 1;
    always @(posedge clk_core) if (counting) core_edges = core_edges + 1;
    always @(posedge clk_mem) mem_rise = $realtime;
    always @(posedge clk_rd) rd_offset = $realtime - mem_rise;

    // link gearing: serial bits centre aligned on a 245.76 MHz forwarded clock
    reg fwd = 0, lane = 0;
    reg [15:0] pattern = 16'hc35a;
    integer bit_count = 0;
    wire eclk, sclk, lane_delayed;
    reg stop = 0, div_rst = 1;
    wire q0, q1, q2, q3;
    initial begin
        #1000;
        forever begin
            lane = pattern[15 - bit_count % 16];
            bit_count = bit_count + 1;
            #(1.0e3 / 491.52 / 2.0) fwd = !fwd;
            #(1.0e3 / 491.52 / 2.0);
        end
    end
`ifdef LATE_LANE
    DELAYG #(.DEL_VALUE(81)) lane_delay (.A(lane), .Z(lane_delayed));
`else
    DELAYG #(.DEL_VALUE(4)) lane_delay (.A(lane), .Z(lane_delayed));
`endif
    ECLKSYNCB sync (.ECLKI(fwd), .STOP(stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
    IDDRX2F iddr (.D(lane_delayed), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
                  .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

    // the four-bit words must rebuild the pattern at one rotation
    reg [63:0] words = 0;
    integer word_count = 0;
    always @(posedge sclk) begin
        words = {words[59:0], q0, q1, q2, q3};
        word_count = word_count + 1;
    end

    // ODDR to IDDR loopback
    reg d0 = 0, d1 = 0;
    wire ddr_pin, r0, r1;
    ODDRX1F oddr (.SCLK(clk_mem), .RST(1'b0), .D0(d0), .D1(d1), .Q(ddr_pin));
    IDDRX1F iddr1 (.D(ddr_pin), .SCLK(clk_rd), .RST(1'b0), .Q0(r0), .Q1(r1));
    reg [7:0] loop_sent = 0, loop_seen = 0;
    always @(posedge clk_mem) begin
        {d0, d1} <= loop_sent[1:0];
        loop_sent <= loop_sent + 1;
    end
    always @(posedge clk_rd) loop_seen <= {loop_seen[5:0], r0, r1};

    // I/O register and buffer
    wire pad, pad_in, reg_q;
    OFS1P3BX out_reg (.PD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk_mem), .Q(reg_q));
    BB buffer (.I(reg_q), .T(1'b0), .O(pad_in), .B(pad));

    integer rotation, found, errors = 0;
    reg [31:0] rotated;
    real expected;
    initial begin
        #200 div_rst = 0;
        wait (lock);
        #1000 counting = 1;
        #20000 counting = 0;
        $display("mem_edges %0d core_edges %0d rd_offset %0.3f", mem_edges, core_edges, rd_offset);
        expected = 20000.0 * 0.12288 * (1.0 + osc_ppm * 1.0e-6);
        if (mem_edges < expected - 1 || mem_edges > expected + 1) errors = errors + 1;
        expected = 20000.0 * 0.049152 * (1.0 + osc_ppm * 1.0e-6);
        if (core_edges < expected - 1 || core_edges > expected + 1) errors = errors + 1;
        if (rd_offset < 2.02 || rd_offset > 2.05) errors = errors + 1;

        found = -1;
        for (rotation = 0; rotation < 16; rotation = rotation + 1) begin
            rotated = {pattern, pattern} >> rotation;
            if (words[15:0] == rotated[15:0] && words[31:16] == rotated[15:0])
                found = rotation;
        end
        $display("iddr rotation %0d", found);
        if (found != `EXPECT_ROTATION) errors = errors + 1;

        // stopping the edge clock holds the gearing
        stop = 1;
        #200 rotation = word_count;
        #200 if (word_count != rotation) errors = errors + 1;
        stop = 0;

        if (loop_seen[1:0] != 2'd0 && loop_seen[3:2] + 2'd1 != loop_seen[1:0]) errors = errors + 1;
        if (pad_in !== 1'b0) errors = errors + 1;
        $display("CELLS errors %0d", errors);
        $finish;
    end
endmodule
"""


def cells_rotation():
    _, out = simulate("cells_probe", CELLS_BENCH, ["ecp5_cells.v"], defines=["EXPECT_ROTATION=-2"])
    return int(re.search(r"iddr rotation (-?\d+)", out).group(1))


def test_cells_pll_gearing_loopback():
    rotation = cells_rotation()
    assert rotation >= 0
    _, out = simulate("cells", CELLS_BENCH, ["ecp5_cells.v"], defines=["EXPECT_ROTATION=%d" % rotation])
    assert "CELLS errors 0" in out, out


def test_cells_pll_follows_input_offset():
    rotation = cells_rotation()
    _, out = simulate("cells_ppm", CELLS_BENCH, ["ecp5_cells.v"], ["+osc_ppm=100"],
                      defines=["EXPECT_ROTATION=%d" % rotation])
    assert "CELLS errors 0" in out, out


def test_cells_planted_late_lane_caught():
    rotation = cells_rotation()
    _, out = simulate("cells_late", CELLS_BENCH, ["ecp5_cells.v"],
                      defines=["EXPECT_ROTATION=%d" % rotation, "LATE_LANE"])
    assert "CELLS errors 0" not in out, out


# FRONT-END BOARD

FE_BENCH = r"""
`timescale 1ns/1ps
module bench;
    wire clk, stopped, done;
    wire [8:0] lanes;
    wire [31:0] sent;
    fe_board fe (.lnk_clk_p(clk), .lnk_d_p(lanes), .clock_stopped(stopped), .done(done), .frames_sent(sent));
    integer edges;
    initial edges = $fopen("edges.txt", "w");
    always @(posedge clk or negedge clk) $fwrite(edges, "%0.3f %03x\n", $realtime, lanes);
    initial begin
        wait (done);
        $fclose(edges);
        $finish;
    end
endmodule
"""


def fe_stream(frames=320):
    rng = np.random.default_rng(7)
    samples = rng.integers(-3000, 3000, (4, frames)) + 1j * rng.integers(-3000, 3000, (4, frames))
    impairments = link.Impairments(header_errors={50: 0x100}, slips={100: 1, 150: -1}, gaps={200: 5})
    return link.stream(samples, 1000, 3, impairments)


def write_frames(path, stream, corrupt=None, short_line=None):
    with open(path, "w") as f:
        f.write("// generated by the model bench\n")
        for number, (control, words) in enumerate(zip(stream["control"], stream["frames"])):
            words = [int(w) for w in words]
            if corrupt is not None and number == corrupt[0]:
                words[corrupt[1]] ^= corrupt[2]
            if short_line is not None and number == short_line:
                words = words[:5]
            f.write("%08x %s\n" % (control, " ".join("%04x" % w for w in words)))


def read_edges(directory):
    times, values = [], []
    with open(os.path.join(directory, "edges.txt")) as f:
        for line in f:
            t, v = line.split()
            times.append(float(t))
            values.append(int(v, 16))
    bits = np.array([[(v >> lane) & 1 for v in values] for lane in range(9)], dtype=np.uint8)
    return np.array(times), bits


def run_fe(name, plusargs=(), **frames_options):
    stream = fe_stream()
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    write_frames(os.path.join(directory, "frames.hex"), stream, **frames_options)
    directory, out = simulate(name, FE_BENCH, ["fe_board.v"],
                              ["+fe_frames=frames.hex", "+fe_times=times.txt"] + list(plusargs))
    return stream, directory, out


def test_fe_bits_slips_gap_and_times():
    stream, directory, out = run_fe("fe")
    times, bits = read_edges(directory)
    assert np.array_equal(bits, stream["bits"]), "serial bits differ from the model"

    # the gap is one long interval of 5 frames plus a bit
    steps = np.diff(times)
    long_steps = steps[steps > 2 * BIT_NS]
    assert len(long_steps) == 1 and abs(long_steps[0] - (5 * 16 + 1) * BIT_NS) < 0.01
    assert "1 gaps, 2 slips, 1 header errors" in out

    # send times: the clean index advances over the gap and frames are 16 bits apart
    record = np.loadtxt(os.path.join(directory, "times.txt"))
    assert list(record[199:202, 1]) == [199, 205, 206]
    assert abs(record[1, 3] - record[0, 3] - 16 * BIT_NS * 1000) < 2


def test_fe_offset_and_drift():
    _, directory, _ = run_fe("fe_ppm", ["+fe_ppm=100"])
    times, _ = read_edges(directory)
    steps = np.diff(times)
    mean = steps[steps < 2 * BIT_NS].mean()
    assert abs(mean * (1 + 100e-6) - BIT_NS) < 2e-5

    _, directory, _ = run_fe("fe_drift", ["+fe_drift_ppm=150", "+fe_drift_us=4"])
    times, _ = read_edges(directory)
    steps = np.diff(times)
    steps = steps[steps < 2 * BIT_NS]
    first, second = steps[:200].mean(), steps[1200:1400].mean()
    assert abs(first - second) > BIT_NS * 100e-6


def test_fe_skew():
    stream, directory, _ = run_fe("fe_skew", ["+fe_skew_lane=3", "+fe_skew_lane_ps=1400"])
    _, bits = read_edges(directory)
    assert np.array_equal(bits[2], stream["bits"][2])
    assert not np.array_equal(bits[3], stream["bits"][3])


def test_fe_planted_bit_error_caught():
    stream, directory, _ = run_fe("fe_bad_bit", corrupt=(30, 3, 0x0010))
    _, bits = read_edges(directory)
    assert not np.array_equal(bits, stream["bits"])


def test_fe_planted_short_line_caught():
    _, _, out = run_fe("fe_bad_line", short_line=40)
    assert "FE-ERROR short line" in out


# SDRAM

SDRAM_BENCH = r"""
`timescale 1ns/1ps
module bench;
    reg clk = 0;
    always #4.069 clk = !clk;
    reg cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
    reg [1:0] ba = 0;
    reg [12:0] a = 0;
    reg [3:0] dqm = 0;
    reg [31:0] dq_value = 0;
    reg dq_enable = 0;
    wire [31:0] dq = dq_enable ? dq_value : 32'bz;
    sdram_model #(.NAME("bench")) sdram (.clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n),
        .we_n(we_n), .ba(ba), .a(a), .dq(dq), .dqm(dqm));

    localparam [3:0] MRS = 0, REF = 1, PRE = 2, ACT = 3, WRITE = 4, READ = 5, NOP = 7;
    integer mismatches = 0, index, row;

    task issue(input [3:0] command, input [1:0] bank, input [12:0] address);
        begin
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = command;
            ba = bank;
            a = address;
        end
    endtask

    task idle(input integer cycles);
        integer n;
        for (n = 0; n < cycles; n = n + 1) issue(NOP, 0, 0);
    endtask

    task write_burst(input [1:0] bank, input [8:0] column, input [31:0] seed, input integer beats);
        integer n;
        begin
            for (n = 0; n < beats; n = n + 1) begin
                issue(n == 0 ? WRITE : NOP, bank, column);
                dq_enable = 1;
                dq_value = seed * 32'h9e3779b1 + n;
            end
            @(negedge clk) dq_enable = 0;
            {cs_n, ras_n, cas_n, we_n} = NOP;
        end
    endtask

    // data is sampled on the edge CL after the READ, or one early when planted
    task read_check(input [1:0] bank, input [8:0] column, input [31:0] seed, input integer beats,
                    input [31:0] skip_mask);
        integer n;
        begin
            issue(READ, bank, column);
            idle(1);
`ifdef EARLY_CAPTURE
            @(posedge clk);
`else
            @(posedge clk); @(posedge clk);
`endif
            for (n = 0; n < beats; n = n + 1) begin
                @(posedge clk);
                if (!skip_mask[n] && dq !== seed * 32'h9e3779b1 + n) mismatches = mismatches + 1;
                if (skip_mask[n] && dq[7:0] !== 8'bz) mismatches = mismatches + 1;
            end
        end
    endtask

    initial begin
        #1500;
        issue(PRE, 0, 13'h400); idle(3);
`ifndef SKIP_INIT
        issue(REF, 0, 0); idle(8);
        issue(REF, 0, 0); idle(8);
`endif
        issue(MRS, 0, 13'h033); idle(2);

        // burst of 8 write and read back, then one read with byte 0 masked
        issue(ACT, 1, 13'h123);
`ifdef SHORT_TRCD
        idle(1);
`else
        idle(2);
`endif
        write_burst(1, 9'd8, 5, 8);
        idle(2);
        read_check(1, 9'd8, 5, 8, 0);
        idle(4);
        issue(READ, 1, 9'd8);
        issue(NOP, 0, 0);
        dqm = 4'h1;
        issue(NOP, 0, 0);
        dqm = 4'h0;
        idle(6);
        issue(PRE, 1, 0); idle(3);

        // one word in each of 600 rows spread over the banks, 2^18 words and more apart
        issue(MRS, 0, 13'h030); idle(2);
        for (row = 0; row < 600; row = row + 1) begin
            if (row % 40 == 0) begin issue(REF, 0, 0); idle(8); end
            issue(ACT, row % 4, row * 13); idle(2);
            write_burst(row % 4, row % 512, row, 1);
            idle(4);
            issue(PRE, row % 4, 0); idle(2);
        end
        for (row = 0; row < 600; row = row + 37) begin
            issue(ACT, row % 4, row * 13); idle(2);
            read_check(row % 4, row % 512, row, 1, 0);
            idle(2);
            issue(PRE, row % 4, 0); idle(2);
        end

        // regular refresh, or none when planted
        for (index = 0; index < 24; index = index + 1) begin
`ifndef NO_REFRESH
            issue(REF, 0, 0);
            issue(NOP, 0, 0);
`endif
            #7000;
        end
        idle(4);

        // the words must still be there after the refresh period
        issue(ACT, 0, 0); idle(2);
        read_check(0, 0, 0, 1, 0);
        idle(2);
        issue(PRE, 0, 0); idle(2);
        $display("SDRAM bench errors %0d mismatches %0d pages %0d unwritten %0d", sdram.error_count,
                 mismatches, sdram.slots_used, sdram.unwritten_reads);
        $finish;
    end
endmodule
"""


def run_sdram(name, defines=()):
    _, out = simulate(name, SDRAM_BENCH, ["sdram_model.v"], ["+sdram_init_us=1"], defines)
    m = re.search(r"errors (\d+) mismatches (\d+) pages (\d+) unwritten (\d+)", out)
    assert m, out
    return out, [int(g) for g in m.groups()]


def test_sdram_clean():
    out, (errors, mismatches, pages, unwritten) = run_sdram("sdram")
    assert errors == 0 and mismatches == 0, out
    assert pages == 601 and unwritten == 0
    assert "SDRAM-ERROR" not in out


@pytest.mark.parametrize("plant, message", [
    ("SHORT_TRCD", "inside tRCD"),
    ("NO_REFRESH", "refresh overdue"),
    ("SKIP_INIT", "access before initialization"),
])
def test_sdram_planted_violation_caught(plant, message):
    out, (errors, _, _, _) = run_sdram("sdram_" + plant.lower(), [plant])
    assert errors > 0 and message in out, out


def test_sdram_planted_early_capture_caught():
    out, (errors, mismatches, _, _) = run_sdram("sdram_early", ["EARLY_CAPTURE"])
    assert errors == 0 and mismatches > 0, out


# USB FIFO HOST

USB_BENCH = r"""
`timescale 1ns/1ps
module bench;
    wire clk, rxf_n, txe_n, done;
    wire [7:0] d;
    wire [15:0] marker;
    wire [31:0] commands;
    reg rd_n = 1, wr_n = 1, oe_n = 1;
    reg resume = 0;
    usb_host host (.usb_clkout(clk), .usb_d(d), .usb_rxf_n(rxf_n), .usb_txe_n(txe_n), .usb_rd_n(rd_n),
                   .usb_wr_n(wr_n), .usb_oe_n(oe_n), .resume(resume), .marker(marker), .done(done),
                   .commands(commands));

    // device: registers 0 to 15 of target 1, target 7 unmapped
    reg [31:0] registers [0:15];
    reg [7:0] command [0:1023];
    reg [7:0] response [0:1023];
    integer in_count = 0, need = 1, out_count = 0, out_sent = 0, n, handled = 0;
    reg [7:0] d_out = 0;
    reg [31:0] address, value;
    reg [15:0] words;
    assign d = oe_n ? d_out : 8'bz;

    task put(input [7:0] value_byte);
        begin response[out_count] = value_byte; out_count = out_count + 1; end
    endtask
    task put_word(input [31:0] w);
        begin put(w[31:24]); put(w[23:16]); put(w[15:8]); put(w[7:0]); end
    endtask

    task execute;
        begin
            address = {command[1], command[2], command[3], command[4]};
            out_count = 0;
            out_sent = 0;
            handled = handled + 1;
            case (command[0])
                8'h01: begin
                    put(8'h81);
                    put(address[31:28] == 7 ? 8'd2 : 8'd0);
                    registers[address[5:2]] = {command[5], command[6], command[7], command[8]};
                end
                8'h02: begin
                    put(8'h82);
                    put(address[31:28] == 7 ? 8'd2 : 8'd0);
                    put_word(address[31:28] == 7 ? 32'd0 : registers[address[5:2]]);
                end
                8'h03: begin
                    put(8'h83); put(8'd0);
                    for (n = 0; n < {command[5], command[6]}; n = n + 1)
                        registers[(address[5:2] + n) % 16] = {command[7 + 4 * n], command[8 + 4 * n],
                                                             command[9 + 4 * n], command[10 + 4 * n]};
                end
                8'h04: begin
                    put(8'h84); put(8'd0);
                    for (n = 0; n < {command[5], command[6]}; n = n + 1)
                        put_word(registers[(address[5:2] + n) % 16]);
                end
                default: begin put(command[0] | 8'h80); put(8'd3); end
            endcase
`ifdef DROP_RESPONSE
            if (handled == 2) out_count = 0;
`endif
        end
    endtask

    function integer length;
        input integer dummy;
        begin
            case (command[0])
                8'h01: length = 9;
                8'h02: length = 5;
                8'h03: length = in_count >= 7 ? 7 + 4 * {command[5], command[6]} : 7;
                8'h04: length = 7;
                default: length = 1;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (!rd_n && !rxf_n) begin
            command[in_count] = d;
            in_count = in_count + 1;
            if (in_count == length(0)) begin
                execute;
                in_count = 0;
            end
        end
        if (!wr_n && !txe_n)
            out_sent = out_sent + 1;

        // write a pending response, else read
        if (out_sent < out_count) begin
            oe_n <= 1; rd_n <= 1;
            wr_n <= oe_n ? 1'b0 : 1'b1;
            d_out <= response[out_sent];
        end else begin
            wr_n <= 1;
            oe_n <= 0;
            rd_n <= oe_n;
        end
    end

    initial begin
        wait (done);
        $display("USB bench errors %0d commands %0d", host.error_count, commands);
        $finish;
    end
endmodule
"""

USB_SCRIPT = """# register access
W 10000004 12345678
W 10000008 cafef00d
R 10000004 12345678
R 10000008 0000f00d 0000ffff
RL 10000008
BW 10000020 3 00000001 00000002 00000003
BR 10000020 3 00000001 00000002 00000003
M 7
E 2
R 70000000 00000000
E 3
X 55
D 100
R 10000024 00000002
"""


def run_usb(name, script, plusargs=(), defines=()):
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "host.txt"), "w") as f:
        f.write(script)
    directory, out = simulate(name, USB_BENCH, ["usb_host.v"],
                              ["+usb_script=host.txt", "+usb_log=reads.log", "+usb_timeout_us=5"]
                              + list(plusargs), defines)
    m = re.search(r"USB bench errors (\d+) commands (\d+)", out)
    assert m, out
    return directory, out, int(m.group(1)), int(m.group(2))


def test_usb_clean_with_stalls():
    for stall in (0, 30):
        directory, out, errors, commands = run_usb("usb_%d" % stall, USB_SCRIPT, ["+usb_stall=%d" % stall])
        assert errors == 0 and commands == 10, out
        log = open(os.path.join(directory, "reads.log")).read().split("\n")
        assert "R 10000008 cafef00d 0" in log
        assert "B 10000020 00000003 2" in log


def test_usb_planted_wrong_value_caught():
    script = USB_SCRIPT.replace("R 10000004 12345678", "R 10000004 12345679")
    _, out, errors, _ = run_usb("usb_bad_value", script)
    assert errors > 0 and "read value differs" in out


def test_usb_planted_status_caught():
    script = USB_SCRIPT.replace("E 2\n", "")
    _, out, errors, _ = run_usb("usb_bad_status", script)
    assert errors > 0 and "unexpected status" in out


def test_usb_planted_lost_response_caught():
    _, out, errors, _ = run_usb("usb_drop", USB_SCRIPT, defines=["DROP_RESPONSE"])
    assert errors > 0 and "response time-out" in out


# RGMII

RGMII_BENCH = r"""
`timescale 1ns/1ps
module bench;
    reg clk = 0;
    always #4.0 clk = !clk;
    reg txc = 0;
`ifdef NO_SHIFT
    always @(clk) txc = clk;
`else
    always @(clk) txc <= #2.0 clk;
`endif
    reg ctl = 0;
    reg [3:0] txd = 0;
    rgmii_monitor monitor (.eth_txc(txc), .eth_tx_ctl(ctl), .eth_txd(txd));

    // PHY source looped into a second monitor
    wire refclk, rxc, rx_ctl;
    wire [3:0] rxd;
    wire [31:0] sent_good, sent_bad;
    rgmii_source source (.eth_refclk(refclk), .eth_rxc(rxc), .eth_rx_ctl(rx_ctl), .eth_rxd(rxd),
                         .sent_good(sent_good), .sent_bad(sent_bad));
    rgmii_monitor #(.ERROR_PRINTS(0), .OUT_FILE("phy_payloads.hex")) phy_monitor (.eth_txc(rxc), .eth_tx_ctl(rx_ctl), .eth_txd(rxd));

    reg [7:0] bytes [0:4095];
    integer file, status, length, index, frame;
    reg [7:0] value;
    initial begin
        file = $fopen("tx.hex", "r");
        frame = 0;
        status = $fscanf(file, "%d", length);
        while (status == 1) begin
            for (index = 0; index < length; index = index + 1) status = $fscanf(file, "%h", bytes[index]);
            for (index = 0; index < length; index = index + 1) begin
                @(posedge clk); ctl <= 1; txd <= bytes[index][3:0];
                @(negedge clk); ctl <= 1; txd <= bytes[index][7:4];
            end
            @(posedge clk); ctl <= 0; txd <= 0;
            repeat (20) @(posedge clk);
            status = $fscanf(file, "%d", length);
        end
        #40000;
        $display("RGMII bench errors %0d good %0d bad %0d phy good %0d/%0d bad %0d/%0d", monitor.error_count,
                 monitor.frames_good, monitor.frames_bad, phy_monitor.frames_good, sent_good,
                 phy_monitor.frames_bad, sent_bad);
        $finish;
    end
endmodule
"""


def rgmii_payloads():
    return [bytes(range(40)), bytes((7 * i) & 0xFF for i in range(1152))]


def run_rgmii(name, corrupt=None, defines=()):
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "tx.hex"), "w") as f:
        for number, payload in enumerate(rgmii_payloads()):
            frame = bytearray(b"\x55" * 7 + b"\xd5" + packets.udp_frame(payload))
            if corrupt and number == 1:
                frame[corrupt] ^= 0x04
            f.write("%d %s\n" % (len(frame), " ".join("%02x" % b for b in frame)))
    directory, out = simulate(name, RGMII_BENCH, ["rgmii_monitor.v", "rgmii_source.v"],
                              ["+rgmii_out=payloads.hex", "+phy_rx_frames=4", "+phy_rx_bad=2",
                               "+phy_rx_start_us=1", "+phy_rx_gap_us=2"], defines)
    m = re.search(r"errors (\d+) good (\d+) bad (\d+) phy good (\d+)/(\d+) bad (\d+)/(\d+)", out)
    assert m, out
    return directory, out, [int(g) for g in m.groups()]


def test_rgmii_clean_and_source():
    directory, out, (errors, good, bad, phy_good, sent_good, phy_bad, sent_bad) = run_rgmii("rgmii")
    assert errors == 0 and good == 2 and bad == 0, out
    lines = open(os.path.join(directory, "payloads.hex")).read().split()
    assert [bytes.fromhex(x) for x in lines] == rgmii_payloads()
    assert phy_good == sent_good == 3 and phy_bad == sent_bad == 1


def test_rgmii_planted_fcs_caught():
    _, out, (errors, good, bad, _, _, _, _) = run_rgmii("rgmii_fcs", corrupt=200)
    assert errors > 0 and bad == 1 and "bad FCS" in out


def test_rgmii_planted_ip_checksum_caught():
    # the FCS is recomputed, so only the IPv4 header check can see it
    directory = os.path.join(BUILD, "rgmii_ip")
    os.makedirs(directory, exist_ok=True)
    frame = bytearray(packets.udp_frame(rgmii_payloads()[0])[:-4])
    frame[14 + 8] ^= 0x01
    from prach_model.crc import crc32
    frame = b"\x55" * 7 + b"\xd5" + bytes(frame) + crc32(bytes(frame)).to_bytes(4, "little")
    with open(os.path.join(directory, "tx.hex"), "w") as f:
        f.write("%d %s\n" % (len(frame), " ".join("%02x" % b for b in frame)))
    _, out = simulate("rgmii_ip", RGMII_BENCH, ["rgmii_monitor.v", "rgmii_source.v"],
                      ["+rgmii_out=payloads.hex", "+phy_rx_frames=0"])
    assert "bad IPv4 header checksum" in out


def test_rgmii_planted_unshifted_clock_caught():
    _, out, (errors, _, _, _, _, _, _) = run_rgmii("rgmii_noshift", defines=["NO_SHIFT"])
    assert errors > 0 and ("setup" in out or "hold" in out)


# RESULT CHECKERS

def run_script(name, *args):
    run = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "scripts", name)] + list(args),
                         capture_output=True, text=True, timeout=600)
    return run.returncode, run.stdout


def case_vectors(case):
    """Vectors of one case, written by the model into the test build folder."""
    directory = os.path.join(BUILD, case)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    run = subprocess.run([sys.executable, "-m", "prach_model.vectors", "--case", case, "--out", directory],
                         capture_output=True, text=True, env=env, timeout=600)
    assert run.returncode == 0, run.stderr
    return directory


@pytest.fixture(scope="module")
def short_vectors():
    return case_vectors("ci_short")


def test_check_grids_accepts_model_packets(short_vectors):
    expected = os.path.join(short_vectors, "expected_packets.hex")
    status, out = run_script("check_grids.py", "--received", expected, "--expected", expected,
                             "--case", short_vectors)
    assert status == 0 and "18 passed, 0 failed" in out, out


@pytest.mark.parametrize("plant", ["flip", "drop", "exponent"])
def test_check_grids_planted_fault_caught(short_vectors, plant):
    expected = os.path.join(short_vectors, "expected_packets.hex")
    lines = [l.strip() for l in open(expected) if not l.startswith("//")]
    payload = bytearray(bytes.fromhex(lines[4]))
    if plant == "flip":
        payload[100] ^= 0x01
        lines[4] = payload.hex()
    elif plant == "drop":
        del lines[4]
    else:
        payload[13] = (payload[13] + 1) & 0xFF
        lines[4] = payload.hex()
    received = os.path.join(BUILD, "ci_short", "received_%s.hex" % plant)
    with open(received, "w") as f:
        f.write("\n".join(lines) + "\n")
    status, out = run_script("check_grids.py", "--received", received, "--expected", expected)
    assert status == 1 and "FAIL" in out, out


@pytest.fixture(scope="module")
def offset_vectors():
    return case_vectors("f0_offset")


def test_check_grids_offset_removed(offset_vectors):
    expected = os.path.join(offset_vectors, "expected_packets.hex")
    status, out = run_script("check_grids.py", "--received", expected, "--expected", expected,
                             "--case", offset_vectors, "--limit-db", "-35")
    assert status == 0 and out.count("Hz removed") == 4 and "26 passed, 0 failed" in out, out


def test_check_grids_planted_offset_not_removed_caught(offset_vectors):
    """The same grids judged as if the samples carried no offset must miss the bound."""
    planted = offset_vectors + "_kept"
    shutil.rmtree(planted, ignore_errors=True)
    shutil.copytree(offset_vectors, planted)
    path = os.path.join(planted, "descriptor.txt")
    lines = [re.sub(r"^(offset\d) .*", r"\1 0", line) for line in open(path)]
    with open(path, "w") as f:
        f.writelines(lines)
    expected = os.path.join(planted, "expected_packets.hex")
    status, out = run_script("check_grids.py", "--received", expected, "--expected", expected,
                             "--case", planted, "--limit-db", "-35")
    assert status == 1 and "above the limit" in out, out


def write_latency_run(directory, spread_ps, unwritten=None):
    """Sends every 32,552 ps, aligner frames a fixed 120 ns later, one lock per segment."""
    os.makedirs(directory, exist_ok=True)
    frame_ps = 16 * BIT_NS * 1000
    with open(os.path.join(directory, "sends.txt"), "w") as sends, \
            open(os.path.join(directory, "events.log"), "w") as events:
        events.write("probes 1\n")
        time = 0.0
        for segment in range(3):
            events.write("R %.1f 1\n" % time)
            for number in range(200):
                seq = (segment * 200 + number) % 128
                sends.write("%d %d %d %.1f\n" % (number, number, seq, time))
                delay = 120000.0 + (spread_ps if segment == 2 else 0.0)
                events.write("F %.1f %d\n" % (time + delay, seq))
                if number == 50 and segment != unwritten:
                    events.write("C %.1f 1\n" % (time + delay + 16276.0))
                time += frame_ps
            events.write("L %.1f 1\nR %.1f 0\nL %.1f 0\n" % (time, time + 100.0, time + 10000.0))
            time += 10000.0
    return directory


def test_check_latency_constant():
    directory = write_latency_run(os.path.join(BUILD, "latency_good"), 0.0)
    status, out = run_script("check_latency.py", "--sends", os.path.join(directory, "sends.txt"),
                             "--events", os.path.join(directory, "events.log"), "--relocks", "2")
    assert status == 0, out


def test_check_latency_planted_step_caught():
    directory = write_latency_run(os.path.join(BUILD, "latency_step"), 9000.0)
    status, out = run_script("check_latency.py", "--sends", os.path.join(directory, "sends.txt"),
                             "--events", os.path.join(directory, "events.log"), "--relocks", "2")
    assert status == 1 and "exceeds one link cycle" in out, out


def test_check_latency_planted_unwritten_segment_caught():
    directory = write_latency_run(os.path.join(BUILD, "latency_unwritten"), 0.0, unwritten=1)
    status, out = run_script("check_latency.py", "--sends", os.path.join(directory, "sends.txt"),
                             "--events", os.path.join(directory, "events.log"), "--relocks", "2")
    assert status == 1 and "segment 2: no capture FIFO write" in out, out


def write_trace_run(directory, flip=False):
    """One capture on bus 2, pre-trigger depth 2, trigger on the sample 0x105, five entries read."""
    os.makedirs(directory, exist_ok=True)
    samples = [0x100 + n for n in range(12)]
    with open(os.path.join(directory, "probes.log"), "w") as probes:
        probes.write("S 5 2 %018x\n" % 0x0FF)
        probes.write("A 10 2\n")
        for cycle, word in enumerate(samples, 11):
            probes.write("S %d 2 %018x\n" % (cycle, word))
    trc = 0x5000_0000
    with open(os.path.join(directory, "reads.log"), "w") as reads:
        reads.write("W %08x 00000002 0\n" % (trc + 8))
        reads.write("W %08x 00000fff 0\n" % (trc + 0x0C))
        reads.write("W %08x 00000105 0\n" % (trc + 0x18))
        reads.write("W %08x 00000021 0\n" % trc)
        reads.write("R %08x 00000006 0\nR %08x 00000003 0\nR %08x 00000008 0\n" % (trc + 4, trc + 0x2C, trc + 0x30))
        reads.write("W %08x 00000003 0\n" % (trc + 0x28))
        for index, word in enumerate(samples[3:8]):
            if flip and index == 2:
                word ^= 1 << 40
            for part, value in enumerate((word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, word >> 64)):
                reads.write("B %08x %08x %d\n" % (trc + 0x24, value, 3 * index + part))
    return directory


def test_check_trace_matches_probes():
    directory = write_trace_run(os.path.join(BUILD, "trace_good"))
    status, out = run_script("check_trace.py", "--reads", os.path.join(directory, "reads.log"),
                             "--probes", os.path.join(directory, "probes.log"), "--buses", "2")
    assert status == 0 and "5 compared" in out, out


def test_check_trace_planted_entry_caught():
    directory = write_trace_run(os.path.join(BUILD, "trace_flip"), flip=True)
    status, out = run_script("check_trace.py", "--reads", os.path.join(directory, "reads.log"),
                             "--probes", os.path.join(directory, "probes.log"), "--buses", "2")
    assert status == 1 and "entry 5 read" in out, out
