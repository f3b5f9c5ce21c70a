// Two-flop synchronizer for a level or a Gray-coded bus.
module sync2 #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= RESET_VALUE[WIDTH-1:0];
            sync <= RESET_VALUE[WIDTH-1:0];
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
