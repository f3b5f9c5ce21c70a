// Register bus input stage of a register target, so the route from the host crossing ends in a flop.
module rb_stage #(
    parameter DW = 32               // write data bits kept
) (
    input               clk,
    input               rst_n,
    input               rb_req,
    input               rb_we,
    input      [13:0]   rb_addr,
    input      [DW-1:0] rb_wdata,
    output reg          req_q,
    output reg          we_q,
    output reg [13:0]   addr_q,
    output reg [DW-1:0] wdata_q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            we_q  <= 1'b0;
        end else begin
            req_q <= rb_req;
            if (rb_req)
                we_q <= rb_we;
        end
    end

    always @(posedge clk) begin
        if (rb_req) begin
            addr_q  <= rb_addr;
            wdata_q <= rb_wdata;
        end
    end

endmodule
