// Coefficient store that steers the FPGA tools with vendor attributes.
module core_bad_ramstyle (
    input  wire        clk,
    input  wire [7:0]  addr,
    input  wire [17:0] wdata,
    input  wire        we,
    output reg  [17:0] rdata
);
    (* syn_ramstyle = "block_ram" *) reg [17:0] store [0:255];
    reg [17:0] shadow [0:255] /* synthesis syn_ramstyle = "no_rw_check" */;

    always @(posedge clk) begin
        if (we) store[addr] <= wdata;
        rdata <= store[addr];
    end
endmodule
