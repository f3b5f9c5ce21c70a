// Line buffer that maps its storage straight onto an ECP5 block RAM.
module core_bad_dp16kd (
    input  wire        clk,
    input  wire [9:0]  addr,
    input  wire [17:0] wdata,
    input  wire        we,
    output wire [17:0] rdata
);
    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(we), .RSTA(1'b0),
        .ADA13(addr[9]), .ADA12(addr[8]), .ADA11(addr[7]), .ADA10(addr[6]), .ADA9(addr[5]),
        .ADA8(addr[4]), .ADA7(addr[3]), .ADA6(addr[2]), .ADA5(addr[1]), .ADA4(addr[0]),
        .DIA0(wdata[0]), .DOA0(rdata[0])
    );
    assign rdata[17:1] = 17'd0;
endmodule
