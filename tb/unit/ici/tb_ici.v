`timescale 1ns/1ps
module tb_ici;

  parameter KA          = 902;
  parameter UM          = 32;
  parameter W           = 64;
  parameter RCW         = 4;
  parameter ACC_LATENCY = 1;
  parameter STALL       = 30;    // percent of cycles with grid_ready low

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #7.6 clk = ~clk;

  // CASE FILES

  reg [63:0] acc_mem   [0:4095];  // {bank, antenna, address[9:0]}
  reg [35:0] h_mem     [0:4095];
  reg [4:0]  rc_mem    [0:4095];  // 2,048 classes, then up to 2,048 that must be refused
  reg [100:0] grid_list [0:15];   // {trained, lane_sat, drop_count, drops, zero_filled, nogrid, dropped, acc_bank, table_bank, link_err, format, subframe, sfn, band_start, source, occasion}
  reg [23:0] sh_pair;              // {sh1_f3, sh0_f3, sh1, sh0}
  integer    grid_total;
  integer    refused_total;
  reg [1023:0] case_dir;
  integer    out_file;

  // DUT

  reg         rec_valid = 1'b0;
  wire        rec_ready;
  reg  [100:0] record;
  reg         grid_ready_pulse = 1'b0;
  reg         grid_ready_bank = 1'b0;
  reg  [1:0]  grid_ready_sat = 2'b00;
  wire        grid_lane_sat;
  wire        ici_bank_free;
  wire        ici_free_bank;
  wire        acc_rd_en;
  wire        acc_rd_bank;
  wire [9:0]  acc_rd_addr;
  reg  [63:0] acc_pipe0 [0:1];
  reg  [63:0] acc_pipe1 [0:1];
  reg         h_we = 1'b0;
  reg  [11:0] h_waddr = 12'd0;
  reg  [35:0] h_wdata = 36'd0;
  reg         rc_we = 1'b0;
  reg  [10:0] rc_waddr = 11'd0;
  reg  [4:0]  rc_wdata = 5'd0;
  wire        grid_valid;
  reg         grid_ready = 1'b0;
  wire [31:0] grid_data;
  wire        grid_first;
  wire        grid_last;
  wire [31:0] grid_occasion;
  wire [9:0]  grid_sfn;
  wire [3:0]  grid_subframe;
  wire [1:0]  grid_format;
  wire [1:0]  grid_antenna;
  wire [7:0]  grid_exponent;
  wire [15:0] grid_flags;
  wire [10:0] grid_band_start;
  wire [15:0] grid_link_err;
  wire [15:0] grid_drops;
  wire        grid_done;
  wire        grid_done_bank;
  wire        grid_sent;
  wire        grid_drop;
  wire [3:0]  exponent0;
  wire [3:0]  exponent1;
  wire        busy;

  ici #(.LANE(1), .KA(KA), .UM(UM), .W(W), .RCW(RCW), .ACC_LATENCY(ACC_LATENCY)) dut (
    .clk(clk), .rst_n(rst_n),
    .rec_valid(rec_valid), .rec_ready(rec_ready),
    .rec_occasion(record[31:0]), .rec_source(record[32]), .rec_band_start(record[43:33]),
    .rec_sfn(record[53:44]), .rec_subframe(record[57:54]), .rec_format(record[59:58]),
    .rec_link_err(record[75:60]), .rec_bank(record[76]), .rec_dropped(record[78]), .rec_nogrid(record[79]),
    .rec_zero_filled(record[80]), .rec_drops(record[81]), .rec_drop_count(record[97:82]),
    .rec_trained(record[100]), .rec_occ_index(3'd0), .rec_occ_log2(2'd0),
    .grid_ready_pulse(grid_ready_pulse), .grid_ready_bank(grid_ready_bank),
    .grid_ready_sat(grid_ready_sat), .grid_lane_sat(grid_lane_sat),
    .ici_bank_free(ici_bank_free), .ici_free_bank(ici_free_bank),
    .acc_rd_en(acc_rd_en), .acc_rd_bank(acc_rd_bank), .acc_rd_addr(acc_rd_addr),
    .acc_rd_data0(acc_pipe0[ACC_LATENCY-1]), .acc_rd_data1(acc_pipe1[ACC_LATENCY-1]),
    .h_we(h_we), .h_waddr(h_waddr), .h_wdata(h_wdata),
    .rc_we(rc_we), .rc_waddr(rc_waddr), .rc_wdata(rc_wdata),
    .sh0(sh_pair[5:0]), .sh1(sh_pair[11:6]), .sh0_f3(sh_pair[17:12]), .sh1_f3(sh_pair[23:18]),
    .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data),
    .grid_first(grid_first), .grid_last(grid_last),
    .grid_occasion(grid_occasion), .grid_sfn(grid_sfn), .grid_subframe(grid_subframe),
    .grid_format(grid_format), .grid_antenna(grid_antenna), .grid_exponent(grid_exponent),
    .grid_flags(grid_flags), .grid_band_start(grid_band_start), .grid_link_err(grid_link_err),
    .grid_drops(grid_drops), .grid_occ_index(), .grid_occ_log2(),
    .grid_done(grid_done), .grid_done_bank(grid_done_bank), .grid_sent(grid_sent), .grid_drop(grid_drop),
    .exponent0(exponent0), .exponent1(exponent1), .busy(busy)
  );

  // ACCUMULATOR STORE

  reg [1:0] bank_owned;   // 1 while the ICI holds the bank

  always @(posedge clk) begin
    if (acc_rd_en) begin
      if (!bank_owned[acc_rd_bank])
        fail("read of a bank the ICI does not hold");
      acc_pipe0[0] <= acc_mem[{acc_rd_bank, 1'b0, acc_rd_addr}];
      acc_pipe1[0] <= acc_mem[{acc_rd_bank, 1'b1, acc_rd_addr}];
    end else begin
      acc_pipe0[0] <= {64{1'bx}};
      acc_pipe1[0] <= {64{1'bx}};
    end
    acc_pipe0[1] <= acc_pipe0[0];
    acc_pipe1[1] <= acc_pipe1[0];
  end

  // CHECKS

  integer errors = 0;
  integer tones_seen = 0;
  integer grids_seen = 0;
  integer frees_seen = 0;
  integer done_seen = 0;

  task fail;
    input [8*64-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $time, text);
    end
  endtask

  always @(posedge clk)
    if (rst_n) begin
      if (grid_valid && grid_ready) begin
        if (grid_first)
          $fwrite(out_file, "H %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", grid_occasion, grid_sfn,
                  grid_subframe, grid_format, grid_antenna, $signed(grid_exponent), grid_flags,
                  grid_band_start, grid_link_err, grid_drops);
        $fwrite(out_file, "T %08x\n", grid_data);
        tones_seen = tones_seen + 1;
        if (grid_last)
          grids_seen = grids_seen + 1;
      end
      if (ici_bank_free) begin
        if (!bank_owned[ici_free_bank])
          fail("free of a bank not handed over");
        bank_owned[ici_free_bank] = 1'b0;
        frees_seen = frees_seen + 1;
      end
      if (grid_done)
        done_seen = done_seen + 1;
      if (grid_lane_sat)
        $fwrite(out_file, "S\n");
    end

  // Valid must hold until taken and data must not change meanwhile.
  reg        held_valid = 1'b0;
  reg [31:0] held_data;
  always @(posedge clk) begin
    if (held_valid && !grid_valid)
      fail("grid_valid dropped before the transfer");
    if (held_valid && grid_data !== held_data)
      fail("grid_data changed before the transfer");
    held_valid <= grid_valid && !grid_ready;
    held_data  <= grid_data;
  end

  always @(posedge clk)
    grid_ready <= ($urandom % 100) >= STALL;

  // STIMULUS

  integer n;
  integer timeout;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case=DIR");
      $finish;
    end
    $readmemh({case_dir, "/acc.hex"}, acc_mem);
    $readmemh({case_dir, "/h.hex"}, h_mem);
    $readmemh({case_dir, "/rc.hex"}, rc_mem);
    $readmemh({case_dir, "/grids.hex"}, grid_list);
    if (!$value$plusargs("sh=%h", sh_pair) || !$value$plusargs("grids=%d", grid_total) ||
        !$value$plusargs("refused=%d", refused_total)) begin
      $display("ERROR: no +sh, +grids or +refused");
      $finish;
    end
    out_file = $fopen({case_dir, "/out.txt"}, "w");
    bank_owned = 2'b00;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // tables
    for (n = 0; n < 4096; n = n + 1) begin
      @(posedge clk);
      h_we <= 1'b1; h_waddr <= n[11:0]; h_wdata <= h_mem[n];
    end
    for (n = 0; n < 2048 + refused_total; n = n + 1) begin
      @(posedge clk);
      h_we <= 1'b0;
      rc_we <= 1'b1; rc_waddr <= n[10:0]; rc_wdata <= rc_mem[n];
    end
    @(posedge clk);
    rc_we <= 1'b0;

    // grids: record first, then the bank a little later, as the combine would
    for (n = 0; n < grid_total; n = n + 1) begin
      record = grid_list[n];
      rec_valid <= 1'b1;
      @(posedge clk);
      while (!rec_ready) @(posedge clk);
      rec_valid <= 1'b0;
      if (!record[79]) begin
        while (bank_owned[record[77]]) @(posedge clk);
        repeat ($urandom % 50) @(posedge clk);
        bank_owned[record[77]] = 1'b1;
        grid_ready_pulse <= 1'b1;
        grid_ready_bank  <= record[77];
        grid_ready_sat   <= record[99:98];
        @(posedge clk);
        grid_ready_pulse <= 1'b0;
      end
    end

    timeout = 0;
    while ((done_seen < grid_total || busy || grid_valid) && timeout < 200000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    repeat (20) @(posedge clk);
    if (timeout >= 200000)
      fail("time-out");
    if (bank_owned != 2'b00)
      fail("bank left with the ICI");
    $fclose(out_file);
    $display("tb_ici: %0d grids, %0d tones, %0d frees, %0d errors", grids_seen, tones_seen, frees_seen, errors);
    $finish;
  end

endmodule
