// Planted hold fault: a register pair across a clock delayed through a chain of LUTs.
module hold_planted #(
    parameter DEPTH = 8
) (
    input  clk,
    input  d,
    output q_forward,
    output q_reverse
);

    // CLOCK DELAY CHAIN
    wire [DEPTH:0] chain;
    assign chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1])
            );
        end
    endgenerate

    wire clk_late = chain[DEPTH];

    // EARLY TO LATE
    // The capture edge trails the launch edge by the whole chain, so this pair violates hold.
    reg early_launch, late_capture;
    always @(posedge clk) early_launch <= d;
    always @(posedge clk_late) late_capture <= early_launch;

    // LATE TO EARLY
    reg late_launch, early_capture;
    always @(posedge clk_late) late_launch <= d;
    always @(posedge clk) early_capture <= late_launch;

    assign q_forward = late_capture;
    assign q_reverse = early_capture;

endmodule
