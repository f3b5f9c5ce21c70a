`timescale 1ns/1ps
module tb_core;

  parameter STALL = 20;    // percent of cycles with a stream or grid_ready held low
  parameter LIMIT = 2000000;   // cycles allowed for each wait, a format 1 occasion takes about 400,000

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg rst_tables_n = 1'b0;
  always #10 clk = ~clk;

  // VECTORS

  reg [1023:0]    dir;
  reg [8*200-1:0] line;
  reg [8*32-1:0]  key;
  reg [35:0]      lane_mem0 [0:524287];  // {pass, eow, sow, ant, data}, both passes of format 1
  reg [35:0]      lane_mem1 [0:524287];
  integer         words0, words1;
  integer         fd, code, out, scenario, cut;
  integer         sat_grids;
  reg [31:0]      value, addr, data;
  reg [31:0]      reg_addr [0:4095];
  reg [31:0]      reg_data [0:4095];
  integer         reg_count;

  // DUT

  reg         rb_req = 1'b0, rb_we = 1'b0;
  reg  [13:0] rb_addr = 14'd0;
  reg  [31:0] rb_wdata = 32'd0;
  wire        rb_ack;
  wire [31:0] rb_rdata;
  reg         desc_valid = 1'b0;
  wire        desc_ready;
  reg  [31:0] d_occasion;
  reg  [9:0]  d_sfn;
  reg  [3:0]  d_subframe;
  reg  [1:0]  d_format;
  reg  [12:0] d_band;                // band of the occasion, two's complement and not wrapped
  reg  [2:0]  d_occ_index = 3'd0;
  reg  [1:0]  d_occ_log2 = 2'd0;
  reg         d_bank, d_source, d_filled, d_drops, d_trained;
  reg  [16:0] d_len, d_p2_start, d_p2_len;
  reg  [15:0] d_link_err, d_drop_count;
  reg  [51:0] d_freq;                // 13 bits per antenna, antenna 0 lowest
  reg         rp0_valid = 1'b0, rp1_valid = 1'b0;
  wire        rp0_ready, rp1_ready;
  integer     pos0 = 0, pos1 = 0, len0 = 0, len1 = 0;
  wire [35:0] w0 = lane_mem0[pos0];
  wire [35:0] w1 = lane_mem1[pos1];
  reg         force_eow = 1'b1;
  reg         rp0_cut = 1'b0;
  wire        eow0 = w0[34] || (force_eow && pos0 == len0 - 1);
  wire        grid_valid, grid_first, grid_last;
  reg         grid_ready = 1'b0;
  wire [31:0] grid_data, g_occasion;
  wire [9:0]  g_sfn;
  wire [3:0]  g_subframe;
  wire [1:0]  g_format, g_antenna;
  wire [7:0]  g_exponent;
  wire [15:0] g_flags, g_link_err, g_drops;
  wire [10:0] g_band;
  wire [2:0]  g_occ_index;
  wire [1:0]  g_occ_log2;
  wire [1:0]  started, done, sent, dropped, list_error;
  wire        active_bank, rb5_ack, trace_req, trace_we;
  wire [7:0]  probe_valid;
  wire [575:0] probe_data;
  wire [31:0] rb5_rdata, trace_wdata;
  wire [13:0] trace_addr;

  prach_core dut (
    .clk(clk), .rst_n(rst_n), .rst_tables_n(rst_tables_n),
    .rp0_valid(rp0_valid), .rp0_ready(rp0_ready), .rp0_data(w0[31:0]), .rp0_ant(w0[32]), .rp0_sow(w0[33]),
    .rp0_eow(eow0), .rp0_pass(w0[35]), .rp0_cut(rp0_cut),
    .rp1_valid(rp1_valid), .rp1_ready(rp1_ready), .rp1_data(w1[31:0]), .rp1_ant(w1[32]), .rp1_sow(w1[33]),
    .rp1_eow(w1[34]), .rp1_pass(w1[35]), .rp1_cut(1'b0),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_occasion(d_occasion), .desc_sfn(d_sfn),
    .desc_subframe(d_subframe), .desc_format(d_format), .desc_band_start(d_band),
    .desc_occ_index(d_occ_index), .desc_occ_log2(d_occ_log2), .desc_h_bank(d_bank),
    .desc_win_len(d_len), .desc_p2_start(d_p2_start), .desc_p2_len(d_p2_len), .desc_link_err(d_link_err),
    .desc_source(d_source), .desc_zero_filled(d_filled), .desc_drops(d_drops), .desc_drop_count(d_drop_count),
    .desc_trained(d_trained),
    .desc_freq(d_freq),
    .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data), .grid_first(grid_first),
    .grid_last(grid_last), .grid_occasion(g_occasion), .grid_sfn(g_sfn), .grid_subframe(g_subframe),
    .grid_format(g_format), .grid_antenna(g_antenna), .grid_exponent(g_exponent), .grid_flags(g_flags),
    .grid_band_start(g_band), .grid_occ_index(g_occ_index), .grid_occ_log2(g_occ_log2), .grid_link_err(g_link_err),
    .grid_drops(g_drops),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .rb5_req(1'b0), .rb5_we(1'b0), .rb5_addr(14'd0), .rb5_wdata(32'd0), .rb5_ack(rb5_ack), .rb5_rdata(rb5_rdata),
    .trace_rb_req(trace_req), .trace_rb_we(trace_we), .trace_rb_addr(trace_addr), .trace_rb_wdata(trace_wdata),
    .trace_rb_ack(1'b0), .trace_rb_rdata(32'd0),
    .probe_view({scenario[0], scenario[1], scenario[0] ^ scenario[1]}),
    .probe_valid(probe_valid), .probe_data(probe_data),
    .window_started(started), .window_done(done), .grid_sent(sent), .occasion_dropped(dropped),
    .list_error(list_error), .active_bank(active_bank)
  );

  // CHECKS

  integer errors = 0;
  integer grids = 0;
  integer list_errors0 = 0, list_errors1 = 0;
  integer drops0 = 0, drops1 = 0;

  always @(posedge clk)
    if (rst_n) begin
      list_errors0 = list_errors0 + list_error[0];
      list_errors1 = list_errors1 + list_error[1];
      drops0 = drops0 + dropped[0];
      drops1 = drops1 + dropped[1];
    end

  task check;
    input ok;
    input [8*48-1:0] text;
    begin
      if (!ok)
        errors = errors + 1;
      $display("CHECK %0s %0s", ok ? "ok" : "FAIL", text);
    end
  endtask

  // FILES

  // Opens a vector file and skips its title line.
  task open_file;
    input [1023:0] name;
    begin
      fd = $fopen(name, "r");
      if (fd == 0) begin
        $display("ERROR: cannot open %0s", name);
        $finish;
      end
      code = $fgets(line, fd);
    end
  endtask

  task load_lane;
    input [1023:0] name;
    input          which;
    output integer count;
    reg   [3:0]    flags;
    reg   [31:0]   word;
    begin
      open_file(name);
      count = 0;
      while ($fscanf(fd, "%h %h\n", flags, word) == 2 && count < 524288) begin
        if (which)
          lane_mem1[count] = {flags, word};
        else
          lane_mem0[count] = {flags, word};
        count = count + 1;
      end
      if (!$feof(fd))
        $display("ERROR: %0s does not fit the lane store or has a bad line", name);
      $fclose(fd);
    end
  endtask

  // REGISTER BUS

  task rb_write;
    input [31:0] byte_addr;
    input [31:0] wdata;
    begin
      rb_req <= 1'b1; rb_we <= 1'b1; rb_addr <= byte_addr[15:2]; rb_wdata <= wdata;
      @(posedge clk);
      rb_req <= 1'b0;
      while (!rb_ack) @(posedge clk);
      @(posedge clk);
    end
  endtask

  task rb_read;
    input [31:0] byte_addr;
    begin
      rb_req <= 1'b1; rb_we <= 1'b0; rb_addr <= byte_addr[15:2];
      @(posedge clk);
      rb_req <= 1'b0;
      while (!rb_ack) @(posedge clk);
      value = rb_rdata;
      @(posedge clk);
    end
  endtask

  task load_registers;
    integer n;
    begin
      for (n = 0; n < reg_count; n = n + 1)
        rb_write(reg_addr[n], reg_data[n]);
    end
  endtask

  // window list words and counts of the vectors only
  task load_list_registers;
    integer n;
    begin
      for (n = 0; n < reg_count; n = n + 1)
        if (reg_addr[n] == 32'h30000040 || reg_addr[n] == 32'h30000044 ||
            (reg_addr[n] >= 32'h30000080 && reg_addr[n] <= 32'h3000008C))
          rb_write(reg_addr[n], reg_data[n]);
    end
  endtask

  task load_writes;
    input [1023:0] name;
    integer count;
    begin
      open_file(name);
      count = 0;
      while ($fscanf(fd, "W %h %h\n", addr, data) == 2) begin
        rb_write(addr, data);
        count = count + 1;
      end
      if (!$feof(fd) || count == 0)
        $display("ERROR: %0s has a bad line or no write", name);
      $fclose(fd);
    end
  endtask

  // Polls status word 0 until the masked busy bits clear.
  task wait_status_clear;
    input [5:0] mask;
    input [8*48-1:0] text;
    integer n;
    begin
      n = 0;
      value = {26'd0, mask};
      while ((value[5:0] & mask) != 6'd0 && n < LIMIT) begin
        rb_read(32'h30000000);
        n = n + 1;
      end
      check((value[5:0] & mask) == 6'd0, text);
    end
  endtask

  // TABLE ROWS

  localparam [31:0] H_ADDR = 32'h30000050, H_DATA = 32'h30000054;
  localparam [31:0] ROWS_LOADED = 32'h30000070;

  integer    held_row;
  reg        held_seen = 1'b0;
  reg [12:0] held_port;                  // tap 63 of the held row, low half
  reg [31:0] held_word [0:1];

  task load_settings;
    integer n;
    begin
      for (n = 0; n < reg_count; n = n + 1)
        if (reg_addr[n] != H_ADDR && reg_addr[n] != H_DATA)
          rb_write(reg_addr[n], reg_data[n]);
    end
  endtask

  // The H stream of the vectors is written in full except the last word of one row, which is
  // held back. A row written up to tap 62 must not count.
  task load_rows_held;
    integer    n;
    reg [12:0] port;
    reg        skipped, one_row;
    begin
      port = 13'd0;
      skipped = 1'b0;
      one_row = 1'b0;
      for (n = 0; n < reg_count; n = n + 1)
        if (reg_addr[n] == H_ADDR) begin
          port = reg_data[n][12:0];
          rb_write(reg_addr[n], reg_data[n]);
          skipped = 1'b0;
        end else if (reg_addr[n] == H_DATA) begin
          if (port[11:7] == held_row && port[6:1] == 6'd63) begin
            held_word[port[0]] = reg_data[n];
            held_port = {port[12:1], 1'b0};
            held_seen = 1'b1;
            skipped = 1'b1;
          end else begin
            if (skipped)
              rb_write(H_ADDR, {19'd0, port});
            skipped = 1'b0;
            rb_write(reg_addr[n], reg_data[n]);
            if (port[6:0] == 7'h7F && !one_row) begin
              one_row = 1'b1;
              rb_read(ROWS_LOADED);
              check(value == 0, "rows: clear with one row written");
            end
          end
          port = port + 13'd1;
        end
      check(held_seen && one_row, "rows: held row in the H stream");
    end
  endtask

  task write_held;
    input both;
    begin
      rb_write(H_ADDR, {19'd0, held_port});
      rb_write(H_DATA, held_word[0]);
      if (both)
        rb_write(H_DATA, held_word[1]);
    end
  endtask

  // OCCASION LIST
  // Each line gives the phase (0 before the held word is written, 1 after), the 13-bit band, the
  // occasion index and log2 M, the cause the core must give (0 served, 1 no rows, 2 band) and the
  // words kept per pass (0 for the whole replay).

  integer list_count = 0;
  integer list_phase [0:31];
  integer list_band  [0:31];
  integer list_index [0:31];
  integer list_log2  [0:31];
  integer list_cause [0:31];
  integer list_short [0:31];

  task load_list;
    input [1023:0] name;
    integer phase, band, index, log2, cause, kept;
    begin
      open_file(name);
      while ($fscanf(fd, "%d %d %d %d %d %d\n", phase, band, index, log2, cause, kept) == 6 &&
             list_count < 32) begin
        list_phase[list_count] = phase;
        list_band[list_count]  = band;
        list_index[list_count] = index;
        list_log2[list_count]  = log2;
        list_cause[list_count] = cause;
        list_short[list_count] = kept;
        list_count = list_count + 1;
      end
      if (!$feof(fd) || list_count == 0)
        $display("ERROR: %0s has a bad line or no occasion", name);
      $fclose(fd);
    end
  endtask

  // STREAMS

  reg streaming = 1'b0;

  // A short replay keeps the first words of each pass and its last two, with sow, eow and the
  // antenna order intact.
  integer short_words = 0;              // words kept from the start of each pass, 0 for all
  integer eow_at0, eow_at1;             // end of pass 0 in each lane

  always @(posedge clk) begin
    if (rp0_valid && rp0_ready) pos0 = pos0 + 1;
    if (rp1_valid && rp1_ready) pos1 = pos1 + 1;
    if (short_words != 0) begin
      if (pos0 == short_words) pos0 = eow_at0 - 1;
      if (pos0 == eow_at0 + 1 + short_words) pos0 = len0 - 2;
      if (pos1 == short_words) pos1 = eow_at1 - 1;
      if (pos1 == eow_at1 + 1 + short_words) pos1 = len1 - 2;
    end
    if (!rst_n) begin
      rp0_valid <= 1'b0;
      rp1_valid <= 1'b0;
    end else begin
      if (!rp0_valid || rp0_ready)
        rp0_valid <= streaming && pos0 < len0 && ($urandom % 100) >= STALL;
      if (!rp1_valid || rp1_ready)
        rp1_valid <= streaming && pos1 < len1 && ($urandom % 100) >= STALL;
    end
    grid_ready <= ($urandom % 100) >= STALL;
  end

  always @(posedge clk)
    if (rst_n && grid_valid && grid_ready) begin
      if (grid_first)
        $fwrite(out, "grid %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", g_occasion, g_sfn, g_subframe,
                g_format, g_antenna, $signed(g_exponent), g_flags, $signed(g_band), g_link_err, g_drops,
                g_occ_index, g_occ_log2);
      $fwrite(out, "%0d %0d\n", $signed(grid_data[31:16]), $signed(grid_data[15:0]));
      if (grid_last)
        grids = grids + 1;
    end

  // Pass 0 of the vectors, then a second pass over frames [first, first + count) in place of
  // theirs.
  task second_pass;
    input integer first;
    input integer count;
    integer n, lead;
    begin
      lead = 2 * d_len;
      if (eow_at0 != lead - 1 || eow_at1 != lead - 1 || lead + 2 * count > 524288) begin
        $display("ERROR: pass 0 of the vectors is not %0d frames or the second pass does not fit", d_len);
        $finish;
      end
      for (n = 0; n < 2 * count; n = n + 1) begin
        lane_mem0[lead + n] = {1'b1, n == 2 * count - 1, n == 0, n[0], lane_mem0[2 * first + n][31:0]};
        lane_mem1[lead + n] = {1'b1, n == 2 * count - 1, n == 0, n[0], lane_mem1[2 * first + n][31:0]};
      end
      words0 = lead + 2 * count;
      words1 = lead + 2 * count;
    end
  endtask

  task occasion;
    input [31:0] number;
    input integer lane0_words;
    integer n;
    begin
      d_occasion = number;
      desc_valid <= 1'b1;
      @(posedge clk);
      n = 0;
      while (!desc_ready && n < LIMIT) begin
        @(posedge clk);
        n = n + 1;
      end
      check(desc_ready, "descriptor taken");
      desc_valid <= 1'b0;
      streaming = 1'b0;
      pos0 = 0; pos1 = 0; len0 = lane0_words; len1 = words1;
      streaming = 1'b1;
    end
  endtask

  task wait_streams;
    integer n;
    begin
      n = 0;
      while ((pos0 < len0 || pos1 < len1) && n < LIMIT) begin
        @(posedge clk);
        n = n + 1;
      end
      check(n < LIMIT, "replay consumed");
    end
  endtask

  integer grid_limit = LIMIT;

  task wait_grids;
    input integer count;
    integer n;
    begin
      n = 0;
      while (grids < count && n < grid_limit) begin
        @(posedge clk);
        n = n + 1;
      end
      check(grids == count, "grids out");
    end
  endtask

  // SCENARIOS

  integer n;
  reg [31:0] base;
  reg [31:0] rows_bit;
  reg [12:0] window_band;
  integer    served, refused, no_rows_want, band_want, grids_before;
  reg        rows_done;
  integer    p2_first, p2_count;
  integer    errors_before, drops_before;
  reg [16:0] case_p2_start, case_p2_len;

  initial begin
    if (!$value$plusargs("dir=%s", dir) || !$value$plusargs("scenario=%d", scenario)) begin
      $display("ERROR: +dir and +scenario are needed");
      $finish;
    end
    if (!$value$plusargs("cut=%d", cut))
      cut = 5000;
    if (!$value$plusargs("sat_grids=%d", sat_grids))
      sat_grids = 0;
    load_lane({dir, "/samples_lane0.hex"}, 0, words0);
    load_lane({dir, "/samples_lane1.hex"}, 1, words1);
    eow_at0 = 0;
    while (eow_at0 < words0 - 1 && !lane_mem0[eow_at0][34]) eow_at0 = eow_at0 + 1;
    eow_at1 = 0;
    while (eow_at1 < words1 - 1 && !lane_mem1[eow_at1][34]) eow_at1 = eow_at1 + 1;

    d_filled = 1'b0; d_drops = 1'b0; d_drop_count = 16'd0; d_source = 1'b0; d_freq = 52'd0; d_trained = 1'b0;
    fd = $fopen({dir, "/descriptor.txt"}, "r");
    code = $fgets(line, fd);
    while ($fscanf(fd, "%s %d\n", key, value) == 2)
      case (key)
        "occasion":    d_occasion   = value;
        "sfn":         d_sfn        = value;
        "subframe":    d_subframe   = value;
        "format":      d_format     = value;
        "band_start":  d_band       = {{2{value[10]}}, value[10:0]};
        "h_bank":      d_bank       = value;
        "win_len":     d_len        = value;
        "p2_start":    d_p2_start   = value;
        "p2_len":      d_p2_len     = value;
        "link_err":    d_link_err   = value;
        "source":      d_source     = value;
        "zero_filled": d_filled     = (value != 0);
        "drops":       d_drops      = value;
        "drop_count":  d_drop_count = value;
        "trained":     d_trained    = value;
        "occ_log2":    d_occ_log2   = value;
        "offset0":     d_freq[12:0]  = value[12:0];
        "offset1":     d_freq[25:13] = value[12:0];
        "offset2":     d_freq[38:26] = value[12:0];
        "offset3":     d_freq[51:39] = value[12:0];
        default: begin
          $display("ERROR: unknown descriptor field %0s", key);
          errors = errors + 1;
        end
      endcase
    $fclose(fd);
    if ($value$plusargs("zero_filled=%d", value))
      d_filled = value;

    fd = $fopen({dir, "/regs.txt"}, "r");
    code = $fgets(line, fd);
    reg_count = 0;
    while ($fscanf(fd, "W %h %h\n", addr, data) == 2) begin
      reg_addr[reg_count] = addr;
      reg_data[reg_count] = data;
      reg_count = reg_count + 1;
    end
    $fclose(fd);

    base = d_occasion;
    out = $fopen({dir, "/rtl_grid.txt"}, "w");

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    rst_tables_n <= 1'b1;
    @(posedge clk);
    if (scenario != 4)
      load_registers;

    case (scenario)
      // one occasion
      0: begin
        occasion(base, words0);
        wait_streams;
        wait_grids(4);
        rb_read(32'h3000001C);
        check(value == sat_grids, "grids with the lane saturated counted");
      end

      // lane 0 pass cut short, then a clean occasion
      1: begin
        occasion(base, cut);
        wait_streams;
        occasion(base + 1, words0);
        wait_streams;
        wait_grids(6);
        rb_read(32'h30000014);
        check(value == 1, "one occasion dropped");
      end

      // refused table write, reset in mid-traffic, access in the first cycle after reset
      2: begin
        occasion(base, words0);
        repeat (3000) @(posedge clk);
        rb_write(32'h30000050, 32'h0);
        rb_write(32'h30000054, 32'h1234);
        rb_write(32'h30000054, 32'h5);
        rb_read(32'h30000008);
        check(value[0] == 1'b1, "write to a bank in use refused");
        wait_streams;
        wait_grids(4);
        rb_write(32'h30000008, 32'h1);
        rb_read(32'h30000008);
        check(value[0] == 1'b0, "sticky flag cleared");

        occasion(base + 1, words0);
        repeat (7000) @(posedge clk);
        rst_n <= 1'b0;
        streaming = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        rb_req <= 1'b1; rb_we <= 1'b0; rb_addr <= 14'h000;
        #1;
        check(!desc_ready && !rp0_ready && !rp1_ready, "no port ready in reset");
        @(posedge clk);
        rb_req <= 1'b0;
        n = 0;
        while (!rb_ack && n < 16) begin
          @(posedge clk);
          n = n + 1;
        end
        check(rb_ack && rb_rdata == 32'd0, "first-cycle read answered");
        load_registers;
        occasion(base + 2, words0);
        wait_streams;
        wait_grids(8);
      end

      // lane 0 stream stops without eow and the crossing reports the cut
      3: begin
        force_eow = 1'b0;
        occasion(base, cut);
        wait_streams;
        repeat (100) @(posedge clk);
        rp0_cut <= 1'b1;
        @(posedge clk);
        rp0_cut <= 1'b0;
        force_eow = 1'b1;
        occasion(base + 1, words0);
        wait_streams;
        wait_grids(6);
        rb_read(32'h30000014);
        check(value == 1, "one occasion dropped");
      end

      // occasion list: rows held back, then the band check
      4: begin
        if (!$value$plusargs("held_row=%d", held_row))
          held_row = 5;
        load_list({dir, "/occasion_list.txt"});
        window_band = d_band;
        rows_bit = 32'd1 << {d_bank, d_format == 2'd3};

        rst_tables_n <= 1'b0;
        @(posedge clk);
        rst_tables_n <= 1'b1;
        @(posedge clk);
        load_settings;
        rb_read(ROWS_LOADED);
        check(value == 0, "rows: clear after a tables reset");
        load_rows_held;
        rb_read(ROWS_LOADED);
        check(value == 0, "rows: clear with a row stopped at tap 62");
        write_held(1'b0);
        rb_read(ROWS_LOADED);
        check(value == 0, "rows: clear with tap 63 low half only");

        served = 0; refused = 0; no_rows_want = 0; band_want = 0;
        rows_done = 1'b0;
        for (n = 0; n < list_count; n = n + 1) begin
          if (list_phase[n] != 0 && !rows_done) begin
            wait_status_clear(6'h03, "banks free");
            write_held(1'b1);
            rb_read(ROWS_LOADED);
            check(value == rows_bit, "rows: set once the held row is written");
            rb_read(32'h30000008);
            check(value == 0, "rows: no table write refused");
            rows_done = 1'b1;
          end
          d_band = list_band[n];
          d_occ_index = list_index[n];
          d_occ_log2 = list_log2[n];
          short_words = list_short[n];
          occasion(base + n, words0);
          wait_streams;
          short_words = 0;
          case (list_cause[n])
            0: served = served + 1;
            1: no_rows_want = no_rows_want + 1;
            default: band_want = band_want + 1;
          endcase
          rb_read(32'h30000020);
          check(value == no_rows_want, "rows: NO_ROWS count");
          rb_read(32'h30000024);
          check(value == band_want, "band: BAND_REFUSED count");
        end
        refused = no_rows_want + band_want;
        // The correction takes some 32,000 cycles per occasion in formats 0 and 3.
        grid_limit = (d_format == 2'd1 ? 500000 : 100000) * (served + 1);
        wait_grids(4 * served);
        repeat (2000) @(posedge clk);
        rb_read(32'h30000014);
        check(value == 2 * refused, "band: refused occasions dropped per lane");
        rb_read(32'h30000010);
        check(value == 2 * served, "band: lane grids sent");

        // a core reset alone keeps the rows, a tables reset clears them
        rst_n <= 1'b0;
        streaming = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        rb_read(ROWS_LOADED);
        check(value == rows_bit, "rows: kept through a core reset");
        rst_n <= 1'b0;
        rst_tables_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        rst_tables_n <= 1'b1;
        @(posedge clk);
        rb_read(ROWS_LOADED);
        check(value == 0, "rows: cleared by a tables reset");
        d_band = window_band;
        d_occ_index = 3'd0;
        d_occ_log2 = 2'd0;
        short_words = 64;
        grids_before = grids;
        occasion(base + list_count, words0);
        wait_streams;
        short_words = 0;
        repeat (2000) @(posedge clk);
        rb_read(32'h30000020);
        check(value == 1, "rows: refused after a tables reset");
        check(grids == grids_before, "rows: no grid after a tables reset");
      end

      // pass 0 entry after a pass 1 entry, then a clean occasion
      5: begin
        if (!$value$plusargs("p2_start=%d", p2_first) || !$value$plusargs("p2_len=%d", p2_count)) begin
          $display("ERROR: +p2_start and +p2_len are needed");
          $finish;
        end
        load_writes({dir, "/list_order.txt"});
        second_pass(p2_first, p2_count);
        case_p2_start = d_p2_start;
        case_p2_len = d_p2_len;
        d_p2_start = p2_first;
        d_p2_len = p2_count;
        occasion(base, words0);
        wait_streams;
        wait_status_clear(6'h3F, "core idle");
        repeat (2000) @(posedge clk);
        check(list_errors0 == 1, "list: list_error once on lane 0");
        check(list_errors1 == 1, "list: list_error once on lane 1");
        check(drops0 == 1 && drops1 == 1, "list: occasion_dropped once on each lane");
        check(grids == 0, "list: no grid out");
        rb_read(32'h30000008);
        check(value == 32'h6, "list: CORE_ERRORS bits 1 and 2 alone");
        rb_read(32'h30000014);
        check(value == 2, "list: OCC_DROPPED one per lane");
        rb_read(32'h30000010);
        check(value == 0, "list: GRIDS_DONE zero");
        rb_read(32'h30000020);
        check(value == 0, "list: NO_ROWS zero");
        rb_read(32'h30000024);
        check(value == 0, "list: BAND_REFUSED zero");
        rb_write(32'h30000008, 32'h6);
        rb_read(32'h30000008);
        check(value == 0, "list: error bits cleared");

        errors_before = list_errors0 + list_errors1;
        drops_before = drops0 + drops1;
        load_list_registers;
        load_lane({dir, "/samples_lane0.hex"}, 0, words0);
        load_lane({dir, "/samples_lane1.hex"}, 1, words1);
        d_p2_start = case_p2_start;
        d_p2_len = case_p2_len;
        occasion(base + 1, words0);
        wait_streams;
        wait_grids(4);
        wait_status_clear(6'h3F, "core idle");
        check(list_errors0 + list_errors1 == errors_before, "next: no list_error");
        check(drops0 + drops1 == drops_before, "next: no drop");
        rb_read(32'h30000008);
        check(value == 0, "next: CORE_ERRORS clear");
        rb_read(32'h30000014);
        check(value == 2, "next: OCC_DROPPED unchanged");
        rb_read(32'h30000010);
        check(value == 2, "next: GRIDS_DONE one per lane");
      end

      default: $display("ERROR: unknown scenario");
    endcase

    repeat (50) @(posedge clk);
    $fclose(out);
    $display("tb_core: scenario %0d, %0d grids, %0d errors", scenario, grids, errors);
    $finish;
  end

endmodule
