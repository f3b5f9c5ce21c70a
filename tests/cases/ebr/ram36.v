// Simple dual-port RAM of 512 x 36 on two clocks, which Yosys maps to one DP16KD at 36 bits.
module ram36 (
  input             wr_clk,
  input             we,
  input      [8:0]  waddr,
  input      [35:0] wdata,
  input             rd_clk,
  input             re,
  input      [8:0]  raddr,
  output reg [35:0] rdata
);

  reg [35:0] mem [0:511];

  always @(posedge wr_clk)
    if (we)
      mem[waddr] <= wdata;

  always @(posedge rd_clk)
    if (re)
      rdata <= mem[raddr];

endmodule
