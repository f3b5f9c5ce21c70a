// Sample delay line on the generic dual-port SRAM, written the way the core is.
module core_clean (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [15:0] in_data,
    output reg         out_valid,
    output wire [15:0] out_data,
    output wire [7:0]  fill
);
    reg  [7:0] write_address;
    reg  [7:0] read_address;

    // The FPGA wrapper maps this store to a DP16KD and the ASIC flow to a compiled macro.
    prach_sram_dp #(.AW(8), .DW(16)) store (
        .clk(clk), .we(in_valid), .waddr(write_address), .wdata(in_data),
        .re(in_valid), .raddr(read_address), .rdata(out_data)
    );

    (* keep *) reg [7:0] depth;
    always @(*) depth = write_address - read_address;
    assign fill = depth;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_address <= 8'd200;
            read_address <= 8'd0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
            if (in_valid) begin
                write_address <= write_address + 8'd1;
                read_address <= read_address + 8'd1;
            end
        end
endmodule
