// Core register file (target 3): table ports, window lists, status and counters.
module core_regs #(
  parameter J   = 4,
  parameter W   = 64,
  parameter SH  = 18,   // shift of the chosen structure
  parameter SH_F3 = 18, // format 3 shift of the chosen structure
  parameter RCW = 4     // row class width
) (
  input             clk,
  input             rst_n,
  input             rst_tables_n,   // button and PLL lock only

  // register bus
  input             rb_req,
  input             rb_we,
  input      [13:0] rb_addr,
  input      [31:0] rb_wdata,
  output reg        rb_ack,
  output reg [31:0] rb_rdata,

  // banks held by occasions in flight
  input      [1:0]  bank_busy,

  // table writes
  output reg        wt_we,
  output reg [4+$clog2(12*J):0] wt_addr,   // {bank, class[3:0], residue * J + tap}
  output reg [35:0] wt_wdata,
  output reg        h_we,
  output reg [11:0] h_waddr,        // {bank, row[4:0], tap[5:0]}
  output reg [35:0] h_wdata,
  output reg        rc_we,
  output reg [10:0] rc_waddr,
  output reg [4:0]  rc_wdata,
  output reg [5:0]  sh0,
  output reg [5:0]  sh1,
  output reg [5:0]  sh0_f3,
  output reg [5:0]  sh1_f3,
  output reg [3:0]  rows_loaded,    // bit 2 bank + 1 format 3, bit 2 bank formats 0 and 1
  output reg        active_bank,
  output     [27:0] wl_count,       // 7 bits for each {bank, format}

  // window list reads of the two sequencers
  input             list_req0,
  input      [7:0]  list_addr0,
  output reg        list_ack0,
  input             list_req1,
  input      [7:0]  list_addr1,
  output reg        list_ack1,
  output     [63:0] list_data,

  // status
  input      [1:0]  seq_busy,
  input      [1:0]  ici_busy,
  input      [1:0]  window_done,
  input      [1:0]  grid_sent,
  input      [1:0]  occasion_dropped,
  input             no_rows,         // descriptor refused for want of rows
  input             band_refused,    // format 3 descriptor refused for its band start
  input      [1:0]  list_error,
  input      [1:0]  combine_error,
  input             bin_error,
  input      [15:0] exponents,       // {lane 1 ant 1, lane 1 ant 0, lane 0 ant 1, lane 0 ant 0}
  input      [1:0]  lane_sat_grid    // per lane, an antenna grid left with the lane saturation flag
);

  localparam WX  = $clog2(12 * J);
  localparam TB  = $clog2(W);
  localparam [5:0] ROWS = 1 << RCW;

  localparam [13:0] A_STATUS       = 14'h000,
                    A_ACTIVE_BANK  = 14'h001,
                    A_ERRORS       = 14'h002,
                    A_WINDOWS      = 14'h003,
                    A_GRIDS        = 14'h004,
                    A_DROPS        = 14'h005,
                    A_EXPONENTS    = 14'h006,
                    A_SAT_GRIDS    = 14'h007,
                    A_NO_ROWS      = 14'h008,
                    A_BAND_REFUSED = 14'h009,
                    A_WL_ADDR      = 14'h010,
                    A_WL_DATA      = 14'h011,
                    A_WT_ADDR      = 14'h012,
                    A_WT_DATA      = 14'h013,
                    A_H_ADDR       = 14'h014,
                    A_H_DATA       = 14'h015,
                    A_RC_ADDR      = 14'h016,
                    A_RC_DATA      = 14'h017,
                    A_SH0          = 14'h018,
                    A_SH1          = 14'h019,
                    A_SH0_F3       = 14'h01A,
                    A_SH1_F3       = 14'h01B,
                    A_ROWS_LOADED  = 14'h01C,
                    A_WL_COUNT     = 14'h020;   // to 0x023, {bank, format}

  // REQUEST STAGE

  reg        req_q;
  reg        we_q;
  reg [13:0] addr_q;
  reg [31:0] wdata_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q  <= 1'b0;
    end else begin
      req_q <= rb_req;
      if (rb_req)
        we_q <= rb_we;
    end

  always @(posedge clk)
    if (rb_req) begin
      addr_q  <= rb_addr;
      wdata_q <= rb_wdata;
    end

  wire write = req_q && we_q;
  wire read  = req_q && !we_q;

  // TABLE ADDRESSES

  reg [8:0]  wl_addr;      // {bank, format, index[5:0], half}
  reg [12:0] wt_port;      // {bank, spare, class, index, half}
  reg [12:0] h_port;       // {bank, spare, row, tap, half}
  reg [10:0] rc_port;      // {bank, tone}
  reg [31:0] wl_low;
  reg [31:0] wt_low;
  reg [31:0] h_low;
  reg [6:0]  count [0:3];

  wire       wl_bank = wl_addr[8];
  wire       wt_bank = wt_port[12];
  wire       h_bank  = h_port[12];
  wire       rc_bank = rc_port[10];

  wire [WX-1:0] wt_index = wt_port[WX:1];
  wire [3:0]    wt_class = wt_port[WX+4:WX+1];
  wire [TB-1:0] h_tap    = h_port[TB:1];
  wire [4:0]    h_row    = h_port[TB+5:TB+1];
  wire [5:0]    h_tap6;

  generate
    if (TB < 6) begin : g_tap_pad
      assign h_tap6 = {{(6 - TB){1'b0}}, h_tap};
    end else begin : g_tap_full
      assign h_tap6 = h_tap;
    end
  endgenerate

  // Table ports count over the table's own rows, so a linear stream of words from a row start
  // fills whole rows even where a row is not a power of two long.
  wire [12:0] wt_step = (wt_port[0] && {{(32-WX){1'b0}}, wt_index} == 12 * J - 1) ?
                        {wt_port[12:WX+1] + 1'b1, {WX{1'b0}}, 1'b0} : wt_port + 13'd1;
  wire [12:0] h_step  = (h_port[0] && {{(32-TB){1'b0}}, h_tap} == W - 1) ?
                        {h_port[12:TB+1] + 1'b1, {TB{1'b0}}, 1'b0} : h_port + 13'd1;

  wire access_wl = req_q && addr_q == A_WL_DATA;
  wire access_wt = req_q && addr_q == A_WT_DATA;
  wire access_h  = req_q && addr_q == A_H_DATA;
  wire access_rc = req_q && addr_q == A_RC_DATA;

  wire is_count  = (addr_q[13:2] == A_WL_COUNT[13:2]);
  wire count_bank = addr_q[1];

  // H rows and row classes past the 2^RCW rows that the correction holds
  wire h_row_bad    = ({1'b0, h_row} >= ROWS);
  wire rc_class_bad = ({1'b0, wdata_q[4:0]} >= ROWS);

  // refused writes: a table word or setting of a bank that an occasion holds, or a missing row
  wire refuse_wl    = write && access_wl && wl_addr[0] && bank_busy[wl_bank];
  wire refuse_wt    = write && access_wt && wt_port[0] && bank_busy[wt_bank];
  wire refuse_h     = write && access_h && h_port[0] && (bank_busy[h_bank] || h_row_bad);
  wire refuse_rc    = write && access_rc && (bank_busy[rc_bank] || rc_class_bad);
  wire refuse_sh    = write && (((addr_q == A_SH0 || addr_q == A_SH0_F3) && bank_busy[0]) ||
                              ((addr_q == A_SH1 || addr_q == A_SH1_F3) && bank_busy[1]));
  wire refuse_count = write && is_count && bank_busy[count_bank];
  wire refused      = refuse_wl || refuse_wt || refuse_h || refuse_rc || refuse_sh || refuse_count;

  // WINDOW LIST STORE

  reg         list_pending;
  reg         list_lane;
  reg         rb_list_read;
  wire        rb_wl_read = read && access_wl;
  wire        grant0 = list_req0 && !rb_wl_read && !(list_pending && !list_lane);
  wire        grant1 = list_req1 && !rb_wl_read && !grant0 && !(list_pending && list_lane);
  wire        list_we = write && access_wl && wl_addr[0] && !bank_busy[wl_bank];

  prach_sram_dp #(.AW(8), .DW(64)) u_lists (
    .clk   (clk),
    .we    (list_we),
    .waddr (wl_addr[8:1]),
    .wdata ({wdata_q, wl_low}),
    .re    (rb_wl_read || grant0 || grant1),
    .raddr (rb_wl_read ? wl_addr[8:1] : grant0 ? list_addr0 : list_addr1),
    .rdata (list_data)
  );

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      list_pending <= 1'b0;
      list_lane    <= 1'b0;
      list_ack0    <= 1'b0;
      list_ack1    <= 1'b0;
      rb_list_read <= 1'b0;
    end else begin
      list_pending <= grant0 || grant1;
      list_lane    <= grant1;
      list_ack0    <= grant0;
      list_ack1    <= grant1;
      rb_list_read <= rb_wl_read;
    end

  // WRITES

  integer n;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wl_addr     <= 9'd0;
      wt_port     <= 13'd0;
      h_port      <= 13'd0;
      rc_port     <= 11'd0;
      active_bank <= 1'b0;
      wt_we       <= 1'b0;
      h_we        <= 1'b0;
      rc_we       <= 1'b0;
    end else begin
      wt_we <= 1'b0;
      h_we  <= 1'b0;
      rc_we <= 1'b0;

      if (write) begin
        case (addr_q)
          A_ACTIVE_BANK: active_bank <= wdata_q[0];
          A_WL_ADDR:     wl_addr <= wdata_q[8:0];
          A_WT_ADDR:     wt_port <= wdata_q[12:0];
          A_H_ADDR:      h_port  <= wdata_q[12:0];
          A_RC_ADDR:     rc_port <= wdata_q[10:0];
          default: ;
        endcase
      end

      // data ports move on with every access, refused or not
      if (access_wl)
        wl_addr <= wl_addr + 9'd1;

      if (access_wt) begin
        wt_we   <= write && wt_port[0] && !bank_busy[wt_bank];
        wt_port <= wt_step;
      end

      if (access_h) begin
        h_we   <= write && h_port[0] && !bank_busy[h_bank] && !h_row_bad;
        h_port <= h_step;
      end

      if (access_rc) begin
        rc_we   <= write && !bank_busy[rc_bank] && !rc_class_bad;
        rc_port <= rc_port + 11'd1;
      end
    end

  // LOADED SETTINGS
  // The shifts, list counts and rows-loaded flags belong to the loaded tables, so like the table
  // memories they keep their values through a core soft reset. Only a finished host write changes
  // them, and the host sends no soft reset while one is in flight.
  localparam [5:0] SH_RESET    = SH;
  localparam [5:0] SH_F3_RESET = SH_F3;

  always @(posedge clk or negedge rst_tables_n)
    if (!rst_tables_n) begin
      sh0 <= SH_RESET;
      sh1 <= SH_RESET;
      sh0_f3 <= SH_F3_RESET;
      sh1_f3 <= SH_F3_RESET;
      for (n = 0; n < 4; n = n + 1)
        count[n] <= 7'd0;
    end else if (write) begin
      if (addr_q == A_SH0 && !bank_busy[0])
        sh0 <= wdata_q[5:0];
      if (addr_q == A_SH1 && !bank_busy[1])
        sh1 <= wdata_q[5:0];
      if (addr_q == A_SH0_F3 && !bank_busy[0])
        sh0_f3 <= wdata_q[5:0];
      if (addr_q == A_SH1_F3 && !bank_busy[1])
        sh1_f3 <= wdata_q[5:0];
      if (is_count && !bank_busy[count_bank])
        count[addr_q[1:0]] <= wdata_q[6:0];
    end

  // ROWS LOADED
  // A row counts as written when its last tap is stored, which a stream from the row start does
  // after every other word of the row. Formats 0 and 1 need rows 0 to 11 of the bank, format 3
  // rows 12 to 14.
  reg  [14:0] rows_written [0:1];
  wire [4:0]  stored_row  = h_waddr[10:6];
  wire        row_done    = h_we && {26'd0, h_waddr[5:0]} == W - 1 && stored_row < 5'd15;
  wire [14:0] row_bit     = row_done ? 15'd1 << stored_row : 15'd0;
  wire [14:0] written0    = rows_written[0] | (h_waddr[11] ? 15'd0 : row_bit);
  wire [14:0] written1    = rows_written[1] | (h_waddr[11] ? row_bit : 15'd0);

  always @(posedge clk or negedge rst_tables_n)
    if (!rst_tables_n) begin
      rows_written[0] <= 15'd0;
      rows_written[1] <= 15'd0;
      rows_loaded     <= 4'd0;
    end else begin
      rows_written[0] <= written0;
      rows_written[1] <= written1;
      rows_loaded     <= {&written1[14:12], &written1[11:0], &written0[14:12], &written0[11:0]};
    end

  // table words, low half first
  always @(posedge clk) begin
    if (write && access_wl && !wl_addr[0])
      wl_low <= wdata_q;
    if (write && access_wt && !wt_port[0])
      wt_low <= wdata_q;
    if (write && access_h && !h_port[0])
      h_low <= wdata_q;

    wt_addr  <= {wt_bank, wt_class, wt_index};
    wt_wdata <= {wdata_q[3:0], wt_low};
    h_waddr  <= {h_bank, h_row, h_tap6};
    h_wdata  <= {wdata_q[3:0], h_low};
    rc_waddr <= rc_port;
    rc_wdata <= wdata_q[4:0];
  end

  assign wl_count = {count[3], count[2], count[1], count[0]};

  // STATUS AND COUNTERS

  reg [5:0]  errors;
  reg [31:0] windows;
  reg [31:0] grids;
  reg [31:0] drops;
  reg [31:0] sat_grids;
  reg [31:0] no_rows_count;
  reg [31:0] band_refused_count;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      errors    <= 6'd0;
      windows   <= 32'd0;
      grids     <= 32'd0;
      drops     <= 32'd0;
      sat_grids <= 32'd0;
      no_rows_count      <= 32'd0;
      band_refused_count <= 32'd0;
    end else begin
      if (write && addr_q == A_ERRORS)
        errors <= errors & ~wdata_q[5:0];
      if (refused)
        errors[0] <= 1'b1;
      if (list_error[0])
        errors[1] <= 1'b1;
      if (list_error[1])
        errors[2] <= 1'b1;
      if (combine_error[0])
        errors[3] <= 1'b1;
      if (combine_error[1])
        errors[4] <= 1'b1;
      if (bin_error)
        errors[5] <= 1'b1;
      windows <= windows + {31'd0, window_done[0]} + {31'd0, window_done[1]};
      grids   <= grids + {31'd0, grid_sent[0]} + {31'd0, grid_sent[1]};
      drops   <= drops + {31'd0, occasion_dropped[0]} + {31'd0, occasion_dropped[1]};
      sat_grids <= sat_grids + {31'd0, lane_sat_grid[0]} + {31'd0, lane_sat_grid[1]};
      no_rows_count      <= no_rows_count + {31'd0, no_rows};
      band_refused_count <= band_refused_count + {31'd0, band_refused};
    end

  // READS

  reg        ack_next;
  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'd0;
    case (addr_q)
      A_STATUS:       read_word = {26'd0, ici_busy, seq_busy, bank_busy};
      A_ACTIVE_BANK:  read_word = {31'd0, active_bank};
      A_ERRORS:       read_word = {26'd0, errors};
      A_WINDOWS:      read_word = windows;
      A_GRIDS:        read_word = grids;
      A_DROPS:        read_word = drops;
      A_EXPONENTS:    read_word = {16'd0, exponents};
      A_SAT_GRIDS:    read_word = sat_grids;
      A_NO_ROWS:      read_word = no_rows_count;
      A_BAND_REFUSED: read_word = band_refused_count;
      A_WL_ADDR:      read_word = {23'd0, wl_addr};
      A_WT_ADDR:      read_word = {19'd0, wt_port};
      A_H_ADDR:       read_word = {19'd0, h_port};
      A_RC_ADDR:      read_word = {21'd0, rc_port};
      A_SH0:          read_word = {26'd0, sh0};
      A_SH1:          read_word = {26'd0, sh1};
      A_SH0_F3:       read_word = {26'd0, sh0_f3};
      A_SH1_F3:       read_word = {26'd0, sh1_f3};
      A_ROWS_LOADED:  read_word = {28'd0, rows_loaded};
      default:        if (is_count) read_word = {25'd0, count[addr_q[1:0]]};
    endcase
  end

  reg        list_half;
  reg [31:0] held_word;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack_next <= 1'b0;
      rb_ack   <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      ack_next <= req_q;
      rb_ack   <= ack_next;
      if (ack_next)
        rb_rdata <= rb_list_read ? (list_half ? list_data[63:32] : list_data[31:0]) : held_word;
    end

  always @(posedge clk) begin
    if (req_q) begin
      held_word <= we_q ? 32'd0 : read_word;
      list_half <= wl_addr[0];
    end
  end

endmodule
