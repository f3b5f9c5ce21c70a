// Single-cycle pulse crossing through a toggle.
module pulse_sync (
    input  src_clk,
    input  src_rst_n,
    input  src_pulse,
    input  dst_clk,
    input  dst_rst_n,
    output dst_pulse
);

    // CROSSING RESET
    // Both sides are held while either reset is asserted, so a toggle is
    // never left half way across.
    wire src_up_n;
    wire dst_up_n;

    reset_sync u_src_rst (.clk(src_clk), .rst_n(src_rst_n & dst_rst_n), .rst_sync_n(src_up_n));
    reset_sync u_dst_rst (.clk(dst_clk), .rst_n(src_rst_n & dst_rst_n), .rst_sync_n(dst_up_n));

    // SOURCE TOGGLE
    reg toggle;

    always @(posedge src_clk or negedge src_up_n) begin
        if (!src_up_n)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;
    end

    // DESTINATION EDGE
    wire toggle_sync;
    reg  toggle_seen;

    sync2 u_sync (.clk(dst_clk), .rst_n(dst_up_n), .d(toggle), .q(toggle_sync));

    always @(posedge dst_clk or negedge dst_up_n) begin
        if (!dst_up_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_sync;
    end

    assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
