`timescale 1ns / 1ps
// Testbench of one combine lane with its two bin buffers.
module tb_combine;

  parameter J         = 4;
  parameter KA        = 902;
  parameter UM        = 32;
  parameter NB        = 96;
  parameter BM        = 12;
  parameter SLOTS     = 4;
  parameter FORMAT3   = 0;
  parameter WINDOWS   = 4;
  parameter TABLE_DIR = "rtl/core/tables/";

  localparam AW  = (KA > 1) ? $clog2(KA) : 1;
  localparam BW  = $clog2(NB);
  localparam SW  = $clog2(SLOTS);
  localparam WAW = 5 + $clog2(12 * J);

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #10.173 clk = ~clk;

  // DUT
  reg         claim;
  reg  [5:0]  claim_tag;
  reg  [10:0] claim_band;
  reg         info_valid;
  reg  [68:0] info;
  reg         fft_valid;
  reg  [35:0] fft_data;
  reg         fft_ant;
  reg  [10:0] fft_pos;
  reg  [5:0]  fft_tag;
  reg         fft_first;
  reg         fft_last;
  reg         load_we;
  reg         steal_we;
  reg  [WAW-1:0] load_addr;
  reg  [WAW-1:0] steal_addr;

  wire [SW:0]      slots_free0, slots_free1;
  wire             bb0_avail, bb1_avail;
  wire [SW-1:0]    bb0_slot, bb1_slot;
  wire [5:0]       bb0_tag, bb1_tag;
  wire             bb_start, bb_re, bb_release;
  wire [SW+BW-1:0] bb_raddr;
  wire [35:0]      bb0_rdata, bb1_rdata;
  wire [2:0]       bb0_err, bb1_err;

  wire             grid_ready, grid_bank;
  wire [5:0]       grid_tag;
  reg              ici_free;
  reg              ici_free_bank;
  reg              acc_re;
  reg              acc_rbank;
  reg  [AW-1:0]    acc_raddr;
  wire [63:0]      acc_rdata0, acc_rdata1;
  wire             win_done;
  wire [5:0]       win_done_tag;
  wire [3:0]       err_event;
  wire [1:0]       wt_bank_busy;

  reg  [35:0]      weights [0:(1<<WAW)-1];
  wire             wt_we   = load_we | steal_we;
  wire [WAW-1:0]   wt_addr = load_we ? load_addr : steal_addr;

  bin_buffer #(.ANT(0), .NB(NB), .BM(BM), .SLOTS(SLOTS)) u_bb0 (
    .clk (clk), .rst_n (rst_n),
    .claim (claim), .claim_tag (claim_tag), .claim_band_start (claim_band), .slots_free (slots_free0),
    .fft_out_valid (fft_valid), .fft_out_re (fft_data[35:18]), .fft_out_im (fft_data[17:0]),
    .fft_out_ant (fft_ant), .fft_out_pos (fft_pos), .fft_out_tag (fft_tag),
    .fft_out_first (fft_first), .fft_out_last (fft_last),
    .rd_avail (bb0_avail), .rd_slot (bb0_slot), .rd_tag (bb0_tag), .rd_start (bb_start),
    .rd_re (bb_re), .rd_addr (bb_raddr), .rd_data (bb0_rdata), .rd_release (bb_release),
    .err_event (bb0_err)
  );

  bin_buffer #(.ANT(1), .NB(NB), .BM(BM), .SLOTS(SLOTS)) u_bb1 (
    .clk (clk), .rst_n (rst_n),
    .claim (claim), .claim_tag (claim_tag), .claim_band_start (claim_band), .slots_free (slots_free1),
    .fft_out_valid (fft_valid), .fft_out_re (fft_data[35:18]), .fft_out_im (fft_data[17:0]),
    .fft_out_ant (fft_ant), .fft_out_pos (fft_pos), .fft_out_tag (fft_tag),
    .fft_out_first (fft_first), .fft_out_last (fft_last),
    .rd_avail (bb1_avail), .rd_slot (bb1_slot), .rd_tag (bb1_tag), .rd_start (bb_start),
    .rd_re (bb_re), .rd_addr (bb_raddr), .rd_data (bb1_rdata), .rd_release (bb_release),
    .err_event (bb1_err)
  );

  combine #(
    .J (J), .KA (KA), .UM (UM), .NB (NB), .BM (BM), .SLOTS (SLOTS), .FORMAT3 (FORMAT3),
    .TABLE_DIR (TABLE_DIR)
  ) u_dut (
    .clk (clk), .rst_n (rst_n),
    .info_valid (info_valid), .info_tag (info[38:33]), .info_class (info[32:29]),
    .info_t_w (info[28:14]), .info_first (info[13]), .info_last (info[12]), .info_bank (info[11]),
    .info_band_start (info[10:0]), .info_format (info[68:67]), .info_turn (info[40:39]),
    .info_freq (info[66:41]),
    .wt_we (wt_we), .wt_addr (wt_addr), .wt_wdata (weights[wt_addr]), .wt_bank_busy (wt_bank_busy),
    .bb0_avail (bb0_avail), .bb1_avail (bb1_avail), .bb0_slot (bb0_slot), .bb1_slot (bb1_slot),
    .bb0_tag (bb0_tag), .bb1_tag (bb1_tag), .bb_start (bb_start), .bb_re (bb_re),
    .bb_raddr (bb_raddr), .bb0_rdata (bb0_rdata), .bb1_rdata (bb1_rdata), .bb_release (bb_release),
    .grid_ready (grid_ready), .grid_bank (grid_bank), .grid_tag (grid_tag),
    .ici_bank_free (ici_free), .ici_free_bank (ici_free_bank),
    .acc_re (acc_re), .acc_rbank (acc_rbank), .acc_raddr (acc_raddr),
    .acc_rdata0 (acc_rdata0), .acc_rdata1 (acc_rdata1),
    .win_done (win_done), .win_done_tag (win_done_tag), .err_event (err_event)
  );

  // STIMULUS FILES
  reg [71:0] windows [0:WINDOWS-1];
  reg [35:0] fft_words [0:WINDOWS*4096-1];
  integer steal_percent, gap, ici_delay, seed;
  integer out_file;
  integer errors;
  integer updates_stolen;
  integer forward_write, forward_hold, reads_after_write, bank_waits, close_starts;

  initial begin
    $readmemh("weights.hex", weights);
    $readmemh("windows.hex", windows);
    $readmemh("bins.hex", fft_words);
    if (!$value$plusargs("steal=%d", steal_percent)) steal_percent = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("ici_delay=%d", ici_delay)) ici_delay = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    out_file = $fopen("grids.txt", "w");
    errors = 0;
    updates_stolen = 0;
    forward_write = 0;
    forward_hold = 0;
    reads_after_write = 0;
    bank_waits = 0;
    close_starts = 0;
  end

  // SEQUENCER AND FFT OUTPUT
  reg ici_busy;
  reg ici_queued;
  reg loading;
  reg steal_on;
  integer w, beat, k;

  task stream_window;
    input integer index;
    input integer beats;
    begin
      for (beat = 0; beat < beats; beat = beat + 1) begin
        while (gap > 0 && ($random(seed) & 15) == 0) begin
          fft_valid <= 1'b0;
          @(posedge clk);
        end
        fft_valid <= 1'b1;
        fft_data  <= fft_words[index * 4096 + beat];
        fft_ant   <= beat[0];
        fft_pos   <= beat[11:1];
        fft_tag   <= windows[index][38:33];
        fft_first <= beat < 2;
        fft_last  <= beat >= 4094;
        @(posedge clk);
      end
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_last  <= 1'b0;
    end
  endtask

  task start_window;
    input integer index;
    begin
      while (slots_free0 == 0 || slots_free1 == 0)
        @(posedge clk);
      claim      <= 1'b1;
      claim_tag  <= windows[index][38:33];
      claim_band <= windows[index][10:0];
      info_valid <= 1'b1;
      info       <= windows[index][68:0];
      @(posedge clk);
      claim      <= 1'b0;
      info_valid <= 1'b0;
    end
  endtask

  initial begin
    claim = 1'b0;
    info_valid = 1'b0;
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_last = 1'b0;
    load_we = 1'b0;
    loading = 1'b1;
    steal_on = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // weight load
    for (k = 0; k < (1 << WAW); k = k + 1) begin
      load_we   <= 1'b1;
      load_addr <= k;
      @(posedge clk);
    end
    load_we  <= 1'b0;
    loading  <= 1'b0;
    steal_on <= 1'b1;

    for (w = 0; w < WINDOWS; w = w + 1) begin
      if (windows[w][71]) begin
        // reset in mid-traffic, then the next window in the first cycle after release
        start_window(w);
        stream_window(w, 1000 + ($random(seed) & 1023));
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
      end
      start_window(w);
      repeat (gap > 0 ? ($random(seed) & 63) : 0) @(posedge clk);
      stream_window(w, 4096);
    end

    // drain: the combine and the correction side both idle
    repeat (4 * KA * J + 2000) @(posedge clk);
    while (ici_busy || ici_queued || u_dut.run || u_dut.next_busy || u_dut.next_ready ||
           u_dut.info_count != 0 || u_dut.valid != 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
    $fclose(out_file);
    $display("%0d issue cycles lost to weight writes, %0d errors", updates_stolen, errors);
    $display("forwarded from write %0d, from hold %0d, read three behind a write %0d, bank waits %0d",
             forward_write, forward_hold, reads_after_write, bank_waits);
    $display("window starts with the previous window before S5 %0d", close_starts);
    if (errors == 0)
      $display("PASS tb_combine");
    else
      $display("FAIL tb_combine");
    $finish;
  end

  // WEIGHT WRITES DURING TRAFFIC
  // Rewrites of a word with its own value, so results do not change while the issue loses cycles.
  always @(posedge clk) begin
    steal_we   <= 1'b0;
    steal_addr <= $random(seed);
    if (steal_on && (($random(seed) & 32'h7fff_ffff) % 100) < steal_percent)
      steal_we <= 1'b1;
    if (steal_we && u_dut.run)
      updates_stolen = updates_stolen + 1;
  end

  // CORRECTION SIDE
  reg          queued_bank;
  reg  [5:0]   queued_tag;
  reg          work_bank;
  reg  [5:0]   work_tag;
  integer      ici_wait;
  integer      ici_addr;
  reg          ici_phase;   // 0 reading, 1 waiting to free
  reg          read_back;
  reg [AW-1:0] read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ici_busy   <= 1'b0;
      ici_queued <= 1'b0;
      ici_free   <= 1'b0;
      acc_re     <= 1'b0;
      read_back  <= 1'b0;
    end else begin
      ici_free  <= 1'b0;
      acc_re    <= 1'b0;
      read_back <= 1'b0;

      if (grid_ready) begin
        if (ici_queued)
          $display("ERROR grid handed over while two are held");
        ici_queued  <= 1'b1;
        queued_bank <= grid_bank;
        queued_tag  <= grid_tag;
      end

      if (!ici_busy && ici_queued && !grid_ready) begin
        ici_queued <= 1'b0;
        ici_busy   <= 1'b1;
        work_bank  <= queued_bank;
        work_tag   <= queued_tag;
        ici_wait   <= ici_delay > 0 ? (($random(seed) & 32'h7fff_ffff) % ici_delay) : 0;
        ici_addr   <= 0;
        ici_phase  <= 1'b0;
      end else if (ici_busy) begin
        if (ici_wait > 0)
          ici_wait <= ici_wait - 1;
        else if (!ici_phase) begin
          if (ici_delay == 0 || ($random(seed) & 3) != 0) begin
            acc_re    <= 1'b1;
            acc_rbank <= work_bank;
            acc_raddr <= ici_addr;
            read_back <= 1'b1;
            read_addr <= ici_addr;
            if (ici_addr == KA - 1) begin
              ici_phase <= 1'b1;
              ici_wait  <= ici_delay > 0 ? (($random(seed) & 32'h7fff_ffff) % ici_delay) : 0;
            end
            ici_addr <= ici_addr + 1;
          end
        end else begin
          ici_free      <= 1'b1;
          ici_free_bank <= work_bank;
          ici_busy      <= 1'b0;
        end
      end
    end
  end

  // read data is there one cycle after the request, so the record waits one more edge
  reg          record;
  reg [AW-1:0] record_addr;
  reg [5:0]    record_tag;
  reg          record_bank;

  always @(posedge clk) begin
    record      <= read_back;
    record_addr <= read_addr;
    record_tag  <= work_tag;
    record_bank <= work_bank;
    if (record) begin
      $fdisplay(out_file, "%0d %0d 0 %0d %0d %0d", record_tag, record_bank, record_addr,
                $signed(acc_rdata0[63:32]), $signed(acc_rdata0[31:0]));
      $fdisplay(out_file, "%0d %0d 1 %0d %0d %0d", record_tag, record_bank, record_addr,
                $signed(acc_rdata1[63:32]), $signed(acc_rdata1[31:0]));
    end
  end

  // LOOP COVERAGE
  always @(posedge clk)
    if (rst_n) begin
      if (u_dut.valid[9] && !u_dut.zero[9] && u_dut.fwd_write9)
        forward_write = forward_write + 1;
      if (u_dut.valid[9] && !u_dut.zero[9] && !u_dut.fwd_write9 && u_dut.fwd_hold9)
        forward_hold = forward_hold + 1;
      if (u_dut.read8 && u_dut.valid[11] && u_dut.key_pipe[11*(AW+1)-1 -: AW+1] == u_dut.key8)
        reads_after_write = reads_after_write + 1;
      if (!u_dut.run && u_dut.next_ready && bb0_avail && bb1_avail && !u_dut.bank_ok)
        bank_waits = bank_waits + 1;
      if (u_dut.start && u_dut.valid[4:1] != 0)
        close_starts = close_starts + 1;
    end

  // ERROR EVENTS
  always @(posedge clk)
    if (rst_n && (err_event != 0 || bb0_err != 0 || bb1_err != 0)) begin
      $display("ERROR error event combine %b bin buffers %b %b at %0t", err_event, bb0_err, bb1_err,
               $time);
      errors = errors + 1;
    end

endmodule
