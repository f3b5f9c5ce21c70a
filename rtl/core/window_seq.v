// Window sequencer of one FFT lane: cuts the replay passes into the windows of the list.
module window_seq (
  input             clk,
  input             rst_n,

  // window descriptor, taken by every lane on the same cycle
  output            seq_ready,
  input             desc_accept,
  input      [31:0] desc_occasion,
  input      [9:0]  desc_sfn,
  input      [3:0]  desc_subframe,
  input      [1:0]  desc_format,
  input      [10:0] desc_band_start,
  input      [2:0]  desc_occ_index,
  input      [1:0]  desc_occ_log2,
  input             desc_bank,
  input      [16:0] desc_p2_start,
  input      [16:0] desc_p2_len,
  input      [15:0] desc_link_err,
  input             desc_source,
  input             desc_zero_filled,
  input             desc_drops,
  input      [15:0] desc_drop_count,
  input             desc_trained,
  input      [25:0] desc_freq,       // frequency offsets of the lane's two antennas
  input      [6:0]  desc_list_count, // entries in the list that the descriptor selects

  // replay stream
  input             rp_valid,
  output reg        rp_ready,
  input      [31:0] rp_data,
  input             rp_ant,
  input             rp_sow,
  input             rp_eow,
  input             rp_pass,
  input             rp_cut,          // the replay crossing was reset, the pass will not end

  // window list read
  output reg        list_req,
  output     [7:0]  list_addr,       // {bank, format == 1, index[5:0]}
  input             list_ack,
  input      [62:0] list_data,       // bit 63 of the list word is reserved

  // FFT lane input
  output reg        fft_in_valid,
  output reg [31:0] fft_in_data,
  output reg        fft_in_ant,
  output reg        fft_in_first,
  output reg [5:0]  fft_in_tag,

  // bin buffer slots, both antennas
  input      [2:0]  bb_slots_free0,
  input      [2:0]  bb_slots_free1,
  output reg        bb_claim,
  output reg [5:0]  bb_claim_tag,
  output     [10:0] bb_claim_band_start,

  // window info to the combine
  output reg        win_valid,
  output reg [5:0]  win_tag,
  output reg [3:0]  win_class,
  output reg [14:0] win_t_w,
  output reg [1:0]  win_turn,
  output reg        win_first,
  output reg        win_last,
  output            win_bank,
  output     [10:0] win_band_start,
  output     [1:0]  win_format,
  output     [25:0] win_freq,

  // grid record to the correction
  output reg        rec_valid,
  input             rec_ready,
  output     [31:0] rec_occasion,
  output     [9:0]  rec_sfn,
  output     [3:0]  rec_subframe,
  output     [1:0]  rec_format,
  output     [10:0] rec_band_start,
  output     [2:0]  rec_occ_index,
  output     [1:0]  rec_occ_log2,
  output            rec_bank,
  output     [15:0] rec_link_err,
  output            rec_source,
  output reg        rec_dropped,
  output reg        rec_nogrid,
  output            rec_zero_filled,
  output            rec_drops,
  output     [15:0] rec_drop_count,
  output     [25:0] rec_freq,
  output            rec_trained,

  // status
  output reg        window_started,
  output reg        window_done,
  output reg        occasion_dropped,
  output reg        list_error,      // list out of order, or a word out of antenna order
  output            busy
);

  localparam [2:0] S_IDLE   = 3'd0,
                   S_WAIT   = 3'd1,
                   S_RUN    = 3'd2,
                   S_PAD    = 3'd3,
                   S_ZERO   = 3'd4,
                   S_RECORD = 3'd5;

  // DESCRIPTOR

  reg [31:0] occasion;
  reg [9:0]  sfn;
  reg [3:0]  subframe;
  reg [1:0]  format;
  reg [10:0] band_start;
  reg [2:0]  occ_index;
  reg [1:0]  occ_log2;
  reg        bank;
  reg [16:0] p2_start;
  reg        two_passes;
  reg [15:0] link_err;
  reg        source;
  reg        zero_filled;
  reg        drops;
  reg [15:0] drop_count;
  reg        trained;
  reg [25:0] freq;

  always @(posedge clk)
    if (desc_accept) begin
      occasion   <= desc_occasion;
      sfn        <= desc_sfn;
      subframe   <= desc_subframe;
      format     <= desc_format;
      band_start <= desc_band_start;
      occ_index  <= desc_occ_index;
      occ_log2   <= desc_occ_log2;
      bank       <= desc_bank;
      p2_start   <= desc_p2_start;
      two_passes <= (desc_p2_len != 17'd0);
      link_err   <= desc_link_err;
      source     <= desc_source;
      zero_filled <= desc_zero_filled;
      drops      <= desc_drops;
      drop_count <= desc_drop_count;
      trained    <= desc_trained;
      freq       <= desc_freq;
    end

  assign rec_occasion        = occasion;
  assign rec_sfn             = sfn;
  assign rec_subframe        = subframe;
  assign rec_format          = format;
  assign rec_band_start      = band_start;
  assign rec_occ_index       = occ_index;
  assign rec_occ_log2        = occ_log2;
  assign rec_bank            = bank;
  assign rec_link_err        = link_err;
  assign rec_source          = source;
  assign rec_zero_filled     = zero_filled;
  assign rec_drops           = drops;
  assign rec_drop_count      = drop_count;
  assign rec_freq            = freq;
  assign rec_trained         = trained;
  assign win_bank            = bank;
  assign win_band_start      = band_start;
  assign win_format          = format;
  assign win_freq            = freq;
  assign bb_claim_band_start = band_start;

  // LIST ENTRY

  reg  [2:0]  state;
  reg  [62:0] entry;
  reg  [6:0]  count;
  reg         entry_valid;
  reg  [5:0]  index;
  reg         list_done;

  wire        entry_pass  = entry[60];
  wire [16:0] entry_start = entry[59:43];
  wire [11:0] entry_lo    = entry[42:31];
  wire [11:0] entry_hi    = entry[30:19];
  wire [3:0]  entry_class = entry[18:15];
  wire [14:0] entry_t_w   = entry[14:0];
  wire [1:0]  entry_turn  = entry[62:61];
  wire        entry_last  = ({1'b0, index} == count - 7'd1);
  wire        list_pass   = list_data[60];

  // Format 3 walks the format 0 list of its bank.
  assign list_addr = {bank, format == 2'b01, index};

  // WINDOW BEING FED

  // The window keeps a copy of its entry, so the next entry is fetched while the window is fed
  // and the stream is not held at the window end.
  reg  [11:0] window_lo;
  reg  [11:0] window_hi;
  reg  [3:0]  window_class;
  reg  [14:0] window_t_w;
  reg  [1:0]  window_turn;
  reg         window_last;

  // WORD HANDLING

  reg         pass;
  reg  [16:0] frame;
  reg         odd;              // next word is antenna 1
  reg         in_window;
  reg  [11:0] offset;           // sample index in the window
  reg  [6:0]  windows_fed;

  wire        slots_ok    = (bb_slots_free0 != 3'd0) && (bb_slots_free1 != 3'd0);
  wire        pass_start  = (state == S_WAIT) && rp_sow && (rp_pass == pass);
  wire        running     = (state == S_RUN) && !rp_sow;
  wire [16:0] word_frame  = pass_start ? (pass ? p2_start : 17'd0) : frame;
  wire        word_odd    = pass_start ? 1'b0 : odd;
  wire        due         = entry_valid && !list_done && (entry_pass == pass);
  wire        at_start    = due && !in_window && (word_frame == entry_start) && !word_odd;
  wire        passed      = due && !in_window && (word_frame > entry_start);
  wire        stall       = (pass_start || running) &&
                            ((at_start && !slots_ok) || (!in_window && !entry_valid && !list_done));
  wire        take        = rp_valid && rp_ready;
  wire        work        = take && (pass_start || running);
  wire        order_bad   = work && (rp_ant != word_odd);
  wire        feed        = work && !order_bad && (in_window || at_start);
  wire        masked_in   = at_start ? (entry_lo == 12'd0 && entry_hi != 12'd0) :
                                       (offset >= window_lo && offset < window_hi);
  wire        window_end  = in_window && (offset == 12'd2047) && word_odd;
  wire        zero_feed   = (state == S_PAD) || (state == S_ZERO && in_window);
  wire        zero_end    = zero_feed && (offset == 12'd2047) && odd;
  wire        cut_now  = (rp_valid && rp_sow && (state == S_RUN || (state == S_WAIT && pass && !rp_pass))) ||
                            rp_cut;

  always @(*) begin
    case (state)
      S_IDLE:  rp_ready = !(rp_valid && rp_sow && !rp_pass);
      S_WAIT:  rp_ready = !(rp_valid && rp_sow && pass && !rp_pass) && !stall;
      S_RUN:   rp_ready = !(rp_valid && rp_sow) && !stall;
      default: rp_ready = 1'b0;
    endcase
  end

  assign seq_ready = (state == S_IDLE);
  assign busy      = (state != S_IDLE);

  // FFT INPUT

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      fft_in_valid <= 1'b0;
    else
      fft_in_valid <= feed || zero_feed;

  // The data is not looked at while fft_in_valid is low, so the mask leaves out the handshake terms
  // of feed, which are the longest path of the core.
  always @(posedge clk) begin
    fft_in_data  <= (!zero_feed && masked_in) ? rp_data : 32'd0;
    fft_in_ant   <= zero_feed ? odd : word_odd;
    fft_in_first <= zero_feed ? (offset == 12'd0 && !odd) : (feed && at_start);
    fft_in_tag   <= index;
  end

  // CONTROL

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= S_IDLE;
      entry            <= 63'd0;
      count            <= 7'd0;
      entry_valid      <= 1'b0;
      index            <= 6'd0;
      list_done        <= 1'b0;
      list_req         <= 1'b0;
      pass             <= 1'b0;
      frame            <= 17'd0;
      odd              <= 1'b0;
      in_window        <= 1'b0;
      offset           <= 12'd0;
      windows_fed      <= 7'd0;
      window_lo        <= 12'd0;
      window_hi        <= 12'd0;
      window_class     <= 4'd0;
      window_t_w       <= 15'd0;
      window_turn      <= 2'd0;
      window_last      <= 1'b0;
      bb_claim         <= 1'b0;
      bb_claim_tag     <= 6'd0;
      win_valid        <= 1'b0;
      win_tag          <= 6'd0;
      win_class        <= 4'd0;
      win_t_w          <= 15'd0;
      win_turn         <= 2'd0;
      win_first        <= 1'b0;
      win_last         <= 1'b0;
      rec_valid        <= 1'b0;
      rec_dropped      <= 1'b0;
      rec_nogrid       <= 1'b0;
      window_started   <= 1'b0;
      window_done      <= 1'b0;
      occasion_dropped <= 1'b0;
      list_error       <= 1'b0;
    end else begin
      bb_claim         <= 1'b0;
      win_valid        <= 1'b0;
      window_started   <= 1'b0;
      window_done      <= 1'b0;
      occasion_dropped <= 1'b0;
      list_error       <= 1'b0;

      // list fetch
      if (list_req && list_ack) begin
        list_req    <= 1'b0;
        entry       <= list_data;
        entry_valid <= 1'b1;

        // A pass 0 entry that follows a pass 1 window is never due, so the occasion is dropped
        // when pass 1 ends. Only the error is raised here, and the window being fed ends in full.
        if (pass && !list_pass)
          list_error <= 1'b1;
      end

      // window start, in the stream or as an empty closing window
      if ((feed && at_start) || (state == S_ZERO && !in_window && !list_done &&
                                 windows_fed != 7'd0 && slots_ok)) begin
        bb_claim       <= 1'b1;
        bb_claim_tag   <= index;
        window_started <= 1'b1;
      end

      // window end
      if ((feed && window_end) || zero_end) begin
        in_window   <= 1'b0;
        win_valid   <= 1'b1;
        win_tag     <= bb_claim_tag;
        win_class   <= (state == S_ZERO) ? 4'd0 : window_class;
        win_t_w     <= (state == S_ZERO) ? 15'd0 : window_t_w;
        win_turn    <= (state == S_ZERO) ? 2'd0 : window_turn;
        win_first   <= (windows_fed == 7'd0);
        win_last    <= zero_end || window_last;
        windows_fed <= windows_fed + 7'd1;
        window_done <= 1'b1;
      end

      case (state)
        S_IDLE:
          if (desc_accept) begin
            index       <= 6'd0;
            count       <= desc_list_count;
            entry_valid <= 1'b0;
            list_done   <= (desc_list_count == 7'd0);
            list_req    <= (desc_list_count != 7'd0);
            pass        <= 1'b0;
            in_window   <= 1'b0;
            windows_fed <= 7'd0;
            state       <= S_WAIT;
          end

        S_WAIT, S_RUN:
          if (cut_now)
            state <= in_window ? S_PAD : S_ZERO;
          else if (order_bad) begin
            list_error <= 1'b1;
            state      <= in_window ? S_PAD : S_ZERO;
          end else if (state == S_WAIT && pass && entry_valid && !list_done && !entry_pass)
            // pass 0 ended before this window came
            state <= S_ZERO;
          else if (work) begin
            if (pass_start)
              state <= S_RUN;
            frame <= word_frame + {16'd0, word_odd};
            odd   <= ~word_odd;

            if (at_start) begin
              in_window    <= 1'b1;
              offset       <= 12'd0;
              window_lo    <= entry_lo;
              window_hi    <= entry_hi;
              window_class <= entry_class;
              window_t_w   <= entry_t_w;
              window_turn  <= entry_turn;
              window_last  <= entry_last;
              entry_valid  <= 1'b0;
              if (!entry_last) begin
                index    <= index + 6'd1;
                list_req <= 1'b1;
              end
            end else if (in_window && word_odd)
              offset <= offset + 12'd1;

            if (window_end && window_last)
              list_done <= 1'b1;

            if (passed) begin
              list_error <= 1'b1;
              state      <= S_ZERO;
            end else if (rp_eow) begin
              if (in_window && !window_end)
                state <= S_PAD;
              else if (!pass && two_passes) begin
                pass  <= 1'b1;
                state <= S_WAIT;
              end else if (list_done || (window_end && window_last)) begin
                // an empty list opens no grid
                rec_dropped <= (windows_fed == 7'd0) && !window_end;
                rec_nogrid  <= (windows_fed == 7'd0) && !window_end;
                rec_valid   <= 1'b1;
                state       <= S_RECORD;
              end else
                state <= S_ZERO;
            end
          end

        // finish a cut window with zeros and close the grid on it
        S_PAD: begin
          odd <= ~odd;
          if (odd)
            offset <= offset + 12'd1;
          if (zero_end) begin
            rec_dropped <= 1'b1;
            rec_nogrid  <= 1'b0;
            rec_valid   <= 1'b1;
            state       <= S_RECORD;
          end
        end

        // close an open grid with an empty window, or report that none was opened
        S_ZERO:
          if (list_done) begin
            rec_dropped <= (windows_fed == 7'd0);
            rec_nogrid  <= (windows_fed == 7'd0);
            rec_valid   <= 1'b1;
            state       <= S_RECORD;
          end else if (windows_fed == 7'd0) begin
            rec_dropped <= 1'b1;
            rec_nogrid  <= 1'b1;
            rec_valid   <= 1'b1;
            state       <= S_RECORD;
          end else if (!in_window) begin
            if (slots_ok) begin
              in_window <= 1'b1;
              offset    <= 12'd0;
              odd       <= 1'b0;
            end
          end else begin
            odd <= ~odd;
            if (odd)
              offset <= offset + 12'd1;
            if (zero_end) begin
              rec_dropped <= 1'b1;
              rec_nogrid  <= 1'b0;
              rec_valid   <= 1'b1;
              state       <= S_RECORD;
            end
          end

        S_RECORD:
          if (rec_ready) begin
            rec_valid        <= 1'b0;
            occasion_dropped <= rec_dropped;
            list_req         <= 1'b0;
            state            <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

endmodule
