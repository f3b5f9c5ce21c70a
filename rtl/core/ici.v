// Block exponent and banded ICI correction of one lane's finished accumulator bank.
module ici #(
  parameter LANE        = 0,
  parameter KA          = 902,
  parameter UM          = 32,
  parameter W           = 64,    // multiple of 4, 16 to 64
  parameter RCW         = 4,     // row class width, H holds 2^RCW rows per bank
  parameter ACC_LATENCY = 1      // accumulator read latency, 1 or 2
) (
  input             clk,
  input             rst_n,

  // grid records from the sequencer
  input             rec_valid,
  output            rec_ready,
  input      [31:0] rec_occasion,
  input      [9:0]  rec_sfn,
  input      [3:0]  rec_subframe,
  input      [1:0]  rec_format,
  input      [10:0] rec_band_start,
  input      [2:0]  rec_occ_index,
  input      [1:0]  rec_occ_log2,
  input             rec_bank,
  input      [15:0] rec_link_err,
  input             rec_source,
  input             rec_dropped,     // grid is in the combine but must not leave
  input             rec_nogrid,      // no window reached the combine
  input             rec_zero_filled,
  input             rec_drops,       // occasions dropped before this one since the last grid
  input      [15:0] rec_drop_count,
  input      [25:0] rec_freq,        // frequency offsets of antennas 1 and 0
  input             rec_trained,     // link trained at arm or load start

  // accumulator bank handover
  input             grid_ready_pulse,
  input             grid_ready_bank,
  input      [1:0]  grid_ready_sat,  // lane saturated, per antenna
  output reg        ici_bank_free,
  output reg        ici_free_bank,

  // accumulator read port, both antennas of the lane at once
  output reg        acc_rd_en,
  output reg        acc_rd_bank,
  output reg [9:0]  acc_rd_addr,
  input      [63:0] acc_rd_data0,    // {re[31:0], im[31:0]}
  input      [63:0] acc_rd_data1,

  // table writes
  input             h_we,
  input      [11:0] h_waddr,         // {bank, rowclass[4:0], tap[5:0]}, rows past 2^RCW refused
  input      [35:0] h_wdata,         // {re[17:0], im[17:0]}
  input             rc_we,
  input      [10:0] rc_waddr,        // {bank, tone[9:0]}
  input      [4:0]  rc_wdata,        // classes past 2^RCW refused
  input      [5:0]  sh0,
  input      [5:0]  sh1,
  input      [5:0]  sh0_f3,          // format 3 shifts
  input      [5:0]  sh1_f3,

  // grid output
  output            grid_valid,
  input             grid_ready,
  output     [31:0] grid_data,
  output            grid_first,
  output            grid_last,
  output reg [31:0] grid_occasion,
  output reg [9:0]  grid_sfn,
  output reg [3:0]  grid_subframe,
  output reg [1:0]  grid_format,
  output     [1:0]  grid_antenna,
  output reg [7:0]  grid_exponent,
  output     [15:0] grid_flags,
  output reg [10:0] grid_band_start,
  output reg [2:0]  grid_occ_index,
  output reg [1:0]  grid_occ_log2,
  output     [12:0] grid_freq,
  output reg [15:0] grid_link_err,
  output reg [15:0] grid_drops,

  // status
  output reg        grid_done,       // tables of grid_done_bank released
  output reg        grid_done_bank,
  output reg        grid_sent,       // both antenna grids have left
  output reg        grid_drop,       // a record was discarded
  output reg        grid_lane_sat,   // an antenna grid with the lane saturation flag has left
  output reg [3:0]  exponent0,
  output reg [3:0]  exponent1,
  output reg        busy
);

  localparam TONES = 839;
  localparam G     = W / 4;
  localparam GW    = (G <= 4) ? 2 : (G <= 8) ? 3 : 4;
  localparam HAW   = 1 + RCW + GW;
  localparam DRAIN = 12;
  localparam [9:0]  TONE_BASE  = UM + W / 2;
  localparam [10:0] FILL_TONES = W;
  localparam [10:0] KA_WORDS   = KA;
  localparam [5:0]  ROWS       = 1 << RCW;
  localparam [RCW-1:0] ROW_F3  = 12;      // first format 3 row, the rows follow k3 mod 3

  localparam [2:0] S_IDLE  = 3'd0,
                   S_EXP   = 3'd1,
                   S_TONE  = 3'd2,
                   S_DRAIN = 3'd3,
                   S_EMIT  = 3'd4;

  // Unsupported sizes stop elaboration on a module that does not exist.
  generate
    if (W % 4 != 0 || W < 16 || W > 64 || ACC_LATENCY < 1 || ACC_LATENCY > 2 || KA > 1024 ||
        RCW < 4 || RCW > 5 || UM < W / 2 || TONES - 1 + UM + W / 2 > KA) begin : g_bad
      ici_parameters_out_of_range u_stop ();
    end
  endgenerate

  // RECORD QUEUE

  localparam RECW = 2 + 3 + 1 + 26 + 16 + 1 + 1 + 32 + 10 + 4 + 2 + 11 + 1 + 16 + 1 + 1 + 1;

  reg  [RECW-1:0] rec_mem [0:3];
  reg  [1:0]      rec_head;
  reg  [1:0]      rec_tail;
  reg  [2:0]      rec_count;
  wire            rec_push = rec_valid && rec_ready;
  reg             rec_pop;

  assign rec_ready = (rec_count != 3'd4);

  always @(posedge clk)
    if (rec_push)
      rec_mem[rec_tail] <= {rec_occ_log2, rec_occ_index, rec_trained, rec_freq, rec_drop_count, rec_drops,
                            rec_zero_filled, rec_occasion, rec_sfn, rec_subframe, rec_format, rec_band_start,
                            rec_bank, rec_link_err, rec_source, rec_dropped, rec_nogrid};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rec_head  <= 2'd0;
      rec_tail  <= 2'd0;
      rec_count <= 3'd0;
    end else begin
      if (rec_push)
        rec_tail <= rec_tail + 2'd1;
      if (rec_pop)
        rec_head <= rec_head + 2'd1;
      rec_count <= rec_count + {2'd0, rec_push} - {2'd0, rec_pop};
    end

  wire [RECW-1:0] head = rec_mem[rec_head];
  wire            head_nogrid  = head[0];
  wire            head_dropped = head[1];
  wire            head_bank    = head[19];
  wire            head_f3      = head[32:31] == 2'b11;

  // PENDING BANKS

  reg  [1:0] pend_bank;
  reg  [1:0] pend_count;
  reg        pend_pop;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pend_bank  <= 2'd0;
      pend_count <= 2'd0;
    end else begin
      case ({grid_ready_pulse, pend_pop})
        2'b10: begin
          pend_bank[pend_count[0]] <= grid_ready_bank;
          pend_count <= pend_count + 2'd1;
        end
        2'b01: begin
          pend_bank[0] <= pend_bank[1];
          pend_count <= pend_count - 2'd1;
        end
        2'b11: begin
          if (pend_count == 2'd1)
            pend_bank[0] <= grid_ready_bank;
          else begin
            pend_bank[0] <= pend_bank[1];
            pend_bank[1] <= grid_ready_bank;
          end
        end
        default: ;
      endcase
    end

  // lane saturation of the pending banks, in the same order
  reg  [1:0] pend_sat [0:1];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pend_sat[0] <= 2'b00;
      pend_sat[1] <= 2'b00;
    end else begin
      case ({grid_ready_pulse, pend_pop})
        2'b10: pend_sat[pend_count[0]] <= grid_ready_sat;
        2'b01: pend_sat[0] <= pend_sat[1];
        2'b11: begin
          if (pend_count == 2'd1)
            pend_sat[0] <= grid_ready_sat;
          else begin
            pend_sat[0] <= pend_sat[1];
            pend_sat[1] <= grid_ready_sat;
          end
        end
        default: ;
      endcase
    end

  // TABLES

  wire [HAW-1:0] h_raddr;
  wire [35:0]    h_q [0:3];
  wire           h_re;
  wire           h_write_ok = h_we && ({28'd0, h_waddr[5:2]} < G) && ({1'b0, h_waddr[10:6]} < ROWS);

  genvar lane_tap;
  generate
    for (lane_tap = 0; lane_tap < 4; lane_tap = lane_tap + 1) begin : g_h
      prach_sram_dp #(.AW(HAW), .DW(36)) u_h (
        .clk   (clk),
        .we    (h_write_ok && h_waddr[1:0] == lane_tap),
        .waddr ({h_waddr[11], h_waddr[5+RCW:6], h_waddr[GW+1:2]}),
        .wdata (h_wdata),
        .re    (h_re),
        .raddr (h_raddr),
        .rdata (h_q[lane_tap])
      );
    end
  endgenerate

  reg            rc_re;
  reg  [9:0]     rc_raddr;
  wire [RCW-1:0] rc_q;
  reg            table_bank;

  prach_sram_dp #(.AW(11), .DW(RCW)) u_rowclass (
    .clk   (clk),
    .we    (rc_we && ({1'b0, rc_wdata} < ROWS)),
    .waddr (rc_waddr),
    .wdata (rc_wdata[RCW-1:0]),
    .re    (rc_re),
    .raddr ({table_bank, rc_raddr}),
    .rdata (rc_q)
  );

  // CONTROL

  reg  [2:0]  state;
  reg         antenna;
  reg  [10:0] read_count;
  reg  [10:0] return_count;
  reg  [10:0] tone;             // from -W, the first W tones only fill the window
  reg  [GW-1:0] group;
  reg  [RCW-1:0] rowclass;
  reg            format3;
  reg  [1:0]     row_f3;          // (tone + 1) mod 3, from tone -1
  reg  [3:0]  drain_count;
  reg  [9:0]  emit_addr;
  reg  [9:0]  sent_count;
  reg  [5:0]  shift;
  reg  [3:0]  e0, e1;
  reg  [14:0] bad0, bad1;
  reg         acc_bank;
  reg         sat_seen;
  reg  [1:0]  lane_sat;
  reg         drops_pending;

  wire        issue      = (state == S_TONE);
  wire        group_last = ({{(32-GW){1'b0}}, group} == G - 1);
  wire        tone_last  = (tone == TONES - 1);
  wire [10:0] tone_next  = tone + 11'd1;

  // The read of the last tone is skipped. Its word would enter the window only after the last
  // tone and would lie at KA, past the bank, when the taps reach the end of the accumulators.
  wire       read_now = (state == S_EXP && read_count != KA_WORDS) ||
                        (state == S_TONE && group == {GW{1'b0}} && !tone_last);
  reg  [ACC_LATENCY-1:0] ret_valid;
  wire       ret_now  = ret_valid[ACC_LATENCY-1];

  generate
    if (ACC_LATENCY == 1) begin : g_ret1
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          ret_valid <= 1'b0;
        else
          ret_valid <= read_now;
    end else begin : g_ret2
      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          ret_valid <= {ACC_LATENCY{1'b0}};
        else
          ret_valid <= {ret_valid[ACC_LATENCY-2:0], read_now};
    end
  endgenerate

  always @(*) begin
    acc_rd_en   = read_now;
    acc_rd_bank = acc_bank;
    if (state == S_EXP)
      acc_rd_addr = read_count[9:0];
    else
      acc_rd_addr = TONE_BASE + tone[9:0];
  end

  // exponent pass
  function [14:0] fits;
    input [31:0] value;
    reg   [30:0] folded;
    integer e;
    begin
      folded = value[30:0] ^ {31{value[31]}};
      for (e = 0; e < 15; e = e + 1)
        fits[e] = ~|(folded >> (17 + e));
    end
  endfunction

  function [3:0] first_fit;
    input [14:0] bad;
    integer e;
    begin
      first_fit = 4'd14;
      for (e = 13; e >= 0; e = e - 1)
        if (!bad[e])
          first_fit = e[3:0];
    end
  endfunction

  wire [14:0] fits0 = fits(acc_rd_data0[63:32]) & fits(acc_rd_data0[31:0]);
  wire [14:0] fits1 = fits(acc_rd_data1[63:32]) & fits(acc_rd_data1[31:0]);

  // mantissa of the selected antenna
  wire [63:0] acc_word  = antenna ? acc_rd_data1 : acc_rd_data0;
  wire [3:0]  exponent  = antenna ? e1 : e0;
  // Only the low 18 bits are kept because the exponent pass guarantees that the rest is sign.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] shifted_re = $signed(acc_word[63:32]) >>> exponent;
  wire [31:0] shifted_im = $signed(acc_word[31:0]) >>> exponent;
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [35:0] mantissa;

  always @(posedge clk)
    if (ret_now)
      mantissa <= {shifted_re[17:0], shifted_im[17:0]};

  // FSM
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= S_IDLE;
      antenna        <= 1'b0;
      read_count     <= 11'd0;
      return_count   <= 11'd0;
      tone           <= 11'd0;
      group          <= {GW{1'b0}};
      rowclass       <= {RCW{1'b0}};
      format3        <= 1'b0;
      row_f3         <= 2'd0;
      drain_count    <= 4'd0;
      acc_bank       <= 1'b0;
      table_bank     <= 1'b0;
      shift          <= 6'd0;
      e0             <= 4'd0;
      e1             <= 4'd0;
      bad0           <= 15'd0;
      bad1           <= 15'd0;
      rec_pop        <= 1'b0;
      pend_pop       <= 1'b0;
      ici_bank_free  <= 1'b0;
      ici_free_bank  <= 1'b0;
      grid_done      <= 1'b0;
      grid_done_bank <= 1'b0;
      grid_sent      <= 1'b0;
      grid_drop      <= 1'b0;
      grid_lane_sat  <= 1'b0;
      lane_sat       <= 2'b00;
      exponent0      <= 4'd0;
      exponent1      <= 4'd0;
      busy           <= 1'b0;
      rc_re          <= 1'b0;
      rc_raddr       <= 10'd0;
    end else begin
      rec_pop       <= 1'b0;
      pend_pop      <= 1'b0;
      ici_bank_free <= 1'b0;
      grid_done     <= 1'b0;
      grid_sent     <= 1'b0;
      grid_drop     <= 1'b0;
      grid_lane_sat <= 1'b0;
      rc_re         <= 1'b0;

      case (state)
        S_IDLE: begin
          busy <= 1'b0;

          // pops land one cycle late, so the queues are looked at every other cycle
          if (rec_count != 0 && !rec_pop && !pend_pop) begin
            if (head_nogrid) begin
              rec_pop        <= 1'b1;
              grid_done      <= 1'b1;
              grid_done_bank <= head_bank;
              grid_drop      <= 1'b1;
            end else if (pend_count != 0 && head_dropped) begin
              rec_pop        <= 1'b1;
              pend_pop       <= 1'b1;
              ici_bank_free  <= 1'b1;
              ici_free_bank  <= pend_bank[0];
              grid_done      <= 1'b1;
              grid_done_bank <= head_bank;
              grid_drop      <= 1'b1;
            end else if (pend_count != 0) begin
              pend_pop     <= 1'b1;
              acc_bank     <= pend_bank[0];
              lane_sat     <= pend_sat[0];
              table_bank   <= head_bank;
              format3      <= head_f3;
              shift        <= head_f3 ? (head_bank ? sh1_f3 : sh0_f3) : (head_bank ? sh1 : sh0);
              antenna      <= 1'b0;
              read_count   <= 11'd0;
              return_count <= 11'd0;
              bad0         <= 15'd0;
              bad1         <= 15'd0;
              busy         <= 1'b1;
              state        <= S_EXP;
            end
          end
        end

        S_EXP: begin
          if (read_now)
            read_count <= read_count + 11'd1;
          if (ret_now) begin
            bad0 <= bad0 | ~fits0;
            bad1 <= bad1 | ~fits1;
            return_count <= return_count + 11'd1;
          end
          if (return_count == KA_WORDS) begin
            e0    <= first_fit(bad0);
            e1    <= first_fit(bad1);
            tone  <= 11'd0 - FILL_TONES;
            group <= {GW{1'b0}};
            state <= S_TONE;
          end
        end

        S_TONE: begin
          if (group == {GW{1'b0}}) begin
            rc_re    <= 1'b1;
            rc_raddr <= tone_next[9:0];
          end
          if (group_last) begin
            group    <= {GW{1'b0}};
            rowclass <= format3 ? ROW_F3 + {{(RCW-2){1'b0}}, row_f3} : rc_q;
            row_f3   <= (tone_next[10] || row_f3 == 2'd2) ? 2'd0 : row_f3 + 2'd1;
            tone     <= tone_next;
            if (tone_last) begin
              drain_count <= 4'd0;
              state       <= S_DRAIN;
            end
          end else
            group <= group + 1'b1;
        end

        S_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN - 1) begin
            if (antenna) begin
              ici_bank_free  <= 1'b1;
              ici_free_bank  <= acc_bank;
              grid_done      <= 1'b1;
              grid_done_bank <= table_bank;
              exponent1      <= e1;
            end else
              exponent0      <= e0;
            state <= S_EMIT;
          end
        end

        S_EMIT: begin
          if (sent_count == TONES) begin
            grid_lane_sat <= lane_sat[antenna];
            if (antenna) begin
              rec_pop   <= 1'b1;
              grid_sent <= 1'b1;
              state     <= S_IDLE;
            end else begin
              antenna <= 1'b1;
              tone    <= 11'd0 - FILL_TONES;
              group   <= {GW{1'b0}};
              state   <= S_TONE;
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end

  // MANTISSA WINDOW

  // The window turns by four taps each group and by five on the last group of a tone, which
  // also brings in the next mantissa, so the MAC inputs are always entries 0 to 3. The W tones
  // before tone 0 fill the window this way and their results are not written.
  reg [35:0] window [0:W-1];
  integer i;

  always @(posedge clk)
    if (issue && group_last) begin
      for (i = 0; i < W - 1; i = i + 1)
        window[i] <= window[(i + 5) % W];
      window[W-1] <= mantissa;
    end else if (issue) begin
      for (i = 0; i < W; i = i + 1)
        window[i] <= window[(i + 4) % W];
    end

  // MAC PIPELINE

  assign h_re    = issue;
  assign h_raddr = {table_bank, rowclass, group};

  reg  [35:0] m_s1 [0:3];
  reg  [35:0] m_s2 [0:3];
  reg  [35:0] h_s2 [0:3];
  reg  [35:0] p_s3 [0:3][0:3];
  reg  [36:0] re_s4 [0:3];
  reg  [36:0] im_s4 [0:3];
  reg  [38:0] re_s5, im_s5;
  reg  [43:0] re_s6, im_s6;
  reg  [44:0] re_s7, im_s7;
  reg  [44:0] re_s8, im_s8;
  reg  [15:0] re_s9, im_s9;
  reg  [10:0] tone_s [1:9];
  reg  [5:1]  first_s;
  reg  [6:1]  last_s;
  reg         sat_s9;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_s <= 5'd0;
      last_s  <= 6'd0;
    end else begin
      first_s <= {first_s[4:1], issue && group == {GW{1'b0}}};
      last_s  <= {last_s[5:1], issue && group_last};
    end

  integer t;

  always @(posedge clk) begin
    tone_s[1] <= tone;
    for (t = 2; t <= 9; t = t + 1)
      tone_s[t] <= tone_s[t - 1];

    // operands
    for (t = 0; t < 4; t = t + 1) begin
      m_s1[t] <= window[t];
      m_s2[t] <= m_s1[t];
      h_s2[t] <= h_q[t];
    end

    // products
    for (t = 0; t < 4; t = t + 1) begin
      p_s3[t][0] <= $signed(m_s2[t][35:18]) * $signed(h_s2[t][35:18]);
      p_s3[t][1] <= $signed(m_s2[t][17:0])  * $signed(h_s2[t][17:0]);
      p_s3[t][2] <= $signed(m_s2[t][35:18]) * $signed(h_s2[t][17:0]);
      p_s3[t][3] <= $signed(m_s2[t][17:0])  * $signed(h_s2[t][35:18]);
    end

    // complex sums
    for (t = 0; t < 4; t = t + 1) begin
      re_s4[t] <= {p_s3[t][0][35], p_s3[t][0]} - {p_s3[t][1][35], p_s3[t][1]};
      im_s4[t] <= {p_s3[t][2][35], p_s3[t][2]} + {p_s3[t][3][35], p_s3[t][3]};
    end

    // four taps
    re_s5 <= {{2{re_s4[0][36]}}, re_s4[0]} + {{2{re_s4[1][36]}}, re_s4[1]}
           + {{2{re_s4[2][36]}}, re_s4[2]} + {{2{re_s4[3][36]}}, re_s4[3]};
    im_s5 <= {{2{im_s4[0][36]}}, im_s4[0]} + {{2{im_s4[1][36]}}, im_s4[1]}
           + {{2{im_s4[2][36]}}, im_s4[2]} + {{2{im_s4[3][36]}}, im_s4[3]};

    // tone sum
    if (first_s[5]) begin
      re_s6 <= {{5{re_s5[38]}}, re_s5};
      im_s6 <= {{5{im_s5[38]}}, im_s5};
    end else begin
      re_s6 <= re_s6 + {{5{re_s5[38]}}, re_s5};
      im_s6 <= im_s6 + {{5{im_s5[38]}}, im_s5};
    end

    // round, shift, saturate
    re_s7 <= {re_s6[43], re_s6} + ({44'd0, 1'b1} << (shift - 6'd1));
    im_s7 <= {im_s6[43], im_s6} + ({44'd0, 1'b1} << (shift - 6'd1));
    re_s8 <= $signed(re_s7) >>> shift;
    im_s8 <= $signed(im_s7) >>> shift;
    re_s9 <= saturate(re_s8);
    im_s9 <= saturate(im_s8);
    sat_s9 <= !fits16(re_s8[44:15]) || !fits16(im_s8[44:15]);
  end

  function fits16;
    input [44:15] value;
    begin
      fits16 = (value == {30{1'b0}}) || (value == {30{1'b1}});
    end
  endfunction

  function [15:0] saturate;
    input [44:0] value;
    begin
      if (fits16(value[44:15]))
        saturate = value[15:0];
      else if (value[44])
        saturate = 16'h8000;
      else
        saturate = 16'h7fff;
    end
  endfunction

  // tone results are kept at the last group and carried to the buffer write
  reg  [8:7] done_s;
  reg        write_s9;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_s   <= 2'd0;
      write_s9 <= 1'b0;
    end else begin
      done_s   <= {done_s[7], last_s[6]};
      write_s9 <= done_s[8] && !tone_s[8][10];
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sat_seen <= 1'b0;
    else if (state == S_EXP || (state == S_EMIT && sent_count == TONES))
      sat_seen <= 1'b0;
    else if (write_s9 && sat_s9)
      sat_seen <= 1'b1;

  // GRID BUFFER AND OUTPUT

  wire [31:0] buffer_q;
  wire        buffer_re;
  reg         buffer_pending;
  reg  [31:0] out_data [0:1];
  reg         out_write;
  reg         out_read;
  reg  [1:0]  out_count;
  wire        out_take = grid_valid && grid_ready;

  prach_sram_dp #(.AW(10), .DW(32)) u_grid (
    .clk   (clk),
    .we    (write_s9),
    .waddr (tone_s[9][9:0]),
    .wdata ({re_s9, im_s9}),
    .re    (buffer_re),
    .raddr (emit_addr),
    .rdata (buffer_q)
  );

  assign buffer_re = (state == S_EMIT) && (emit_addr != TONES) &&
                     ({1'b0, out_count} + {2'd0, buffer_pending} < 3'd2 + {2'd0, out_take});

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emit_addr      <= 10'd0;
      sent_count     <= 10'd0;
      buffer_pending <= 1'b0;
      out_write      <= 1'b0;
      out_read       <= 1'b0;
      out_count      <= 2'd0;
    end else begin
      buffer_pending <= buffer_re;
      if (state != S_EMIT) begin
        emit_addr  <= 10'd0;
        sent_count <= 10'd0;
      end else begin
        if (buffer_re)
          emit_addr <= emit_addr + 10'd1;
        if (out_take)
          sent_count <= sent_count + 10'd1;
      end
      if (buffer_pending)
        out_write <= ~out_write;
      if (out_take)
        out_read <= ~out_read;
      out_count <= out_count + {1'b0, buffer_pending} - {1'b0, out_take};
    end

  always @(posedge clk)
    if (buffer_pending)
      out_data[out_write] <= buffer_q;

  assign grid_valid = (out_count != 2'd0);
  assign grid_data  = out_data[out_read];
  assign grid_first = (sent_count == 10'd0);
  assign grid_last  = (sent_count == TONES - 1);

  // HEADER

  reg        header_source;
  reg        header_trained;
  reg        header_errors;
  reg        header_filled;
  reg        header_drops;
  reg [25:0] header_freq;

  always @(posedge clk)
    if (state == S_IDLE && rec_count != 0 && !rec_pop && !pend_pop && !head_nogrid &&
        !head_dropped && pend_count != 0) begin
      grid_drops      <= head[96:81];
      header_trained  <= head[123];
      header_freq     <= head[122:97];
      header_drops    <= head[80];
      header_filled   <= head[79];
      grid_occasion   <= head[78:47];
      grid_sfn        <= head[46:37];
      grid_subframe   <= head[36:33];
      grid_format     <= head[32:31];
      grid_band_start <= head[30:20];
      grid_occ_index  <= head[126:124];
      grid_occ_log2   <= head[128:127];
      grid_link_err   <= head[18:3];
      header_source   <= head[2];
      header_errors   <= (head[18:3] != 16'd0);
    end

  always @(posedge clk)
    if (state == S_DRAIN)
      grid_exponent <= {4'd0, exponent} + {2'd0, shift} - 8'd12;

  // occasions dropped in the core are flagged on the next grid that leaves
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      drops_pending <= 1'b0;
    else if (grid_drop)
      drops_pending <= 1'b1;
    else if (grid_sent)
      drops_pending <= 1'b0;

  assign grid_antenna = {LANE[0], antenna};
  assign grid_freq    = antenna ? header_freq[25:13] : header_freq[12:0];
  assign grid_flags   = {9'd0, header_trained, lane_sat[antenna], header_source, sat_seen, header_drops || drops_pending,
                         header_filled, header_errors};

endmodule
