// Four-phase request and acknowledge crossing for a word held stable.
module handshake #(
    parameter WIDTH = 32
) (
    input              src_clk,
    input              src_rst_n,
    input              src_valid,
    output             src_ready,
    input  [WIDTH-1:0] src_data,

    input              dst_clk,
    input              dst_rst_n,
    output             dst_valid,  // one cycle
    output [WIDTH-1:0] dst_data    // held until the next transfer
);

    // CROSSING RESET
    wire src_up_n;
    wire dst_up_n;

    reset_sync u_src_rst (.clk(src_clk), .rst_n(src_rst_n & dst_rst_n), .rst_sync_n(src_up_n));
    reset_sync u_dst_rst (.clk(dst_clk), .rst_n(src_rst_n & dst_rst_n), .rst_sync_n(dst_up_n));

    reg              dst_ack;

    // SOURCE SIDE
    reg              req;
    reg              busy;
    reg  [WIDTH-1:0] hold;
    wire             ack_sync;

    sync2 u_ack (.clk(src_clk), .rst_n(src_up_n), .d(dst_ack), .q(ack_sync));

    always @(posedge src_clk or negedge src_up_n) begin
        if (!src_up_n) begin
            req  <= 1'b0;
            busy <= 1'b0;
        end else if (!busy) begin
            if (src_valid) begin
                req  <= 1'b1;
                busy <= 1'b1;
            end
        end else if (req) begin
            if (ack_sync)
                req <= 1'b0;
        end else if (!ack_sync) begin
            busy <= 1'b0;
        end
    end

    always @(posedge src_clk) begin
        if (!busy && src_valid)
            hold <= src_data;
    end

    assign src_ready = src_up_n & ~busy;

    // DESTINATION SIDE
    // The held word is taken as the request leaves the synchronizer, two
    // destination cycles after it last changed.
    reg              dst_strobe;
    reg  [WIDTH-1:0] dst_word;
    wire             req_sync;

    sync2 u_req (.clk(dst_clk), .rst_n(dst_up_n), .d(req), .q(req_sync));

    always @(posedge dst_clk or negedge dst_up_n) begin
        if (!dst_up_n) begin
            dst_ack    <= 1'b0;
            dst_strobe <= 1'b0;
        end else begin
            dst_ack    <= req_sync;
            dst_strobe <= req_sync & ~dst_ack;
        end
    end

    always @(posedge dst_clk) begin
        if (req_sync && !dst_ack)
            dst_word <= hold;
    end

    assign dst_valid = dst_strobe;
    assign dst_data  = dst_word;

endmodule
