// Shift register whose clock nextpnr promotes to a global network.
module global_clock (
    input  clk,
    input  d,
    output q
);

    reg [1023:0] shift;
    always @(posedge clk) shift <= {shift[1022:0], d ^ shift[1023] ^ shift[511]};
    assign q = shift[1023];

endmodule
