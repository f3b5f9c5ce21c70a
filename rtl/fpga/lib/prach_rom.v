// Synchronous ROM for ECP5, inferred as initialised block RAM.
module prach_rom #(
  parameter AW        = 10,
  parameter DW        = 32,
  parameter INIT_FILE = ""
) (
  input               clk,
  input               re,
  input      [AW-1:0] addr,
  output reg [DW-1:0] rdata
);

  // The contents come only from the hex file, which a default instance does not have. The flow
  // keeps a memory marked narrow_ebr out of the 36-bit block RAM mode.
  /* verilator lint_off UNDRIVEN */
  (* narrow_ebr *)
  reg [DW-1:0] mem [0:(1<<AW)-1];
  /* verilator lint_on UNDRIVEN */

  generate
    if (INIT_FILE != "") begin : g_init
      initial $readmemh(INIT_FILE, mem);
    end
  endgenerate

  always @(posedge clk)
    if (re)
      rdata <= mem[addr];

endmodule
