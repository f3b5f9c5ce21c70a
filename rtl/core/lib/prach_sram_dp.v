// Simple dual-port SRAM model, one clock, registered read.
module prach_sram_dp #(
  parameter AW       = 10,
  parameter DW       = 32,
  parameter READ_OLD = 1,  // 0: the user never reads the word it writes in the same cycle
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

  reg [DW-1:0] mem [0:WORDS-1];

  always @(posedge clk) begin
    if (we)
      mem[waddr] <= wdata;
    if (re)
      rdata <= mem[raddr];
  end

`ifndef SYNTHESIS
  // The FPGA mapping drops the collision bypass when READ_OLD is 0, so such a read would differ there.
  always @(posedge clk)
    if (READ_OLD == 0 && we && re && waddr == raddr)
      $display("ERROR %m: read of the word being written at %0t", $time);
`endif

endmodule
