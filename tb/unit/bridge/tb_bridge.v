`timescale 1ns/100fs
module tb_bridge;
  localparam MARKER_FRAMES = 2500;
  localparam RADIO_CYCLES = 4 * MARKER_FRAMES;
  localparam W = 400, P2S = 100, P2L = 60;
  localparam INIT_WAIT = 2000;
  localparam HOLDOFF_CYCLES = 16;
  // The link runs about 100 ppm fast. Its half period needs the 100 fs precision, because at 1 ps it
  // rounds to the memory clock's and the two never drift.
  localparam real T_MEM = 8.138, T_LINK = 8.1372, T_CORE = 20.345, T_HOST = 16.667;
  localparam real D_OUT = 4.5, D_BOARD = 0.5;
  localparam real D_IN = 1.055 + 0.353;     // DQ pad to IDDRX1F and its setup, grade 7

  localparam [13:0] A_SCHED_CTRL = 14'h001, A_SCHED_BAND = 14'h002, A_WIN_LEN_F0 = 14'h004,
                    A_P2_START_F0 = 14'h005, A_P2_LEN_F0 = 14'h006, A_OCC_COUNT = 14'h010,
                    A_LOAD_CTRL = 14'h018, A_LOAD_LEN = 14'h019;
  localparam [13:0] A_WIN_LEN_F1 = 14'h008, A_P2_START_F1 = 14'h009, A_P2_LEN_F1 = 14'h00a;
  localparam W1 = 440, P2S1 = 80, P2L1 = 40;      // format 1 words, apart from format 0's
  localparam [13:0] A_STATUS = 14'h000, A_CHIP_TAP_A = 14'h020, A_CHIP_TAP_B = 14'h021,
                    A_SWEEP_CTRL = 14'h022, A_SWEEP_A = 14'h023, A_SWEEP_B = 14'h024,
                    A_MEMTEST_CTRL = 14'h028, A_MEMTEST_FIRST = 14'h029, A_MEMTEST_LAST = 14'h02a,
                    A_MEMTEST_FAIL = 14'h02b, A_MEMTEST_DIFF = 14'h02c;
  localparam [31:0] CTRL_ON = 32'h0000_0009;      // enable, format 0, bank 1, subframe 0, every radio frame
  localparam [31:0] CTRL_QUIET = CTRL_ON & ~32'd1;  // the same schedule, disabled
  localparam [31:0] CTRL_TRAIN = 32'h0000_0800;   // require training
  localparam [10:0] BAND = 11'h123;
  localparam [3:0] S_IDLE = 1, S_ARMED = 2, S_WITHDRAW = 3, S_CAPTURE = 4, S_DESC = 6, S_DESC_WAIT = 7,
                   S_REPLAY = 8, S_LOAD = 9;

  // CLOCKS AND RESETS
  reg clk_mem = 0, clk_link = 0, clk_core = 0, clk_host = 0;
  always #(T_MEM / 2) clk_mem = ~clk_mem;
  always #(T_LINK / 2) clk_link = ~clk_link;
  always #(T_CORE / 2) clk_core = ~clk_core;
  always #(T_HOST / 2) clk_host = ~clk_host;
  reg rst_mem_n = 0, rst_link_n = 0, rst_core_n = 0, rst_host_n = 0;
  reg rst_chip_n = 0;                    // power-up only, kept through memory resets
  integer mem_resets = 0;
  reg copy_pending = 0, first_pending = 0; realtime released = 0;

  integer errors = 0;
  // A run that has gone wrong 40 times stops, so a fault that loops the sequencer fails in
  // minutes rather than at the time-out.
  task fail(input string msg); begin errors = errors + 1;
    if (errors < 40) $display("%t TB ERROR: %0s", $realtime, msg);
    else begin $display("FAIL (stopped at %0d errors)", errors); $finish; end
  end endtask

  function [31:0] pat(input [7:0] occ, input [16:0] f, input [1:0] s);
    pat = {occ, s, f[13:0], 8'ha5 ^ f[7:0]};
  endfunction
  function [31:0] hpat(input [7:0] file, input [16:0] f, input [1:0] s);
    hpat = {8'hc3 ^ file, s, f[13:0], ~f[7:0]};
  endfunction

  // REGISTER BUS
  reg rb_req = 0, rb_we = 0; reg [13:0] rb_addr = 0; reg [31:0] rb_wdata = 0;
  wire rb_ack; wire [31:0] rb_rdata;
  reg [10:0] band_shadow = 0, band_at_arm = 0, band_at_load = 0;
  reg [1:0] format_shadow = 0, format_at_arm = 0, format_at_load = 0;
  reg [1:0] log2_shadow = 0, log2_at_arm = 0, log2_at_load = 0;      // SCHED_CTRL[17:16]
  reg [16:0] len_f0_shadow = 30720, len_f1_shadow = 92160, len_at_arm = 0;
  task rb_write(input [13:0] addr, input [31:0] data); begin
    @(posedge clk_mem); rb_req <= 1; rb_we <= 1; rb_addr <= addr; rb_wdata <= data;
    @(posedge clk_mem); rb_req <= 0; rb_we <= 0;
    while (!rb_ack) @(posedge clk_mem);
    if (addr == A_SCHED_BAND) band_shadow = data[10:0];
    if (addr == A_SCHED_CTRL) begin format_shadow = data[2:1]; log2_shadow = data[17:16]; end
    if (addr == A_WIN_LEN_F0) len_f0_shadow = data[16:0];
    if (addr == A_WIN_LEN_F1) len_f1_shadow = data[16:0];
  end endtask
  task rb_read(input [13:0] addr, output [31:0] data); begin
    @(posedge clk_mem); rb_req <= 1; rb_we <= 0; rb_addr <= addr;
    @(posedge clk_mem); rb_req <= 0;
    while (!rb_ack) @(posedge clk_mem);
    data = rb_rdata;
  end endtask

  // FRONT-END TIMING
  // Free-running, so the radio timing goes on through link resets.
  reg [1:0] lphase = 0; reg [18:0] lfpos = 0; reg [9:0] lsfn = 10'd100;
  wire frame_tick = (lphase == 2'd3);
  wire [18:0] next_fpos = (lfpos == MARKER_FRAMES - 1) ? 19'd0 : lfpos + 19'd1;
  wire [9:0] next_sfn = (lfpos == MARKER_FRAMES - 1) ? lsfn + 10'd1 : lsfn;
  always @(posedge clk_link) begin
    lphase <= lphase + 2'd1;
    if (frame_tick) begin lfpos <= next_fpos; lsfn <= next_sfn; end
  end

  // LINK MODEL
  // Arm code, window writer and lock as the interface gives them, with faults injected per window.
  localparam [1:0] ARM_IDLE = 2'b00, ARM_SEEN = 2'b10, ARM_ACK = 2'b11, ARM_DONE = 2'b01;
  localparam LOCK_FRAMES = 8, POS_FRAMES = 40;
  wire arm_req; wire [18:0] arm_start; wire [4:0] arm_period; wire [3:0] arm_offset;
  wire [16:0] arm_len; wire [31:0] arm_occasion;
  wire link_req, cap_a_wr_up, cap_b_wr_up, cap_a_wr_ready, cap_b_wr_ready;
  wire fifo_up = cap_a_wr_up && cap_b_wr_up;
  sync2 u_req_sync (.clk(clk_link), .rst_n(rst_link_n), .d(arm_req), .q(link_req));

  reg link_down = 0;
  integer inject_err = -1, inject_gap = -1, inject_gap_len = 0, inject_abort = -1;
  integer inject_extra = 0, inject_short = 0, inject_sow2 = -1;
  reg inject_train = 0;                   // the injected abort comes from a training frame
  reg trained_l = 0;                      // the link's trained flag
  integer link_windows = 0, link_aborts = 0;

  reg [1:0] code; reg [1:0] done_hold;
  reg [18:0] s_start; reg [4:0] s_period; reg [3:0] s_offset; reg [16:0] s_len; reg [31:0] s_occ;
  integer lock_age;                       // frames since reset release or the signal came back
  wire locked_l = rst_link_n && !link_down && lock_age >= LOCK_FRAMES;
  wire pos_valid = locked_l && lock_age >= POS_FRAMES;
  reg win_open; integer win_f, win_end; reg [7:0] win_occ;
  reg cap_wr; reg [74:0] cap_entry; reg [63:0] cap_entry_b_data;
  reg marker_l;
  reg frame_zero [0:3][0:131071];
  reg [7:0] occ_by_slot [0:3];
  reg gap_by_slot [0:3];
  wire occasion_edge = frame_tick && pos_valid && next_fpos == s_start &&
                       (next_sfn[4:0] & (s_period - 5'd1)) == {1'b0, s_offset};
  wire open_now = occasion_edge && code == ARM_SEEN && link_req && !win_open && fifo_up;

  // handshake monitor state shared with the memory side
  reg awaiting_capture = 0; integer open_mem_resets = 0, orphan_timer = 0;

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      code <= ARM_IDLE; done_hold <= 0; lock_age <= 0; win_open <= 0; cap_wr <= 0; marker_l <= 0;
      awaiting_capture = 0; orphan_timer = 0;
    end else begin
      cap_wr <= 0; marker_l <= 0;

      // lock and position
      if (link_down) lock_age <= 0;
      else if (frame_tick && lock_age < POS_FRAMES) lock_age <= lock_age + 1;
      if (frame_tick && next_fpos == 0 && pos_valid) marker_l <= 1;

      // arm code
      case (code)
        ARM_IDLE:
          if (link_req && fifo_up) begin
            code <= ARM_SEEN;
            s_start <= arm_start; s_period <= arm_period; s_offset <= arm_offset;
            s_len <= arm_len; s_occ <= arm_occasion;
          end
        ARM_SEEN:
          if (!link_req) code <= ARM_IDLE;
          else if (open_now) code <= ARM_ACK;
        ARM_ACK:
          if (!link_req) begin code <= ARM_DONE; done_hold <= 0; end
        default: begin
          done_hold <= done_hold + 1;
          if (done_hold == 2'd3) begin
            code <= ARM_IDLE;
            if (awaiting_capture) orphan_timer = 24;
          end
        end
      endcase
      if (orphan_timer > 0) begin
        orphan_timer = orphan_timer - 1;
        if (orphan_timer == 0 && awaiting_capture && open_mem_resets == mem_resets)
          fail("the link opened a window that the sequencer never captured");
      end

      // window open
      if (open_now) begin
        win_open <= 1; win_f <= 0; win_end <= s_len + inject_extra - inject_short;
        win_occ <= s_occ[7:0];
        occ_by_slot[s_occ[1:0]] <= s_occ[7:0];
        gap_by_slot[s_occ[1:0]] <= inject_gap >= 0;
        link_windows = link_windows + 1;
        awaiting_capture = 1; open_mem_resets = mem_resets;
      end

      // window frames
      if (win_open && lphase == 2'd1) begin : frame_out
        integer f; reg zero; reg [5:0] g;
        f = win_f; zero = 0; g = 0;
        if (link_down || f == inject_abort) begin
          cap_entry <= {!link_down && inject_train, 64'd0, 1'b0, 1'b0, 1'b0, 6'd0, 1'b1}; cap_wr <= 1; win_open <= 0;
          link_aborts = link_aborts + 1;
        end else if (inject_gap >= 0 && f >= inject_gap && f < inject_gap + inject_gap_len) begin
          frame_zero[win_occ[1:0]][f] = 1;
        end else begin
          if (inject_gap >= 0 && f == inject_gap + inject_gap_len) g = inject_gap_len;
          zero = (f == inject_err);
          frame_zero[win_occ[1:0]][f] = zero;
          cap_entry <= {zero ? 32'd0 : pat(win_occ, f, 0), zero ? 32'd0 : pat(win_occ, f, 1),
                        f == 0 || f == inject_sow2, f == win_end - 1, zero, g, 1'b0};
          cap_wr <= 1;
          cap_entry_b_data <= {zero ? 32'd0 : pat(win_occ, f, 2), zero ? 32'd0 : pat(win_occ, f, 3)};
        end
        win_f <= f + 1;
        if (f == win_end - 1) win_open <= 0;
      end

      // A crossing reset closes the window and leaves no abort owed.
      if (!fifo_up) begin win_open <= 0; cap_wr <= 0; end
    end
  end

  always @(posedge clk_link)
    if (cap_wr && !(cap_a_wr_ready && cap_b_wr_ready)) fail("capture FIFO full in the link model");

  // link side of the radio timing and lock
  wire lnk_locked;
  sync2 u_lock_sync (.clk(clk_mem), .rst_n(rst_mem_n), .d(locked_l), .q(lnk_locked));

  // timing snapshots, sent as the link receiver sends them
  reg marker_pend = 0;
  wire snap_ready, snap_valid; wire [30:0] snap_data;
  wire snap_marker = marker_pend | marker_l;
  always @(posedge clk_link or negedge rst_link_n)
    if (!rst_link_n) marker_pend <= 0; else marker_pend <= snap_marker & ~snap_ready;
  handshake #(.WIDTH(31)) u_snapshot (
    .src_clk(clk_link), .src_rst_n(rst_link_n), .src_valid(1'b1), .src_ready(snap_ready),
    .src_data({snap_marker, pos_valid, next_sfn, next_fpos}),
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
  wire [1:0] code_mem;
  sync2 #(.WIDTH(2)) u_code_sync (.clk(clk_mem), .rst_n(rst_mem_n), .d(code), .q(code_mem));

  // CAPTURE FIFOS
  // cap_hold keeps the heads of both FIFOs from the bridge, so a case can place the end of a
  // capture on a chosen memory cycle.
  wire cap_a_up, cap_b_up, cap_a_valid, cap_b_valid, cap_a_ready, cap_b_ready;
  wire [74:0] cap_a_q, cap_b_q;
  reg cap_hold = 0;
  async_fifo #(.WIDTH(75), .ADDR_WIDTH(9)) u_cap_a (
    .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(cap_wr), .wr_ready(cap_a_wr_ready), .wr_data(cap_entry),
    .wr_count(), .wr_up(cap_a_wr_up), .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_a_valid),
    .rd_ready(cap_a_ready && !cap_hold), .rd_data(cap_a_q), .rd_count(), .rd_up(cap_a_up));
  async_fifo #(.WIDTH(75), .ADDR_WIDTH(9)) u_cap_b (
    .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(cap_wr), .wr_ready(cap_b_wr_ready),
    .wr_data({cap_entry[74], cap_entry[73:10] == 64'd0 ? 64'd0 : cap_entry_b_data, cap_entry[9:0]}),
    .wr_count(), .wr_up(cap_b_wr_up), .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_b_valid),
    .rd_ready(cap_b_ready && !cap_hold), .rd_data(cap_b_q), .rd_count(), .rd_up(cap_b_up));

  // HOST LOAD
  reg load_valid = 0; reg [31:0] load_data = 0; wire load_ready;
  integer host_words = 0, host_total = 0, host_rate = 15;
  reg [7:0] host_file = 0;
  always @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) load_valid <= 0;
    else begin
      if (load_valid && load_ready) host_words = host_words + 1;
      if (!load_valid || load_ready) begin
        if (host_words < host_total && ($random & host_rate) == 0) begin
          load_valid <= 1; load_data <= hpat(host_file, host_words / 4, host_words % 4);
        end else load_valid <= 0;
      end
    end
  end

  // BRIDGE
  wire sda_cke, sdb_cke, sda_dq_oe, sdb_dq_oe;
  wire [3:0] sda_cmd, sdb_cmd, sda_dqm, sdb_dqm; wire [1:0] sda_ba, sdb_ba; wire [12:0] sda_a, sdb_a;
  wire [31:0] sda_dq_out, sdb_dq_out, sda_dq_in, sdb_dq_in;
  wire sda_tap_move, sda_tap_dir, sda_tap_loadn, sdb_tap_move, sdb_tap_dir, sdb_tap_loadn;
  wire rep0_valid, rep1_valid, rep0_ant, rep1_ant, rep0_sow, rep1_sow, rep0_eow, rep1_eow, rep0_pass, rep1_pass;
  wire [31:0] rep0_data, rep1_data;
  reg rep0_ready = 0, rep1_ready = 0, desc_ready = 0;
  wire desc_valid; wire [31:0] desc_occasion; wire [9:0] desc_sfn; wire [3:0] desc_subframe;
  wire [1:0] desc_format; wire [12:0] desc_band_start; wire desc_h_bank; wire [16:0] desc_win_len;
  wire [2:0] desc_occ_index; wire [1:0] desc_occ_log2;
  wire [16:0] desc_p2_start, desc_p2_len; wire [15:0] desc_link_err; wire desc_source;
  wire desc_zero_filled, desc_drops; wire [15:0] desc_drop_count; wire rep0_cut, rep1_cut;
  wire desc_trained; wire [51:0] desc_freq;
  integer cuts0 = 0, cuts1 = 0;
  wire [31:0] drops_gray;

  bridge #(.INIT_WAIT(INIT_WAIT), .HOLDOFF(4000), .RADIO_FRAMES(MARKER_FRAMES)) dut (
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .rst_chip_n(rst_chip_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_host(clk_host), .rst_host_n(rst_host_n),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .lnk_locked(lnk_locked), .lnk_marker(lnk_marker), .lnk_time(lnk_time),
    .lnk_time_valid(time_valid && lnk_locked), .lnk_fpos(lnk_fpos), .lnk_sfn(lnk_sfn), .lnk_trained(trained_l),
    .arm_req(arm_req), .arm_start(arm_start), .arm_period(arm_period), .arm_offset(arm_offset),
    .arm_len(arm_len), .arm_occasion(arm_occasion), .arm_ack(code_mem[0]), .arm_seen(code_mem[1]),
    .cap_a_up(cap_a_up), .cap_a_valid(cap_a_valid && !cap_hold), .cap_a_ready(cap_a_ready), .cap_a_data(cap_a_q[73:10]),
    .cap_a_sow(cap_a_q[9]), .cap_a_eow(cap_a_q[8]), .cap_a_err(cap_a_q[7]), .cap_a_gap(cap_a_q[6:1]), .cap_a_abort(cap_a_q[0]),
    .cap_a_train(cap_a_q[74]),
    .cap_b_up(cap_b_up), .cap_b_valid(cap_b_valid && !cap_hold), .cap_b_ready(cap_b_ready), .cap_b_data(cap_b_q[73:10]),
    .cap_b_sow(cap_b_q[9]), .cap_b_eow(cap_b_q[8]), .cap_b_err(cap_b_q[7]), .cap_b_gap(cap_b_q[6:1]), .cap_b_abort(cap_b_q[0]),
    .cap_b_train(cap_b_q[74]),
    .load_valid(load_valid), .load_ready(load_ready), .load_data(load_data),
    .rep0_valid(rep0_valid), .rep0_ready(rep0_ready), .rep0_data(rep0_data), .rep0_ant(rep0_ant),
    .rep0_sow(rep0_sow), .rep0_eow(rep0_eow), .rep0_pass(rep0_pass),
    .rep1_valid(rep1_valid), .rep1_ready(rep1_ready), .rep1_data(rep1_data), .rep1_ant(rep1_ant),
    .rep1_sow(rep1_sow), .rep1_eow(rep1_eow), .rep1_pass(rep1_pass),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_occasion(desc_occasion), .desc_sfn(desc_sfn),
    .desc_subframe(desc_subframe), .desc_format(desc_format), .desc_band_start(desc_band_start),
    .desc_occ_index(desc_occ_index), .desc_occ_log2(desc_occ_log2),
    .desc_h_bank(desc_h_bank), .desc_win_len(desc_win_len), .desc_p2_start(desc_p2_start),
    .desc_p2_len(desc_p2_len), .desc_link_err(desc_link_err), .desc_source(desc_source),
    .desc_zero_filled(desc_zero_filled), .desc_drops(desc_drops), .desc_drop_count(desc_drop_count),
    .desc_trained(desc_trained), .desc_freq(desc_freq), .rep0_cut(rep0_cut), .rep1_cut(rep1_cut), .drops_gray(drops_gray),
    .sda_cke(sda_cke), .sda_cmd(sda_cmd), .sda_ba(sda_ba), .sda_a(sda_a), .sda_dqm(sda_dqm),
    .sda_dq_out(sda_dq_out), .sda_dq_oe(sda_dq_oe), .sda_dq_in(sda_dq_in),
    .sdb_cke(sdb_cke), .sdb_cmd(sdb_cmd), .sdb_ba(sdb_ba), .sdb_a(sdb_a), .sdb_dqm(sdb_dqm),
    .sdb_dq_out(sdb_dq_out), .sdb_dq_oe(sdb_dq_oe), .sdb_dq_in(sdb_dq_in),
    .sda_tap_move(sda_tap_move), .sda_tap_dir(sda_tap_dir), .sda_tap_loadn(sda_tap_loadn),
    .sdb_tap_move(sdb_tap_move), .sdb_tap_dir(sdb_tap_dir), .sdb_tap_loadn(sdb_tap_loadn));

  // HOST DROP COUNT
  // The host register target decodes the Gray count and serves it as HOST_DROPS.
  localparam [13:0] HOST_DROPS = 14'h008;
  reg host_req = 0; reg [13:0] host_addr = 0;
  wire host_ack; wire [31:0] host_rdata;
  host_regs u_host_regs (
    .clk(clk_host), .rst_n(rst_host_n), .rb_req(host_req), .rb_we(1'b0), .rb_addr(host_addr), .rb_wdata(32'd0),
    .rb_ack(host_ack), .rb_rdata(host_rdata), .soft_reset(), .sys_locked(1'b1), .eth_locked(1'b1),
    .link_clock_ok(1'b1), .target_up(5'd0), .mem_drops_gray(drops_gray),
    .ev_timeout(1'b0), .ev_refused(1'b0), .ev_address(32'd0));
  task host_read(input [13:0] addr, output [31:0] data); begin
    @(posedge clk_host); host_req <= 1; host_addr <= addr;
    @(posedge clk_host); host_req <= 0;
    while (!host_ack) @(posedge clk_host);
    data = host_rdata;
  end endtask

  // SDRAM PINS, BOARD AND CHIPS
  genvar c;
  generate for (c = 0; c < 2; c = c + 1) begin : g_chip
    wire clk_p, cke_p, cs_p, ras_p, cas_p, we_p; wire [1:0] ba_p; wire [12:0] a_p; wire [3:0] dqm_p;
    wire [31:0] dq_fpga, dq_chip, dq_in;
    sdram_io u_io (.clk_mem(clk_mem),
      .cke(c ? sdb_cke : sda_cke), .cmd(c ? sdb_cmd : sda_cmd), .ba(c ? sdb_ba : sda_ba), .a(c ? sdb_a : sda_a),
      .dqm(c ? sdb_dqm : sda_dqm), .dq_out(c ? sdb_dq_out : sda_dq_out), .dq_oe(c ? sdb_dq_oe : sda_dq_oe),
      .clk_tap_move(c ? sdb_tap_move : sda_tap_move), .clk_tap_dir(c ? sdb_tap_dir : sda_tap_dir),
      .clk_tap_loadn(c ? sdb_tap_loadn : sda_tap_loadn),
      .dq_in(dq_in), .sdram_clk(clk_p), .sdram_cke(cke_p), .sdram_cs_n(cs_p), .sdram_ras_n(ras_p),
      .sdram_cas_n(cas_p), .sdram_we_n(we_p), .sdram_ba(ba_p), .sdram_a(a_p), .sdram_dqm(dqm_p), .sdram_dq(dq_fpga));

    // CHIP CLOCK TAP AND BOARD FAULTS
    // The tap is measured from the falling clk_mem edge to the rising chip clock at the pad, so a
    // wrong move or direction shows as a wrong tap. Outside the pass taps a read returns bit 0
    // flipped. stuck_low holds DQ lines at 0 on the way back, and short_rows ORs address pin 0
    // into pin 1, so row 1 aliases row 3. A word with unknown bits, which the chip drives outside
    // its access window, comes back as a fixed wrong word, so that a tap where the read capture
    // misses the data fails in the sweep.
    realtime fall_time = 0; integer tap_seen = -1;
    integer pass_low = 0, pass_high = 127, pass_low2 = 200, pass_high2 = 200;
    reg [31:0] stuck_low = 0; reg short_rows = 0;
    always @(negedge clk_mem) fall_time = $realtime;
    always @(posedge clk_p) tap_seen = $rtoi(($realtime - fall_time) / 0.025 + 0.5);
    wire tap_bad = !((tap_seen >= pass_low && tap_seen <= pass_high) || (tap_seen >= pass_low2 && tap_seen <= pass_high2));
    function [31:0] board_faults(input [31:0] d); integer b; begin
      if (d === 32'bz) board_faults = d;
      else if (^d === 1'bx) board_faults = 32'hdead_beef;
      else for (b = 0; b < 32; b = b + 1)
        board_faults[b] = stuck_low[b] ? 1'b0 : (b == 0 && tap_bad) ? ~d[b] : d[b];
    end endfunction

    // pad and board delays, transport style so the clock is not swallowed
    reg clk_c = 0, cke_c = 0, cs_c = 1, ras_c = 1, cas_c = 1, we_c = 1, drive_c = 0;
    reg [1:0] ba_c = 0; reg [12:0] a_c = 0; reg [3:0] dqm_c = 4'hf; reg [31:0] dq_to_chip = 0;
    reg [31:0] dq_back = 0;
    wire fpga_drive = !u_io.dq_release[0];
    always @(clk_p) clk_c <= #(D_OUT + D_BOARD) clk_p;
    always @(cke_p or cs_p or ras_p or cas_p or we_p or ba_p or a_p or dqm_p) begin
      cke_c <= #(D_OUT + D_BOARD) cke_p; cs_c <= #(D_OUT + D_BOARD) cs_p; ras_c <= #(D_OUT + D_BOARD) ras_p;
      cas_c <= #(D_OUT + D_BOARD) cas_p; we_c <= #(D_OUT + D_BOARD) we_p; ba_c <= #(D_OUT + D_BOARD) ba_p;
      a_c <= #(D_OUT + D_BOARD) a_p | (short_rows ? {11'd0, a_p[0], 1'b0} : 13'd0); dqm_c <= #(D_OUT + D_BOARD) dqm_p;
    end
    always @(fpga_drive or u_io.dq_out_q) begin
      drive_c <= #(D_OUT + D_BOARD) fpga_drive; dq_to_chip <= #(D_OUT + D_BOARD) u_io.dq_out_q;
    end
    assign dq_chip = drive_c ? dq_to_chip : 32'bz;
    always @(dq_chip) dq_back <= #(D_BOARD + D_IN) board_faults(dq_chip);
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
  integer format3_windows = 0, format1_windows = 0;
  reg have_desc = 0; reg [31:0] cur_occ; reg [16:0] cur_len, cur_p2s, cur_p2l; reg cur_src;
  integer lane_pass [0:1], lane_idx [0:1], lane_done [0:1];
  integer windows_ok = 0, windows_cut = 0, descs = 0, host_descs = 0, host_expected = 0;
  reg window_cut = 0;
  integer stall_pct = 30;
  reg trained_by_slot [0:3];              // trained flag at each arm
  reg trained_at_load = 0;

  // occasions of a window
  // With desc_at_once the model takes a descriptor as soon as it is offered, while it still reads
  // the last words of the occasion before. The descriptor is held until both lanes reach it, and a
  // lane that gets there first goes on into the held occasion.
  localparam DESC_BITS = 206;
  wire [DESC_BITS-1:0] desc_word = {desc_occasion, desc_sfn, desc_subframe, desc_format, desc_band_start,
    desc_occ_index, desc_occ_log2, desc_h_bank, desc_win_len, desc_p2_start, desc_p2_len, desc_link_err,
    desc_source, desc_zero_filled, desc_drops, desc_drop_count, desc_trained, desc_freq};
  reg desc_at_once = 0, desc_held = 0; reg [DESC_BITS-1:0] desc_next;
  reg [1:0] lane_ahead = 0;
  reg [189:0] group_common;               // the fields every occasion of a window repeats
  integer occ_next = 0;                   // index the next descriptor must carry
  integer groups = 0, group_size = 0;     // windows described to their last occasion
  integer group_band [0:7];
  realtime desc_taken_at = 0;
  reg taken_source = 0, taken_drops = 0; reg [2:0] taken_index = 0; reg [15:0] taken_drop_count = 0;
  integer early_descs = 0;                // descriptors taken while the occasion before was read

  always @(posedge clk_core) begin
    desc_ready <= desc_at_once ? !desc_held : !have_desc && (($random % 100) >= stall_pct);
    rep0_ready <= have_desc && (($random % 100) >= stall_pct);
    rep1_ready <= have_desc && (($random % 100) >= stall_pct);
  end

  task check_word(input integer lane, input [31:0] data, input ant, input sow, input eow, input pass);
    integer p, idx, first, len, f, s; reg [31:0] exp;
    begin
      p = lane_pass[lane]; idx = lane_idx[lane];
      first = p ? 2 * cur_p2s : 0; len = p ? 2 * cur_p2l : 2 * cur_len;
      f = (first + idx) / 2; s = (first + idx) % 2;
      exp = cur_src ? hpat(host_file, f, 2 * lane + s)
                    : (frame_zero[cur_occ[1:0]][f] ? 32'd0 : pat(cur_occ[7:0], f, 2 * lane + s));
      if (data !== exp || ant !== s || sow !== (idx == 0) || eow !== (idx == len - 1) || pass !== p) begin
        fail("replay word mismatch");
        if (errors < 40) $display("   lane %0d pass %0d idx %0d: got %h a%b s%b e%b p%b exp %h", lane, p, idx, data, ant, sow, eow, pass, exp);
      end
      idx = idx + 1;
      if (idx == len) begin
        idx = 0;
        if (p == 0 && cur_p2l != 0) p = 1;
        else begin
          p = 0; lane_done[lane] = 1;
          if (lane_ahead[lane]) fail("a lane finished two occasions ahead of the other");
        end
      end
      lane_pass[lane] = p; lane_idx[lane] = idx;
    end
  endtask

  task take_desc(input [DESC_BITS-1:0] d);
    reg [31:0] occ; reg [9:0] sfn; reg [3:0] sub; reg [1:0] fmt; reg [12:0] band; reg [2:0] index;
    reg [1:0] log2; reg bank; reg [16:0] len, p2s, p2l; reg [15:0] err, count; reg src, zf, drp, trn;
    reg [51:0] freq; reg [10:0] band0; reg [1:0] log2_expected; integer n, band_expected;
    begin
      {occ, sfn, sub, fmt, band, index, log2, bank, len, p2s, p2l, err, src, zf, drp, count, trn, freq} = d;
      have_desc <= 1; descs = descs + 1;
      taken_source = src; taken_index = index; taken_drops = drp; taken_drop_count = count;
      cur_occ = occ; cur_len = len; cur_p2s = p2s; cur_p2l = p2l;
      cur_src = src; lane_done[0] = 0; lane_done[1] = 0; window_cut = 0;
      lane_pass[0] = 0; lane_pass[1] = 0; lane_idx[0] = 0; lane_idx[1] = 0;
      $display("%t descriptor occ %0d sfn %0d sub %0d fmt %0d band %h (%0d of %0d) bank %b len %0d p2 %0d+%0d err %0d src %b drops %b/%0d zf %b",
        $realtime, occ, sfn, sub, fmt, band, index, 1 << log2, bank, len, p2s, p2l, err, src, drp, count, zf);
      if (src) begin
        host_descs = host_descs + 1;
        if (fmt !== format_at_load) fail("format of a host file differs from the load start");
        if (host_descs > host_expected) fail("descriptor of a host file that was refused or cancelled");
        if (trn !== trained_at_load) fail("trained flag of a host file differs from the load start");
      end else begin
        if (trn !== trained_by_slot[occ[1:0]]) fail("trained flag differs from the arm");
        if (occ[7:0] !== occ_by_slot[occ[1:0]]) fail("occasion number");
        if (zf !== gap_by_slot[occ[1:0]]) fail("zero_filled flag");
        if (len !== len_at_arm) fail("window length in the descriptor");
        if (p2s !== (format_at_arm == 2'd1 ? P2S1 : P2S) || p2l !== (format_at_arm == 2'd1 ? P2L1 : P2L))
          fail("second pass in the descriptor");
        if (fmt !== format_at_arm) fail("format differs from the schedule at arm");
        if (fmt == 2'd3) format3_windows = format3_windows + 1;
        if (fmt == 2'd1) format1_windows = format1_windows + 1;
        if (first_pending && (occ !== 0 || count !== 0))
          fail("first occasion after a memory reset not served");
      end
      first_pending = 0;

      // band and index of the occasion
      band0 = src ? band_at_load : band_at_arm;
      log2_expected = src ? log2_at_load : log2_at_arm;
      n = index;
      band_expected = $signed(band0) + n * (fmt == 2'd3 ? 288 : 72);
      if ($signed(band) != band_expected) begin
        fail(src ? "band start of a host file occasion" : "band start differs from the schedule at arm");
        if (errors < 40) $display("   occasion %0d: band %0d, expected %0d", n, $signed(band), band_expected);
      end
      if (log2 !== log2_expected) fail("occasion count differs from the schedule at arm or load");
      if (n != occ_next) begin
        fail(n == 0 ? "window left before its last occasion" : "occasion index out of order");
        if (errors < 40) $display("   occasion index %0d, expected %0d", n, occ_next);
      end
      if (n != 0 && {occ, sfn, sub, fmt, log2, bank, len, p2s, p2l, err, src, zf, drp, count, trn, freq} !== group_common)
        fail("fields differ between the occasions of a window");
      group_common = {occ, sfn, sub, fmt, log2, bank, len, p2s, p2l, err, src, zf, drp, count, trn, freq};
      group_band[n] = $signed(band);
      if (n + 1 == (1 << log2)) begin
        occ_next = 0; groups = groups + 1; group_size = 1 << log2;
      end else occ_next = n + 1;
    end
  endtask

  always @(posedge clk_core) begin
    if (rep0_cut) cuts0 = cuts0 + 1;
    if (rep1_cut) cuts1 = cuts1 + 1;
  end
  always @(negedge rst_mem_n) occ_next = 0;

  always @(posedge clk_core or negedge rst_core_n) begin : core_model
    integer keep_pass [0:1], keep_idx [0:1], lane;
    if (!rst_core_n) begin
      if (have_desc) windows_cut = windows_cut + 1;
      have_desc <= 0; lane_pass[0] = 0; lane_pass[1] = 0; lane_idx[0] = 0; lane_idx[1] = 0;
      desc_held = 0; lane_ahead = 0; occ_next = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_taken_at = $realtime;
        if (!have_desc) take_desc(desc_word);
        else if (desc_at_once && !desc_held) begin desc_next = desc_word; desc_held = 1; early_descs = early_descs + 1; end
        else fail("descriptor while a window is open");
      end
      if (rep0_valid && rep0_ready) begin
        if (!have_desc) fail("replay word without descriptor");
        else if (lane_done[0] && !desc_held) fail("replay word past the end of the occasion");
        else begin
          if (lane_done[0]) lane_ahead[0] = 1;
          check_word(0, rep0_data, rep0_ant, rep0_sow, rep0_eow, rep0_pass);
        end
      end
      if (rep1_valid && rep1_ready) begin
        if (!have_desc) fail("replay word without descriptor");
        else if (lane_done[1] && !desc_held) fail("replay word past the end of the occasion");
        else begin
          if (lane_done[1]) lane_ahead[1] = 1;
          check_word(1, rep1_data, rep1_ant, rep1_sow, rep1_eow, rep1_pass);
        end
      end
      // a cut lane closes its part of the window, and the window is dropped
      if (have_desc && rep0_cut) begin lane_done[0] = 1; window_cut = 1; end
      if (have_desc && rep1_cut) begin lane_done[1] = 1; window_cut = 1; end
      if (have_desc && lane_done[0] && lane_done[1]) begin
        have_desc <= 0; lane_done[0] = 0; lane_done[1] = 0;
        if (window_cut) windows_cut = windows_cut + 1; else windows_ok = windows_ok + 1;

        // a lane already inside the held occasion keeps its place
        if (desc_held) begin
          for (lane = 0; lane < 2; lane = lane + 1) begin keep_pass[lane] = lane_pass[lane]; keep_idx[lane] = lane_idx[lane]; end
          desc_held = 0;
          take_desc(desc_next);
          for (lane = 0; lane < 2; lane = lane + 1)
            if (lane_ahead[lane]) begin lane_pass[lane] = keep_pass[lane]; lane_idx[lane] = keep_idx[lane]; end
          lane_ahead = 0;
        end
      end
    end
  end

  // HANDSHAKE MONITORS
  // The protocol model's rules, checked on every arm, withdrawal and capture of the run.
  reg [3:0] state_q = 0; reg arm_req_q = 0; reg [1:0] cap_up_q = 0; reg [1:0] code_q = 0;
  integer withdraw_cycles = 0, withdraw_takes = 0, armed_takes = 0, withdraw_exits = 0;
  integer words_a = 0, words_b = 0, captures = 0, capture_fails = 0, load_starts = 0;
  wire [3:0] seq_state = dut.u_seq.state;
  reg trace = 0;                          // +states prints every sequencer state change
  always @(posedge clk_mem) begin
    state_q <= seq_state; arm_req_q <= arm_req; code_q <= code_mem;
    if (trace && seq_state != state_q)
      $display("%t state %0d -> %0d, code %b, cap up %b%b, link window %b", $realtime, state_q, seq_state,
               code_mem, cap_a_up, cap_b_up, win_open);
    cap_up_q <= {cap_up_q[0], cap_a_up && cap_b_up};

    // arm
    if (rst_mem_n && arm_req && !arm_req_q) begin
      band_at_arm = band_shadow;
      format_at_arm = format_shadow;
      log2_at_arm = log2_shadow;
      len_at_arm = format_shadow == 2'd1 ? len_f1_shadow : len_f0_shadow;
      trained_by_slot[arm_occasion[1:0]] = trained_l;
      if (dut.maint_busy) fail("arm raised while the bridge is not ready");
      if (dut.sched_train && !trained_l) fail("arm raised while training is required and missing");
      if (!cap_up_q[1]) fail("arm raised while the capture crossing is down");
      if (code_q != ARM_IDLE) fail("arm raised while the arm state is not idle");
      if (cap_a_valid || cap_b_valid) fail("capture entry waiting when the arm is raised");
    end

    // withdrawal
    withdraw_cycles <= (seq_state == S_WITHDRAW) ? withdraw_cycles + 1 : 0;
    if (state_q == S_WITHDRAW && seq_state == S_IDLE) begin
      withdraw_exits = withdraw_exits + 1;
      if (withdraw_cycles < HOLDOFF_CYCLES) fail("withdrawal ended before the hold-off");
      if (code != ARM_IDLE || link_req || win_open) fail("withdrawal ended while the link could still open a window");
    end
    if (state_q == S_WITHDRAW && seq_state == S_CAPTURE) withdraw_takes = withdraw_takes + 1;
    if (seq_state == S_LOAD && state_q != S_LOAD) begin
      load_starts = load_starts + 1;
      trained_at_load = trained_l;
      band_at_load = band_shadow; log2_at_load = log2_shadow;
      if (dut.maint_busy) fail("load started while the bridge is not ready");
    end
    if (state_q == S_ARMED && seq_state == S_CAPTURE) armed_takes = armed_takes + 1;

    // no SDRAM write from the descriptor to the end of the replay
    if (seq_state >= S_DESC && seq_state <= S_REPLAY && (sda_cmd == 4'b0100 || sdb_cmd == 4'b0100))
      fail("SDRAM written while a window is replayed from it");

    // capture words, at most two past the armed length
    if (dut.capture_start) begin
      awaiting_capture = 0; words_a = 0; words_b = 0;
    end else if (seq_state == S_CAPTURE) begin
      if (dut.word_valid_a && dut.fill_ready_a) words_a = words_a + 1;
      if (dut.word_valid_b && dut.fill_ready_b) words_b = words_b + 1;
    end
    if (state_q == S_CAPTURE && seq_state != S_CAPTURE && rst_mem_n) begin
      captures = captures + 1;
      if (seq_state == S_IDLE) capture_fails = capture_fails + 1;
      if (words_a > 2 * arm_len + 2 || words_b > 2 * arm_len + 2) fail("more than two words past the window");
      if (seq_state != S_IDLE && (words_a != 2 * arm_len || words_b != 2 * arm_len)) fail("window closed with the wrong word count");
    end
  end

  // BURST BUFFER ADDRESSES
  // The buffers have no read-during-write bypass, so a read must never meet a write to its word.
  integer clashes = 0;
  always @(posedge clk_mem) begin
    if (dut.u_channel_a.buf_we && dut.u_channel_a.buf_re && dut.u_channel_a.buf_waddr == dut.u_channel_a.buf_raddr)
      clashes = clashes + 1;
    if (dut.u_channel_b.buf_we && dut.u_channel_b.buf_re && dut.u_channel_b.buf_waddr == dut.u_channel_b.buf_raddr)
      clashes = clashes + 1;
  end

  // COPY TRAIL
  // Link cycles from the start of a link frame to the start of the same frame in the memory copy.
  // A load must land inside the bounds of the snapshot crossing, and between loads the copy may
  // fall back by one more frame.
  localparam real LAG_LOW = 5.0, LAG_MARKER = 18.01, LAG_POSITION = 9.01, LAG_DRIFT = 4.0;
  real frame_start [0:63]; integer frame_abs [0:63];
  real lag, lag_min [0:1], lag_max [0:1], lag_free_max;
  integer loads [0:1];
  integer copy_abs, slot;
  reg loaded_marker = 0, loaded_position = 0;
  initial begin
    for (slot = 0; slot < 64; slot = slot + 1) frame_abs[slot] = -1;
    lag_min[0] = 1.0e9; lag_min[1] = 1.0e9; lag_max[0] = -1.0e9; lag_max[1] = -1.0e9; lag_free_max = -1.0e9;
    loads[0] = 0; loads[1] = 0;
  end
  always @(posedge clk_link) if (frame_tick) begin : frame_record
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
      end else begin
        if (lag > lag_free_max) lag_free_max = lag;
        if (lag <= LAG_LOW - LAG_DRIFT || lag > LAG_MARKER + LAG_DRIFT) begin
          fail("copy lag between loads");
          $display("   lag %0.2f link cycles at frame %0d", lag, dut.u_seq.copy_fpos);
        end
      end
    end
  end

  // COPY AFTER A MEMORY RESET
  // The copy must be valid before the link reaches the next marker, and the first window must be
  // occasion 0 with no drop.
  always @(posedge rst_mem_n) begin copy_pending = 1; first_pending = 1; released = $realtime; end
  always @(posedge clk_mem) if (rst_mem_n && copy_pending) begin
    if (dut.u_seq.copy_valid) begin
      copy_pending = 0;
      $display("%t timing copy valid %0.0f ns after the memory reset", $realtime, $realtime - released);
    end else if (lfpos == 0 && lphase == 0) begin
      copy_pending = 0;
      fail("timing copy still invalid at the marker after a memory reset");
    end
  end

  // COUNTERS
  reg [31:0] v;
  integer occ, win, busy, lnk, fmt, rst, trn, untrn, drops;
  integer occ0, win0, busy0, lnk0, fmt0, rst0, trn0, untrn0, drops0, descs0, host0;
  integer reset_events = 0, reset_events0, ticks = 0, ticks0, busy_ticks = 0, busy_ticks0;
  integer files_cut = 0, files_cut0;      // occasions of host files cut by a host reset
  always @(posedge clk_mem) if (rst_mem_n) begin
    if (dut.u_seq.replay_cut && (seq_state == S_DESC_WAIT || seq_state == S_REPLAY)) reset_events = reset_events + 1;
    if (dut.u_seq.occasion_tick) ticks = ticks + 1;
    if (dut.drop_busy != 0) busy_ticks = busy_ticks + 1;
  end

  // A dropped tick adds the occasions of the schedule as it stands, to its cause and to OCC_COUNT.
  always @(posedge clk_mem) if (rst_mem_n && (dut.drop_busy | dut.drop_format | dut.drop_untrained) != 0) begin
    if ((dut.drop_busy | dut.drop_format | dut.drop_untrained) != (1 << log2_shadow))
      fail("dropped tick not counted with the occasions of the schedule");
    if (dut.u_seq.occasion_add != (dut.drop_busy | dut.drop_format | dut.drop_untrained))
      fail("dropped tick adds to OCC_COUNT other than to its cause");
  end
  task counters; begin
    rb_read(A_OCC_COUNT, v); occ = v; rb_read(A_OCC_COUNT + 1, v); win = v; rb_read(A_OCC_COUNT + 2, v); busy = v;
    rb_read(A_OCC_COUNT + 3, v); lnk = v; rb_read(A_OCC_COUNT + 4, v); fmt = v; rb_read(A_OCC_COUNT + 5, v); rst = v;
    rb_read(A_OCC_COUNT + 6, v); trn = v; rb_read(A_OCC_COUNT + 7, v); untrn = v;
    host_read(HOST_DROPS, v); drops = v;
    $display("%t counters: occasions %0d windows %0d busy %0d link %0d format %0d reset %0d train %0d untrained %0d host drops %0d (core windows ok %0d)",
             $realtime, occ, win, busy, lnk, fmt, rst, trn, untrn, drops, windows_ok);
  end endtask
  task snapshot; begin
    counters;
    occ0 = occ; win0 = win; busy0 = busy; lnk0 = lnk; fmt0 = fmt; rst0 = rst; trn0 = trn; untrn0 = untrn;
    drops0 = drops; descs0 = descs; host0 = host_descs;
    reset_events0 = reset_events; ticks0 = ticks; busy_ticks0 = busy_ticks; files_cut0 = files_cut;
  end endtask
  // Deltas since the snapshot. A value of -1 is not checked, but every occasion must still land in
  // exactly one counter, HOST_DROPS must follow the six drop counters, and no failed window may
  // send a descriptor. The occasions of a cut host file have no tick, so they are added to
  // OCC_COUNT here.
  task expect_drops(input string name, input integer d_occ, input integer d_win, input integer d_busy,
                    input integer d_link, input integer d_fmt, input integer d_rst, input integer d_train,
                    input integer d_untrained);
    integer live, dropped; begin
    counters;
    live = (win - win0) - (host_descs - host0);
    dropped = (busy - busy0) + (lnk - lnk0) + (fmt - fmt0) + (rst - rst0) + (trn - trn0) + (untrn - untrn0);
    $display("  %0s: occasions +%0d windows +%0d (host %0d) busy +%0d link +%0d format +%0d reset +%0d train +%0d untrained +%0d",
             name, occ - occ0, win - win0, host_descs - host0, busy - busy0, lnk - lnk0, fmt - fmt0, rst - rst0,
             trn - trn0, untrn - untrn0);
    if ((d_occ >= 0 && occ - occ0 != d_occ) || (d_win >= 0 && win - win0 != d_win) ||
        (d_busy >= 0 && busy - busy0 != d_busy) || (d_link >= 0 && lnk - lnk0 != d_link) ||
        (d_fmt >= 0 && fmt - fmt0 != d_fmt) || (d_rst >= 0 && rst - rst0 != d_rst) ||
        (d_train >= 0 && trn - trn0 != d_train) || (d_untrained >= 0 && untrn - untrn0 != d_untrained))
      fail({name, ": counter deltas"});
    if (occ - occ0 + (files_cut - files_cut0) != live + dropped)
      fail({name, ": occasion not accounted exactly once"});
    if (drops - drops0 != dropped)
      fail({name, ": HOST_DROPS against the drop counters"});
    if (descs - descs0 != (win - win0) + (reset_events - reset_events0)) fail({name, ": descriptors against windows"});
  end endtask
  task expect_counts(input string name, input integer d_occ, input integer d_win, input integer d_busy,
                     input integer d_link, input integer d_fmt, input integer d_rst);
    expect_drops(name, d_occ, d_win, d_busy, d_link, d_fmt, d_rst, 0, 0);
  endtask

  // WAITS
  // windows replayed to the end by the bridge, the core may still be reading the last words
  integer bridge_windows = 0;
  always @(posedge clk_mem) if (dut.window_done) bridge_windows = bridge_windows + 1;
  task wait_windows(input integer n); integer start, t; begin
    start = bridge_windows; t = 0;
    while (bridge_windows < start + n && t < (n + 3) * RADIO_CYCLES) begin @(posedge clk_mem); t = t + 1; end
    if (bridge_windows < start + n) fail("timed out waiting for a replayed window");
  end endtask
  task wait_markers(input integer n); integer i; begin
    for (i = 0; i < n; i = i + 1) begin @(posedge lnk_marker); end
  end endtask
  task wait_frame(input integer fpos); begin
    @(posedge clk_link); while (!(lfpos == fpos && lphase == 0)) @(posedge clk_link);
  end endtask
  task wait_state(input [3:0] s); integer t; begin
    t = 0;
    while (seq_state != s && t < 3 * RADIO_CYCLES) begin @(posedge clk_mem); t = t + 1; end
    if (seq_state != s) fail("timed out waiting for a sequencer state");
  end endtask
  // armed, with the next occasion far enough away for a counter read
  task settle; integer t; begin
    t = 0;
    while (!(seq_state == S_ARMED && lfpos > 50 && lfpos < MARKER_FRAMES - 100) && t < 3 * RADIO_CYCLES) begin
      @(posedge clk_mem); t = t + 1;
    end
    if (seq_state != S_ARMED) fail("sequencer did not arm");
  end endtask
  task wait_link_window; integer t; begin
    t = 0;
    while (!win_open && t < 2 * RADIO_CYCLES) begin @(posedge clk_link); t = t + 1; end
    if (!win_open) fail("the link opened no window");
    while (win_open) @(posedge clk_link);
  end endtask
  task configure; begin
    rb_write(A_WIN_LEN_F0, W); rb_write(A_P2_START_F0, P2S); rb_write(A_P2_LEN_F0, P2L);
    rb_write(A_SCHED_BAND, BAND);
    rb_write(A_SCHED_CTRL, CTRL_ON);
  end endtask
  // held for five cycles, or until the link reaches release_fpos
  task mem_reset(input integer release_fpos); begin
    g_chip[0].g_a.u_chip.allow_gap = 1; g_chip[1].g_b.u_chip.allow_gap = 1;
    mem_resets = mem_resets + 1; band_shadow = 0; log2_shadow = 0; len_f0_shadow = 30720; len_f1_shadow = 92160;
    rst_mem_n = 0;
    if (release_fpos < 0) repeat (5) @(posedge clk_mem);
    else wait_frame(release_fpos);
    rst_mem_n = 1;
  end endtask

  // CASES
  // +cases=NAME,NAME runs the setup and the named cases only
  string cases = "";
  function automatic bit run(input string name);
    int i, n;
    n = name.len();
    run = cases == "";
    for (i = 0; i + n <= cases.len(); i++)
      if (cases.substr(i, i + n - 1) == name && (i == 0 || cases[i - 1] == ",") &&
          (i + n == cases.len() || cases[i + n] == ","))
        run = 1;
  endfunction

  task case_link_errors; begin
    settle; snapshot;
    inject_err = 10; inject_gap = 50; inject_gap_len = 5;
    wait_link_window;
    inject_err = -1; inject_gap = -1;
    wait_windows(2);
    settle; expect_counts("header errors and a gap", 2, 2, 0, 0, 0, 0);
  end endtask

  task case_abort; begin
    settle; snapshot;
    inject_abort = 200;
    wait_link_window;
    inject_abort = -1;
    wait_windows(1);
    settle; expect_counts("abort", 2, 1, 0, 1, 0, 0);
  end endtask

  task case_host_load; begin
    settle; snapshot;
    host_file = 1; host_rate = 7; host_expected = host_expected + 1;
    rb_write(A_LOAD_LEN, 300);
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * 300; host_words = 0;
    while (host_words < host_total) @(posedge clk_host);
    wait_windows(1);
    if (!cur_src) fail("host window not replayed first");
    wait_windows(1);
    settle; expect_counts("host load", -1, -1, -1, 0, 0, 0);
    if (busy == busy0) fail("no busy drop during the host load");
  end endtask

  task case_core_reset; integer d; begin
    settle; snapshot;
    d = descs;
    while (!(descs > d && have_desc && lane_pass[0] == 0 && lane_idx[0] > 300)) @(posedge clk_core);
    rst_core_n = 0; repeat (5) @(posedge clk_core); rst_core_n = 1;
    wait_windows(1);
    settle; expect_counts("core reset", 2, 1, 0, 0, 0, 1);
  end endtask

  task case_link_down; begin
    settle; snapshot;
    link_down = 1;
    repeat (2 * RADIO_CYCLES + 100) @(posedge clk_link);
    link_down = 0;
    wait_windows(1);
    settle; expect_counts("link down", 3, 1, 0, 2, 0, 0);
  end endtask

  task case_format; begin
    settle; snapshot;
    rb_write(A_SCHED_CTRL, CTRL_ON | 32'h4);    // format 2
    wait_markers(2);
    rb_write(A_SCHED_CTRL, CTRL_ON);
    wait_windows(1);
    settle; expect_counts("unsupported format", 3, 1, 0, 0, 2, 0);
  end endtask

  // A window with more frames than armed. The expander must stop writing within two words.
  task case_overrun; begin
    settle; snapshot;
    inject_extra = 150;
    wait_link_window;
    inject_extra = 0;
    if (words_a > 2 * W + 2) fail("overrun window written past its length");
    wait_windows(1);
    settle; expect_counts("overrun", 2, 1, 0, 1, 0, 0);
  end endtask

  task case_short; begin
    settle; snapshot;
    inject_short = 8;
    wait_link_window;
    inject_short = 0;
    wait_windows(1);
    settle; expect_counts("short window", 2, 1, 0, 1, 0, 0);
  end endtask

  task case_second_sow; begin
    settle; snapshot;
    inject_sow2 = 150;
    wait_link_window;
    inject_sow2 = -1;
    wait_windows(1);
    settle; expect_counts("second sow", 2, 1, 0, 1, 0, 0);
  end endtask

  // The host stream goes on after the cancel and must be discarded.
  task case_load_cancel; integer t; begin
    settle; snapshot;
    host_file = 2; host_rate = 3;
    rb_write(A_LOAD_LEN, 300);
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * 300; host_words = 0;
    while (!(seq_state == S_LOAD && dut.u_seq.load_count > 200)) @(posedge clk_mem);
    rb_write(A_LOAD_CTRL, 0);
    t = 0;
    while (seq_state == S_LOAD && t < 100) begin @(posedge clk_mem); t = t + 1; end
    if (seq_state == S_LOAD) fail("load cancel not taken");
    rb_read(A_LOAD_CTRL, v);
    if (v[1:0] !== 2'b00) fail("LOAD_CTRL after a cancel");
    while (host_words < host_total) @(posedge clk_host);
    wait_windows(1);
    if (cur_src) fail("cancelled load replayed");
    settle; expect_counts("load cancel", -1, -1, -1, 0, 0, 0);
  end endtask

  // Each bad request must clear itself and set refused, with no descriptor.
  task refuse(input string name, input [31:0] len, input [31:0] ctrl); integer t; begin
    rb_write(A_LOAD_LEN, len);
    if (ctrl != CTRL_ON) rb_write(A_SCHED_CTRL, ctrl);
    rb_write(A_LOAD_CTRL, 1);
    t = 0;
    while (dut.load_request && t < 200) begin @(posedge clk_mem); t = t + 1; end
    repeat (4) @(posedge clk_mem);
    rb_read(A_LOAD_CTRL, v);
    $display("%t load %0s: LOAD_CTRL %b, state %0d", $realtime, name, v[1:0], seq_state);
    if (v[1:0] !== 2'b10) fail({"load not refused: ", name});
    if (ctrl != CTRL_ON) rb_write(A_SCHED_CTRL, CTRL_ON);
  end endtask

  task case_load_refused; begin
    settle; snapshot;
    refuse("length 0", 0, CTRL_ON);
    refuse("length 92161", 92161, CTRL_ON);
    refuse("second pass outside", P2S + P2L - 1, CTRL_ON);
    refuse("format 2", 200, CTRL_ON | 32'h4);
    rb_write(A_LOAD_CTRL, 0);
    rb_read(A_LOAD_CTRL, v);
    if (v[1:0] !== 2'b00) fail("refused not cleared by the next write");
    wait_windows(1);
    settle; expect_counts("load refused", 1, 1, 0, 0, 0, 0);

    // a file exactly as long as the second pass is accepted
    snapshot;
    host_file = 3; host_rate = 3; host_expected = host_expected + 1;
    rb_write(A_LOAD_LEN, P2S + P2L);
    format_at_load = format_shadow;
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * (P2S + P2L); host_words = 0;
    while (host_words < host_total) @(posedge clk_host);
    wait_windows(1);
    if (!cur_src || cur_len != P2S + P2L) fail("file of the second pass length not replayed");
    settle; expect_counts("load at the pass end", -1, -1, -1, 0, 0, 0);

    // a format 3 file is taken with the second pass of format 0
    while (have_desc) @(posedge clk_core);
    snapshot;
    host_file = 4; host_rate = 3; host_expected = host_expected + 1;
    rb_write(A_SCHED_CTRL, CTRL_ON | 32'h6);
    rb_write(A_LOAD_LEN, P2S + P2L);
    format_at_load = 2'd3;
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * (P2S + P2L); host_words = 0;
    while (host_words < host_total) @(posedge clk_host);
    wait_windows(1);
    if (!cur_src || cur_len != P2S + P2L || cur_p2s != P2S || cur_p2l != P2L)
      fail("format 3 file not replayed with the format 0 second pass");
    rb_write(A_SCHED_CTRL, CTRL_ON);
    settle; expect_counts("format 3 load", -1, -1, -1, 0, 0, 0);
  end endtask

  // Format 3 occasions take WIN_LEN_F0 and the F0 second pass, format 1 the F1 words.
  task case_format3; integer f3, f1; begin
    settle; snapshot;
    rb_write(A_WIN_LEN_F1, W1); rb_write(A_P2_START_F1, P2S1); rb_write(A_P2_LEN_F1, P2L1);
    f3 = format3_windows; f1 = format1_windows;
    rb_write(A_SCHED_CTRL, CTRL_ON | 32'h6);
    wait_windows(2);
    rb_write(A_SCHED_CTRL, CTRL_ON | 32'h2);
    wait_windows(2);
    rb_write(A_SCHED_CTRL, CTRL_ON);
    wait_windows(1);
    settle; expect_counts("formats 3 and 1", -1, -1, -1, 0, 0, 0);
    $display("%t format 3 windows %0d, format 1 windows %0d", $realtime, format3_windows - f3, format1_windows - f1);
    if (format3_windows - f3 < 1) fail("no format 3 window served");
    if (format1_windows - f1 < 1) fail("no format 1 window served");
  end endtask

  // Model counterexample: a withdrawal a few cycles after the arm, swept across the occasion frame.
  realtime edge_time = 0;
  always @(posedge clk_link) if (lfpos == 0 && lphase == 0) edge_time = $realtime;
  task case_withdraw; integer i, lead, k; realtime t_arm; begin
    settle; snapshot;
    for (i = 0; i < 6; i = i + 1) begin
      lead = 13 + 2 * i;                      // link cycles from the enable write to the occasion edge
      rb_write(A_SCHED_CTRL, CTRL_QUIET);
      k = (lead + 3) / 4;
      wait_frame(MARKER_FRAMES - k);
      repeat (4 * k - lead) @(posedge clk_link);
      rb_write(A_SCHED_CTRL, CTRL_ON);
      while (!arm_req) @(posedge clk_mem);
      t_arm = $realtime;
      rb_write(A_SCHED_BAND, BAND ^ (i + 1));
      wait_frame(600);
      $display("%t withdraw sweep %0d: arm %0.1f ns before the edge, takes armed %0d withdrawing %0d, exits %0d",
               $realtime, i, edge_time - t_arm, armed_takes, withdraw_takes, withdraw_exits);
    end
    rb_write(A_SCHED_BAND, BAND);
    wait_frame(MARKER_FRAMES - 10);
    wait_windows(1);
    settle; expect_counts("withdraw sweep", 7, -1, -1, -1, 0, 0);
    if (withdraw_takes == 0) fail("no window was taken during a withdrawal");
  end endtask

  // Model counterexample: a link reset while armed. The link takes the arm again only with the
  // crossing up, and a withdrawal around that moment must not leave a window behind.
  task case_link_reset_armed; integer i; begin
    settle; snapshot;
    for (i = 0; i < 4; i = i + 1) begin
      settle;
      rst_link_n = 0; repeat (25) @(posedge clk_link);
      if (i == 1) rb_write(A_SCHED_BAND, BAND);
      repeat (25) @(posedge clk_link); rst_link_n = 1;
      while (!fifo_up) @(posedge clk_mem);
      if (i > 1) begin
        repeat (4 * (i - 2)) @(posedge clk_mem);
        rb_write(A_SCHED_BAND, BAND);
      end
      wait_windows(1);
    end
    // A tick that meets the re-arm after a reset is a busy drop or not, depending on where the
    // arm code round trip ends, so only the windows and the exact accounting are checked.
    settle; expect_counts("link reset while armed", -1, 4, -1, 0, 0, 0);
  end endtask

  task case_link_reset_window; begin
    settle; snapshot;
    while (!(win_open && win_f > 150)) @(posedge clk_link);
    rst_link_n = 0; repeat (50) @(posedge clk_link); rst_link_n = 1;
    wait_windows(1);
    settle; expect_counts("link reset in a window", 2, 1, 0, 1, 0, 0);
  end endtask

  // Model counterexample: the sequencer must not arm while the capture crossing is down.
  task case_link_reset_replay; begin
    settle; snapshot;
    wait_state(S_REPLAY);
    rst_link_n = 0;
    wait_state(S_IDLE);
    repeat (RADIO_CYCLES) @(posedge clk_mem);
    if (arm_req) fail("armed while the link is in reset");
    rst_link_n = 1;
    wait_windows(1);
    settle; expect_counts("arm while crossing down", 3, 2, 0, 1, 0, 0);
  end endtask

  // Model counterexample: an abort and a quick relock, with no second window on the same arm. On
  // frame 0 the abort entry takes the place of the sow, the fastest way a capture can fail.
  task case_abort_relock; integer opened, f; begin
    for (f = 0; f <= 2; f = f + 2) begin
      settle; snapshot;
      opened = link_windows;
      while (!(win_open && win_f == f)) @(posedge clk_link);
      link_down = 1; repeat (80) @(posedge clk_link); link_down = 0;
      wait_windows(1);
      if (link_windows != opened + 2) fail("windows opened around an abort");
      settle; expect_counts("abort and relock", 2, 1, 0, 1, 0, 0);
    end
  end endtask

  // Model counterexample: a memory reset with the link armed, then one inside an open window.
  task case_mem_reset_armed; integer opened; begin
    settle;
    opened = link_windows;
    mem_reset(-1);
    wait_frame(MARKER_FRAMES - 1); wait_frame(10);
    if (link_windows != opened) fail("window opened on an arm lost in a memory reset");
    rb_read(A_SCHED_CTRL, v);
    if (v !== 0) fail("schedule not cleared by the memory reset");
    configure;
    snapshot;
    wait_windows(1);
    settle; expect_counts("memory reset while armed", 1, 1, 0, 0, 0, 0);
  end endtask

  task case_mem_reset_window; integer aborts; begin
    settle;
    aborts = link_aborts;
    while (!win_open || win_f < 100) @(posedge clk_link);
    mem_reset(-1);
    if (arm_req) fail("arm_req high after a memory reset");
    configure;
    snapshot;
    wait_windows(1);
    if (link_aborts != aborts) fail("abort entry written across a memory reset");
    settle; expect_counts("memory reset in a window", 1, 1, 0, 0, 0, 0);
  end endtask

  // A marker that meets the reset waits in the link and reaches the new copy stale.
  task case_mem_reset_marker; begin
    settle;
    wait_frame(MARKER_FRAMES - 30);
    mem_reset(30);
    @(posedge lnk_time);
    if (!lnk_marker) fail("no marker held across the memory reset");
    configure;
    snapshot;
    wait_windows(1);
    settle; expect_counts("memory reset across a marker", 1, 1, 0, 0, 0, 0);
  end endtask

  // A tick that finds the link unlocked during a capture and the failure of that capture are two
  // link drops. The link goes down on the first frame of a window, and its abort entry is held in
  // the capture FIFOs until the next tick, then released so that the capture fails `apart` cycles
  // after the tick. drop_link is watched to show where the two drops fell.
  localparam FAIL_CYCLES = 4;             // from the release of the FIFOs to capture_fail
  integer mem_cycle = 0, link_first = 0, link_last = 0, link_sum = 0;
  always @(posedge clk_mem) begin
    mem_cycle = mem_cycle + 1;
    if (dut.drop_link != 2'd0) begin
      if (link_sum == 0) link_first = mem_cycle;
      link_last = mem_cycle; link_sum = link_sum + dut.drop_link;
    end
  end

  task drop_pair(input integer apart, input integer m); integer first_read; begin
    settle;
    @(posedge clk_mem) cap_hold <= 1;
    while (!(win_open && win_f == 0)) @(posedge clk_link);
    link_down = 1;
    wait_state(S_CAPTURE);
    while (dut.u_seq.copy_fpos != MARKER_FRAMES - 20) @(negedge clk_mem);
    host_read(HOST_DROPS, v); first_read = v;
    link_sum = 0;

    // the tick comes 9 cycles after phase 0 of the second last frame
    while (!(dut.u_seq.copy_fpos == MARKER_FRAMES - 2 && dut.u_seq.phase == 2'd0)) @(negedge clk_mem);
    repeat (9 - FAIL_CYCLES + apart) @(posedge clk_mem);
    cap_hold <= 0;
    repeat (50) @(posedge clk_mem);
    link_down = 0;

    host_read(HOST_DROPS, v);
    $display("%t link drops %0d, %0d cycles apart, HOST_DROPS %0d to %0d", $realtime, link_sum,
             link_last - link_first, first_read, v);
    if (link_sum != 2 * m || link_last - link_first != apart) fail("link drops not placed as planned");
    if (v - first_read != 2 * m) fail(apart == 0 ? "HOST_DROPS after two link drops in one cycle"
                                              : "HOST_DROPS after two link drops in consecutive cycles");
  end endtask

  task case_double_link_drop; begin
    settle; snapshot;
    drop_pair(1, 1);
    drop_pair(0, 1);
    wait_windows(1);
    settle; expect_counts("link drops in one cycle", 5, 1, 0, 4, 0, 0);
  end endtask

  // Training required on an untrained link: two occasions are not armed and count as untrained,
  // then the flag rises and the next window carries it. Without the requirement an untrained link
  // is armed as before.
  task case_untrained; begin
    settle; snapshot;
    rb_write(A_SCHED_CTRL, CTRL_ON | CTRL_TRAIN);
    wait_markers(2);
    wait_frame(100);
    if (arm_req || seq_state != S_IDLE) fail("armed while training is required and missing");
    trained_l = 1;
    repeat (8) @(posedge clk_mem);
    rb_read(A_STATUS, v);
    if (v[11:10] !== 2'b01) fail("BR_STATUS trained and not-ready bits with a trained link");
    wait_windows(1);
    settle; expect_drops("training required", 3, 1, 0, 0, 0, 0, 0, 2);

    snapshot;
    trained_l = 0;
    repeat (8) @(posedge clk_mem);
    rb_read(A_STATUS, v);
    if (v[10] !== 1'b0) fail("BR_STATUS trained bit after the flag fell");
    rb_write(A_SCHED_CTRL, CTRL_ON);
    wait_windows(1);
    settle; expect_drops("training not required", 1, 1, 0, 0, 0, 0, 0, 0);
  end endtask

  // An abort entry with train counts as a training drop, not a link drop.
  task case_train_abort; begin
    settle; snapshot;
    inject_abort = 200; inject_train = 1;
    wait_link_window;
    inject_abort = -1; inject_train = 0;
    wait_windows(1);
    settle; expect_drops("training frame abort", 2, 1, 0, 0, 0, 0, 1, 0);
  end endtask

  // Not ready (sweep or memory test): the arm is withdrawn, occasions are busy drops even with the
  // link down, and a load request waits.
  task case_maint_busy; integer t; begin
    settle; snapshot;
    force dut.maint_busy = 1'b1;
    wait_state(S_IDLE);
    rb_read(A_STATUS, v);
    if (v[11] !== 1'b1) fail("BR_STATUS not-ready bit");
    wait_frame(10);
    link_down = 1;
    rb_write(A_LOAD_LEN, 300);
    rb_write(A_LOAD_CTRL, 1);
    wait_frame(MARKER_FRAMES - 100);
    wait_frame(10);
    t = 0;
    while (t < 200) begin
      if (seq_state != S_IDLE || arm_req) fail("sequencer left IDLE while not ready");
      @(posedge clk_mem); t = t + 1;
    end
    rb_read(A_LOAD_CTRL, v);
    if (v[1:0] !== 2'b01) fail("load request refused or dropped while not ready");
    rb_write(A_LOAD_CTRL, 0);
    link_down = 0;
    wait_frame(100);
    release dut.maint_busy;
    wait_windows(1);
    settle; expect_drops("not ready", 3, 1, 2, 0, 0, 0, 0, 0);
  end endtask

  // SWEEP AND MEMORY TEST
  // The schedule is switched off so the sequencer stays in IDLE, and switched on again after.
  task quiet_bridge; integer t; begin
    settle;
    rb_write(A_SCHED_CTRL, CTRL_QUIET);
    t = 0;
    while (t < 100) begin @(posedge clk_mem); t = (seq_state == S_IDLE) ? t + 1 : 0; end
  end endtask
  task maint_wait(input [13:0] addr, input string name); integer t; begin
    t = 0; v = 1;
    while (v[0] && t < 400) begin repeat (100) @(posedge clk_mem); rb_read(addr, v); t = t + 1; end
    if (v[0]) fail({name, " still running"});
  end endtask
  task expect_taps(input integer a, input integer b, input string name); integer t; begin
    t = 0; v = 32'h800;
    while (v[11] && t < 100) begin repeat (20) @(posedge clk_mem); rb_read(A_STATUS, v); t = t + 1; end
    rb_read(A_CHIP_TAP_A, v);
    if (v[6:0] != a || g_chip[0].tap_seen != a) begin
      fail({name, ": chip A tap"}); $display("   register %0d, cell %0d, expected %0d", v[6:0], g_chip[0].tap_seen, a);
    end
    rb_read(A_CHIP_TAP_B, v);
    if (v[6:0] != b || g_chip[1].tap_seen != b) begin
      fail({name, ": chip B tap"}); $display("   register %0d, cell %0d, expected %0d", v[6:0], g_chip[1].tap_seen, b);
    end
  end endtask
  function [31:0] window(input split, input holds, input integer low, input integer high);
    window = {split, holds, 1'b1, high != 98, high[6:0], low != 0, low[6:0]};
  endfunction
  task sweep_check(input [31:0] a, input [31:0] b, input string name); integer busy_seen; begin
    rb_write(A_SWEEP_CTRL, 1);
    busy_seen = 0;
    repeat (200) @(posedge clk_mem);
    rb_read(A_STATUS, v); busy_seen = v[11];
    if (!busy_seen || seq_state != S_IDLE) fail({name, ": BR_STATUS[11] not set or sequencer left IDLE"});
    maint_wait(A_SWEEP_CTRL, name);
    if (v[2:0] !== 3'b100) fail({name, ": SWEEP_CTRL after the sweep"});
    rb_read(A_SWEEP_A, v);
    if (v !== a) begin fail({name, ": SWEEP_A"}); $display("   got %h expected %h", v, a); end
    rb_read(A_SWEEP_B, v);
    if (v !== b) begin fail({name, ": SWEEP_B"}); $display("   got %h expected %h", v, b); end
    $display("%t %0s: passed", $realtime, name);
    rb_read(A_STATUS, v);
    if (v[11]) fail({name, ": BR_STATUS[11] after the sweep"});
  end endtask

  // The bench's read capture misses from tap 93 on, as the budget's table gives for its figures,
  // so every chip fails above tap 92.
  task case_sweep; begin
    quiet_bridge;
    g_chip[0].pass_low = 5; g_chip[0].pass_high = 25; g_chip[0].pass_low2 = 30; g_chip[0].pass_high2 = 34;
    expect_taps(12, 12, "budget taps");
    sweep_check(window(1, 1, 5, 25), window(0, 1, 0, 92), "sweep at the budget taps");
    expect_taps(12, 12, "taps after the sweep");

    // a forced tap in the second run of chip A picks that run and is kept
    rb_write(A_CHIP_TAP_A, 32);
    expect_taps(32, 12, "forced tap");
    sweep_check(window(1, 1, 30, 34), window(0, 1, 0, 92), "sweep at a forced tap");
    expect_taps(32, 12, "forced tap after the sweep");

    // the working tap fails, so the first run is reported
    g_chip[0].pass_low = 20; g_chip[0].pass_high = 127; g_chip[0].pass_low2 = 200; g_chip[0].pass_high2 = 200;
    rb_write(A_CHIP_TAP_A, 12);
    expect_taps(12, 12, "tap written back");
    sweep_check(window(0, 0, 20, 92), window(0, 1, 0, 92), "sweep with the working tap failing");
    g_chip[0].pass_low = 0;
    configure;
    wait_windows(1);
  end endtask

  task case_maint_refused; reg [31:0] earlier; begin
    settle;
    rb_read(A_SWEEP_A, earlier);
    rb_write(A_SWEEP_CTRL, 1);
    rb_write(A_MEMTEST_CTRL, 1);
    rb_write(A_CHIP_TAP_B, 40);
    repeat (20) @(posedge clk_mem);
    rb_read(A_SWEEP_CTRL, v);
    if (v[1:0] !== 2'b10) fail("sweep not refused while armed");
    rb_read(A_MEMTEST_CTRL, v);
    if (v[1:0] !== 2'b10) fail("memory test not refused while armed");
    rb_read(A_CHIP_TAP_B, v);
    if (v[8] !== 1'b1) fail("tap write not refused while armed");
    expect_taps(12, 12, "taps after refused requests");
    rb_read(A_SWEEP_A, v);
    if (v !== earlier) fail("sweep result changed by a refused start");
    if (seq_state != S_ARMED) fail("refused requests disturbed the arm");

    // a tap write during a sweep is refused and the sweep goes on
    quiet_bridge;
    rb_write(A_SWEEP_CTRL, 1);
    repeat (300) @(posedge clk_mem);
    rb_write(A_CHIP_TAP_A, 40);
    rb_read(A_CHIP_TAP_A, v);
    if (v[8] !== 1'b1) fail("tap write not refused during a sweep");
    rb_write(A_SWEEP_CTRL, 1);
    rb_read(A_SWEEP_CTRL, v);
    if (v[1:0] !== 2'b11) fail("second sweep start not refused");
    maint_wait(A_SWEEP_CTRL, "sweep with refused writes");
    expect_taps(12, 12, "taps after a sweep with a refused write");
    rb_write(A_SWEEP_CTRL, 0);
    rb_read(A_SWEEP_CTRL, v);
    if (v[1] !== 1'b0) fail("sweep refused flag not cleared by a write");
    configure;
    wait_windows(1);
  end endtask

  task memtest(input integer first, input integer last, input invert, input [31:0] ctrl, input [31:0] fail_word,
               input [31:0] diff, input string name); begin
    rb_write(A_MEMTEST_FIRST, first);
    rb_write(A_MEMTEST_LAST, last);
    rb_write(A_MEMTEST_CTRL, {invert, 2'b01});
    maint_wait(A_MEMTEST_CTRL, name);
    $display("%t memory test %0s: MEMTEST_CTRL %h", $realtime, name, v);
    if (v[5:0] !== ctrl) begin fail({name, ": MEMTEST_CTRL"}); $display("   got %h expected %h", v[5:0], ctrl); end
    rb_read(A_MEMTEST_FAIL, v);
    if (v !== fail_word) begin fail({name, ": MEMTEST_FAIL"}); $display("   got %h expected %h", v, fail_word); end
    rb_read(A_MEMTEST_DIFF, v);
    if (v !== diff) begin fail({name, ": MEMTEST_DIFF"}); $display("   got %h expected %h", v, diff); end
  end endtask

  task case_memtest; begin
    quiet_bridge;
    rb_read(A_MEMTEST_LAST, v);
    if (v !== 32'h00ff_ffff) fail("MEMTEST_LAST reset value");
    rb_write(A_MEMTEST_FIRST, 32'h10);
    rb_write(A_MEMTEST_LAST, 32'h0f);
    rb_write(A_MEMTEST_CTRL, 1);
    rb_read(A_MEMTEST_CTRL, v);
    if (v[1:0] !== 2'b10) fail("memory test with first above last not refused");
    memtest(32'h0f0, 32'h28ff, 1, 6'b001100, 0, 0, "clean, inverted");

    // stuck DQ line: the first address with bit 13 set
    g_chip[1].stuck_low = 32'h2000;
    memtest(32'h0f0, 32'h28ff, 0, 6'b111000, {5'd13, 24'h002000}, 32'h2000, "bit 13 of chip B stuck low");
    g_chip[1].stuck_low = 0;

    // shorted address pins: row 1 reads row 3, word address bit 12 differs
    g_chip[0].short_rows = 1;
    memtest(32'h0f0, 32'h28ff, 0, 6'b011000, {5'd12, 24'h000800}, 32'h1000, "row pins 0 and 1 of chip A shorted");
    g_chip[0].short_rows = 0;
    configure;
    wait_windows(1);
  end endtask

  // WRITES AT A START DECISION
  // The start is held back with maint_busy and released k cycles after the racing write's request,
  // so the write meets the load or arm decision in every cycle from before its strobe to after
  // its check has settled. Every start must carry the values that its check read.
  localparam RACE_FIRST = -3, RACE_LAST = 11;
  localparam [31:0] RACE_OLD = 32'h0000_1119;     // subframe 1, period 2, offset 1, format 0
  localparam [31:0] RACE_NEW = 32'h0000_322b;     // subframe 2, period 4, offset 3, format 1
  integer race_started, race_refused;

  // the write takes the bus at fork cycle 4, maint_busy falls at cycle 4 + k
  task race_release(input [13:0] addr, input [31:0] data, input integer k); begin
    fork
      begin repeat (3) @(posedge clk_mem); rb_write(addr, data); end
      begin repeat (4 + k) @(posedge clk_mem); @(negedge clk_mem); release dut.maint_busy; end
    join
  end endtask

  // Either refused with no load, or a format 0 load of 2 frames that takes exactly the file's 8
  // words and clears its own request.
  task load_race(input string name, input [13:0] addr, input [31:0] data, input integer k);
    integer t, d; begin
    @(negedge clk_mem) force dut.maint_busy = 1'b1;
    rb_write(A_SCHED_CTRL, CTRL_QUIET);
    rb_write(A_LOAD_LEN, 2);
    rb_write(A_LOAD_CTRL, 1);
    repeat (8) @(posedge clk_mem);
    race_release(addr, data, k);

    t = 0;
    while (seq_state != S_LOAD && dut.load_request && t < 40) begin @(posedge clk_mem); t = t + 1; end
    if (seq_state == S_LOAD) begin
      race_started = race_started + 1;
      if (dut.u_seq.d_format !== 2'd0 || dut.u_seq.d_win_len !== 17'd2 || dut.u_seq.d_source !== 1'b1) begin
        fail({name, ": load started with values its check did not read"});
        if (errors < 40) $display("   k %0d: format %0d, length %0d", k, dut.u_seq.d_format, dut.u_seq.d_win_len);
      end
      d = host_descs;
      host_expected = host_expected + 1; format_at_load = 2'd0;
      host_words = 0; host_total = 8;
      while (host_words < host_total) @(posedge clk_host);
      t = 0;
      while (seq_state == S_LOAD && t < 200) begin @(posedge clk_mem); t = t + 1; end
      if (seq_state == S_LOAD) begin
        fail({name, ": load still waiting after the file's 8 words"});
        if (errors < 40) $display("   k %0d: %0d words to go", k, dut.u_seq.load_left);
        rb_write(A_LOAD_CTRL, 0);
        host_expected = host_expected - 1;
      end else begin
        if (dut.u_seq.load_count != 8) fail({name, ": load did not take exactly 8 words"});
        rb_read(A_LOAD_CTRL, v);
        if (v[1:0] !== 2'b00) fail({name, ": load request not cleared at the end of the file"});
        t = 0;
        while ((host_descs == d || have_desc || seq_state != S_IDLE) && t < 20000) begin @(posedge clk_mem); t = t + 1; end
        if (host_descs != d + 1) fail({name, ": no descriptor for the started load"});
        else if (cur_len != 2) fail({name, ": window length of the started load"});
      end
    end else if (!dut.load_request) begin
      race_refused = race_refused + 1;
      rb_read(A_LOAD_CTRL, v);
      if (v[1:0] !== 2'b10) fail({name, ": request cleared but not refused"});
    end else fail({name, ": load neither started nor refused"});
  end endtask

  task case_load_write_race; integer e, k; begin
    e = errors;
    quiet_bridge;
    rb_write(A_P2_START_F0, 0); rb_write(A_P2_LEN_F0, 0);
    host_file = 8'h20; host_rate = 3;

    race_started = 0; race_refused = 0;
    for (k = RACE_FIRST; k <= RACE_LAST; k = k + 1) load_race("format 2 write", A_SCHED_CTRL, CTRL_QUIET | 32'h4, k);
    $display("%t format 2 write at a load start: %0d started, %0d refused", $realtime, race_started, race_refused);
    if (race_started == 0 || race_refused == 0) fail("format 2 sweep did not cross the load decision");

    race_started = 0; race_refused = 0;
    for (k = RACE_FIRST; k <= RACE_LAST; k = k + 1) load_race("LOAD_LEN 0 write", A_LOAD_LEN, 0, k);
    $display("%t LOAD_LEN 0 write at a load start: %0d started, %0d refused", $realtime, race_started, race_refused);
    if (race_started == 0 || race_refused == 0) fail("LOAD_LEN sweep did not cross the load decision");

    rb_write(A_LOAD_CTRL, 0);
    configure;
    settle;
    case_result("load_write_race", e);
  end endtask

  // ARM FIELDS
  // Every arm must match the old schedule or, where it is valid, the new one, in every field.
  reg race_watch = 0, race_new_valid = 0, race_train = 0, race_last_new = 0;
  reg [31:0] race_old = 0, race_new = 0;
  integer race_old_arms = 0, race_new_arms = 0;
  integer race_early, race_late;           // tries armed first with the old schedule, and the others
  function [63:0] arm_fields(input [31:0] ctrl);
    reg [18:0] start; reg [4:0] period; reg [3:0] offset; reg [16:0] len;
    begin
      start = ctrl[7:4] * 30720;
      period = 5'd1 << ctrl[10:8];
      offset = ctrl[15:12] & (period[3:0] - 4'd1);
      len = ctrl[2:1] == 2'd1 ? W1 : W;
      arm_fields = {start, period, offset, len, ctrl[2:1], len};
    end
  endfunction
  wire [63:0] arm_latched = {arm_start, arm_period, arm_offset, arm_len, dut.u_seq.d_format, dut.u_seq.d_win_len};
  always @(posedge clk_mem) if (race_watch && rst_mem_n && arm_req && !arm_req_q) begin
    if (arm_latched === arm_fields(race_old)) begin
      race_old_arms = race_old_arms + 1; race_last_new = 0;
    end else if (race_new_valid && arm_latched === arm_fields(race_new)) begin
      race_new_arms = race_new_arms + 1; race_last_new = 1;
    end else begin
      fail("arm fields not from one valid schedule");
      if (errors < 40)
        $display("   start %0d period %0d offset %0d len %0d, descriptor format %0d win_len %0d", arm_start, arm_period,
                 arm_offset, arm_len, dut.u_seq.d_format, dut.u_seq.d_win_len);
    end
    if (race_train && dut.u_seq.d_trained !== 1'b1) fail("arm with training required carries untrained");
  end

  // The old schedule never ticks in this bench (subframe 1 lies past its radio frame), so a try
  // ends armed or idle with no window.
  task arm_race(input integer k); integer old_arms; begin
    @(negedge clk_mem) force dut.maint_busy = 1'b1;
    wait_state(S_IDLE);
    while (code_mem != ARM_IDLE) @(posedge clk_mem);
    rb_write(A_SCHED_CTRL, race_old);
    repeat (8) @(posedge clk_mem);
    old_arms = race_old_arms;
    race_release(A_SCHED_CTRL, race_new, k);
    repeat (150) @(posedge clk_mem);

    if (race_old_arms != old_arms) race_early = race_early + 1;
    else race_late = race_late + 1;
    if (race_new_valid ? !(seq_state == S_ARMED && race_last_new) : (seq_state != S_IDLE || arm_req)) begin
      fail(race_new_valid ? "not armed with the new schedule after the write" : "armed after an invalid schedule write");
      if (errors < 40) $display("   k %0d: state %0d", k, seq_state);
    end
  end endtask

  // The trained flag falls j cycles after maint_busy, so an arm decided on the flag's last
  // trained cycle latches the descriptor a cycle after it fell.
  task train_race(input integer j); begin
    @(negedge clk_mem) begin force dut.maint_busy = 1'b1; force dut.trained = 1'b1; end
    wait_state(S_IDLE);
    while (code_mem != ARM_IDLE) @(posedge clk_mem);
    repeat (8) @(posedge clk_mem);
    fork
      begin repeat (4) @(posedge clk_mem); @(negedge clk_mem); release dut.maint_busy; end
      begin repeat (4 + j) @(posedge clk_mem); @(negedge clk_mem); force dut.trained = 1'b0; end
    join
    repeat (20) @(posedge clk_mem);
  end endtask

  task case_arm_write_race; integer e, k, arms; reg trained_before; begin
    e = errors;
    quiet_bridge;
    rb_write(A_WIN_LEN_F0, W); rb_write(A_P2_START_F0, P2S); rb_write(A_P2_LEN_F0, P2L);
    rb_write(A_WIN_LEN_F1, W1); rb_write(A_P2_START_F1, P2S1); rb_write(A_P2_LEN_F1, P2L1);
    race_watch = 1; race_old = RACE_OLD;

    // a valid schedule for a valid one
    race_new = RACE_NEW; race_new_valid = 1; race_early = 0; race_late = 0;
    for (k = RACE_FIRST; k <= RACE_LAST; k = k + 1) arm_race(k);
    $display("%t schedule write at an arm: %0d tries armed first with the old schedule, %0d with the new one only",
             $realtime, race_early, race_late);
    if (race_early == 0 || race_late == 0) fail("schedule sweep did not cross the arm decision");

    // format 2
    race_new = RACE_OLD | 32'h4; race_new_valid = 0; race_early = 0; race_late = 0;
    for (k = RACE_FIRST; k <= RACE_LAST; k = k + 1) arm_race(k);
    $display("%t format 2 write at an arm: %0d tries armed with the old schedule, %0d not armed",
             $realtime, race_early, race_late);
    if (race_early == 0 || race_late == 0) fail("format 2 sweep did not cross the arm decision");

    // training required, flag falling at the decision
    @(negedge clk_mem) force dut.maint_busy = 1'b1;
    trained_before = trained_l; trained_l = 1;
    race_old = RACE_OLD | CTRL_TRAIN; race_new_valid = 0; race_train = 1;
    wait_state(S_IDLE);
    rb_write(A_SCHED_CTRL, race_old);
    arms = race_old_arms;
    for (k = -2; k <= 3; k = k + 1) train_race(k);
    $display("%t trained flag falling at an arm: %0d of 6 tries armed", $realtime, race_old_arms - arms);
    if (race_old_arms == arms || race_old_arms - arms == 6) fail("trained flag sweep did not cross the arm decision");

    @(negedge clk_mem) force dut.maint_busy = 1'b1;
    wait_state(S_IDLE);
    race_watch = 0; race_train = 0;
    release dut.trained; trained_l = trained_before;
    configure;
    release dut.maint_busy;
    settle;
    case_result("arm_write_race", e);
  end endtask

  // SEVERAL OCCASIONS PER WINDOW
  // The cases below run with a shorter window, and the core model reads every cycle from four
  // occasions up, so that a window of eight spans little more than a radio frame and a tick still
  // meets its replay.
  localparam WF = 200;
  localparam FULL_RATE = -100;            // stall_pct of a core model that reads every cycle
  function [31:0] sched(input [1:0] format, input [1:0] log2);
    sched = CTRL_ON | {29'd0, format, 1'b0} | {14'd0, log2, 16'd0};
  endfunction
  task case_result(input string name, input integer errors_before);
    if (errors == errors_before) $display("case %0s: PASS", name);
    else $display("case %0s: FAIL (%0d errors)", name, errors - errors_before);
  endtask
  task wait_groups(input integer n); integer start, t; begin
    start = groups; t = 0;
    while (groups < start + n && t < (3 * n + 3) * RADIO_CYCLES) begin @(posedge clk_mem); t = t + 1; end
    if (groups < start + n) fail("timed out waiting for the occasions of a window");
  end endtask

  // occasion changes and the handshake between them
  integer advances = 0, returns = 0, mem_cycles = 0;
  reg handshake_watch = 0, handshake_open = 0;
  integer handshake_from, handshake_count = 0, handshake_min, handshake_max, handshake_sum = 0;
  realtime handshake_time, core_wait_max = 0;
  always @(posedge clk_mem) begin
    mem_cycles = mem_cycles + 1;
    if (state_q == S_REPLAY && seq_state == S_DESC) advances = advances + 1;
    if (state_q == S_REPLAY && seq_state == S_IDLE) returns = returns + 1;
    if (handshake_watch && dut.u_seq.occasion_advance) begin
      handshake_from = mem_cycles; handshake_time = $realtime; handshake_open = 1;
    end
    if (handshake_watch && handshake_open && dut.u_seq.replay_start) begin : handshake_end
      integer d;
      d = mem_cycles - handshake_from; handshake_open = 0;
      if (handshake_count == 0 || d < handshake_min) handshake_min = d;
      if (handshake_count == 0 || d > handshake_max) handshake_max = d;
      handshake_sum = handshake_sum + d; handshake_count = handshake_count + 1;
      if (desc_taken_at - handshake_time > core_wait_max) core_wait_max = desc_taken_at - handshake_time;
    end
  end

  // OCCASION BALANCE
  // At every idle point OCC_COUNT and the occasions of cut host files equal the live occasions of
  // WIN_COUNT plus the six drop counters, less the difference found when the watch starts. A point
  // is four quiet cycles in IDLE or ARMED, with no tick waiting for its window.
  reg balance_watch = 0; integer balance_base = 0, balance_points = 0, quiet_cycles = 0;
  function integer balance_now();
    balance_now = dut.u_seq.occasion_count + files_cut - (dut.u_regs.win_count - host_descs) -
                  dut.u_regs.busy_count - dut.u_regs.link_count - dut.u_regs.format_count - dut.u_regs.reset_count -
                  dut.u_regs.train_count - dut.u_regs.untrained_count;
  endfunction
  always @(posedge clk_mem) if (rst_mem_n && balance_watch) begin
    if ((seq_state == S_IDLE || seq_state == S_ARMED) && !dut.u_seq.occasion_tick && dut.u_seq.occasion_add == 0 &&
        !dut.u_seq.tick_live && !dut.u_seq.ack_live && !dut.window_done &&
        (dut.drop_busy | dut.drop_link | dut.drop_format | dut.drop_reset | dut.drop_train | dut.drop_untrained) == 0)
      quiet_cycles = quiet_cycles + 1;
    else
      quiet_cycles = 0;
    if (quiet_cycles == 4) begin
      balance_points = balance_points + 1;
      if (balance_now() != balance_base) begin
        fail("OCC_COUNT differs from WIN_COUNT and the drops at an idle point");
        if (errors < 40) $display("   off by %0d", balance_now() - balance_base);
      end
    end
  end
  task balance_start; begin
    balance_base = balance_now(); balance_points = 0; quiet_cycles = 0; balance_watch = 1;
  end endtask
  task balance_end(input string name); begin
    balance_watch = 0;
    $display("%t %0s: balance held at %0d idle points", $realtime, name, balance_points);
    if (balance_points == 0) fail({name, ": no idle point to check the balance"});
  end endtask

  // One window of each count, format and band. The core model checks every occasion's band
  // against the sum, and the case checks the first and last band against the figures given.
  task fdm_group(input string name, input [1:0] format, input [1:0] log2, input integer band, input integer last);
    integer m, n, g, a, r; begin
    m = 1 << log2;
    stall_pct = log2 > 2'd1 ? FULL_RATE : 30;
    rb_write(A_SCHED_BAND, band);
    rb_write(A_SCHED_CTRL, sched(format, log2));
    settle; snapshot;
    g = groups; a = advances; r = returns;
    wait_groups(1);
    settle;
    expect_drops(name, m * (ticks - ticks0), m * (groups - g), m * (busy_ticks - busy_ticks0), 0, 0, 0, 0, 0);
    $write("%t %0s: bands", $realtime, name);
    for (n = 0; n < m; n = n + 1) $write(" %0d", group_band[n]);
    $display("");
    if (group_size != m) fail({name, ": occasions in the window"});
    if (group_band[0] != band || group_band[m - 1] != last) fail({name, ": first or last band"});
    for (n = 1; n < m; n = n + 1)
      if (group_band[n] - group_band[n - 1] != (format == 2'd3 ? 288 : 72)) fail({name, ": band step"});
    if (advances - a != (m - 1) * (groups - g) || returns - r != groups - g)
      fail({name, ": sequencer went through IDLE between occasions"});
  end endtask

  task case_fdm_windows; integer e; begin
    e = errors;
    settle;
    rb_write(A_WIN_LEN_F0, WF);
    balance_start;
    fdm_group("format 0, 2 occasions from band -100", 2'd0, 2'd1, -100, -28);
    fdm_group("format 0, 8 occasions from band 1000", 2'd0, 2'd3, 1000, 1504);
    fdm_group("format 3, 8 occasions from band 0", 2'd3, 2'd3, 0, 2016);
    fdm_group("format 3, 4 occasions from band 500", 2'd3, 2'd2, 500, 1364);
    fdm_group("format 3, 2 occasions from band -1000", 2'd3, 2'd1, -1000, -712);
    stall_pct = 30;
    balance_end("occasion windows");
    case_result("fdm_windows", e);
  end endtask

  // Ticks met while eight occasions are replayed, a tick and a failed capture of eight each in one
  // cycle, and an armed tick that times out.
  task case_fdm_drops; integer e, g; begin
    e = errors;
    stall_pct = FULL_RATE;
    rb_write(A_WIN_LEN_F0, WF);
    rb_write(A_SCHED_BAND, BAND);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd3));
    settle; balance_start; snapshot;
    g = groups;
    wait_groups(1);
    settle;
    expect_drops("8 occasions, busy drops", 8 * (ticks - ticks0), 8 * (groups - g), 8 * (busy_ticks - busy_ticks0),
                 0, 0, 0, 0, 0);
    if (busy_ticks == busy_ticks0) fail("no tick met the replay of 8 occasions");

    snapshot;
    g = groups;
    drop_pair(0, 8);
    settle;
    expect_drops("two link drops of 8 in one cycle", 8 * (ticks - ticks0), 8 * (groups - g), 8 * (busy_ticks - busy_ticks0),
                 16, 0, 0, 0, 0);

    // an armed tick that gets no window
    snapshot;
    g = groups;
    link_down = 1;
    repeat (RADIO_CYCLES + 100) @(posedge clk_link);
    link_down = 0;
    wait_groups(1);
    settle;
    expect_drops("armed tick of 8 timed out", 8 * (ticks - ticks0), 8 * (groups - g), 8 * (busy_ticks - busy_ticks0),
                 8, 0, 0, 0, 0);
    stall_pct = 30;
    balance_end("8 occasions");
    case_result("fdm_drops", e);
  end endtask

  // The core crossing drops in the third occasion of four: two occasions are served and the other
  // two are reset drops.
  task case_fdm_core_cut; integer e, g; begin
    e = errors;
    stall_pct = FULL_RATE;
    rb_write(A_WIN_LEN_F0, WF);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd2));
    settle; balance_start; snapshot;
    g = groups;
    while (!(seq_state == S_REPLAY && dut.u_seq.d_occ_index == 3'd2)) @(posedge clk_mem);
    repeat (100) @(posedge clk_mem);
    if (seq_state != S_REPLAY || dut.u_seq.d_occ_index != 3'd2 || dut.u_seq.replay_pass) fail("occasion 2 not in its first pass");
    rst_core_n = 0; repeat (5) @(posedge clk_core); rst_core_n = 1;
    wait_groups(1);
    settle;
    expect_drops("core cut in occasion 2 of 4", 4 * (ticks - ticks0), 2 + 4 * (groups - g),
                 4 * (busy_ticks - busy_ticks0), 0, 0, 2, 0, 0);
    stall_pct = 30;
    balance_end("core cut");
    case_result("fdm_core_cut", e);
  end endtask

  // The count written while armed withdraws the arm and applies from the next one. Written during
  // a capture or a replay it leaves the window in flight alone, and a tick meanwhile is a busy drop
  // of the new count.
  task case_fdm_sched_write; integer e, g, w, t; begin
    e = errors;
    stall_pct = FULL_RATE;
    rb_write(A_WIN_LEN_F0, WF);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd0));
    settle; balance_start;
    w = withdraw_exits;
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd2));
    t = 0;
    while (withdraw_exits == w && t < 200) begin @(posedge clk_mem); t = t + 1; end
    if (withdraw_exits == w) fail("count written while armed did not withdraw the arm");
    rb_read(A_SCHED_CTRL, v);
    if (v !== sched(2'd0, 2'd2)) fail("SCHED_CTRL read back");

    wait_state(S_CAPTURE);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd3));
    wait_groups(1);
    if (group_size != 4) fail("count written during a capture changed the window in flight");

    settle; snapshot;
    g = groups;
    while (!(have_desc && occ_next == 2)) @(posedge clk_core);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd1));
    wait_groups(1);
    if (group_size != 8) fail("count written during a replay changed the window in flight");
    settle;
    expect_drops("count written during a replay", 8 + 2 * (ticks - ticks0 - 1), 8 + 2 * (groups - g - 1),
                 2 * (busy_ticks - busy_ticks0), 0, 0, 0, 0, 0);
    if (busy_ticks == busy_ticks0) fail("no tick met the replay after the count was written");
    stall_pct = 30;
    balance_end("count writes");
    case_result("fdm_sched_write", e);
  end endtask

  // A host file with two occasions and the schedule off: two descriptors, no occasion counted.
  task case_fdm_host_load; integer e, t; begin
    e = errors;
    settle;
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd1) & ~32'd1);
    t = 0;
    while (t < 100) begin @(posedge clk_mem); t = (seq_state == S_IDLE) ? t + 1 : 0; end
    balance_start; snapshot;
    host_file = 5; host_rate = 3; host_expected = host_expected + 2; format_at_load = 2'd0;
    rb_write(A_LOAD_LEN, WF);
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * WF; host_words = 0;
    while (host_words < host_total) @(posedge clk_host);
    wait_groups(1);
    while (have_desc || seq_state != S_IDLE) @(posedge clk_mem);
    repeat (20) @(posedge clk_mem);
    expect_drops("host file with 2 occasions", 0, 2, 0, 0, 0, 0, 0, 0);
    if (host_descs - host0 != 2 || group_size != 2 || !cur_src) fail("host file not replayed once per occasion");
    balance_end("host file");
    case_result("fdm_host_load", e);
  end endtask

  // The core takes every descriptor as soon as it is offered and reads every cycle, so the gap
  // between occasions is the bridge's own. +handshake_limit=N sets the largest gap passed.
  integer handshake_limit = 32;
  task case_fdm_handshake; integer e; begin
    e = errors;
    stall_pct = FULL_RATE;
    rb_write(A_WIN_LEN_F0, WF);
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd3));
    settle;
    while (have_desc) @(posedge clk_core);
    desc_at_once = 1; handshake_watch = 1; handshake_count = 0; handshake_sum = 0; early_descs = 0; core_wait_max = 0;
    wait_groups(1);
    settle;
    while (have_desc) @(posedge clk_core);
    stall_pct = 30; desc_at_once = 0; handshake_watch = 0;
    if (handshake_count != 7) fail("occasion handshakes in a window of 8");
    else begin
      $display("occasion handshake: %0d to %0d clk_mem cycles (%0.0f to %0.0f ns, mean %0.1f cycles) from the channels going idle after the last pass of occasion n to the replay start of occasion n + 1, %0d changes in a window of 8, format 0",
               handshake_min, handshake_max, handshake_min * T_MEM, handshake_max * T_MEM, 1.0 * handshake_sum / handshake_count,
               handshake_count);
      $display("occasion handshake: the core took each descriptor at once, at most %0.0f ns after the channels went idle, %0d of them while it still read the occasion before",
               core_wait_max, early_descs);
      if (handshake_max > handshake_limit) fail("occasion handshake above the limit");
    end
    case_result("fdm_handshake", e);
  end endtask

  // HOST RESET DURING A LOAD
  // The host domain goes down part way through a file of M occasions, as it does when the host PLL
  // unlocks, and comes back 30 us later. The file's M occasions are reset drops, counted once, and
  // the next live window's descriptor carries them in drop_count. The host stops inside a page and
  // its last words settle before the reset, because a cut that meets a page write finds the
  // channels busy.
  localparam LOAD_FRAMES = 3000;
  localparam real HOST_DOWN = 30_000.0;
  task host_reset_in_load(input [1:0] log2); integer m, g, d, t, starts; reg [15:0] expected; begin
    m = 1 << log2;
    stall_pct = log2 > 2'd1 ? FULL_RATE : 30;
    rb_write(A_SCHED_CTRL, sched(2'd0, log2) & ~32'd1);
    t = 0;
    while (t < 100) begin @(posedge clk_mem); t = (seq_state == S_IDLE) ? t + 1 : 0; end
    while (have_desc) @(posedge clk_core);
    balance_start; snapshot;
    starts = load_starts;

    // part of the file, then the host domain down and back
    host_file = 8'h10 + log2; host_rate = 3; format_at_load = 2'd0;
    rb_write(A_LOAD_LEN, LOAD_FRAMES);
    rb_write(A_LOAD_CTRL, 1);
    host_total = 4 * LOAD_FRAMES; host_words = 0;
    t = 0;
    while (!(seq_state == S_LOAD && dut.u_seq.load_count > 2500) && t < 100000) begin @(posedge clk_mem); t = t + 1; end
    host_total = 0;
    repeat (400) @(posedge clk_mem);
    if (seq_state != S_LOAD) fail("host file not loading");
    files_cut = files_cut + m;
    rst_host_n = 0;
    #(HOST_DOWN);
    rst_host_n = 1;
    repeat (20) @(posedge clk_mem);
    if (load_starts - starts != 1) begin
      fail("load started again after the host reset cut it");
      if (errors < 40) $display("   %0d load starts", load_starts - starts);
    end
    rb_read(A_LOAD_CTRL, v);
    if (v[1:0] !== 2'b00) fail("LOAD_CTRL after a host reset in the load");

    // the next live window
    while (!(lfpos > 50 && lfpos < MARKER_FRAMES - 100)) @(posedge clk_mem);
    g = groups; d = descs;
    rb_write(A_SCHED_CTRL, sched(2'd0, log2));
    t = 0;
    while (descs == d && t < 3 * RADIO_CYCLES) begin @(posedge clk_core); t = t + 1; end
    expected = drops0 + m;
    if (descs == d) fail("no descriptor after the host reset");
    else if (taken_source || taken_index != 0 || !taken_drops || taken_drop_count !== expected) begin
      fail("drop count of the first descriptor after the host reset");
      if (errors < 40)
        $display("   source %b index %0d drops %b drop_count %0d, expected %0d", taken_source, taken_index, taken_drops,
                 taken_drop_count, expected);
    end
    wait_groups(1);
    settle;
    expect_drops($sformatf("host reset in a load of %0d occasions", m), m * (ticks - ticks0), m * (groups - g),
                 m * (busy_ticks - busy_ticks0), 0, 0, m, 0, 0);
    balance_end($sformatf("host reset in a load of %0d", m));
  end endtask

  // A host reset of 100 us with no load, from just before a tick, counts nothing.
  task host_reset_no_load; integer m, g, starts; begin
    m = 2;
    stall_pct = 30;
    rb_write(A_SCHED_CTRL, sched(2'd0, 2'd1));
    settle; balance_start; snapshot;
    g = groups; starts = load_starts;
    wait_frame(MARKER_FRAMES - 150);
    rst_host_n = 0;
    #(100_000.0);
    rst_host_n = 1;
    wait_groups(1);
    settle;
    expect_drops("host reset with no load", m * (ticks - ticks0), m * (groups - g), 0, 0, 0, 0, 0, 0);
    if (ticks == ticks0) fail("no tick while the host domain was down");
    if (load_starts != starts) fail("load started by a host reset");
    rb_read(A_LOAD_CTRL, v);
    if (v[1:0] !== 2'b00) fail("LOAD_CTRL after a host reset");
    balance_end("host reset with no load");
  end endtask

  task case_load_host_reset; integer e, k; begin
    e = errors;
    settle;
    rb_write(A_WIN_LEN_F0, WF);
    for (k = 0; k < 4; k = k + 1) host_reset_in_load(k);
    host_reset_no_load;
    stall_pct = 30;
    case_result("load_host_reset", e);
  end endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("vcd")) begin $dumpfile("tb.vcd"); $dumpvars(0, tb_bridge); end
    if (!$value$plusargs("cases=%s", cases)) cases = "";
    if ($value$plusargs("handshake_limit=%d", handshake_limit)) $display("occasion handshake limit %0d cycles", handshake_limit);
    trace = $test$plusargs("states");
    #100 rst_link_n = 1; rst_core_n = 1; rst_host_n = 1;
    #50 rst_mem_n = 1; rst_chip_n = 1;
    configure;

    wait_windows(2);
    counters;
    if (win != 2) fail("window count after two windows");

    if (run("link_errors")) case_link_errors;
    if (run("abort_in_window")) case_abort;
    if (run("host_load")) case_host_load;
    if (run("core_reset")) case_core_reset;
    if (run("link_down")) case_link_down;
    if (run("format")) case_format;
    if (run("format3")) case_format3;
    if (run("overrun")) case_overrun;
    if (run("short")) case_short;
    if (run("second_sow")) case_second_sow;
    if (run("load_cancel")) case_load_cancel;
    if (run("load_refused")) case_load_refused;
    if (run("withdraw")) case_withdraw;
    if (run("link_reset_armed")) case_link_reset_armed;
    if (run("link_reset_window")) case_link_reset_window;
    if (run("link_reset_replay")) case_link_reset_replay;
    if (run("abort_relock")) case_abort_relock;
    if (run("mem_reset_armed")) case_mem_reset_armed;
    if (run("mem_reset_window")) case_mem_reset_window;
    if (run("mem_reset_marker")) case_mem_reset_marker;
    if (run("double_link_drop")) case_double_link_drop;
    if (run("untrained")) case_untrained;
    if (run("train_abort")) case_train_abort;
    if (run("maint_busy")) case_maint_busy;
    if (run("sweep")) case_sweep;
    if (run("maint_refused")) case_maint_refused;
    if (run("memtest")) case_memtest;
    if (run("load_write_race")) case_load_write_race;
    if (run("arm_write_race")) case_arm_write_race;
    if (run("fdm_windows")) case_fdm_windows;
    if (run("fdm_drops")) case_fdm_drops;
    if (run("fdm_core_cut")) case_fdm_core_cut;
    if (run("fdm_sched_write")) case_fdm_sched_write;
    if (run("fdm_host_load")) case_fdm_host_load;
    if (run("fdm_handshake")) case_fdm_handshake;
    if (run("load_host_reset")) case_load_host_reset;

    while (have_desc) @(posedge clk_core);
    repeat (50) @(posedge clk_mem);
    if (windows_ok + windows_cut != descs) fail("windows checked by the core against descriptors");
    $display("SDRAM errors A %0d B %0d, refreshes %0d, max refresh gap %0.1f ns",
             g_chip[0].g_a.u_chip.errors, g_chip[1].g_b.u_chip.errors, g_chip[0].g_a.u_chip.refreshes,
             g_chip[0].g_a.u_chip.max_ref_gap);
    errors = errors + g_chip[0].g_a.u_chip.errors + g_chip[1].g_b.u_chip.errors;
    $display("descriptors %0d, windows checked %0d (%0d cut), link windows %0d, captures %0d (%0d failed), cut pulses %0d %0d",
             descs, windows_ok, windows_cut, link_windows, captures, capture_fails, cuts0, cuts1);
    $display("arm taken while armed %0d, while withdrawing %0d, withdrawals ended %0d",
             armed_takes, withdraw_takes, withdraw_exits);
    if (cuts0 != mem_resets || cuts1 != mem_resets) fail("one cut pulse per lane expected from each memory reset");
    if (loads[0] == 0) fail("no marker load of the timing copy");
    else $display("copy lag after %0d marker loads %0.2f to %0.2f link cycles", loads[0], lag_min[0], lag_max[0]);
    if (loads[1] != mem_resets + 1) fail("not one position load per memory reset");
    if (loads[1] != 0) $display("copy lag after %0d position loads %0.2f to %0.2f link cycles", loads[1], lag_min[1], lag_max[1]);
    $display("copy lag between loads at most %0.2f link cycles", lag_free_max);
    $display("burst buffer reads that met a write to their word: %0d", clashes);
    if (clashes != 0) fail("burst buffer read and write on one word");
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

  initial begin #14_000_000; $display("TIMEOUT"); $display("FAIL"); $finish; end
endmodule
