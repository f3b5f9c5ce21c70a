// Phasor round(2^16 exp(-j 2 pi p / 24576)) from an octant table, three cycles after the phase.
module phasor_rom #(
  parameter TABLE_DIR = "rtl/core/tables/"
) (
  input                    clk,
  input                    valid,
  input             [14:0] phase,
  output reg signed [17:0] p_re,
  output reg signed [17:0] p_im
);

  // The table holds entries 0 to 3,071 to fit three 1,024-word blocks, so the 45 degree entry
  // (3,072) is built in. gen_phasor_table.py checks it against the model.
  localparam signed [17:0] DIAGONAL = 18'sd46341;

  // FOLD
  wire [3:0] sixth = phase[14:11];
  reg  [1:0] quadrant;
  reg  [1:0] third;

  always @* begin
    case (sixth)
      4'd0, 4'd1, 4'd2:   quadrant = 2'd0;
      4'd3, 4'd4, 4'd5:   quadrant = 2'd1;
      4'd6, 4'd7, 4'd8:   quadrant = 2'd2;
      default:            quadrant = 2'd3;
    endcase
    case (sixth)
      4'd0, 4'd3, 4'd6, 4'd9:   third = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:  third = 2'd1;
      default:                  third = 2'd2;
    endcase
  end

  wire [12:0] in_quadrant = {third, phase[10:0]};
  wire        upper = in_quadrant > 13'd3072;
  wire [12:0] index = upper ? 13'd6144 - in_quadrant : in_quadrant;

  reg        fold_valid;
  reg [11:0] fold_index;
  reg        fold_diagonal;
  reg        fold_upper;
  reg [1:0]  fold_quadrant;

  always @(posedge clk) begin
    fold_valid    <= valid;
    fold_index    <= index[11:0];
    fold_diagonal <= index == 13'd3072;
    fold_upper    <= upper;
    fold_quadrant <= quadrant;
  end

  // TABLE
  wire [35:0] low_word;
  wire [35:0] high_word;

  prach_rom #(
    .AW        (11),
    .DW        (36),
    .INIT_FILE ({TABLE_DIR, "phasor_octant_0.hex"})
  ) u_low (
    .clk   (clk),
    .re    (fold_valid & ~fold_index[11]),
    .addr  (fold_index[10:0]),
    .rdata (low_word)
  );

  prach_rom #(
    .AW        (10),
    .DW        (36),
    .INIT_FILE ({TABLE_DIR, "phasor_octant_1.hex"})
  ) u_high (
    .clk   (clk),
    .re    (fold_valid & fold_index[11]),
    .addr  (fold_index[9:0]),
    .rdata (high_word)
  );

  reg       read_high;
  reg       read_diagonal;
  reg       read_upper;
  reg [1:0] read_quadrant;

  always @(posedge clk) begin
    read_high     <= fold_index[11];
    read_diagonal <= fold_diagonal;
    read_upper    <= fold_upper;
    read_quadrant <= fold_quadrant;
  end

  // ROTATE
  wire [35:0]        word = read_high ? high_word : low_word;
  wire signed [17:0] a = read_diagonal ? DIAGONAL : word[35:18];
  wire signed [17:0] b = read_diagonal ? -DIAGONAL : word[17:0];

  wire from_b = read_upper ^ read_quadrant[0];
  wire re_neg = read_upper ^ read_quadrant[1];
  wire im_neg = read_upper ^ read_quadrant[0] ^ read_quadrant[1];

  wire signed [17:0] re_pick = from_b ? b : a;
  wire signed [17:0] im_pick = from_b ? a : b;

  always @(posedge clk) begin
    p_re <= re_neg ? -re_pick : re_pick;
    p_im <= im_neg ? -im_pick : im_pick;
  end

endmodule
