// Development testbench of the FFT lane, driven from a stimulus file.
module tb_fft_lane;

  reg clk = 1'b0;
  always #10 clk = !clk;

  reg        rst_n = 1'b0;
  reg        fft_in_valid = 1'b0;
  reg [31:0] fft_in_data = 32'd0;
  reg        fft_in_ant = 1'b0;
  reg        fft_in_first = 1'b0;
  reg [5:0]  fft_in_tag = 6'd0;

  wire        fft_out_valid;
  wire [17:0] fft_out_re, fft_out_im;
  wire        fft_out_ant;
  wire [10:0] fft_out_pos;
  wire [5:0]  fft_out_tag;
  wire        fft_out_first, fft_out_last;
  wire        fft_out_sat;

  fft_lane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fft_in_valid  (fft_in_valid),
    .fft_in_data   (fft_in_data),
    .fft_in_ant    (fft_in_ant),
    .fft_in_first  (fft_in_first),
    .fft_in_tag    (fft_in_tag),
    .fft_out_valid (fft_out_valid),
    .fft_out_re    (fft_out_re),
    .fft_out_im    (fft_out_im),
    .fft_out_ant   (fft_out_ant),
    .fft_out_pos   (fft_out_pos),
    .fft_out_tag   (fft_out_tag),
    .fft_out_first (fft_out_first),
    .fft_out_last  (fft_out_last),
    .fft_out_sat   (fft_out_sat)
  );

  // FILES
  reg [8*512-1:0] stim_name, out_name;
  integer stim, out, fields, cycle;
  integer line_rst, line_valid, line_first, line_ant;
  reg [5:0]  line_tag;
  reg [31:0] line_data;

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // OUTPUT LOG
  always @(posedge clk)
    if (fft_out_valid)
      $fdisplay(out, "O %0d %05x %05x %0d %0d %0d %0d %0d %0d", cycle, fft_out_re, fft_out_im,
                fft_out_ant, fft_out_pos, fft_out_tag, fft_out_first, fft_out_last, fft_out_sat);

  // STIMULUS
  // One line per clock cycle, applied on the falling edge.
  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("out=%s", out_name)) begin
      $display("tb_fft_lane: +stim= and +out= are required");
      $finish(1);
    end
    stim = $fopen(stim_name, "r");
    out = $fopen(out_name, "w");
    if (stim == 0 || out == 0) begin
      $display("tb_fft_lane: cannot open the stimulus or output file");
      $finish(1);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fields = 6;
    while (fields == 6) begin
      fields = $fscanf(stim, "%d %d %d %d %h %h\n", line_rst, line_valid, line_first, line_ant,
                       line_tag, line_data);
      if (fields == 6) begin
        @(negedge clk);
        if (line_rst != 0 && rst_n)
          $fdisplay(out, "R %0d", cycle);
        rst_n        = line_rst == 0;
        fft_in_valid = line_valid != 0;
        fft_in_first = line_first != 0;
        fft_in_ant   = line_ant != 0;
        fft_in_tag   = line_tag;
        fft_in_data  = line_data;
      end else if (fields != -1) begin
        $display("tb_fft_lane: bad stimulus line after cycle %0d", cycle);
        $fdisplay(out, "E bad stimulus line");
      end
    end

    @(negedge clk);
    fft_in_valid = 1'b0;
    $fdisplay(out, "D %0d", cycle);
    $fclose(out);
    $finish;
  end

endmodule
