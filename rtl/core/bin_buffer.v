// Band bins of one antenna for each window, held in a ring of slots until the combine releases them.
module bin_buffer #(
  parameter ANT   = 0,
  parameter NB    = 320,
  parameter BM    = 16,
  parameter SLOTS = 4
) (
  input                                         clk,
  input                                         rst_n,

  input                                         claim,
  input      [5:0]                              claim_tag,
  input      [10:0]                             claim_band_start,
  output     [$clog2(SLOTS):0]                  slots_free,

  input                                         fft_out_valid,
  input      [17:0]                             fft_out_re,
  input      [17:0]                             fft_out_im,
  input                                         fft_out_ant,
  input      [10:0]                             fft_out_pos,
  input      [5:0]                              fft_out_tag,
  input                                         fft_out_first,
  input                                         fft_out_last,
  input                                         fft_out_sat,

  output                                        rd_avail,
  output     [$clog2(SLOTS)-1:0]                rd_slot,
  output     [5:0]                              rd_tag,
  output                                        rd_sat,
  input                                         rd_start,
  input                                         rd_re,
  input      [$clog2(SLOTS)+$clog2(NB)-1:0]     rd_addr,       // NB x slot + offset
  output     [35:0]                             rd_data,
  input                                         rd_release,

  output reg [2:0]                              err_event  // claim refused, window without slot, tag mismatch
);

  localparam SW = $clog2(SLOTS);
  localparam BW = $clog2(NB);
  localparam RW = SW + BW;
  // Integer sizes narrowed to the bin arithmetic.
  /* verilator lint_off WIDTHTRUNC */
  localparam [10:0] MARGIN = BM;
  localparam [10:0] KEPT   = NB;
  localparam [RW-1:0] SLOT_WORDS = NB;
  /* verilator lint_on WIDTHTRUNC */
  localparam [SW:0] DEPTH  = {1'b1, {SW{1'b0}}};

  // SLOT RING
  reg [SW:0]   claim_ptr;
  reg [SW:0]   fill_ptr;
  reg [SW:0]   start_ptr;
  reg [SW:0]   release_ptr;
  reg [5:0]    slot_tag [0:SLOTS-1];
  reg          slot_sat [0:SLOTS-1];   // lane saturated in the slot's window
  reg [10:0]   slot_low [0:SLOTS-1];  // first kept bin

  wire [SW:0]   held = claim_ptr - release_ptr;
  wire          ring_full = held == DEPTH;
  wire          filling = fill_ptr != claim_ptr;
  wire [SW-1:0] fill_slot = fill_ptr[SW-1:0];

  assign slots_free = DEPTH - held;
  assign rd_avail   = fill_ptr != start_ptr;
  assign rd_slot    = start_ptr[SW-1:0];
  assign rd_tag     = slot_tag[start_ptr[SW-1:0]];
  assign rd_sat     = slot_sat[start_ptr[SW-1:0]];

  // KEEP
  wire        mine = fft_out_valid & (fft_out_ant == ANT[0]);
  wire [10:0] bin;

  genvar i;
  generate
    for (i = 0; i < 11; i = i + 1) begin : g_bitrev
      assign bin[i] = fft_out_pos[10 - i];
    end
  endgenerate

  // Slot s starts at word NB s, so that a slot of NB words takes no more memory than it needs.
  // The base is a sum of shifted constants, because synthesis maps a product to a multiplier.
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

  wire [RW-1:0] fill_base = slot_base(fill_slot);
  wire [10:0]   offset    = bin - slot_low[fill_slot];
  wire          keep      = mine & filling & (offset < KEPT);

  reg          write_en;
  reg [RW-1:0] write_addr;
  reg [35:0]   write_data;

  always @(posedge clk) begin
    write_addr <= fill_base + {{(RW-BW){1'b0}}, offset[BW-1:0]};
    write_data <= {fft_out_re, fft_out_im};
  end

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_ptr   <= 0;
      fill_ptr    <= 0;
      start_ptr   <= 0;
      release_ptr <= 0;
      write_en    <= 1'b0;
      err_event   <= 3'b000;
    end else begin
      write_en  <= keep;
      err_event <= {mine & fft_out_first & filling & (fft_out_tag != slot_tag[fill_slot]),
                    mine & fft_out_first & ~filling,
                    claim & ring_full};

      if (claim & ~ring_full)
        claim_ptr <= claim_ptr + 1'b1;
      if (mine & fft_out_last & filling)
        fill_ptr <= fill_ptr + 1'b1;
      if (rd_start & rd_avail)
        start_ptr <= start_ptr + 1'b1;
      if (rd_release & (release_ptr != start_ptr))
        release_ptr <= release_ptr + 1'b1;
    end
  end

  always @(posedge clk)
    if (mine & fft_out_last & filling)
      slot_sat[fill_slot] <= fft_out_sat;

  always @(posedge clk)
    if (claim & ~ring_full) begin
      slot_tag[claim_ptr[SW-1:0]] <= claim_tag;
      slot_low[claim_ptr[SW-1:0]] <= claim_band_start - MARGIN;
    end

  // STORE
  prach_sram_dp #(
    .AW       (RW),
    .DW       (36),
    .READ_OLD (0),
    .WORDS    (SLOTS * NB)
  ) u_bins (
    .clk   (clk),
    .we    (write_en),
    .waddr (write_addr),
    .wdata (write_data),
    .re    (rd_re),
    .raddr (rd_addr),
    .rdata (rd_data)
  );

`ifdef ASSERTIONS
  // Simulation only: reset just gates the checks.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (rst_n) begin
      if (rd_start & ~rd_avail)
        $display("ERROR %m: start of a slot that is not full");
      if (rd_release & (release_ptr == start_ptr))
        $display("ERROR %m: release of a slot that was never started");
      if (rd_re & (rd_addr >= fill_base) & (rd_addr - fill_base < SLOT_WORDS) & filling)
        $display("ERROR %m: read of the slot being filled");
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
