// ECP5 clock gate that passes the clock open.
module prach_clock_gate (
  input  clk,
  // The enables are unused here because every register behind the gate also carries en.
  /* verilator lint_off UNUSEDSIGNAL */
  input  en,
  input  test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output gclk
);

  assign gclk = clk;

endmodule
