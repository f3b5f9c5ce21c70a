// Forwarded clock loss detector and edge clock restart sequencer, in clk_mem.
module clk_loss #(
    parameter QUALIFY = 1024,   // heartbeat edges before a returned clock is used
    parameter TIMEOUT = 16,     // clk_mem cycles without an edge that mean a lost clock
    parameter STEP    = 8       // clk_mem cycles per step of the restart sequence
) (
    input      clk,
    input      rst_n,
    input      link_beat,       // toggle from clk_link, one edge every 4 link cycles
    output reg link_hold_n,     // low holds rst_link_n, high exactly in RUN
    output reg eclk_stop,       // ECLKSYNCB STOP
    output reg clkdiv_rst,      // CLKDIVF RST
    output     link_up,
    output reg lost_event
);

    localparam [2:0] HOLD = 3'd0, STOP = 3'd1, DIV_RST = 3'd2, DIV_RUN = 3'd3, START = 3'd4, RUN = 3'd5;

    reg [2:0]  state;
    reg [10:0] count;

    // HEARTBEAT EDGES
    wire beat_sync;
    reg  beat_seen;

    sync2 u_beat (.clk(clk), .rst_n(rst_n), .d(link_beat), .q(beat_sync));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_seen <= 1'b0;
        else
            beat_seen <= beat_sync;
    end

    wire edge_seen = beat_sync ^ beat_seen;

    reg  [4:0] quiet;
    wire       timed_out = (quiet == TIMEOUT[4:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quiet <= 5'd0;
        else if (edge_seen || (state != RUN && state != HOLD))
            quiet <= 5'd0;
        else if (!timed_out)
            quiet <= quiet + 5'd1;
    end

    // RESTART SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= HOLD;
            count       <= 11'd0;
            link_hold_n <= 1'b0;
            eclk_stop   <= 1'b0;
            clkdiv_rst  <= 1'b0;
            lost_event  <= 1'b0;
        end else begin
            lost_event <= 1'b0;
            count      <= count + 11'd1;
            case (state)
                HOLD: begin
                    if (timed_out)
                        count <= 11'd0;
                    else if (edge_seen && count >= QUALIFY[10:0] - 11'd1) begin
                        state     <= STOP;
                        count     <= 11'd0;
                        eclk_stop <= 1'b1;
                    end else if (!edge_seen)
                        count <= count;
                end
                STOP:
                    if (count == STEP[10:0] - 11'd1) begin
                        state      <= DIV_RST;
                        count      <= 11'd0;
                        clkdiv_rst <= 1'b1;
                    end
                DIV_RST:
                    if (count == STEP[10:0] - 11'd1) begin
                        state      <= DIV_RUN;
                        count      <= 11'd0;
                        clkdiv_rst <= 1'b0;
                    end
                DIV_RUN:
                    if (count == STEP[10:0] - 11'd1) begin
                        state     <= START;
                        count     <= 11'd0;
                        eclk_stop <= 1'b0;
                    end
                START:
                    if (count == 2 * STEP[10:0] - 11'd1) begin
                        state       <= RUN;
                        count       <= 11'd0;
                        link_hold_n <= 1'b1;
                    end
                RUN: begin
                    count <= 11'd0;
                    if (timed_out) begin
                        state       <= HOLD;
                        link_hold_n <= 1'b0;
                        lost_event  <= 1'b1;
                    end
                end
                default: begin
                    state       <= HOLD;
                    link_hold_n <= 1'b0;
                    eclk_stop   <= 1'b0;
                    clkdiv_rst  <= 1'b0;
                end
            endcase
        end
    end

    // The status synchronizer and the LED take the flop, because a decode of the state can pass
    // RUN on the step from DIV_RUN to START, which changes all three bits.
    assign link_up = link_hold_n;

endmodule
