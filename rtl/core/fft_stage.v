// Single-path delay feedback butterfly stage of the FFT lane.
module fft_stage #(
  parameter LOG_DEPTH = 6,  // delay line of 2^LOG_DEPTH words
  parameter ROTATE    = 0,  // -j on the bottoms of the second quarter
  parameter HALVE     = 1
) (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [17:0] in_re,
  input      [17:0] in_im,
  input             in_sat,    // saturation upstream, same window and antenna
  output reg        out_valid,
  output reg [17:0] out_re,
  output reg [17:0] out_im,
  output reg        out_sat
);

  localparam DEPTH = 1 << LOG_DEPTH;
  localparam [LOG_DEPTH:0] FULL = DEPTH;
  localparam [LOG_DEPTH:0] HALF_FULL = DEPTH / 2;

  // Halve with the rounding increment, then saturate to 18 bits. Bit 18 of the result is set
  // where the word saturated.
  function [18:0] scale;
    input [18:0] value;
    input        up;
    reg   [19:0] sum;
    reg   [18:0] result;
    begin
      sum = {value[18], value} + {19'd0, up && HALVE != 0};
      result = (HALVE != 0) ? sum[19:1] : sum[18:0];
      if (result[18] != result[17])
        scale = result[18] ? 19'h60000 : 19'h5ffff;
      else
        scale = {1'b0, result[17:0]};
    end
  endfunction

  // CONTROL

  // A period is DEPTH words loaded into the line, then DEPTH butterflies. The bottoms of the last
  // period leave the line while the next period loads, or by themselves when the input stops at a
  // period boundary. Draining anywhere else would break the loaded words apart.
  reg [LOG_DEPTH:0] count;
  reg [LOG_DEPTH:0] pending;   // bottoms waiting in the line

  wire second  = count[LOG_DEPTH];
  wire drain   = !in_valid && count == 0 && pending != 0;
  wire shift   = in_valid || drain;
  wire pop     = shift && !second && pending != 0;
  wire compute = in_valid && second;
  wire turn    = ROTATE != 0 && count[LOG_DEPTH-1];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count   <= 0;
      pending <= 0;
    end else begin
      if (in_valid)
        count <= count + 1'b1;
      if (compute && &count)
        pending <= FULL;
      else if (pop)
        pending <= pending - 1'b1;
    end

  generate
    if (LOG_DEPTH >= 6) begin : g_memory

      // MEMORY LINE
      // The line is a ring addressed by one pointer: the head is read and the new tail written to
      // the same word three cycles later, long before the pointer comes round again.
      reg  [LOG_DEPTH-1:0] pointer;
      wire [35:0]          head;
      reg                  write_en;
      reg  [LOG_DEPTH-1:0] write_addr;
      reg  [35:0]          write_data;

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          pointer <= 0;
        else if (shift)
          pointer <= pointer + 1'b1;

      prach_sram_dp #(.AW(LOG_DEPTH), .DW(36), .READ_OLD(0)) u_line (
        .clk   (clk),
        .we    (write_en),
        .waddr (write_addr),
        .wdata (write_data),
        .re    (shift),
        .raddr (pointer),
        .rdata (head)
      );

      // HEAD READ
      reg                 read_out, read_compute, read_store, read_turn;
      reg                 read_sat, read_ant, read_pop_ant, read_end;
      reg [LOG_DEPTH-1:0] read_addr;
      reg [17:0]          read_re, read_im;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          read_out   <= 1'b0;
          read_store <= 1'b0;
        end else begin
          read_out   <= pop || compute;
          read_store <= in_valid;
        end

      always @(posedge clk) begin
        read_compute <= compute;
        read_turn    <= turn;
        read_addr    <= pointer;
        read_re      <= in_re;
        read_im      <= in_im;
        read_sat     <= in_sat;
        read_ant     <= count[0];
        read_pop_ant <= pending[0];
        read_end     <= &count;
      end

      // BUTTERFLY
      wire signed [18:0] head_re = {head[35], head[35:18]};
      wire signed [18:0] head_im = {head[17], head[17:0]};
      wire signed [18:0] new_re  = {read_re[17], read_re};
      wire signed [18:0] new_im  = {read_im[17], read_im};

      reg                 add_out, add_compute, add_store, add_turn;
      reg                 add_sat, add_ant, add_pop_ant, add_end;
      reg [LOG_DEPTH-1:0] add_addr;
      reg [18:0]          top_re, top_im, bottom_re, bottom_im;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          add_out   <= 1'b0;
          add_store <= 1'b0;
        end else begin
          add_out   <= read_out;
          add_store <= read_store;
        end

      always @(posedge clk) begin
        add_compute <= read_compute;
        add_turn    <= read_turn;
        add_addr    <= read_addr;
        add_sat     <= read_sat;
        add_ant     <= read_ant;
        add_pop_ant <= read_pop_ant;
        add_end     <= read_end;
        if (read_compute) begin
          top_re <= head_re + new_re;
          top_im <= head_im + new_im;
          if (read_turn) begin
            bottom_re <= head_im - new_im;
            bottom_im <= new_re - head_re;
          end else begin
            bottom_re <= head_re - new_re;
            bottom_im <= head_im - new_im;
          end
        end else begin
          top_re    <= head_re;
          top_im    <= head_im;
          bottom_re <= new_re;
          bottom_im <= new_im;
        end
      end

      // ROUND AND STORE
      wire [18:0] top_re_s    = scale(top_re, 1'b1);
      wire [18:0] top_im_s    = scale(top_im, 1'b1);
      wire [18:0] bottom_re_s = scale(bottom_re, 1'b1);
      wire [18:0] bottom_im_s = scale(bottom_im, !add_turn);

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          out_valid <= 1'b0;
          write_en  <= 1'b0;
        end else begin
          out_valid <= add_out;
          write_en  <= add_store;
        end

      always @(posedge clk) begin
        write_addr <= add_addr;
        if (add_compute) begin
          out_re     <= top_re_s[17:0];
          out_im     <= top_im_s[17:0];
          write_data <= {bottom_re_s[17:0], bottom_im_s[17:0]};
        end else begin
          out_re     <= top_re[17:0];
          out_im     <= top_im[17:0];
          write_data <= {bottom_re[17:0], bottom_im[17:0]};
        end
      end

      // SATURATION FLAGS
      // The line cannot hold a flag bit, so the flags of a period are gathered per antenna and
      // handed to its bottoms, which leave as the next period loads. A period never spans two
      // windows, so the flags stay with their own window.
      wire       clipped = add_compute && (top_re_s[18] || top_im_s[18] ||
                                           bottom_re_s[18] || bottom_im_s[18]);
      wire       seen    = add_store && (add_sat || clipped);
      reg  [1:0] gather;
      reg  [1:0] hold;

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          gather  <= 2'b00;
          hold    <= 2'b00;
          out_sat <= 1'b0;
        end else begin
          out_sat <= add_out && !add_compute && hold[add_pop_ant];
          if (add_compute && add_end) begin
            hold   <= gather | {seen, 1'b0};
            gather <= 2'b00;
          end else if (seen)
            gather[add_ant] <= 1'b1;
        end

    end else begin : g_register

      // REGISTER LINE
      // Bottoms are kept unrounded (19 bits), so the feedback is a single subtractor. The rounding
      // increment of a popped bottom follows from its place in the period.
      reg [37:0] line [0:DEPTH-1];
      reg        line_sat [0:DEPTH-1];
      integer    i;

      wire signed [18:0] x_re = {in_re[17], in_re};
      wire signed [18:0] x_im = {in_im[17], in_im};

      wire signed [18:0] head_re = line[DEPTH-1][37:19];
      wire signed [18:0] head_im = line[DEPTH-1][18:0];

      reg [37:0] feed;
      always @(*) begin
        if (compute) begin
          if (turn)
            feed = {head_im - x_im, x_re - head_re};
          else
            feed = {head_re - x_re, head_im - x_im};
        end else if (in_valid)
          feed = {x_re, x_im};
        else
          feed = 38'd0;
      end

      always @(posedge clk)
        if (shift) begin
          line[0]     <= feed;
          line_sat[0] <= in_valid && (in_sat || (compute && line_sat[DEPTH-1]));
          for (i = 1; i < DEPTH; i = i + 1) begin
            line[i]     <= line[i-1];
            line_sat[i] <= line_sat[i-1];
          end
        end

      // OUTPUT
      reg        raw_valid, raw_up_im, raw_sat;
      reg [18:0] raw_re, raw_im;

      always @(posedge clk or negedge rst_n)
        if (!rst_n)
          raw_valid <= 1'b0;
        else
          raw_valid <= pop || compute;

      always @(posedge clk) begin
        raw_up_im <= !(pop && ROTATE != 0 && pending <= HALF_FULL);
        raw_sat   <= line_sat[DEPTH-1] || (compute && in_sat);
        if (compute) begin
          raw_re <= head_re + x_re;
          raw_im <= head_im + x_im;
        end else begin
          raw_re <= head_re;
          raw_im <= head_im;
        end
      end

      wire [18:0] raw_re_s = scale(raw_re, 1'b1);
      wire [18:0] raw_im_s = scale(raw_im, raw_up_im);

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          out_valid <= 1'b0;
          out_sat   <= 1'b0;
        end else begin
          out_valid <= raw_valid;
          out_sat   <= raw_valid && (raw_sat || raw_re_s[18] || raw_im_s[18]);
        end

      always @(posedge clk) begin
        out_re <= raw_re_s[17:0];
        out_im <= raw_im_s[17:0];
      end

    end
  endgenerate

endmodule
