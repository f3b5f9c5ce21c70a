// PRACH core: two lanes of window sequencer, FFT, bin buffers, combine and correction.
module prach_core #(
  parameter J         = 4,
  parameter KA        = 902,
  parameter UM        = 32,
  parameter NB        = 320,
  parameter BM        = 16,
  parameter W         = 64,
  parameter SH        = 18,      // correction shift after a power-on reset
  parameter SH_F3     = 18,      // format 3 correction shift after a power-on reset
  parameter RCW       = 4,       // row class width of the correction
  parameter SLOTS     = 4,
  parameter TABLE_DIR = "rtl/core/tables/"
) (
  input             clk,
  input             rst_n,
  input             rst_tables_n,    // button and PLL lock only, no soft reset

  // replay streams
  input             rp0_valid,
  output            rp0_ready,
  input      [31:0] rp0_data,
  input             rp0_ant,
  input             rp0_sow,
  input             rp0_eow,
  input             rp0_pass,
  input             rp0_cut,
  input             rp1_valid,
  output            rp1_ready,
  input      [31:0] rp1_data,
  input             rp1_ant,
  input             rp1_sow,
  input             rp1_eow,
  input             rp1_pass,
  input             rp1_cut,

  // window descriptor
  input             desc_valid,
  output            desc_ready,
  input      [31:0] desc_occasion,
  input      [9:0]  desc_sfn,
  input      [3:0]  desc_subframe,
  input      [1:0]  desc_format,
  input      [12:0] desc_band_start,   // band of this occasion, not wrapped
  input      [2:0]  desc_occ_index,
  input      [1:0]  desc_occ_log2,
  input             desc_h_bank,
  // The pass length comes with eow, so win_len is not needed in the core.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [16:0] desc_win_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [16:0] desc_p2_start,
  input      [16:0] desc_p2_len,
  input      [15:0] desc_link_err,
  input             desc_source,
  input             desc_zero_filled,
  input             desc_drops,
  input      [15:0] desc_drop_count,
  input             desc_trained,      // link trained at arm or load start
  input      [51:0] desc_freq,         // frequency offsets, 13 bits per antenna

  // grid output
  output            grid_valid,
  input             grid_ready,
  output     [31:0] grid_data,
  output            grid_first,
  output            grid_last,
  output     [31:0] grid_occasion,
  output     [9:0]  grid_sfn,
  output     [3:0]  grid_subframe,
  output     [1:0]  grid_format,
  output     [1:0]  grid_antenna,
  output     [7:0]  grid_exponent,
  output     [15:0] grid_flags,
  output     [10:0] grid_band_start,
  output     [2:0]  grid_occ_index,
  output     [1:0]  grid_occ_log2,
  output     [12:0] grid_freq,         // frequency offset of the grid's antenna
  output     [15:0] grid_link_err,
  output     [15:0] grid_drops,

  // core registers (target 3)
  input             rb_req,
  input             rb_we,
  input      [13:0] rb_addr,
  input      [31:0] rb_wdata,
  output            rb_ack,
  output     [31:0] rb_rdata,

  // trace registers (target 5), passed to the trace unit
  input             rb5_req,
  input             rb5_we,
  input      [13:0] rb5_addr,
  input      [31:0] rb5_wdata,
  output            rb5_ack,
  output     [31:0] rb5_rdata,
  output            trace_rb_req,
  output            trace_rb_we,
  output     [13:0] trace_rb_addr,
  output     [31:0] trace_rb_wdata,
  input             trace_rb_ack,
  input      [31:0] trace_rb_rdata,

  // probe buses for the trace unit, 72 bits each
  input      [2:0]   probe_view,     // bus 7: {antenna, part}
  output reg [7:0]   probe_valid,
  output reg [575:0] probe_data,

  // status for the occasion counters
  output     [1:0]  window_started,
  output     [1:0]  window_done,
  output     [1:0]  grid_sent,
  output     [1:0]  occasion_dropped,
  output     [1:0]  list_error,
  output            active_bank
);

  localparam SW = $clog2(SLOTS);
  localparam BW = $clog2(NB);
  localparam WX = $clog2(12 * J);

  // Ports report not ready until the cycle after reset is released.
  reg alive;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else
      alive <= 1'b1;

  // REGISTER FILE

  wire          wt_we;
  wire [WX+4:0] wt_addr;
  wire [35:0]   wt_wdata;
  wire          h_we;
  wire [11:0]   h_waddr;
  wire [35:0]   h_wdata;
  wire          rc_we;
  wire [10:0]   rc_waddr;
  wire [4:0]    rc_wdata;
  wire [5:0]    sh0, sh1;
  wire [5:0]    sh0_f3, sh1_f3;
  wire [3:0]    rows_loaded;
  wire          no_rows;
  wire          band_refused;
  wire [27:0]   wl_count;
  wire [1:0]    list_req;
  wire [7:0]    list_addr [0:1];
  wire [1:0]    list_ack;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]   list_data;           // bit 63 is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0]    bank_busy;
  wire [1:0]    seq_busy;
  wire [1:0]    ici_busy;
  wire [1:0]    combine_error;
  wire [1:0]    bin_error;
  wire [15:0]   exponents;
  wire [1:0]    lane_sat_grid;

  core_regs #(.J(J), .W(W), .SH(SH), .SH_F3(SH_F3), .RCW(RCW)) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_tables_n     (rst_tables_n),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .bank_busy        (bank_busy),
    .wt_we            (wt_we),
    .wt_addr          (wt_addr),
    .wt_wdata         (wt_wdata),
    .h_we             (h_we),
    .h_waddr          (h_waddr),
    .h_wdata          (h_wdata),
    .rc_we            (rc_we),
    .rc_waddr         (rc_waddr),
    .rc_wdata         (rc_wdata),
    .sh0              (sh0),
    .sh1              (sh1),
    .sh0_f3           (sh0_f3),
    .sh1_f3           (sh1_f3),
    .rows_loaded      (rows_loaded),
    .active_bank      (active_bank),
    .wl_count         (wl_count),
    .list_req0        (list_req[0]),
    .list_addr0       (list_addr[0]),
    .list_ack0        (list_ack[0]),
    .list_req1        (list_req[1]),
    .list_addr1       (list_addr[1]),
    .list_ack1        (list_ack[1]),
    .list_data        (list_data),
    .seq_busy         (seq_busy),
    .ici_busy         (ici_busy),
    .window_done      (window_done),
    .grid_sent        (grid_sent),
    .occasion_dropped (occasion_dropped),
    .no_rows          (no_rows),
    .band_refused     (band_refused),
    .list_error       (list_error),
    .combine_error    (combine_error),
    .bin_error        (|bin_error),
    .exponents        (exponents),
    .lane_sat_grid    (lane_sat_grid)
  );

  assign trace_rb_req   = rb5_req;
  assign trace_rb_we    = rb5_we;
  assign trace_rb_addr  = rb5_addr;
  assign trace_rb_wdata = rb5_wdata;
  assign rb5_ack        = trace_rb_ack;
  assign rb5_rdata      = trace_rb_rdata;

  // DESCRIPTOR

  // Format 3 taps read bins band_start + LOW3 to band_start + HIGH3 (-8 to 295), which must stay
  // within -1,024 to 1,023.
  localparam integer LIFT  = 1024;
  localparam integer TAP0  = (J == 1) ? 0 : 1 - J / 2;
  localparam integer LOW3  = (48 - 4 * UM + 12 * LIFT) / 12 - LIFT + TAP0;
  localparam integer HIGH3 = (48 - 4 * UM + 4 * (KA - 1) + 12 * LIFT) / 12 - LIFT + TAP0 + J - 1;
  /* verilator lint_off WIDTHTRUNC */
  localparam signed [12:0] BAND3_LOW  = -1024 - LOW3;
  localparam signed [12:0] BAND3_HIGH = 1023 - HIGH3;
  /* verilator lint_on WIDTHTRUNC */

  wire [1:0] seq_ready;
  wire       desc_accept = desc_valid && desc_ready;
  wire       desc_f3     = desc_format == 2'b11;
  wire [1:0] count_index = {desc_h_bank, desc_format == 2'b01};

  // The lanes take the band modulo 2,048, which formats 0 and 1 wrap. Format 3 is checked on the
  // full sum, because a band above bin 1,023 would wrap back into its range.
  wire [10:0] band = desc_band_start[10:0];

  // A descriptor without rows for its format, or a format 3 band that the taps would carry past
  // bin 1,023 or -1,024, is walked as an empty list, so that its replay is still consumed.
  wire       rows_ok     = desc_format[1] ? desc_f3 && rows_loaded[{desc_h_bank, 1'b1}] :
                                            rows_loaded[{desc_h_bank, 1'b0}];
  wire       band_ok     = !desc_f3 || ($signed(desc_band_start) >= BAND3_LOW &&
                                        $signed(desc_band_start) <= BAND3_HIGH);
  wire [6:0] list_count  = (rows_ok && band_ok) ? wl_count[7 * count_index +: 7] : 7'd0;

  assign no_rows      = desc_accept && !rows_ok;
  assign band_refused = desc_accept && rows_ok && !band_ok;

  assign desc_ready = alive && (&seq_ready);

  // LANES

  wire        rp_valid [0:1];
  wire        rp_ready [0:1];
  wire [31:0] rp_data  [0:1];
  wire        rp_ant   [0:1];
  wire        rp_sow   [0:1];
  wire        rp_eow   [0:1];
  wire        rp_pass  [0:1];
  wire        rp_cut   [0:1];

  assign rp_valid[0] = rp0_valid;
  assign rp_data[0]  = rp0_data;
  assign rp_ant[0]   = rp0_ant;
  assign rp_sow[0]   = rp0_sow;
  assign rp_eow[0]   = rp0_eow;
  assign rp_pass[0]  = rp0_pass;
  assign rp_cut[0]   = rp0_cut;
  assign rp_valid[1] = rp1_valid;
  assign rp_data[1]  = rp1_data;
  assign rp_ant[1]   = rp1_ant;
  assign rp_sow[1]   = rp1_sow;
  assign rp_eow[1]   = rp1_eow;
  assign rp_pass[1]  = rp1_pass;
  assign rp_cut[1]   = rp1_cut;
  assign rp0_ready   = alive && rp_ready[0];
  assign rp1_ready   = alive && rp_ready[1];

  // per-lane results for the arbiter, registers and probes
  wire        lane_grid_valid [0:1];
  wire        lane_grid_ready [0:1];
  wire [31:0] lane_grid_data  [0:1];
  wire        lane_grid_first [0:1];
  wire        lane_grid_last  [0:1];
  wire [31:0] lane_occasion   [0:1];
  wire [9:0]  lane_sfn        [0:1];
  wire [3:0]  lane_subframe   [0:1];
  wire [1:0]  lane_format     [0:1];
  wire [1:0]  lane_antenna    [0:1];
  wire [7:0]  lane_exponent   [0:1];
  wire [15:0] lane_flags      [0:1];
  wire [10:0] lane_band_start [0:1];
  wire [2:0]  lane_occ_index  [0:1];
  wire [1:0]  lane_occ_log2   [0:1];
  wire [12:0] lane_freq       [0:1];
  wire [15:0] lane_link_err   [0:1];
  wire [15:0] lane_drops      [0:1];
  wire        lane_done       [0:1];
  wire        lane_done_bank  [0:1];
  wire [1:0]  lane_wt_busy    [0:1];
  wire        fft_valid       [0:1];
  wire [17:0] fft_re          [0:1];
  wire [17:0] fft_im          [0:1];
  wire        fft_ant         [0:1];
  wire [10:0] fft_pos         [0:1];
  wire [5:0]  fft_tag         [0:1];
  wire        info_valid      [0:1];
  wire [5:0]  info_tag        [0:1];
  wire [3:0]  info_class      [0:1];
  wire [14:0] info_t_w        [0:1];
  wire        info_first      [0:1];
  wire        info_last       [0:1];
  wire        acc_valid       [0:1];
  wire [16:0] acc_update      [0:1];
  wire [127:0] acc_sum        [0:1];
  wire [99:0] acc_product     [0:1];

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane

      // sequencer
      wire        fft_in_valid;
      wire [31:0] fft_in_data;
      wire        fft_in_ant;
      wire        fft_in_first;
      wire [5:0]  fft_in_tag;
      wire [SW:0] slots_free0, slots_free1;
      wire        claim;
      wire [5:0]  claim_tag;
      wire [10:0] claim_band_start;
      wire        info_bank;
      wire [10:0] info_band_start;
      wire [1:0]  info_format;
      wire [1:0]  info_turn;
      wire [25:0] info_freq;
      wire        rec_valid, rec_ready;
      wire [31:0] rec_occasion;
      wire [9:0]  rec_sfn;
      wire [3:0]  rec_subframe;
      wire [1:0]  rec_format;
      wire [10:0] rec_band_start;
      wire [2:0]  rec_occ_index;
      wire [1:0]  rec_occ_log2;
      wire        rec_bank;
      wire [15:0] rec_link_err;
      wire        rec_source, rec_dropped, rec_nogrid;
      wire        rec_zero_filled, rec_drops;
      wire [15:0] rec_drop_count;
      wire        rec_trained;
      wire [25:0] rec_freq;

      window_seq u_seq (
        .clk                 (clk),
        .rst_n               (rst_n),
        .seq_ready           (seq_ready[lane]),
        .desc_accept         (desc_accept),
        .desc_occasion       (desc_occasion),
        .desc_sfn            (desc_sfn),
        .desc_subframe       (desc_subframe),
        .desc_format         (desc_format),
        .desc_band_start     (band),
        .desc_occ_index      (desc_occ_index),
        .desc_occ_log2       (desc_occ_log2),
        .desc_bank           (desc_h_bank),
        .desc_p2_start       (desc_p2_start),
        .desc_p2_len         (desc_p2_len),
        .desc_link_err       (desc_link_err),
        .desc_source         (desc_source),
        .desc_zero_filled    (desc_zero_filled),
        .desc_drops          (desc_drops),
        .desc_drop_count     (desc_drop_count),
        .desc_trained        (desc_trained),
        .desc_freq           (desc_freq[26 * lane +: 26]),
        .desc_list_count     (list_count),
        .rp_valid            (rp_valid[lane]),
        .rp_ready            (rp_ready[lane]),
        .rp_data             (rp_data[lane]),
        .rp_ant              (rp_ant[lane]),
        .rp_sow              (rp_sow[lane]),
        .rp_eow              (rp_eow[lane]),
        .rp_pass             (rp_pass[lane]),
        .rp_cut              (rp_cut[lane]),
        .list_req            (list_req[lane]),
        .list_addr           (list_addr[lane]),
        .list_ack            (list_ack[lane]),
        .list_data           (list_data[62:0]),
        .fft_in_valid        (fft_in_valid),
        .fft_in_data         (fft_in_data),
        .fft_in_ant          (fft_in_ant),
        .fft_in_first        (fft_in_first),
        .fft_in_tag          (fft_in_tag),
        .bb_slots_free0      (slots_free0),
        .bb_slots_free1      (slots_free1),
        .bb_claim            (claim),
        .bb_claim_tag        (claim_tag),
        .bb_claim_band_start (claim_band_start),
        .win_valid           (info_valid[lane]),
        .win_tag             (info_tag[lane]),
        .win_class           (info_class[lane]),
        .win_t_w             (info_t_w[lane]),
        .win_first           (info_first[lane]),
        .win_last            (info_last[lane]),
        .win_bank            (info_bank),
        .win_band_start      (info_band_start),
        .win_format          (info_format),
        .win_turn            (info_turn),
        .win_freq            (info_freq),
        .rec_valid           (rec_valid),
        .rec_ready           (rec_ready),
        .rec_occasion        (rec_occasion),
        .rec_sfn             (rec_sfn),
        .rec_subframe        (rec_subframe),
        .rec_format          (rec_format),
        .rec_band_start      (rec_band_start),
        .rec_occ_index       (rec_occ_index),
        .rec_occ_log2        (rec_occ_log2),
        .rec_bank            (rec_bank),
        .rec_link_err        (rec_link_err),
        .rec_source          (rec_source),
        .rec_dropped         (rec_dropped),
        .rec_nogrid          (rec_nogrid),
        .rec_zero_filled     (rec_zero_filled),
        .rec_drops           (rec_drops),
        .rec_drop_count      (rec_drop_count),
        .rec_freq            (rec_freq),
        .rec_trained         (rec_trained),
        .window_started      (window_started[lane]),
        .window_done         (window_done[lane]),
        .occasion_dropped    (occasion_dropped[lane]),
        .list_error          (list_error[lane]),
        .busy                (seq_busy[lane])
      );

      // FFT
      wire fft_first, fft_last, fft_sat;

      fft_lane #(.TABLE_DIR(TABLE_DIR)) u_fft (
        .clk           (clk),
        .rst_n         (rst_n),
        .fft_in_valid  (fft_in_valid),
        .fft_in_data   (fft_in_data),
        .fft_in_ant    (fft_in_ant),
        .fft_in_first  (fft_in_first),
        .fft_in_tag    (fft_in_tag),
        .fft_out_valid (fft_valid[lane]),
        .fft_out_re    (fft_re[lane]),
        .fft_out_im    (fft_im[lane]),
        .fft_out_ant   (fft_ant[lane]),
        .fft_out_pos   (fft_pos[lane]),
        .fft_out_tag   (fft_tag[lane]),
        .fft_out_first (fft_first),
        .fft_out_last  (fft_last),
        .fft_out_sat   (fft_sat)
      );

      // bin buffers
      wire          bb_avail0, bb_avail1;
      wire [SW-1:0] bb_slot0, bb_slot1;
      wire [5:0]    bb_tag0, bb_tag1;
      wire          bb_sat0, bb_sat1;
      wire          bb_start, bb_re, bb_release;
      wire [SW+BW-1:0] bb_raddr;
      wire [35:0]   bb_rdata0, bb_rdata1;
      wire [2:0]    bb_err0, bb_err1;

      bin_buffer #(.ANT(0), .NB(NB), .BM(BM), .SLOTS(SLOTS)) u_bins0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .claim            (claim),
        .claim_tag        (claim_tag),
        .claim_band_start (claim_band_start),
        .slots_free       (slots_free0),
        .fft_out_valid    (fft_valid[lane]),
        .fft_out_re       (fft_re[lane]),
        .fft_out_im       (fft_im[lane]),
        .fft_out_ant      (fft_ant[lane]),
        .fft_out_pos      (fft_pos[lane]),
        .fft_out_tag      (fft_tag[lane]),
        .fft_out_first    (fft_first),
        .fft_out_last     (fft_last),
        .fft_out_sat      (fft_sat),
        .rd_avail         (bb_avail0),
        .rd_slot          (bb_slot0),
        .rd_tag           (bb_tag0),
        .rd_sat           (bb_sat0),
        .rd_start         (bb_start),
        .rd_re            (bb_re),
        .rd_addr          (bb_raddr),
        .rd_data          (bb_rdata0),
        .rd_release       (bb_release),
        .err_event        (bb_err0)
      );

      bin_buffer #(.ANT(1), .NB(NB), .BM(BM), .SLOTS(SLOTS)) u_bins1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .claim            (claim),
        .claim_tag        (claim_tag),
        .claim_band_start (claim_band_start),
        .slots_free       (slots_free1),
        .fft_out_valid    (fft_valid[lane]),
        .fft_out_re       (fft_re[lane]),
        .fft_out_im       (fft_im[lane]),
        .fft_out_ant      (fft_ant[lane]),
        .fft_out_pos      (fft_pos[lane]),
        .fft_out_tag      (fft_tag[lane]),
        .fft_out_first    (fft_first),
        .fft_out_last     (fft_last),
        .fft_out_sat      (fft_sat),
        .rd_avail         (bb_avail1),
        .rd_slot          (bb_slot1),
        .rd_tag           (bb_tag1),
        .rd_sat           (bb_sat1),
        .rd_start         (bb_start),
        .rd_re            (bb_re),
        .rd_addr          (bb_raddr),
        .rd_data          (bb_rdata1),
        .rd_release       (bb_release),
        .err_event        (bb_err1)
      );

      assign bin_error[lane] = |{bb_err0, bb_err1};

      // combine
      wire        grid_ready_pulse, grid_ready_bank;
      wire [1:0]  grid_ready_sat;
      wire        bank_free, free_bank;
      wire        acc_re, acc_rbank;
      wire [9:0]  acc_raddr;
      wire [63:0] acc_rdata0, acc_rdata1;
      wire [3:0]  combine_event;

      // The combine's tags and the correction's drop pulse repeat what the sequencer reports.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [5:0]  grid_tag;
      wire        win_done;
      wire [5:0]  win_done_tag;
      wire        grid_drop;
      /* verilator lint_on UNUSEDSIGNAL */

      combine #(.J(J), .KA(KA), .UM(UM), .NB(NB), .BM(BM), .SLOTS(SLOTS), .FORMAT3(1),
                .TABLE_DIR(TABLE_DIR)) u_combine (
        .clk             (clk),
        .rst_n           (rst_n),
        .info_valid      (info_valid[lane]),
        .info_tag        (info_tag[lane]),
        .info_class      (info_class[lane]),
        .info_t_w        (info_t_w[lane]),
        .info_first      (info_first[lane]),
        .info_last       (info_last[lane]),
        .info_bank       (info_bank),
        .info_band_start (info_band_start),
        .info_format     (info_format),
        .info_turn       (info_turn),
        .info_freq       (info_freq),
        .wt_we           (wt_we),
        .wt_addr         (wt_addr),
        .wt_wdata        (wt_wdata),
        .wt_bank_busy    (lane_wt_busy[lane]),
        .bb0_avail       (bb_avail0),
        .bb1_avail       (bb_avail1),
        .bb0_slot        (bb_slot0),
        .bb1_slot        (bb_slot1),
        .bb0_tag         (bb_tag0),
        .bb1_tag         (bb_tag1),
        .bb0_sat         (bb_sat0),
        .bb1_sat         (bb_sat1),
        .bb_start        (bb_start),
        .bb_re           (bb_re),
        .bb_raddr        (bb_raddr),
        .bb0_rdata       (bb_rdata0),
        .bb1_rdata       (bb_rdata1),
        .bb_release      (bb_release),
        .grid_ready      (grid_ready_pulse),
        .grid_bank       (grid_ready_bank),
        .grid_tag        (grid_tag),
        .grid_sat        (grid_ready_sat),
        .ici_bank_free   (bank_free),
        .ici_free_bank   (free_bank),
        .acc_re          (acc_re),
        .acc_rbank       (acc_rbank),
        .acc_raddr       (acc_raddr),
        .acc_rdata0      (acc_rdata0),
        .acc_rdata1      (acc_rdata1),
        .win_done        (win_done),
        .win_done_tag    (win_done_tag),
        .err_event       (combine_event),
        .probe_valid     (acc_valid[lane]),
        .probe_update    (acc_update[lane]),
        .probe_sum       (acc_sum[lane]),
        .probe_product   (acc_product[lane])
      );

      assign combine_error[lane] = |combine_event;

      // correction
      wire        grid_sent_pulse;
      wire [3:0]  exponent0, exponent1;

      // The accumulator word is registered on its way to the correction's shift, because the block
      // RAM output and the route across the device left that path at the clock target.
      reg  [63:0] acc_held0, acc_held1;

      always @(posedge clk) begin
        acc_held0 <= acc_rdata0;
        acc_held1 <= acc_rdata1;
      end

      ici #(.LANE(lane), .KA(KA), .UM(UM), .W(W), .RCW(RCW), .ACC_LATENCY(2)) u_ici (
        .clk              (clk),
        .rst_n            (rst_n),
        .rec_valid        (rec_valid),
        .rec_ready        (rec_ready),
        .rec_occasion     (rec_occasion),
        .rec_sfn          (rec_sfn),
        .rec_subframe     (rec_subframe),
        .rec_format       (rec_format),
        .rec_band_start   (rec_band_start),
        .rec_occ_index    (rec_occ_index),
        .rec_occ_log2     (rec_occ_log2),
        .rec_bank         (rec_bank),
        .rec_link_err     (rec_link_err),
        .rec_source       (rec_source),
        .rec_dropped      (rec_dropped),
        .rec_nogrid       (rec_nogrid),
        .rec_zero_filled  (rec_zero_filled),
        .rec_drops        (rec_drops),
        .rec_drop_count   (rec_drop_count),
        .rec_freq         (rec_freq),
        .rec_trained      (rec_trained),
        .grid_ready_pulse (grid_ready_pulse),
        .grid_ready_bank  (grid_ready_bank),
        .grid_ready_sat   (grid_ready_sat),
        .ici_bank_free    (bank_free),
        .ici_free_bank    (free_bank),
        .acc_rd_en        (acc_re),
        .acc_rd_bank      (acc_rbank),
        .acc_rd_addr      (acc_raddr),
        .acc_rd_data0     (acc_held0),
        .acc_rd_data1     (acc_held1),
        .h_we             (h_we),
        .h_waddr          (h_waddr),
        .h_wdata          (h_wdata),
        .rc_we            (rc_we),
        .rc_waddr         (rc_waddr),
        .rc_wdata         (rc_wdata),
        .sh0              (sh0),
        .sh1              (sh1),
        .sh0_f3           (sh0_f3),
        .sh1_f3           (sh1_f3),
        .grid_valid       (lane_grid_valid[lane]),
        .grid_ready       (lane_grid_ready[lane]),
        .grid_data        (lane_grid_data[lane]),
        .grid_first       (lane_grid_first[lane]),
        .grid_last        (lane_grid_last[lane]),
        .grid_occasion    (lane_occasion[lane]),
        .grid_sfn         (lane_sfn[lane]),
        .grid_subframe    (lane_subframe[lane]),
        .grid_format      (lane_format[lane]),
        .grid_antenna     (lane_antenna[lane]),
        .grid_exponent    (lane_exponent[lane]),
        .grid_flags       (lane_flags[lane]),
        .grid_band_start  (lane_band_start[lane]),
        .grid_occ_index   (lane_occ_index[lane]),
        .grid_occ_log2    (lane_occ_log2[lane]),
        .grid_freq        (lane_freq[lane]),
        .grid_link_err    (lane_link_err[lane]),
        .grid_drops       (lane_drops[lane]),
        .grid_done        (lane_done[lane]),
        .grid_done_bank   (lane_done_bank[lane]),
        .grid_sent        (grid_sent_pulse),
        .grid_drop        (grid_drop),
        .grid_lane_sat    (lane_sat_grid[lane]),
        .exponent0        (exponent0),
        .exponent1        (exponent1),
        .busy             (ici_busy[lane])
      );

      assign grid_sent[lane] = grid_sent_pulse;
      assign exponents[8*lane +: 8] = {exponent1, exponent0};
    end
  endgenerate

  // BANKS IN USE

  // An occasion holds its bank from the descriptor until both corrections have finished with it.
  reg [2:0] held [0:3];      // {lane, bank}
  integer b;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (b = 0; b < 4; b = b + 1)
        held[b] <= 3'd0;
    end else begin
      for (b = 0; b < 4; b = b + 1)
        held[b] <= held[b] + {2'd0, desc_accept && desc_h_bank == b[0]}
                           - {2'd0, lane_done[b / 2] && lane_done_bank[b / 2] == b[0]};
    end

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_busy
      assign bank_busy[bank] = (held[bank] != 3'd0) || (held[2 + bank] != 3'd0) ||
                               (desc_accept && desc_h_bank == bank) ||
                               lane_wt_busy[0][bank] || lane_wt_busy[1][bank];
    end
  endgenerate

  // GRID OUTPUT ARBITER

  // A lane keeps the output for a whole antenna grid, and the other lane is served next.
  reg owner;
  reg locked;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owner  <= 1'b0;
      locked <= 1'b0;
    end else if (!locked) begin
      if (lane_grid_valid[~owner]) begin
        owner  <= ~owner;
        locked <= 1'b1;
      end else if (lane_grid_valid[owner])
        locked <= 1'b1;
    end else if (grid_valid && grid_ready && grid_last)
      locked <= 1'b0;

  assign grid_valid         = locked && lane_grid_valid[owner];
  assign lane_grid_ready[0] = locked && !owner && grid_ready;
  assign lane_grid_ready[1] = locked && owner && grid_ready;
  assign grid_data          = lane_grid_data[owner];
  assign grid_first         = lane_grid_first[owner];
  assign grid_last          = lane_grid_last[owner];
  assign grid_occasion      = lane_occasion[owner];
  assign grid_sfn           = lane_sfn[owner];
  assign grid_subframe      = lane_subframe[owner];
  assign grid_format        = lane_format[owner];
  assign grid_antenna       = lane_antenna[owner];
  assign grid_exponent      = lane_exponent[owner];
  assign grid_flags         = lane_flags[owner];
  assign grid_band_start    = lane_band_start[owner];
  assign grid_occ_index     = lane_occ_index[owner];
  assign grid_occ_log2      = lane_occ_log2[owner];
  assign grid_freq          = lane_freq[owner];
  assign grid_link_err      = lane_link_err[owner];
  assign grid_drops         = lane_drops[owner];

  // PROBES

  wire [1:0] rp_take = {rp1_valid && rp1_ready, rp0_valid && rp0_ready};

  // accumulator writes of one antenna and part, as chosen by the trace unit
  wire        view_lane = probe_view[2];
  wire [1:0]  view_slot = probe_view[1:0];     // {antenna in the lane, part}
  // the tap is left out, so the 25-bit product fits beside the key and the value
  wire [71:0] acc_word  = {1'b0, acc_update[view_lane][13:0], acc_product[view_lane][25*view_slot +: 25],
                           acc_sum[view_lane][32*view_slot +: 32]};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      probe_valid <= 8'd0;
      probe_data  <= 576'd0;
    end else begin
      probe_valid <= {acc_valid[view_lane],
                      |{window_started, window_done, grid_sent, occasion_dropped, list_error},
                      grid_valid && grid_ready,
                      info_valid[0] || info_valid[1],
                      fft_valid[1], fft_valid[0],
                      rp_take[1], rp_take[0]};
      probe_data  <= {acc_word,
                      {62'd0, list_error, occasion_dropped, grid_sent, window_done, window_started},
                      {16'd0, grid_first, grid_last, grid_antenna, grid_exponent, grid_flags[3:0],
                       grid_occasion[7:0], grid_data},
                      {16'd0,
                       info_valid[1], info_first[1], info_last[1], info_class[1], info_t_w[1], info_tag[1],
                       info_valid[0], info_first[0], info_last[0], info_class[0], info_t_w[0], info_tag[0]},
                      {18'd0, fft_tag[1], fft_pos[1], fft_ant[1], fft_re[1], fft_im[1]},
                      {18'd0, fft_tag[0], fft_pos[0], fft_ant[0], fft_re[0], fft_im[0]},
                      {36'd0, rp_pass[1], rp_eow[1], rp_sow[1], rp_ant[1], rp_data[1]},
                      {36'd0, rp_pass[0], rp_eow[0], rp_sow[0], rp_ant[0], rp_data[0]}};
    end

`ifdef ASSERTIONS
  // Simulation only. Bus 7 alone must explain every write: the value is its base plus the
  // product, a forwarded base follows a write to the same key one or two cycles before, and a
  // read base is the last value seen on that key under the same view. The base code is not
  // checked for two cycles after a change of view.
  /* verilator lint_off BLKSEQ */
  reg [31:0] bus7_last  [0:2047];
  reg        bus7_known [0:2047];
  reg [2:0]  bus7_view;
  reg [2:0]  bus7_sample_view;
  reg [1:0]  bus7_settle;
  reg [10:0] bus7_key1, bus7_key2;
  reg        bus7_valid1, bus7_valid2;
  reg [31:0] bus7_base;
  reg [1:0]  bus7_source;
  integer    bus7_index;

  wire [71:0] bus7 = probe_data[575:504];

  initial begin
    bus7_valid1 = 1'b0;
    bus7_valid2 = 1'b0;
    bus7_view   = 3'd0;
    bus7_settle = 2'd0;
    for (bus7_index = 0; bus7_index < 2048; bus7_index = bus7_index + 1)
      bus7_known[bus7_index] = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && probe_valid[7]) begin
      if (bus7_sample_view != bus7_view) begin
        for (bus7_index = 0; bus7_index < 2048; bus7_index = bus7_index + 1)
          bus7_known[bus7_index] = 1'b0;
        bus7_settle = 2'd2;
        bus7_view   = bus7_sample_view;
      end
      bus7_source = (bus7_valid1 && bus7_key1 == bus7[67:57]) ? 2'd1 :
                    (bus7_valid2 && bus7_key2 == bus7[67:57]) ? 2'd2 : 2'd0;
      if (bus7[70:69] != 2'd3 && bus7_settle == 2'd0 && bus7[70:69] != bus7_source)
        $display("ERROR %m: bus 7 base %0d at key %h, expected %0d", bus7[70:69], bus7[67:57], bus7_source);
      bus7_base = (bus7[70:69] == 2'd3) ? 32'd0 : bus7_last[bus7[67:57]];
      if ((bus7[70:69] == 2'd3 || bus7_known[bus7[67:57]]) &&
          bus7[31:0] !== bus7_base + {{7{bus7[56]}}, bus7[56:32]})
        $display("ERROR %m: bus 7 writes %h at key %h, base %h plus product %h", bus7[31:0],
                 bus7[67:57], bus7_base, bus7[56:32]);
      bus7_last[bus7[67:57]]  = bus7[31:0];
      bus7_known[bus7[67:57]] = 1'b1;
    end
    bus7_sample_view <= probe_view;
    if (bus7_settle != 2'd0)
      bus7_settle = bus7_settle - 2'd1;
    bus7_valid2      = bus7_valid1;
    bus7_key2        = bus7_key1;
    bus7_valid1      = rst_n && probe_valid[7];
    bus7_key1        = bus7[67:57];
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
