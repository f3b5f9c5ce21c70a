// ROM of 512 x 36 marked for the 36-bit mode, and with EXTRA a second one like it.
module selftest36 (
  input             clk,
  input             re,
  input      [8:0]  addr,
  output reg [35:0] rdata,
  output reg [35:0] extra
);

  (* wide_ebr *)
  reg [35:0] rom [0:511];

  integer i;

  initial
    for (i = 0; i < 512; i = i + 1)
      rom[i] = i * 36'h8000200 + 36'h69400a5;

  always @(posedge clk)
    if (re)
      rdata <= rom[addr];

`ifdef EXTRA
  (* wide_ebr *)
  reg [35:0] other [0:511];

  initial
    for (i = 0; i < 512; i = i + 1)
      other[i] = i * 36'h9e3779b97;

  always @(posedge clk)
    if (re)
      extra <= other[addr];
`else
  always @(posedge clk)
    extra <= 36'd0;
`endif

endmodule
