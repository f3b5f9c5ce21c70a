// Simple dual-port SRAM for ECP5, inferred as DP16KD or PDPW16KD.
module prach_sram_dp #(
  parameter AW       = 10,
  parameter DW       = 32,
  parameter READ_OLD = 1,
  parameter WORDS    = 1 << AW
) (
  input               clk,
  input               we,
  input      [AW-1:0] waddr,
  input      [DW-1:0] wdata,
  input               re,
  input      [AW-1:0] raddr,
  output reg [DW-1:0] rdata
);

  // The block RAM gives no defined word when one port reads the address the other writes. Yosys
  // builds the old-data case from a delayed write and a bypass, which READ_OLD = 0 leaves out.
  generate
    if (READ_OLD != 0) begin : g_old
      reg [DW-1:0] mem [0:WORDS-1];

      always @(posedge clk) begin
        if (we)
          mem[waddr] <= wdata;
        if (re)
          rdata <= mem[raddr];
      end
    end else begin : g_free
      (* no_rw_check *)
      reg [DW-1:0] mem [0:WORDS-1];

      always @(posedge clk) begin
        if (we)
          mem[waddr] <= wdata;
        if (re)
          rdata <= mem[raddr];
      end
    end
  endgenerate

endmodule
