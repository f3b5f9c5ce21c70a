`timescale 1ns/1ps
module tb_bridge;
  localparam MARKER_FRAMES = 2500;
  localparam W = 400, P2S = 100, P2L = 60;
  localparam INIT_WAIT = 2000;
  localparam real T_MEM = 8.138, T_LINK = 8.1372, T_CORE = 20.345, T_HOST = 16.667;
  localparam real D_OUT = 4.5, D_BOARD = 0.5, RD_PHASE = 1.6;

  // CLOCKS AND RESETS
  reg clk_mem = 0, clk_link = 0, clk_core = 0, clk_host = 0;
  always #(T_MEM / 2) clk_mem = ~clk_mem;
  always #(T_LINK / 2) clk_link = ~clk_link;
  always #(T_CORE / 2) clk_core = ~clk_core;
  always #(T_HOST / 2) clk_host = ~clk_host;
  wire #(RD_PHASE) clk_mem_rd = clk_mem;
  reg rst_mem_n = 0, rst_link_n = 0, rst_core_n = 0, rst_host_n = 0;

  integer errors = 0;
  task fail(input [8*80-1:0] msg); begin errors = errors + 1;
    if (errors < 30) $display("%t TB ERROR: %0s", $realtime, msg); end endtask

  function [31:0] pat(input [7:0] occ, input [16:0] f, input [1:0] s);
    pat = {occ, s, f[13:0], 8'ha5 ^ f[7:0]};
  endfunction
  function [31:0] hpat(input [16:0] f, input [1:0] s);
    hpat = {8'hc3, s, f[13:0], ~f[7:0]};
  endfunction

  // REGISTER BUS
  reg rb_req = 0, rb_we = 0; reg [13:0] rb_addr = 0; reg [31:0] rb_wdata = 0;
  wire rb_ack; wire [31:0] rb_rdata;
  task rb_write(input [13:0] addr, input [31:0] data); begin
    @(posedge clk_mem); rb_req <= 1; rb_we <= 1; rb_addr <= addr; rb_wdata <= data;
    @(posedge clk_mem); rb_req <= 0; rb_we <= 0;
    while (!rb_ack) @(posedge clk_mem);
  end endtask
  task rb_read(input [13:0] addr, output [31:0] data); begin
    @(posedge clk_mem); rb_req <= 1; rb_we <= 0; rb_addr <= addr;
    @(posedge clk_mem); rb_req <= 0;
    while (!rb_ack) @(posedge clk_mem);
    data = rb_rdata;
  end endtask

  // LINK MODEL
  wire arm_req; wire [18:0] arm_start; wire [4:0] arm_period; wire [3:0] arm_offset;
  wire [16:0] arm_len; wire [31:0] arm_occasion;
  reg [1:0] lphase = 0; reg [18:0] lfpos = 0; reg [9:0] lsfn = 10'd100;
  reg link_down = 0;
  integer inject_err = -1, inject_gap = -1, inject_gap_len = 0, inject_abort = -1;
  reg [1:0] arm_sync_l = 0; reg ack_l = 0;
  reg win_open = 0; integer win_f = 0; reg [16:0] win_len_l; reg [7:0] win_occ;
  reg cap_wr = 0; reg [73:0] cap_entry;
  reg marker_l = 0;
  reg [63:0] cap_entry_b_data;
  reg frame_zero [0:3][0:131071];
  reg [7:0] occ_by_slot [0:3];
  reg gap_by_slot [0:3];
  wire frame_tick = (lphase == 2'd3);

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      lphase <= 0; arm_sync_l <= 0; ack_l <= 0; win_open <= 0; cap_wr <= 0; marker_l <= 0;
    end else begin
      lphase <= lphase + 1;
      arm_sync_l <= {arm_sync_l[0], arm_req};
      if (!arm_sync_l[1]) ack_l <= 0;
      cap_wr <= 0; marker_l <= 0;
      if (frame_tick) begin
        if (lfpos == MARKER_FRAMES - 1) begin lfpos <= 0; lsfn <= lsfn + 1; marker_l <= !link_down; end
        else lfpos <= lfpos + 1;
        // window frames: the frame now starting is lfpos + 1 (or 0)
        if (!win_open && !link_down && arm_sync_l[1] && !ack_l && (lfpos == MARKER_FRAMES - 1 ? 19'd0 : lfpos + 1) == arm_start
            && (((lfpos == MARKER_FRAMES - 1) ? lsfn + 1 : lsfn) & (arm_period - 1)) == arm_offset) begin
          ack_l <= 1; win_open <= 1; win_f <= 0; win_len_l <= arm_len; win_occ <= arm_occasion[7:0];
          occ_by_slot[arm_occasion[1:0]] <= arm_occasion[7:0];
          gap_by_slot[arm_occasion[1:0]] <= inject_gap >= 0;
        end
      end
      if (win_open && lphase == 2'd1) begin : frame_out
        integer f; reg zero; reg [5:0] g;
        f = win_f; zero = 0; g = 0;
        if (link_down || f == inject_abort) begin
          cap_entry <= {64'd0, 1'b0, 1'b1, 1'b0, 6'd0, 1'b1}; cap_wr <= 1; win_open <= 0;
        end else if (inject_gap >= 0 && f >= inject_gap && f < inject_gap + inject_gap_len) begin
          frame_zero[win_occ[1:0]][f] = 1;
        end else begin
          if (inject_gap >= 0 && f == inject_gap + inject_gap_len) g = inject_gap_len;
          zero = (f == inject_err);
          frame_zero[win_occ[1:0]][f] = zero;
          cap_entry <= {zero ? 32'd0 : pat(win_occ, f, 0), zero ? 32'd0 : pat(win_occ, f, 1),
                        f == 0, f == win_len_l - 1, zero, g, 1'b0};
          cap_wr <= 1;
          cap_entry_b_data <= {zero ? 32'd0 : pat(win_occ, f, 2), zero ? 32'd0 : pat(win_occ, f, 3)};
        end
        win_f <= f + 1;
        if (f == win_len_l - 1) win_open <= 0;
      end
    end
  end

  // radio timing snapshots, sent as the link receiver sends them
  wire [18:0] next_fpos = (lfpos == MARKER_FRAMES - 1) ? 19'd0 : lfpos + 19'd1;
  wire [9:0] next_sfn = (lfpos == MARKER_FRAMES - 1) ? lsfn + 10'd1 : lsfn;
  reg marker_pend = 0;
  wire snap_ready, snap_valid; wire [30:0] snap_data;
  wire snap_marker = marker_pend | marker_l;
  always @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) marker_pend <= 0; else marker_pend <= snap_marker & ~snap_ready;
  handshake #(.WIDTH(31)) u_snapshot (
    .src_clk(clk_link), .src_rst_n(rst_link_n), .src_valid(1'b1), .src_ready(snap_ready),
    .src_data({snap_marker, !link_down, next_sfn, next_fpos}),
    .dst_clk(clk_mem), .dst_rst_n(rst_mem_n), .dst_valid(snap_valid), .dst_data(snap_data));
  reg lnk_marker = 0, lnk_time = 0, time_valid = 0; reg [9:0] lnk_sfn = 0; reg [18:0] lnk_fpos = 0;
  always @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      lnk_marker <= 0; lnk_time <= 0; time_valid <= 0; lnk_sfn <= 0; lnk_fpos <= 0;
    end else begin
      lnk_marker <= snap_valid & snap_data[30]; lnk_time <= snap_valid;
      if (snap_valid) {time_valid, lnk_sfn, lnk_fpos} <= snap_data[29:0];
    end
  end
  reg [1:0] ack_m = 0, seen_m = 0;
  always @(posedge clk_mem) begin ack_m <= {ack_m[0], ack_l}; seen_m <= {seen_m[0], arm_sync_l[1]}; end

  // capture FIFOs
  wire cap_a_up, cap_b_up, cap_a_valid, cap_b_valid, cap_a_ready, cap_b_ready;
  wire [73:0] cap_a_q, cap_b_q;
  async_fifo #(.WIDTH(74), .ADDR_WIDTH(9)) u_cap_a (
    .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(cap_wr), .wr_ready(), .wr_data(cap_entry),
    .wr_count(), .wr_up(), .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_a_valid),
    .rd_ready(cap_a_ready), .rd_data(cap_a_q), .rd_count(), .rd_up(cap_a_up));
  async_fifo #(.WIDTH(74), .ADDR_WIDTH(9)) u_cap_b (
    .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(cap_wr),
    .wr_ready(), .wr_data({cap_entry[73:10] == 64'd0 ? 64'd0 : cap_entry_b_data, cap_entry[9:0]}),
    .wr_count(), .wr_up(), .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_b_valid),
    .rd_ready(cap_b_ready), .rd_data(cap_b_q), .rd_count(), .rd_up(cap_b_up));

  // HOST LOAD
  reg load_valid = 0; reg [31:0] load_data = 0; wire load_ready;
  integer host_words = 0, host_total = 0, host_gap = 20;
  always @(posedge clk_host) begin
    if (load_valid && load_ready) host_words = host_words + 1;
    if (!load_valid || load_ready) begin
      if (host_words < host_total && ($random & 15) == 0) begin
        load_valid <= 1; load_data <= hpat(host_words / 4, host_words % 4);
      end else load_valid <= 0;
    end
  end

  // BRIDGE
  wire sda_cke, sdb_cke, sda_dq_oe, sdb_dq_oe;
  wire [3:0] sda_cmd, sdb_cmd, sda_dqm, sdb_dqm; wire [1:0] sda_ba, sdb_ba; wire [12:0] sda_a, sdb_a;
  wire [31:0] sda_dq_out, sdb_dq_out, sda_dq_in, sdb_dq_in;
  wire rep0_valid, rep1_valid, rep0_ant, rep1_ant, rep0_sow, rep1_sow, rep0_eow, rep1_eow, rep0_pass, rep1_pass;
  wire [31:0] rep0_data, rep1_data;
  reg rep0_ready = 0, rep1_ready = 0, desc_ready = 0;
  wire desc_valid; wire [31:0] desc_occasion; wire [9:0] desc_sfn; wire [3:0] desc_subframe;
  wire [1:0] desc_format; wire [10:0] desc_band_start; wire desc_h_bank; wire [16:0] desc_win_len;
  wire [16:0] desc_p2_start, desc_p2_len; wire [15:0] desc_link_err; wire desc_source;
  wire desc_zero_filled, desc_drops; wire [15:0] desc_drop_count; wire rep0_cut, rep1_cut;
  integer cuts0 = 0, cuts1 = 0;

  bridge #(.INIT_WAIT(INIT_WAIT), .HOLDOFF(4000), .RADIO_FRAMES(MARKER_FRAMES)) dut (
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_host(clk_host), .rst_host_n(rst_host_n),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .lnk_locked(!link_down), .lnk_marker(lnk_marker), .lnk_time(lnk_time),
    .lnk_time_valid(time_valid && !link_down), .lnk_fpos(lnk_fpos), .lnk_sfn(lnk_sfn),
    .arm_req(arm_req), .arm_start(arm_start), .arm_period(arm_period), .arm_offset(arm_offset),
    .arm_len(arm_len), .arm_occasion(arm_occasion), .arm_ack(ack_m[1]), .arm_seen(seen_m[1]),
    .cap_a_up(cap_a_up), .cap_a_valid(cap_a_valid), .cap_a_ready(cap_a_ready), .cap_a_data(cap_a_q[73:10]),
    .cap_a_sow(cap_a_q[9]), .cap_a_eow(cap_a_q[8]), .cap_a_err(cap_a_q[7]), .cap_a_gap(cap_a_q[6:1]), .cap_a_abort(cap_a_q[0]),
    .cap_b_up(cap_b_up), .cap_b_valid(cap_b_valid), .cap_b_ready(cap_b_ready), .cap_b_data(cap_b_q[73:10]),
    .cap_b_sow(cap_b_q[9]), .cap_b_eow(cap_b_q[8]), .cap_b_err(cap_b_q[7]), .cap_b_gap(cap_b_q[6:1]), .cap_b_abort(cap_b_q[0]),
    .load_valid(load_valid), .load_ready(load_ready), .load_data(load_data),
    .rep0_valid(rep0_valid), .rep0_ready(rep0_ready), .rep0_data(rep0_data), .rep0_ant(rep0_ant),
    .rep0_sow(rep0_sow), .rep0_eow(rep0_eow), .rep0_pass(rep0_pass),
    .rep1_valid(rep1_valid), .rep1_ready(rep1_ready), .rep1_data(rep1_data), .rep1_ant(rep1_ant),
    .rep1_sow(rep1_sow), .rep1_eow(rep1_eow), .rep1_pass(rep1_pass),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_occasion(desc_occasion), .desc_sfn(desc_sfn),
    .desc_subframe(desc_subframe), .desc_format(desc_format), .desc_band_start(desc_band_start),
    .desc_h_bank(desc_h_bank), .desc_win_len(desc_win_len), .desc_p2_start(desc_p2_start),
    .desc_p2_len(desc_p2_len), .desc_link_err(desc_link_err), .desc_source(desc_source),
    .desc_zero_filled(desc_zero_filled), .desc_drops(desc_drops), .desc_drop_count(desc_drop_count),
    .rep0_cut(rep0_cut), .rep1_cut(rep1_cut),
    .sda_cke(sda_cke), .sda_cmd(sda_cmd), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dqm(sda_dqm),
    .sda_dq_out(sda_dq_out), .sda_dq_oe(sda_dq_oe), .sda_dq_in(sda_dq_in),
    .sdb_cke(sdb_cke), .sdb_cmd(sdb_cmd), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dqm(sdb_dqm),
    .sdb_dq_out(sdb_dq_out), .sdb_dq_oe(sdb_dq_oe), .sdb_dq_in(sdb_dq_in));

  // SDRAM PINS, BOARD AND CHIPS
  genvar c;
  generate for (c = 0; c < 2; c = c + 1) begin : g_chip
    wire clk_p, cke_p, cs_p, ras_p, cas_p, we_p; wire [1:0] ba_p; wire [12:0] a_p; wire [3:0] dqm_p;
    wire [31:0] dq_fpga, dq_chip, dq_in;
    sdram_io u_io (.clk_mem(clk_mem), .clk_mem_rd(clk_mem_rd),
      .cke(c ? sdb_cke : sda_cke), .cmd(c ? sdb_cmd : sda_cmd), .ba(c ? sdb_ba : sda_ba), .a(c ? sdb_a : sda_a),
      .dqm(c ? sdb_dqm : sda_dqm), .dq_out(c ? sdb_dq_out : sda_dq_out), .dq_oe(c ? sdb_dq_oe : sda_dq_oe),
      .dq_in(dq_in), .sdram_clk(clk_p), .sdram_cke(cke_p), .sdram_cs_n(cs_p), .sdram_ras_n(ras_p),
      .sdram_cas_n(cas_p), .sdram_we_n(we_p), .sdram_ba(ba_p), .sdram_a(a_p), .sdram_dqm(dqm_p), .sdram_dq(dq_fpga));
    // pad and board delays, transport style so the clock is not swallowed
    reg clk_c = 0, cke_c = 0, cs_c = 1, ras_c = 1, cas_c = 1, we_c = 1, drive_c = 0;
    reg [1:0] ba_c = 0; reg [12:0] a_c = 0; reg [3:0] dqm_c = 4'hf; reg [31:0] dq_to_chip = 0;
    reg [31:0] dq_back = 0;
    wire fpga_drive = u_io.dq_oe_q;
    always @(clk_p) clk_c <= #(D_OUT + D_BOARD) clk_p;
    always @(cke_p or cs_p or ras_p or cas_p or we_p or ba_p or a_p or dqm_p) begin
      cke_c <= #(D_OUT + D_BOARD) cke_p; cs_c <= #(D_OUT + D_BOARD) cs_p; ras_c <= #(D_OUT + D_BOARD) ras_p;
      cas_c <= #(D_OUT + D_BOARD) cas_p; we_c <= #(D_OUT + D_BOARD) we_p; ba_c <= #(D_OUT + D_BOARD) ba_p;
      a_c <= #(D_OUT + D_BOARD) a_p; dqm_c <= #(D_OUT + D_BOARD) dqm_p;
    end
    always @(fpga_drive or u_io.dq_out_q) begin
      drive_c <= #(D_OUT + D_BOARD) fpga_drive; dq_to_chip <= #(D_OUT + D_BOARD) u_io.dq_out_q;
    end
    assign dq_chip = drive_c ? dq_to_chip : 32'bz;
    always @(dq_chip) dq_back <= #(D_BOARD) dq_chip;
    assign dq_fpga = fpga_drive ? 32'bz : dq_back;
    if (c == 0) begin : g_a
      sdram_model #(.NAME("A")) u_chip (.clk(clk_c), .cke(cke_c), .cs_n(cs_c), .ras_n(ras_c), .cas_n(cas_c),
        .we_n(we_c), .ba(ba_c), .a(a_c), .dqm(dqm_c), .dq(dq_chip));
    end else begin : g_b
      sdram_model #(.NAME("B")) u_chip (.clk(clk_c), .cke(cke_c), .cs_n(cs_c), .ras_n(ras_c), .cas_n(cas_c),
        .we_n(we_c), .ba(ba_c), .a(a_c), .dqm(dqm_c), .dq(dq_chip));
    end
  end endgenerate
  assign sda_dq_in = g_chip[0].dq_in;
  assign sdb_dq_in = g_chip[1].dq_in;

  // CORE MODEL AND CHECKER
  reg have_desc = 0; reg [31:0] cur_occ; reg [16:0] cur_len, cur_p2s, cur_p2l; reg cur_src;
  integer lane_pass [0:1], lane_idx [0:1], lane_done [0:1];
  integer windows_seen = 0, windows_ok = 0, descs = 0, resyncs = 0;
  integer stall_pct = 30;
  reg expect_cut = 0;

  always @(posedge clk_core) begin
    desc_ready <= !have_desc && (($random % 100) >= stall_pct);
    rep0_ready <= have_desc && (($random % 100) >= stall_pct || 1'b0);
    rep1_ready <= have_desc && (($random % 100) >= stall_pct);
  end

  task check_word(input integer lane, input [31:0] data, input ant, input sow, input eow, input pass);
    integer p, idx, first, len, f, s; reg [31:0] exp;
    begin
      p = lane_pass[lane]; idx = lane_idx[lane];
      first = p ? 2 * cur_p2s : 0; len = p ? 2 * cur_p2l : 2 * cur_len;
      f = (first + idx) / 2; s = (first + idx) % 2;
      exp = cur_src ? hpat(f, 2 * lane + s) : (frame_zero[cur_occ[1:0]][f] ? 32'd0 : pat(cur_occ[7:0], f, 2 * lane + s));
      if (data !== exp || ant !== s || sow !== (idx == 0) || eow !== (idx == len - 1) || pass !== p) begin
        fail("replay word mismatch");
        if (errors < 30) $display("   lane %0d pass %0d idx %0d: got %h a%b s%b e%b p%b exp %h", lane, p, idx, data, ant, sow, eow, pass, exp);
      end
      idx = idx + 1;
      if (idx == len) begin
        idx = 0;
        if (p == 0 && cur_p2l != 0) p = 1;
        else begin p = 0; lane_done[lane] = 1; end
      end
      lane_pass[lane] = p; lane_idx[lane] = idx;
    end
  endtask

  always @(posedge clk_core) begin
    if (rep0_cut) cuts0 = cuts0 + 1;
    if (rep1_cut) cuts1 = cuts1 + 1;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      have_desc <= 0; lane_pass[0] = 0; lane_pass[1] = 0; lane_idx[0] = 0; lane_idx[1] = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        if (have_desc) fail("descriptor while a window is open");
        have_desc <= 1; descs = descs + 1;
        cur_occ = desc_occasion; cur_len = desc_win_len; cur_p2s = desc_p2_start; cur_p2l = desc_p2_len;
        cur_src = desc_source; lane_done[0] = 0; lane_done[1] = 0;
        lane_pass[0] = 0; lane_pass[1] = 0; lane_idx[0] = 0; lane_idx[1] = 0;
        $display("%t descriptor occ %0d sfn %0d sub %0d fmt %0d band %h bank %b len %0d p2 %0d+%0d err %0d src %b",
          $realtime, desc_occasion, desc_sfn, desc_subframe, desc_format, desc_band_start, desc_h_bank,
          desc_win_len, desc_p2_start, desc_p2_len, desc_link_err, desc_source);
        if (!desc_source && desc_occasion[7:0] !== occ_by_slot[desc_occasion[1:0]]) fail("occasion number");
        if (!desc_source && desc_zero_filled !== gap_by_slot[desc_occasion[1:0]]) fail("zero_filled flag");
        $display("            drops %b drop_count %0d zero_filled %b", desc_drops, desc_drop_count, desc_zero_filled);
      end
      if (rep0_valid && rep0_ready) begin
        if (!have_desc) fail("replay word without descriptor"); else check_word(0, rep0_data, rep0_ant, rep0_sow, rep0_eow, rep0_pass);
      end
      if (rep1_valid && rep1_ready) begin
        if (!have_desc) fail("replay word without descriptor"); else check_word(1, rep1_data, rep1_ant, rep1_sow, rep1_eow, rep1_pass);
      end
      if (have_desc && lane_done[0] && lane_done[1]) begin
        have_desc <= 0; windows_ok = windows_ok + 1; lane_done[0] = 0; lane_done[1] = 0;
      end
    end
  end

  // BURST BUFFER ADDRESSES
  // The buffers are built without a read-during-write bypass, so a read must never meet a write to
  // the same word.
  integer clashes = 0;
  always @(posedge clk_mem) begin
    if (dut.u_channel_a.buf_we && dut.u_channel_a.buf_re && dut.u_channel_a.buf_waddr == dut.u_channel_a.buf_raddr)
      clashes = clashes + 1;
    if (dut.u_channel_b.buf_we && dut.u_channel_b.buf_re && dut.u_channel_b.buf_waddr == dut.u_channel_b.buf_raddr)
      clashes = clashes + 1;
  end

  // COPY LAG
  // Link cycles from the start of a link frame to the start of the same frame in the memory copy.
  // A reload lands inside the snapshot crossing's bounds, and between reloads the copy may drift
  // by one more frame.
  localparam real LAG_LOW = 5.0, LAG_MARKER = 18.01, LAG_POSITION = 9.01, LAG_DRIFT = 4.0;
  real frame_start [0:63]; integer frame_abs [0:63];
  real lag, lag_min [0:1], lag_max [0:1];
  integer loads [0:1];
  integer copy_abs, slot;
  reg loaded_marker = 0, loaded_position = 0;
  initial begin
    for (slot = 0; slot < 64; slot = slot + 1) frame_abs[slot] = -1;
    lag_min[0] = 1.0e9; lag_min[1] = 1.0e9; lag_max[0] = -1.0e9; lag_max[1] = -1.0e9;
    loads[0] = 0; loads[1] = 0;
  end
  always @(posedge clk_link) if (rst_link_n && frame_tick) begin : frame_record
    integer a;
    a = next_sfn * MARKER_FRAMES + next_fpos;
    frame_start[a % 64] = $realtime; frame_abs[a % 64] = a;
  end
  always @(posedge clk_mem) begin
    loaded_marker <= dut.u_seq.marker_load; loaded_position <= dut.u_seq.position_load;
  end
  always @(negedge clk_mem) if (rst_mem_n && dut.u_seq.copy_valid && dut.u_seq.phase == 2'd0) begin
    copy_abs = dut.u_seq.copy_sfn * MARKER_FRAMES + dut.u_seq.copy_fpos;
    if (frame_abs[copy_abs % 64] != copy_abs) fail("copy ahead of the link or far behind it");
    else begin
      lag = ($realtime - T_MEM / 2 - frame_start[copy_abs % 64]) / T_LINK;
      if (loaded_marker || loaded_position) begin : reload
        integer kind;
        kind = loaded_position;
        loads[kind] = loads[kind] + 1;
        if (lag < lag_min[kind]) lag_min[kind] = lag;
        if (lag > lag_max[kind]) lag_max[kind] = lag;
        if (lag <= LAG_LOW || lag > (kind ? LAG_POSITION : LAG_MARKER)) begin
          fail(kind ? "copy lag after a position load" : "copy lag after a marker load");
          $display("   lag %0.2f link cycles at frame %0d", lag, dut.u_seq.copy_fpos);
        end
      end else if (lag <= LAG_LOW - LAG_DRIFT || lag > LAG_MARKER + LAG_DRIFT) begin
        fail("copy lag between loads");
        $display("   lag %0.2f link cycles at frame %0d", lag, dut.u_seq.copy_fpos);
      end
    end
  end

  // SEQUENCE
  reg [31:0] v;
  integer occ, win, busy, lnk, fmt, rst, k;
  task counters; begin
    rb_read(14'h010, v); occ = v; rb_read(14'h011, v); win = v; rb_read(14'h012, v); busy = v;
    rb_read(14'h013, v); lnk = v; rb_read(14'h014, v); fmt = v; rb_read(14'h015, v); rst = v;
    $display("%t counters: occasions %0d windows %0d busy %0d link %0d format %0d reset %0d (core windows ok %0d)",
             $realtime, occ, win, busy, lnk, fmt, rst, windows_ok);
  end endtask
  task wait_windows(input integer n); integer start; begin
    start = windows_ok;
    while (windows_ok < start + n) @(posedge clk_mem);
  end endtask
  task wait_markers(input integer n); integer i; begin
    for (i = 0; i < n; i = i + 1) begin @(posedge lnk_marker); end
  end endtask
  task configure; begin
    rb_write(14'h004, W); rb_write(14'h005, P2S); rb_write(14'h006, P2L);
    rb_write(14'h002, 11'h123);
    rb_write(14'h001, 32'h0000_0009);   // enable, format 0, bank 1, subframe 0, every radio frame
  end endtask

  task memory_reset_check; real released; integer d; begin
    released = $realtime;
    configure;
    while (!dut.u_seq.copy_valid && lfpos != 0) @(posedge clk_mem);
    if (!dut.u_seq.copy_valid) fail("timing copy still invalid at the marker after a memory reset");
    $display("%t timing copy valid %0.0f ns after the memory reset", $realtime, $realtime - released);
    d = descs;
    while (descs == d) @(posedge clk_core);
    if (desc_occasion != 0 || desc_drop_count != 0) fail("first occasion after a memory reset not served");
  end endtask

  initial begin
    if ($test$plusargs("vcd")) begin $dumpfile("tb.vcd"); $dumpvars(0, tb_bridge); end
    #100 rst_link_n = 1; rst_core_n = 1; rst_host_n = 1;
    #50 rst_mem_n = 1;
    configure;

    // 1: three clean windows
    wait_windows(3);
    counters;
    if (win != 3) fail("window count after three windows");

    // 2: header errors and a gap
    inject_err = 10; inject_gap = 50; inject_gap_len = 5;
    wait_windows(1);
    inject_err = -1; inject_gap = -1;
    wait_windows(1);

    // 3: abort inside a window
    counters; k = lnk;
    inject_abort = 200;
    wait_markers(2);
    inject_abort = -1;
    wait_windows(1);
    counters;
    if (lnk != k + 1) fail("abort not counted as link drop");

    // 4: host load spanning several occasions
    k = busy;
    rb_write(14'h019, 300);
    rb_write(14'h018, 1);
    host_total = 4 * 300; host_words = 0;
    while (host_words < host_total) @(posedge clk_host);
    wait_windows(1);
    if (!cur_src) fail("host window not replayed first");
    counters;
    if (busy <= k) fail("no busy drop during host load");
    wait_windows(1);

    // 5: core reset in mid replay
    counters; k = rst;
    while (!(have_desc && lane_idx[0] > 300)) @(posedge clk_core);
    rst_core_n = 0; repeat (5) @(posedge clk_core); rst_core_n = 1;
    wait_windows(2);
    counters;
    if (rst != k + 1) fail("core reset not counted");

    // 6: link down over two occasions
    k = lnk;
    link_down = 1;
    repeat (2 * MARKER_FRAMES * 4 + 100) @(posedge clk_link);
    link_down = 0;
    wait_windows(2);
    counters;
    if (lnk < k + 2) fail("link-down occasions not counted");

    // 7: unsupported format
    k = fmt;
    rb_write(14'h001, 32'h0000_000d);   // format 2
    wait_markers(2);
    rb_write(14'h001, 32'h0000_0009);
    wait_windows(2);
    counters;
    if (fmt < k + 2) fail("format drops not counted");

    // 8: memory reset in mid capture, then the shadow is written again. The copy must come back
    // from a snapshot well before the next marker, so the next occasion is served.
    while (!win_open || win_f < 100) @(posedge clk_link);
    g_chip[0].g_a.u_chip.allow_gap = 1; g_chip[1].g_b.u_chip.allow_gap = 1;
    rst_mem_n = 0; repeat (5) @(posedge clk_mem); rst_mem_n = 1;
    memory_reset_check;
    wait_windows(2);

    // 9: memory reset held across a marker, which waits in the link and reaches the copy stale
    while (lfpos != MARKER_FRAMES - 30) @(posedge clk_link);
    g_chip[0].g_a.u_chip.allow_gap = 1; g_chip[1].g_b.u_chip.allow_gap = 1;
    rst_mem_n = 0;
    while (lfpos != 30) @(posedge clk_link);
    rst_mem_n = 1;
    memory_reset_check;
    wait_windows(1);

    repeat (50) @(posedge clk_mem);
    counters;
    if (occ != win + busy + lnk + fmt + rst + (dut.u_seq.state == 4'd1 || dut.u_seq.state == 4'd2 ? 0 : 1))
      $display("note: occasion balance occ %0d vs %0d (state %0d)", occ, win + busy + lnk + fmt + rst, dut.u_seq.state);
    if (occ - (win + busy + lnk + fmt + rst) > 1) fail("occasion balance");
    $display("SDRAM errors A %0d B %0d, refreshes %0d, max refresh gap %0.1f ns",
             g_chip[0].g_a.u_chip.errors, g_chip[1].g_b.u_chip.errors, g_chip[0].g_a.u_chip.refreshes,
             g_chip[0].g_a.u_chip.max_ref_gap);
    errors = errors + g_chip[0].g_a.u_chip.errors + g_chip[1].g_b.u_chip.errors;
    $display("descriptors %0d, windows checked %0d, cut pulses %0d %0d", descs, windows_ok, cuts0, cuts1);
    $display("copy lag after %0d marker loads %0.2f to %0.2f, after %0d position loads %0.2f to %0.2f link cycles",
             loads[0], lag_min[0], lag_max[0], loads[1], lag_min[1], lag_max[1]);
    if (loads[0] == 0 || loads[1] < 3) fail("too few copy loads of either kind");
    $display("burst buffer reads that met a write to their word: %0d", clashes);
    if (clashes != 0) fail("burst buffer read and write on one word");
    if (cuts0 != 2 || cuts1 != 2) fail("one cut pulse per lane expected from each memory reset");
    if (errors == 0) $display("PASS"); else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // no unknown control output after reset
  initial begin
    @(posedge rst_mem_n); repeat (20) @(posedge clk_mem);
    if (^{arm_req, arm_start, arm_len, arm_occasion, rb_ack, cap_a_ready, cap_b_ready, sda_cke, sda_cmd,
          sdb_cke, sdb_cmd, sda_dq_oe, sdb_dq_oe, sda_dqm, sdb_dqm} === 1'bx) fail("X on a memory-side control output");
    if (^{rep0_valid, rep1_valid, desc_valid, load_ready} === 1'bx) fail("X on a core or host control output");
    if (^{g_chip[0].cs_p, g_chip[0].ras_p, g_chip[0].cas_p, g_chip[0].we_p, g_chip[0].cke_p, g_chip[0].clk_p} === 1'bx)
      fail("X on an SDRAM control pin");
    $display("%t control outputs known after reset", $realtime);
  end

  initial begin #40_000_000; $display("TIMEOUT"); $display("FAIL"); $finish; end
endmodule
