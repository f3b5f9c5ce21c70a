// Register bus crossing from the host clock to one target domain.
module host_xing (
    input             clk_host,
    input             rst_host_n,
    output            up,          // both resets released and seen in clk_host
    output            idle,
    input             start,       // taken only while up and idle
    input             start_we,
    input      [13:0] start_addr,
    input      [31:0] start_wdata,
    output reg        done,        // one cycle, answer in done_rdata
    output reg [31:0] done_rdata,

    input             clk_target,
    input             rst_target_n,
    output reg        rb_req,
    output reg        rb_we,
    output reg [13:0] rb_addr,
    output reg [31:0] rb_wdata,     // each register bus signal has a spare stage in clk_target
    input             rb_ack,
    input      [31:0] rb_rdata
);

    // CROSSING RESET
    wire host_up_n;
    wire target_up_n;

    reset_sync u_host_rst (.clk(clk_host), .rst_n(rst_host_n & rst_target_n), .rst_sync_n(host_up_n));
    reset_sync u_target_rst (.clk(clk_target), .rst_n(rst_host_n & rst_target_n), .rst_sync_n(target_up_n));

    assign up = host_up_n;

    // HOST SIDE
    // The request word is held from start until the acknowledge has fallen
    // again, so the target samples it long after it settled.
    localparam [1:0] H_IDLE = 2'd0;
    localparam [1:0] H_REQ  = 2'd1;
    localparam [1:0] H_DROP = 2'd2;

    reg  [1:0]  host_state;
    reg         req;
    reg         hold_we;
    reg  [13:0] hold_addr;
    reg  [31:0] hold_wdata;
    reg         ack;
    reg  [31:0] answer;
    wire        ack_sync;

    sync2 u_ack (.clk(clk_host), .rst_n(host_up_n), .d(ack), .q(ack_sync));

    always @(posedge clk_host or negedge host_up_n) begin
        if (!host_up_n) begin
            host_state <= H_IDLE;
            req        <= 1'b0;
            hold_we    <= 1'b0;
            done       <= 1'b0;
        end else begin
            done <= 1'b0;
            if (host_state == H_IDLE && start)
                hold_we <= start_we;
            case (host_state)
                H_IDLE:
                    if (start && !ack_sync) begin
                        req        <= 1'b1;
                        host_state <= H_REQ;
                    end
                H_REQ:
                    if (ack_sync) begin
                        req        <= 1'b0;
                        done       <= 1'b1;
                        host_state <= H_DROP;
                    end
                default:
                    if (!ack_sync)
                        host_state <= H_IDLE;
            endcase
        end
    end

    always @(posedge clk_host) begin
        if (host_state == H_IDLE && start) begin
            hold_addr  <= start_addr;
            hold_wdata <= start_wdata;
        end
        if (host_state == H_REQ && ack_sync)
            done_rdata <= answer;
    end

    assign idle = host_up_n & (host_state == H_IDLE) & ~ack_sync;

    // TARGET SIDE
    localparam [1:0] T_IDLE = 2'd0;
    localparam [1:0] T_WAIT = 2'd1;
    localparam [1:0] T_HOLD = 2'd2;

    reg  [1:0] target_state;
    wire       req_sync;
    reg        bus_req;
    reg        bus_we;
    reg [13:0] bus_addr;
    reg [31:0] bus_wdata;
    reg        bus_ack;
    reg [31:0] bus_rdata;

    sync2 u_req (.clk(clk_target), .rst_n(target_up_n), .d(req), .q(req_sync));

    always @(posedge clk_target or negedge target_up_n) begin
        if (!target_up_n) begin
            target_state <= T_IDLE;
            bus_req      <= 1'b0;
            bus_we       <= 1'b0;
            ack          <= 1'b0;
        end else begin
            bus_req <= 1'b0;
            if (target_state == T_IDLE && req_sync)
                bus_we <= hold_we;
            case (target_state)
                T_IDLE:
                    if (req_sync) begin
                        bus_req      <= 1'b1;
                        target_state <= T_WAIT;
                    end
                T_WAIT:
                    if (bus_ack) begin
                        ack          <= 1'b1;
                        target_state <= T_HOLD;
                    end
                default:
                    if (!req_sync) begin
                        ack          <= 1'b0;
                        target_state <= T_IDLE;
                    end
            endcase
        end
    end

    always @(posedge clk_target) begin
        if (target_state == T_IDLE && req_sync) begin
            bus_addr  <= hold_addr;
            bus_wdata <= hold_wdata;
        end
        if (target_state == T_WAIT && bus_ack)
            answer <= bus_rdata;
    end

    // BUS STAGE
    // One more register each way, placed by the tools next to the target, because the crossing
    // sits beside the host logic and the route to a far target took most of a link cycle.
    always @(posedge clk_target or negedge target_up_n) begin
        if (!target_up_n) begin
            rb_req  <= 1'b0;
            rb_we   <= 1'b0;
            bus_ack <= 1'b0;
        end else begin
            rb_req  <= bus_req;
            rb_we   <= bus_we;
            bus_ack <= rb_ack;
        end
    end

    always @(posedge clk_target) begin
        rb_addr   <= bus_addr;
        rb_wdata  <= bus_wdata;
        bus_rdata <= rb_rdata;
    end

endmodule
