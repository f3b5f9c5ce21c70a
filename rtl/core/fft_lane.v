// 2,048-point radix-2^2 SDF FFT lane for two interleaved antennas.
module fft_lane #(
  parameter TABLE_DIR = "rtl/core/tables/"
) (
  input             clk,
  input             rst_n,

  input             fft_in_valid,
  input      [31:0] fft_in_data,   // {I16, Q16}
  input             fft_in_ant,
  input             fft_in_first,
  input      [5:0]  fft_in_tag,

  output reg        fft_out_valid,
  output reg [17:0] fft_out_re,
  output reg [17:0] fft_out_im,
  output reg        fft_out_ant,
  output reg [10:0] fft_out_pos,   // bin is bitrev11(pos)
  output reg [5:0]  fft_out_tag,
  output reg        fft_out_first,
  output reg        fft_out_last,
  output reg        fft_out_sat     // on the last word of an antenna, the lane saturated in its window
);

  // INPUT REGISTER
  reg        in_valid, in_first;
  reg [5:0]  in_tag;
  reg [17:0] in_re, in_im;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= fft_in_valid;

  always @(posedge clk) begin
    in_first <= fft_in_first;
    in_tag   <= fft_in_tag;
    in_re    <= {{2{fft_in_data[31]}}, fft_in_data[31:16]};
    in_im    <= {{2{fft_in_data[15]}}, fft_in_data[15:0]};
  end

  // STAGE CHAIN
  wire        valid [0:16];
  wire [17:0] re    [0:16];
  wire [17:0] im    [0:16];
  wire        sat   [0:16];

  assign valid[0] = in_valid;
  assign re[0]    = in_re;
  assign im[0]    = in_im;
  assign sat[0]   = 1'b0;

  // radix-2 stage and general twiddle
  fft_stage #(.LOG_DEPTH(11), .ROTATE(0), .HALVE(0)) u_stage0 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[0]), .in_re(re[0]), .in_im(im[0]),
    .out_valid(valid[1]), .out_re(re[1]), .out_im(im[1]),
    .in_sat(sat[0]), .out_sat(sat[1]));

  fft_twiddle #(.LOG_BLOCK(11), .INIT_FILE({TABLE_DIR, "fft_twiddle_0.hex"})) u_twiddle0 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[1]), .in_re(re[1]), .in_im(im[1]),
    .out_valid(valid[2]), .out_re(re[2]), .out_im(im[2]),
    .in_sat(sat[1]), .out_sat(sat[2]));

  // L = 1024
  fft_stage #(.LOG_DEPTH(10), .ROTATE(1), .HALVE(0)) u_stage1 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[2]), .in_re(re[2]), .in_im(im[2]),
    .out_valid(valid[3]), .out_re(re[3]), .out_im(im[3]),
    .in_sat(sat[2]), .out_sat(sat[3]));

  fft_stage #(.LOG_DEPTH(9), .ROTATE(0), .HALVE(0)) u_stage2 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[3]), .in_re(re[3]), .in_im(im[3]),
    .out_valid(valid[4]), .out_re(re[4]), .out_im(im[4]),
    .in_sat(sat[3]), .out_sat(sat[4]));

  fft_twiddle #(.LOG_BLOCK(10), .INIT_FILE({TABLE_DIR, "fft_twiddle_1.hex"})) u_twiddle1 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[4]), .in_re(re[4]), .in_im(im[4]),
    .out_valid(valid[5]), .out_re(re[5]), .out_im(im[5]),
    .in_sat(sat[4]), .out_sat(sat[5]));

  // L = 256
  fft_stage #(.LOG_DEPTH(8), .ROTATE(1), .HALVE(1)) u_stage3 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[5]), .in_re(re[5]), .in_im(im[5]),
    .out_valid(valid[6]), .out_re(re[6]), .out_im(im[6]),
    .in_sat(sat[5]), .out_sat(sat[6]));

  fft_stage #(.LOG_DEPTH(7), .ROTATE(0), .HALVE(1)) u_stage4 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[6]), .in_re(re[6]), .in_im(im[6]),
    .out_valid(valid[7]), .out_re(re[7]), .out_im(im[7]),
    .in_sat(sat[6]), .out_sat(sat[7]));

  fft_twiddle #(.LOG_BLOCK(8), .INIT_FILE({TABLE_DIR, "fft_twiddle_2.hex"})) u_twiddle2 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[7]), .in_re(re[7]), .in_im(im[7]),
    .out_valid(valid[8]), .out_re(re[8]), .out_im(im[8]),
    .in_sat(sat[7]), .out_sat(sat[8]));

  // L = 64
  fft_stage #(.LOG_DEPTH(6), .ROTATE(1), .HALVE(1)) u_stage5 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[8]), .in_re(re[8]), .in_im(im[8]),
    .out_valid(valid[9]), .out_re(re[9]), .out_im(im[9]),
    .in_sat(sat[8]), .out_sat(sat[9]));

  fft_stage #(.LOG_DEPTH(5), .ROTATE(0), .HALVE(1)) u_stage6 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[9]), .in_re(re[9]), .in_im(im[9]),
    .out_valid(valid[10]), .out_re(re[10]), .out_im(im[10]),
    .in_sat(sat[9]), .out_sat(sat[10]));

  fft_twiddle #(.LOG_BLOCK(6), .INIT_FILE({TABLE_DIR, "fft_twiddle_3.hex"})) u_twiddle3 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[10]), .in_re(re[10]), .in_im(im[10]),
    .out_valid(valid[11]), .out_re(re[11]), .out_im(im[11]),
    .in_sat(sat[10]), .out_sat(sat[11]));

  // L = 16
  fft_stage #(.LOG_DEPTH(4), .ROTATE(1), .HALVE(1)) u_stage7 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[11]), .in_re(re[11]), .in_im(im[11]),
    .out_valid(valid[12]), .out_re(re[12]), .out_im(im[12]),
    .in_sat(sat[11]), .out_sat(sat[12]));

  fft_stage #(.LOG_DEPTH(3), .ROTATE(0), .HALVE(1)) u_stage8 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[12]), .in_re(re[12]), .in_im(im[12]),
    .out_valid(valid[13]), .out_re(re[13]), .out_im(im[13]),
    .in_sat(sat[12]), .out_sat(sat[13]));

  fft_twiddle #(.LOG_BLOCK(4), .INIT_FILE({TABLE_DIR, "fft_twiddle_4.hex"})) u_twiddle4 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[13]), .in_re(re[13]), .in_im(im[13]),
    .out_valid(valid[14]), .out_re(re[14]), .out_im(im[14]),
    .in_sat(sat[13]), .out_sat(sat[14]));

  // L = 4
  fft_stage #(.LOG_DEPTH(2), .ROTATE(1), .HALVE(1)) u_stage9 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[14]), .in_re(re[14]), .in_im(im[14]),
    .out_valid(valid[15]), .out_re(re[15]), .out_im(im[15]),
    .in_sat(sat[14]), .out_sat(sat[15]));

  fft_stage #(.LOG_DEPTH(1), .ROTATE(0), .HALVE(1)) u_stage10 (
    .clk(clk), .rst_n(rst_n),
    .in_valid(valid[15]), .in_re(re[15]), .in_im(im[15]),
    .out_valid(valid[16]), .out_re(re[16]), .out_im(im[16]),
    .in_sat(sat[15]), .out_sat(sat[16]));

  // TAG QUEUE
  // Up to three windows are in flight: the one loading, the one in the delay lines and the one
  // still leaving the last stages.
  reg [5:0] tags [0:3];
  reg [1:0] tag_head, tag_tail;
  reg [11:0] out_count;   // {pos, ant}

  wire tag_push = in_valid && in_first;
  wire tag_pop  = valid[16] && &out_count;

  always @(posedge clk)
    if (tag_push)
      tags[tag_tail] <= in_tag;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_head <= 2'd0;
      tag_tail <= 2'd0;
    end else begin
      if (tag_push)
        tag_tail <= tag_tail + 1'b1;
      if (tag_pop)
        tag_head <= tag_head + 1'b1;
    end

  // OUTPUT
  reg [1:0] window_sat;   // per antenna, window so far

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_count     <= 12'd0;
      fft_out_valid <= 1'b0;
      fft_out_sat   <= 1'b0;
      window_sat    <= 2'b00;
    end else begin
      if (valid[16])
        out_count <= out_count + 1'b1;
      fft_out_valid <= valid[16];
      fft_out_sat   <= valid[16] && &out_count[11:1] && (window_sat[out_count[0]] || sat[16]);
      if (valid[16] && &out_count[11:1])
        window_sat[out_count[0]] <= 1'b0;
      else if (valid[16] && sat[16])
        window_sat[out_count[0]] <= 1'b1;
    end

  always @(posedge clk) begin
    fft_out_re    <= re[16];
    fft_out_im    <= im[16];
    fft_out_ant   <= out_count[0];
    fft_out_pos   <= out_count[11:1];
    fft_out_tag   <= tags[tag_head];
    fft_out_first <= out_count[11:1] == 11'd0;
    fft_out_last  <= &out_count[11:1];
  end

  // The antenna follows from the word count. The sequencer must deliver whole windows of 4,096
  // words with fft_in_first on word 0, because the stages keep their own counts.
`ifndef SYNTHESIS
  reg [11:0] in_count;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_count <= 12'd0;
    else if (in_valid)
      in_count <= in_count + 1'b1;

  reg in_ant;
  always @(posedge clk)
    in_ant <= fft_in_ant;

  always @(posedge clk)
    if (in_valid && (in_first != (in_count == 12'd0) || in_ant != in_count[0]))
      $display("%m: window framing error at word %0d, %0t", in_count, $time);
`endif

endmodule
