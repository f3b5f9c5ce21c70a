// ROM of 256 x 36 whose every data bit varies with the address.
module rom36 (
  input             clk,
  input             re,
  input      [7:0]  addr,
  output reg [35:0] rdata
);

  (* narrow_ebr *)
  reg [35:0] mem [0:255];

  integer i;

  initial
    for (i = 0; i < 256; i = i + 1)
      mem[i] = i * 36'h9e3779b97 + 36'h5a5a5a5a5;

  always @(posedge clk)
    if (re)
      rdata <= mem[addr];

endmodule
