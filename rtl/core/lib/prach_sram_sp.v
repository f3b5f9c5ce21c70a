// Single-port SRAM model, registered read, read-before-write.
module prach_sram_sp #(
  parameter AW = 10,
  parameter DW = 32
) (
  input               clk,
  input               we,
  input               re,
  input      [AW-1:0] addr,
  input      [DW-1:0] wdata,
  output reg [DW-1:0] rdata
);

  reg [DW-1:0] mem [0:(1<<AW)-1];

  always @(posedge clk) begin
    if (we)
      mem[addr] <= wdata;
    if (re)
      rdata <= mem[addr];
  end

endmodule
