// Integrated clock gate model with a low-phase latch.
module prach_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  reg enable_latched;

  // The latch is the gate itself: it holds the enable while the clock is high to avoid glitches.
  /* verilator lint_off LATCH */
  always @(clk or en or test_en)
    if (!clk)
      enable_latched = en | test_en;
  /* verilator lint_on LATCH */

  assign gclk = clk & enable_latched;

endmodule
