// Phase rotate and coherent combine of one lane, with one accumulator engine per antenna.
module combine #(
  parameter J         = 4,
  parameter KA        = 896,
  parameter UM        = 28,
  parameter NB        = 96,
  parameter BM        = 12,
  parameter SLOTS     = 4,
  parameter FORMAT3   = 0,     // format 3 served, NB and BM must hold its taps
  parameter TABLE_DIR = "rtl/core/tables/"
) (
  input                                         clk,
  input                                         rst_n,

  // WINDOW INFO
  input                                         info_valid,
  input      [5:0]                              info_tag,
  input      [3:0]                              info_class,
  input      [14:0]                             info_t_w,
  input                                         info_first,
  input                                         info_last,
  input                                         info_bank,
  input      [10:0]                             info_band_start,
  input      [1:0]                              info_format,
  input      [1:0]                              info_turn,
  input      [25:0]                             info_freq,    // offsets of antennas 1 and 0

  // WEIGHT TABLE
  input                                         wt_we,
  input      [4+$clog2(12*J):0]                 wt_addr,
  input      [35:0]                             wt_wdata,
  output reg [1:0]                              wt_bank_busy,

  // BIN BUFFERS
  input                                         bb0_avail,
  input                                         bb1_avail,
  input      [$clog2(SLOTS)-1:0]                bb0_slot,
  input      [$clog2(SLOTS)-1:0]                bb1_slot,
  input      [5:0]                              bb0_tag,
  input      [5:0]                              bb1_tag,
  input                                         bb0_sat,
  input                                         bb1_sat,
  output                                        bb_start,
  output                                        bb_re,
  output     [$clog2(SLOTS)+$clog2(NB)-1:0]     bb_raddr,
  input      [35:0]                             bb0_rdata,
  input      [35:0]                             bb1_rdata,
  output                                        bb_release,

  // HAND-OVER
  output                                        grid_ready,
  output                                        grid_bank,
  output     [5:0]                              grid_tag,
  output reg [1:0]                              grid_sat,    // per antenna, with grid_ready
  input                                         ici_bank_free,
  input                                         ici_free_bank,
  input                                         acc_re,
  input                                         acc_rbank,
  input      [((KA > 1) ? $clog2(KA) : 1)-1:0]  acc_raddr,
  output     [63:0]                             acc_rdata0,
  output     [63:0]                             acc_rdata1,

  // STATUS
  output                                        win_done,
  output     [5:0]                              win_done_tag,
  output reg [3:0]                              err_event,

  // ACCUMULATOR WRITE PROBE
  output                                        probe_valid,
  output     [((KA > 1) ? $clog2(KA) : 1)+6:0]  probe_update,   // {tap[2:0], base, last, bank, tone}
  output     [127:0]                            probe_sum,      // {im, re} of antenna 1, then 0
  output     [99:0]                             probe_product
);

  localparam AW  = (KA > 1) ? $clog2(KA) : 1;
  localparam BW  = $clog2(NB);
  localparam SW  = $clog2(SLOTS);
  localparam RW  = SW + BW;                // bin buffer address
  localparam TW  = (J > 1) ? $clog2(J) : 1;
  localparam WX  = $clog2(12 * J);
  localparam WAW = 5 + WX;
  localparam KW  = AW + 1;                 // accumulator key {bank, tone}
  localparam IW  = 68;

  localparam [SW:0] DEPTH  = {1'b1, {SW{1'b0}}};

  // Accumulator tone 0 is k_abs = 12 band_start + 7 - UM. In format 3 the tones are four fine tones
  // apart and tone 0 is k_abs = 12 band_start + 48 - 4 UM. Residue and first tap bin of tone 0 do
  // not depend on band_start. The offset keeps the integer division on positive numbers.
  localparam integer TONE0  = 7 - UM;
  localparam integer TONE3  = 48 - 4 * UM;
  localparam integer LIFT   = 1024;
  localparam integer R0     = (TONE0 + 12 * LIFT) % 12;
  localparam integer Q0     = (TONE0 + 12 * LIFT) / 12 - LIFT;
  localparam integer QLAST  = (TONE0 + KA - 1 + 12 * LIFT) / 12 - LIFT;
  localparam integer R3     = (TONE3 + 12 * LIFT) % 12;
  localparam integer Q3     = (TONE3 + 12 * LIFT) / 12 - LIFT;
  localparam integer Q3LAST = (TONE3 + 4 * (KA - 1) + 12 * LIFT) / 12 - LIFT;
  localparam integer TAP0   = (J == 1) ? 0 : 1 - J / 2;
  localparam integer B0     = Q0 + BM + TAP0;
  localparam integer BLAST  = QLAST + BM + TAP0 + J - 1;
  localparam integer B3     = Q3 + BM + TAP0;
  localparam integer B3LAST = Q3LAST + BM + TAP0 + J - 1;

  // Integer structure constants narrowed to the counters they load.
  /* verilator lint_off WIDTHTRUNC */
  localparam signed [15:0] TONE0_K    = TONE0;
  localparam signed [15:0] TONE3_K    = TONE3;
  localparam [3:0]         R0_4       = R0;
  localparam [3:0]         R3_4       = R3;
  localparam [RW-1:0]      B0_A       = B0;
  localparam [RW-1:0]      B3_A       = B3;
  localparam [RW-1:0]      SLOT_WORDS = NB;
  localparam [WX-1:0]      W0         = R0 * J;
  localparam [WX-1:0]      W3         = R3 * J;
  localparam [WX-1:0]      W_STEP0    = 1;
  localparam [WX-1:0]      W_STEP3    = 3 * J + 1;
  localparam [TW-1:0]      TAP_END    = J - 1;
  localparam [AW-1:0]      TONE_END   = KA - 1;
  /* verilator lint_on WIDTHTRUNC */

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILL = 2'd1;
  localparam [1:0] HELD = 2'd2;

  // An unknown module name stops elaboration when the structure does not fit the bin buffer.
  generate
    if (B0 < 0 || BLAST >= NB || J < 1 || J > 8 || KA > 1024 || NB > 1024 || (1 << SW) != SLOTS ||
        (FORMAT3 != 0 && (B3 < 0 || B3LAST >= NB))) begin : g_bad
      combine_parameters_out_of_range u_stop ();
    end
  endgenerate

  integer i;

  // INFO FIFO
  reg  [IW-1:0] info_mem [0:SLOTS-1];
  reg  [SW:0]   info_wr;
  reg  [SW:0]   info_rd;
  wire [SW:0]   info_count = info_wr - info_rd;
  wire          info_full  = info_count == DEPTH;
  wire          info_empty = info_count == 0;

  // The weight bank of every entry is also kept in flops for wt_bank_busy, so that the entries
  // themselves can sit in distributed RAM.
  reg  [SLOTS-1:0] info_wbank;

  always @(posedge clk)
    if (info_valid & ~info_full) begin
      info_mem[info_wr[SW-1:0]]   <= {info_format == 2'b11, info_freq, info_turn, info_tag,
                                      info_class, info_t_w, info_first, info_last, info_bank,
                                      info_band_start};
      info_wbank[info_wr[SW-1:0]] <= info_bank;
    end

  wire [IW-1:0] head       = info_mem[info_rd[SW-1:0]];
  wire          head_f3    = (FORMAT3 != 0) & head[67];
  wire [25:0]   head_freq  = head[66:41];
  wire [1:0]    head_turn  = head[40:39];
  wire [5:0]    head_tag   = head[38:33];
  wire [3:0]    head_class = head[32:29];
  wire [14:0]   head_t_w   = head[28:14];
  wire          head_first = head[13];
  wire          head_last  = head[12];
  wire          head_wbank = head[11];
  wire [10:0]   head_band  = head[10:0];

  // SETUP
  reg        next_busy;
  reg        next_ready;
  reg [3:0]  next_count;
  reg [14:0] next_k;
  reg [14:0] next_t;
  reg [14:0] next_phase;
  reg [14:0] next_step;
  reg [5:0]  next_tag;
  reg [3:0]  next_class;
  reg        next_f3;
  reg        next_first;
  reg        next_last;
  reg        next_wbank;

  // The offset phases q = floor(f T / 4096) of the two antennas, T the window centre. The lane's
  // first antenna turns the phasor by q0 and the second turns the coefficient by q1 - q0.
  reg signed [17:0] next_centre;
  reg signed [12:0] next_freq0;
  reg signed [12:0] next_freq1;
  /* verilator lint_off UNUSEDSIGNAL */
  reg signed [30:0] next_q0_full;
  reg signed [30:0] next_q1_full;
  /* verilator lint_on UNUSEDSIGNAL */
  reg        [14:0] next_theta;
  reg        [14:0] next_rotation;

  // Every phase sum is reduced as q mod 24576 = ((q >>> 13) mod 3) 8192 + q[12:0], because
  // 24576 is 3 x 8192. This takes a small table in place of a compare and a subtraction.
  localparam [127:0] THIRDS = 128'h92492492492492494924924924924924;   // (q >>> 13) mod 3

  function [14:0] phase_mod;
    input [18:0] q;
    begin
      phase_mod = {THIRDS[{q[18:13], 1'b0} +: 2], q[12:0]};
    end
  endfunction

  wire signed [15:0] band     = {{5{head_band[10]}}, head_band};
  wire signed [15:0] k_signed = (band <<< 3) + (band <<< 2) + (head_f3 ? TONE3_K : TONE0_K);
  wire        [14:0] k_mod    = phase_mod({{3{k_signed[15]}}, k_signed});
  wire        [14:0] t_mod    = phase_mod({4'd0, head_t_w});
  wire        [14:0] t4_mod   = phase_mod({2'd0, head_t_w, 2'd0});

  // window centre T = t_w + 24576 turn + 1024, with turn from -2 to 1
  reg  signed [17:0] turn_base;

  always @* begin
    case (head_turn)
      2'b01:   turn_base = 18'sd25600;
      2'b10:   turn_base = -18'sd48128;
      2'b11:   turn_base = -18'sd23552;
      default: turn_base = 18'sd1024;
    endcase
  end

  wire signed [17:0] centre = $signed({3'b000, head_t_w}) + turn_base;

  wire signed [18:0] q0 = next_q0_full[30:12];
  wire signed [18:0] q1 = next_q1_full[30:12];

  // The start phase k t_w mod 24576 is formed one bit of t_w per cycle, most significant first.
  wire [15:0] doubled     = {next_phase, 1'b0};
  wire [14:0] doubled_mod = phase_mod({3'd0, doubled});
  wire [15:0] added       = {1'b0, doubled_mod} + (next_t[14] ? {1'b0, next_k} : 16'd0);
  wire [14:0] added_mod   = phase_mod({3'd0, added});

  wire pop = ~next_busy & ~next_ready & ~info_empty;
  wire start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_wr    <= 0;
      info_rd    <= 0;
      next_busy  <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (info_valid & ~info_full)
        info_wr <= info_wr + 1'b1;
      if (pop) begin
        info_rd   <= info_rd + 1'b1;
        next_busy <= 1'b1;
      end
      if (next_busy & (next_count == 4'd14)) begin
        next_busy  <= 1'b0;
        next_ready <= 1'b1;
      end
      if (start)
        next_ready <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      next_count <= 4'd0;
      next_k     <= k_mod;
      next_t     <= t_mod;
      next_phase <= 15'd0;
      next_step  <= head_f3 ? t4_mod : t_mod;
      next_tag   <= head_tag;
      next_class <= head_class ^ {head_f3, 3'b000};   // format 3 weights are classes 8 to 15
      next_f3    <= head_f3;
      next_first <= head_first;
      next_last  <= head_last;
      next_wbank <= head_wbank;
      next_centre <= centre;
      next_freq0 <= head_freq[12:0];
      next_freq1 <= head_freq[25:13];
    end else if (next_busy) begin
      next_count <= next_count + 1'b1;
      next_t     <= {next_t[13:0], 1'b0};
      next_phase <= added_mod;
    end
  end

  // offset phases, settled long before the serial phase is done
  always @(posedge clk) begin
    next_q0_full <= next_freq0 * next_centre;
    next_q1_full <= next_freq1 * next_centre;
    next_theta   <= phase_mod(q0);
    next_rotation    <= phase_mod(q1 - q0);
  end

  wire [15:0] start_sum   = {1'b0, next_phase} + {1'b0, next_theta};
  wire [14:0] start_phase = phase_mod({3'd0, start_sum});

  // BANK OWNERSHIP
  reg  [1:0] bank_state0;
  reg  [1:0] bank_state1;
  reg        grid_open;
  reg        cur_bank;

  wire       new_bank   = ~cur_bank;
  wire [1:0] new_state  = new_bank ? bank_state1 : bank_state0;
  wire       start_grid = next_first | ~grid_open;
  wire       bank_ok    = ~start_grid | (new_state == FREE);

  // ISSUE
  reg              run;
  reg [AW-1:0]     tone;
  reg [TW-1:0]     tap;
  reg [3:0]        residue;
  reg [RW-1:0]     tone_bin;                // bin buffer address of tap 0
  reg [RW-1:0]     bin;
  reg [WX-1:0]     weight_index;
  reg [14:0]       phase;
  reg [14:0]       step;
  reg              win_first;
  reg              win_last;
  reg              win_wbank;
  reg [3:0]        win_class;
  reg [5:0]        win_tag;
  reg              win_f3;

  assign start = ~run & next_ready & bb0_avail & bb1_avail & bank_ok;

  // NB x slot as a sum of shifted constants, because synthesis maps a product to a multiplier
  function [RW-1:0] slot_base;
    input [SW-1:0] slot;
    integer s;
    begin
      slot_base = {RW{1'b0}};
      for (s = 0; s < SW; s = s + 1)
        if (slot[s])
          slot_base = slot_base + (SLOT_WORDS << s);
    end
  endfunction

  wire [RW-1:0] start_bin = slot_base(bb0_slot) + (next_f3 ? B3_A : B0_A);

  wire advance    = run & ~wt_we;   // a weight write takes the table port for one issue cycle
  wire last_tap   = tap == TAP_END;
  wire last_tone  = tone == TONE_END;
  wire window_end = last_tap & last_tone;
  wire wrap       = win_f3 ? (residue == 4'd8) : (residue == 4'd11);

  wire [15:0] phase_sum  = {1'b0, phase} + {1'b0, step};
  wire [14:0] phase_next = phase_mod({3'd0, phase_sum});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run <= 1'b0;
    else if (start)
      run <= 1'b1;
    else if (advance & window_end)
      run <= 1'b0;
  end

  always @(posedge clk) begin
    if (start) begin
      tone         <= {AW{1'b0}};
      tap          <= {TW{1'b0}};
      residue      <= next_f3 ? R3_4 : R0_4;
      tone_bin     <= start_bin;
      bin          <= start_bin;
      weight_index <= next_f3 ? W3 : W0;
      phase        <= start_phase;
      step         <= next_step;
      win_first    <= start_grid;
      win_last     <= next_last;
      win_wbank    <= next_wbank;
      win_class    <= next_class;
      win_tag      <= next_tag;
      win_f3       <= next_f3;
    end else if (advance) begin
      if (last_tap) begin
        tap          <= {TW{1'b0}};
        tone         <= tone + 1'b1;
        residue      <= wrap ? 4'd0 : residue + (win_f3 ? 4'd4 : 4'd1);
        tone_bin     <= tone_bin + wrap;
        bin          <= tone_bin + wrap;
        weight_index <= wrap ? {WX{1'b0}} : weight_index + (win_f3 ? W_STEP3 : W_STEP0);
        phase        <= phase_next;
      end else begin
        tap          <= tap + 1'b1;
        bin          <= bin + 1'b1;
        weight_index <= weight_index + 1'b1;
      end
    end
  end

  assign bb_start = start;

  // LANE SATURATION
  // The flags of a grid are kept until its hand-over, because the next grid may start before it.
  reg [1:0] open_sat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_sat <= 2'b00;
      grid_sat <= 2'b00;
    end else begin
      if (start)
        open_sat <= (start_grid ? 2'b00 : open_sat) | {bb1_sat, bb0_sat};
      if (advance & window_end & win_last)
        grid_sat <= open_sat;
    end
  end

  // GRID CONTROL
  wire ici_state_ok = (ici_free_bank ? bank_state1 : bank_state0) == HELD;
  wire ici_read_ok  = (acc_rbank ? bank_state1 : bank_state0) == HELD;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state0 <= FREE;
      bank_state1 <= FREE;
      grid_open   <= 1'b0;
      cur_bank    <= 1'b1;
    end else begin
      if (start & start_grid) begin
        cur_bank  <= new_bank;
        grid_open <= 1'b1;
        if (new_bank) bank_state1 <= FILL;
        else          bank_state0 <= FILL;

        // A new grid while one is open drops the open grid and frees its bank.
        if (grid_open) begin
          if (cur_bank) bank_state1 <= FREE;
          else          bank_state0 <= FREE;
        end
      end else if (advance & window_end & win_last) begin
        grid_open <= 1'b0;
      end

      if (grid_ready) begin
        if (grid_bank) bank_state1 <= HELD;
        else           bank_state0 <= HELD;
      end

      if (ici_bank_free & ici_state_ok) begin
        if (ici_free_bank) bank_state1 <= FREE;
        else               bank_state0 <= FREE;
      end
    end
  end

  // PIPELINE CONTROL
  reg [11:1]      valid;
  reg [9:1]       zero;
  reg [6:1]       window_last;
  reg [11:1]      grid_last;
  reg [11*KW-1:0] key_pipe;
  reg [11*6-1:0]  tag_pipe;
  reg [RW-1:0]    bin1, bin2, bin3, bin4, bin5;
  reg [WAW-1:0]   weight_addr1;

  // The start pulse is followed too, for the turn of the second antenna.
  reg [5:1] turn_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= 11'd0;
      turn_pipe <= 5'd0;
    end else begin
      valid     <= {valid[10:1], advance};
      turn_pipe <= {turn_pipe[4:1], start};
    end
  end

  always @(posedge clk) begin
    zero         <= {zero[8:1], win_first & (tap == {TW{1'b0}})};
    window_last  <= {window_last[5:1], window_end};
    grid_last    <= {grid_last[10:1], window_end & win_last};
    key_pipe     <= {key_pipe[10*KW-1:0], cur_bank, tone};
    tag_pipe     <= {tag_pipe[10*6-1:0], win_tag};
    bin1         <= bin;
    bin2         <= bin1;
    bin3         <= bin2;
    bin4         <= bin3;
    bin5         <= bin4;
    weight_addr1 <= {win_wbank, win_class, weight_index};
  end

  // {last window of the grid, tap} for the probe, J of up to 8
  wire [2:0]      tap_wide;
  reg  [10*4-1:0] step_pipe;

  generate
    if (TW < 3) begin : g_tap_pad
      assign tap_wide = {{(3 - TW){1'b0}}, tap};
    end else begin : g_tap_full
      assign tap_wide = tap[2:0];
    end
  endgenerate

  always @(posedge clk)
    step_pipe <= {step_pipe[9*4-1:0], win_last, tap_wide};

  wire [KW-1:0] key8  = key_pipe[8*KW-1 -: KW];
  wire [KW-1:0] key9  = key_pipe[9*KW-1 -: KW];
  wire [KW-1:0] key10 = key_pipe[10*KW-1 -: KW];
  wire [KW-1:0] key11 = key_pipe[11*KW-1 -: KW];

  // WEIGHTS AND PHASOR (S1 to S3)
  reg          wt_we_q;
  reg [WAW-1:0] wt_addr_q;
  reg [35:0]   wt_wdata_q;
  wire [35:0]  weight_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wt_we_q <= 1'b0;
    else
      wt_we_q <= wt_we;
  end

  always @(posedge clk) begin
    wt_addr_q  <= wt_addr;
    wt_wdata_q <= wt_wdata;
  end

  prach_sram_sp #(
    .AW (WAW),
    .DW (36)
  ) u_weights (
    .clk   (clk),
    .we    (wt_we_q),
    .re    (valid[1]),
    .addr  (wt_we_q ? wt_addr_q : weight_addr1),
    .wdata (wt_wdata_q),
    .rdata (weight_word)
  );

  // The table is free in the start cycle, which reads the second antenna's turn for the window.
  wire signed [17:0] p_re;
  wire signed [17:0] p_im;

  phasor_rom #(
    .TABLE_DIR (TABLE_DIR)
  ) u_phasor (
    .clk   (clk),
    .valid (advance | start),
    .phase (run ? phase : next_rotation),
    .p_re  (p_re),
    .p_im  (p_im)
  );

  reg signed [17:0] weight_re3;
  reg signed [17:0] weight_im3;

  always @(posedge clk) begin
    weight_re3 <= weight_word[35:18];
    weight_im3 <= weight_word[17:0];
  end

  // TURN OF THE SECOND ANTENNA
  // The phasor of the start cycle is held until the last update of the previous window has
  // passed S5, and then replaces the turn in use.
  reg signed [17:0] turn_next_re, turn_next_im;
  reg signed [17:0] turn_re, turn_im;

  always @(posedge clk) begin
    if (turn_pipe[3]) begin
      turn_next_re <= p_re;
      turn_next_im <= p_im;
    end
    if (turn_pipe[5]) begin
      turn_re <= turn_next_re;
      turn_im <= turn_next_im;
    end
  end

  // COEFFICIENT (S3 to S7)
  reg signed [35:0] pc_rr, pc_ii, pc_ri, pc_ir;
  reg signed [17:0] c_re5, c_im5;
  reg signed [17:0] c_re6, c_im6;
  reg signed [17:0] c_re7, c_im7;
  /* verilator lint_off UNUSEDSIGNAL */
  reg signed [35:0] turn_rr, turn_ii, turn_ri, turn_ir;
  /* verilator lint_on UNUSEDSIGNAL */
  reg signed [17:0] c1_re7, c1_im7;

  always @(posedge clk) begin
    pc_rr <= p_re * weight_re3;
    pc_ii <= p_im * weight_im3;
    pc_ri <= p_re * weight_im3;
    pc_ir <= p_im * weight_re3;
  end

  // 21-bit value saturated to 18 bits
  function [17:0] sat18;
    input signed [20:0] v;
    begin
      if (v[20:17] == 4'b0000 || v[20:17] == 4'b1111)
        sat18 = v[17:0];
      else
        sat18 = {v[20], {17{~v[20]}}};
    end
  endfunction

  // sat18((v + 2^15) >>> 16). The rounding shift drops the low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function [17:0] round_sat;
    input signed [36:0] v;
    reg   signed [36:0] r;
    begin
      r = v + 37'sd32768;
      round_sat = sat18(r[36:16]);
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    c_re5 <= round_sat({pc_rr[35], pc_rr} - {pc_ii[35], pc_ii});
    c_im5 <= round_sat({pc_ri[35], pc_ri} + {pc_ir[35], pc_ir});
  end

  always @(posedge clk) begin
    turn_rr <= c_re5 * turn_re;
    turn_ii <= c_im5 * turn_im;
    turn_ri <= c_re5 * turn_im;
    turn_ir <= c_im5 * turn_re;
    c_re6   <= c_re5;
    c_im6   <= c_im5;
  end

  // each product is shifted down by 16 before the sum
  always @(posedge clk) begin
    c1_re7 <= sat18({turn_rr[35], turn_rr[35:16]} - {turn_ii[35], turn_ii[35:16]});
    c1_im7 <= sat18({turn_ri[35], turn_ri[35:16]} + {turn_ir[35], turn_ir[35:16]});
    c_re7  <= c_re6;
    c_im7  <= c_im6;
  end

  // (v + 2^11) >>> 12
  /* verilator lint_off UNUSEDSIGNAL */
  function [24:0] round12;
    input signed [36:0] v;
    reg   signed [36:0] r;
    begin
      r = v + 37'sd2048;
      round12 = r[36:12];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // BIN READ (S5) AND SLOT RELEASE (S6)
  assign bb_re        = valid[5];
  assign bb_raddr     = bin5;
  assign bb_release   = valid[6] & window_last[6];
  assign win_done     = bb_release;
  assign win_done_tag = tag_pipe[6*6-1 -: 6];

  // FORWARD SELECT (S8)
  // The word is read at S8 and written back at S10, so the update one ahead (S9) and the one two
  // ahead (S10, whose write the read cannot see) are forwarded. The read is skipped when either
  // matches, because a read of the word being written returns no defined data on the FPGA.
  wire fwd_write_next = valid[9] & (key9 == key8);
  wire fwd_hold_next  = valid[10] & (key10 == key8);
  wire read8          = valid[8] & ~zero[8] & ~fwd_write_next & ~fwd_hold_next;
  reg  fwd_write9;
  reg  fwd_hold9;
  reg  [1:0] base10;       // 0 read, 1 and 2 forwarded from one and two updates ahead, 3 zero

  always @(posedge clk) begin
    fwd_write9 <= fwd_write_next;
    fwd_hold9  <= fwd_hold_next;
    base10     <= zero[9] ? 2'd3 : fwd_write9 ? 2'd1 : fwd_hold9 ? 2'd2 : 2'd0;
  end

  // ACCUMULATOR ENGINES
  reg ici_bank_q;

  always @(posedge clk)
    if (acc_re)
      ici_bank_q <= acc_rbank;

  wire [63:0] ici_word [0:1];

  genvar a, b;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_ant
      wire [35:0] x_word = (a == 0) ? bb0_rdata : bb1_rdata;
      wire signed [17:0] coef_re = (a == 0) ? c_re7 : c1_re7;
      wire signed [17:0] coef_im = (a == 0) ? c_im7 : c1_im7;

      reg signed [17:0] x_re7, x_im7;
      reg signed [35:0] cx_rr, cx_ii, cx_ri, cx_ir;
      reg signed [24:0] prod_re9, prod_im9;
      reg        [31:0] sum_re10, sum_im10;
      reg        [31:0] sum_re11, sum_im11;
      reg signed [24:0] prod_re10, prod_im10;
      wire       [63:0] bank_word [0:1];

      // product
      always @(posedge clk) begin
        x_re7 <= x_word[35:18];
        x_im7 <= x_word[17:0];
        cx_rr <= coef_re * x_re7;
        cx_ii <= coef_im * x_im7;
        cx_ri <= coef_re * x_im7;
        cx_ir <= coef_im * x_re7;
      end

      always @(posedge clk) begin
        prod_re9 <= round12({cx_rr[35], cx_rr} - {cx_ii[35], cx_ii});
        prod_im9 <= round12({cx_ri[35], cx_ri} + {cx_ir[35], cx_ir});
      end

      // accumulate loop
      wire [63:0] word9   = key9[KW-1] ? bank_word[1] : bank_word[0];
      wire [31:0] base_re = zero[9]    ? 32'd0 :
                            fwd_write9 ? sum_re10 :
                            fwd_hold9  ? sum_re11 : word9[63:32];
      wire [31:0] base_im = zero[9]    ? 32'd0 :
                            fwd_write9 ? sum_im10 :
                            fwd_hold9  ? sum_im11 : word9[31:0];
      wire [31:0] next_re = base_re + {{7{prod_re9[24]}}, prod_re9};
      wire [31:0] next_im = base_im + {{7{prod_im9[24]}}, prod_im9};

      always @(posedge clk) begin
        sum_re10 <= next_re;
        sum_im10 <= next_im;
        sum_re11 <= sum_re10;
        sum_im11 <= sum_im10;
      end

      // copy of the product that made the S10 write, for the probe only
      always @(posedge clk) begin
        prod_re10 <= prod_re9;
        prod_im10 <= prod_im9;
      end

      assign probe_sum[64*a +: 64]     = {sum_im10, sum_re10};
      assign probe_product[50*a +: 50] = {prod_im10, prod_re10};

      // banks
      for (b = 0; b < 2; b = b + 1) begin : g_bank
        wire combine_port = valid[8] & (key8[KW-1] == b);

        prach_sram_dp #(
          .AW       (AW),
          .DW       (64),
          .READ_OLD (0)
        ) u_acc (
          .clk   (clk),
          .we    (valid[10] & (key10[KW-1] == b)),
          .waddr (key10[AW-1:0]),
          .wdata ({sum_re10, sum_im10}),
          .re    (combine_port ? read8 : acc_re & (acc_rbank == b)),
          .raddr (combine_port ? key8[AW-1:0] : acc_raddr),
          .rdata (bank_word[b])
        );
      end

      assign ici_word[a] = ici_bank_q ? bank_word[1] : bank_word[0];

`ifdef ASSERTIONS
      // Simulation only: the shadow is a sequential model and reset only gates the checks.
      /* verilator lint_off BLKSEQ */
      /* verilator lint_off SYNCASYNCNET */
      // Shadow accumulators updated in issue order with no pipeline: every forwarded sum must match.
      reg [31:0] shadow_re [0:(1<<KW)-1];
      reg [31:0] shadow_im [0:(1<<KW)-1];
      reg [31:0] expect_re, expect_im;
      reg        check_ici;
      reg [KW-1:0] check_key;

      always @(posedge clk) begin
        check_ici <= 1'b0;
        if (rst_n & valid[9]) begin
          expect_re = (zero[9] ? 32'd0 : shadow_re[key9]) + {{7{prod_re9[24]}}, prod_re9};
          expect_im = (zero[9] ? 32'd0 : shadow_im[key9]) + {{7{prod_im9[24]}}, prod_im9};
          if (expect_re !== next_re || expect_im !== next_im)
            $display("ERROR %m: accumulator %0d:%0d is %h %h, sequential %h %h",
                     key9[KW-1], key9[AW-1:0], next_re, next_im, expect_re, expect_im);
          shadow_re[key9] = expect_re;
          shadow_im[key9] = expect_im;
        end
        if (rst_n & acc_re & ~(valid[8] & (key8[KW-1] == acc_rbank))) begin
          check_ici <= 1'b1;
          check_key <= {acc_rbank, acc_raddr};
        end
        if (check_ici & (ici_word[a] !== {shadow_re[check_key], shadow_im[check_key]}))
          $display("ERROR %m: hand-over read %0d:%0d is %h, sequential %h %h",
                   check_key[KW-1], check_key[AW-1:0], ici_word[a], shadow_re[check_key],
                   shadow_im[check_key]);
      end
      /* verilator lint_on SYNCASYNCNET */
      /* verilator lint_on BLKSEQ */
`endif
    end
  endgenerate

  assign acc_rdata0 = ici_word[0];
  assign acc_rdata1 = ici_word[1];

  // PROBE (S10)
  assign probe_valid  = valid[10];
  assign probe_update = {step_pipe[10*4-2 -: 3], base10, step_pipe[10*4-1], key10};

  // HAND-OVER (S11)
  assign grid_ready = valid[11] & grid_last[11];
  assign grid_bank  = key11[KW-1];
  assign grid_tag   = tag_pipe[11*6-1 -: 6];

  // WEIGHT BANKS IN USE
  reg [SW-1:0] entry;

  always @* begin
    wt_bank_busy = 2'b00;
    for (i = 0; i < SLOTS; i = i + 1) begin
      entry = i[SW-1:0] - info_rd[SW-1:0];
      if ({1'b0, entry} < info_count)
        wt_bank_busy[info_wbank[i]] = 1'b1;
    end
    if (next_busy | next_ready)
      wt_bank_busy[next_wbank] = 1'b1;
    if (run)
      wt_bank_busy[win_wbank] = 1'b1;
    if (valid[1])
      wt_bank_busy[weight_addr1[WAW-1]] = 1'b1;
  end

  // ERRORS
  wire slot_mismatch = (next_tag != bb0_tag) | (next_tag != bb1_tag) | (bb0_slot != bb1_slot);
  wire order_error   = next_first ? grid_open : ~grid_open;
  wire ici_error     = (ici_bank_free & ~ici_state_ok) | (acc_re & ~ici_read_ok);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      err_event <= 4'd0;
    else
      err_event <= {ici_error, start & order_error, start & slot_mismatch, info_valid & info_full};
  end

`ifdef ASSERTIONS
  always @(posedge clk)
    if (rst_n) begin
      if (info_valid & info_full)
        $display("ERROR %m: window info refused, FIFO full");
      if (start & slot_mismatch)
        $display("ERROR %m: window %0d starts on slots tagged %0d and %0d", next_tag, bb0_tag,
                 bb1_tag);
      if (ici_error)
        $display("ERROR %m: correction access to a bank it does not hold");
    end
`endif

endmodule
