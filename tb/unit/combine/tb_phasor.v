`timescale 1ns / 1ps
// Sweep of every phase through the phasor ROM.
module tb_phasor;

  parameter TABLE_DIR = "rtl/core/tables/";

  reg         clk = 1'b0;
  reg         valid = 1'b0;
  reg  [14:0] phase = 15'd0;
  wire signed [17:0] p_re, p_im;
  integer     n, out_file;

  always #5 clk = ~clk;

  phasor_rom #(.TABLE_DIR (TABLE_DIR)) u_dut (
    .clk (clk), .valid (valid), .phase (phase), .p_re (p_re), .p_im (p_im)
  );

  initial begin
    out_file = $fopen("phasors.txt", "w");
    for (n = 0; n < 24576 + 3; n = n + 1) begin
      valid <= n < 24576;
      phase <= n < 24576 ? n : 0;
      @(posedge clk);
      if (n >= 3)
        $fdisplay(out_file, "%0d %0d %0d", n - 3, p_re, p_im);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
