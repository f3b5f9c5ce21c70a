// Twiddle multiplier of the FFT lane, one table entry per block position.
module fft_twiddle #(
  parameter LOG_BLOCK = 4,  // block of 2^LOG_BLOCK samples, twice as many words
  parameter INIT_FILE = "fft_twiddle_4.hex"
) (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [17:0] in_re,
  input      [17:0] in_im,
  input             in_sat,
  output reg        out_valid,
  output reg [17:0] out_re,
  output reg [17:0] out_im,
  output reg        out_sat
);

  // POSITION
  reg [LOG_BLOCK:0] count;   // bit 0 is the antenna

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= 0;
    else if (in_valid)
      count <= count + 1'b1;

  // TABLE
  wire [35:0] entry;

  prach_rom #(.AW(LOG_BLOCK), .DW(36), .INIT_FILE(INIT_FILE)) u_table (
    .clk   (clk),
    .re    (in_valid),
    .addr  (count[LOG_BLOCK:1]),
    .rdata (entry)
  );

  // OPERANDS
  // The table output is registered once more before the products so that the path from the
  // block RAM does not meet the multiplier in the same cycle.
  reg        [3:0]  valid;
  reg        [3:0]  sat;
  reg signed [17:0] sample_re, sample_im;
  reg signed [17:0] operand_re, operand_im, weight_re, weight_im;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= 4'd0;
    else
      valid <= {valid[2:0], in_valid};

  always @(posedge clk) begin
    sat        <= {sat[2:0], in_sat};
    sample_re  <= in_re;
    sample_im  <= in_im;
    operand_re <= sample_re;
    operand_im <= sample_im;
    weight_re  <= entry[35:18];
    weight_im  <= entry[17:0];
  end

  // PRODUCTS
  reg signed [35:0] product_rr, product_ii, product_ri, product_ir;

  always @(posedge clk) begin
    product_rr <= operand_re * weight_re;
    product_ii <= operand_im * weight_im;
    product_ri <= operand_re * weight_im;
    product_ir <= operand_im * weight_re;
  end

  // SUMS
  // Twiddles never exceed 2^16 in magnitude, so both sums fit 36 bits. Bits 14:0 only carry into
  // the rounding bit and are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  reg signed [35:0] sum_re, sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    sum_re <= product_rr - product_ii;
    sum_im <= product_ri + product_ir;
  end

  // ROUND AND SATURATE
  // Bit 18 of the result is set where the word saturated.
  function [18:0] narrow;
    input [35:15] value;
    reg   [19:0]  rounded;
    begin
      rounded = value[35:16] + {19'd0, value[15]};
      if (rounded[19:17] != 3'b000 && rounded[19:17] != 3'b111)
        narrow = rounded[19] ? 19'h60000 : 19'h5ffff;
      else
        narrow = {1'b0, rounded[17:0]};
    end
  endfunction

  wire [18:0] narrow_re = narrow(sum_re[35:15]);
  wire [18:0] narrow_im = narrow(sum_im[35:15]);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid[3];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_sat <= 1'b0;
    else
      out_sat <= valid[3] && (sat[3] || narrow_re[18] || narrow_im[18]);

  always @(posedge clk) begin
    out_re <= narrow_re[17:0];
    out_im <= narrow_im[17:0];
  end

endmodule
