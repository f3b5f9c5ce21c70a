// One SDRAM chip with its two-page burst buffer, fill side and replay side.
module bridge_channel #(
    parameter RD_LAT = 7,
    parameter INIT_WAIT = 25000
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_chip_n,
    output wire        init_done,

    // fill (capture or host load)
    input  wire        fill_start,
    input  wire        fill_valid,
    output wire        fill_ready,
    input  wire [31:0] fill_data,
    input  wire        fill_flush,
    output wire        fill_idle,

    // replay
    input  wire        replay_start,
    input  wire        replay_cancel,
    input  wire [17:0] replay_addr,
    input  wire [17:0] replay_len,
    input  wire        replay_pass,
    output wire        replay_idle,
    output reg         rep_valid,
    output wire [35:0] rep_data,        // {pass, eow, sow, ant, sample}
    input  wire [9:0]  rep_count,

    // to sdram_io
    output wire        cmd_cke,
    output wire [3:0]  cmd_code,
    output wire [1:0]  cmd_ba,
    output wire [12:0] cmd_a,
    output wire [3:0]  cmd_dqm,
    output wire [31:0] dq_out,
    output wire        dq_oe,
    input  wire [31:0] dq_in
);

    localparam [9:0] FIFO_LIMIT = 10'd500;

    // CONTROLLER
    reg         req_valid;              // registered, so the controller decodes from flops
    wire        req_ready;
    reg  [23:0] req_addr;
    reg  [9:0]  req_len;
    wire        req_done;
    wire        wr_fetch;
    wire [8:0]  wr_col;
    wire [31:0] wr_data;
    wire        rd_valid;
    wire [8:0]  rd_col;
    wire [31:0] rd_data;

    reg         read_mode;

    sdram_ctrl #(.RD_LAT(RD_LAT), .INIT_WAIT(INIT_WAIT)) u_ctrl (
        .clk(clk), .rst_n(rst_n), .rst_chip_n(rst_chip_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(!read_mode),
        .req_addr(req_addr), .req_len(req_len), .req_done(req_done),
        .init_done(init_done),
        .wr_fetch(wr_fetch), .wr_col(wr_col), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_col(rd_col), .rd_data(rd_data),
        .cmd_cke(cmd_cke), .cmd_code(cmd_code), .cmd_ba(cmd_ba), .cmd_a(cmd_a), .cmd_dqm(cmd_dqm),
        .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in));

    // BURST BUFFER
    // Two page slots. Fill and SDRAM reads write it, SDRAM writes and the drain read it. A slot is
    // written only while it is not full and read only while it is, so a read never meets a write
    // to its own word. The EBR output register is always enabled, so a word reaches buffer_out
    // two cycles after its read enable and serves as the DQ output and replay data registers.
    wire        buf_we;
    wire [9:0]  buf_waddr;
    wire [31:0] buf_wdata;
    wire        buf_re;
    wire [9:0]  buf_raddr;
    wire [31:0] buffer_out;

    fifo_ram #(.WIDTH(32), .ADDR_WIDTH(10)) u_buffer (
        .wr_clk(clk), .wr_en(buf_we), .wr_addr(buf_waddr), .wr_data(buf_wdata),
        .rd_clk(clk), .rd_en(buf_re), .rd_addr(buf_raddr), .out_en(1'b1), .rd_data(buffer_out));

    assign wr_data = buffer_out;

    // SLOT STATE
    reg  [1:0]  slot_full;
    reg  [8:0]  slot_page [0:1];
    reg  [8:0]  slot_col [0:1];
    reg  [9:0]  slot_len [0:1];
    reg  [1:0]  slot_first;
    reg  [1:0]  slot_last;
    reg         fill_slot;
    reg         sdram_slot;
    reg         drain_slot;
    reg         req_active;
    reg         cancelled;

    // FILL SIDE
    // A two-entry skid register takes the fill stream, so neither the capture FIFO decode nor the
    // host router reaches the slot logic in the same cycle.
    reg         skid_full;
    reg         skid_spare;
    reg  [31:0] skid_data;
    reg  [31:0] skid_spare_data;
    reg         flush_pending;
    reg  [17:0] fill_addr;
    wire        skid_push = fill_valid && !skid_spare;
    wire        fill_take = skid_full && !read_mode && !slot_full[fill_slot];
    reg         fill_last;              // fill_addr[8:0] is 511
    reg         fill_some;              // fill_addr[8:0] is not 0
    wire        fill_page_end = fill_take && fill_last;
    wire        flush_now = flush_pending && !skid_full && fill_some;

    assign fill_ready = !skid_spare;
    wire        fill_quiet = (slot_full == 2'b00) && !req_active && !skid_full && !flush_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_full <= 1'b0;
            skid_spare <= 1'b0;
        end else begin
            case ({skid_push, fill_take})
                2'b10: begin
                    if (skid_full)
                        skid_spare <= 1'b1;
                    else
                        skid_full <= 1'b1;
                end
                2'b01: begin
                    if (skid_spare)
                        skid_spare <= 1'b0;
                    else
                        skid_full <= 1'b0;
                end
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin
        case ({skid_push, fill_take})
            2'b10: begin
                if (skid_full)
                    skid_spare_data <= fill_data;
                else
                    skid_data <= fill_data;
            end
            2'b01: begin
                if (skid_spare)
                    skid_data <= skid_spare_data;
            end
            2'b11: skid_data <= fill_data;
            default: ;
        endcase
    end

    // REPLAY REQUESTS
    reg  [17:0] replay_next;
    reg  [17:0] replay_left;
    reg         replay_pass_q;
    reg         replay_first;
    reg  [9:0]  page_room;
    reg  [9:0]  segment;
    reg  [1:0]  segment_wait;           // segment lags replay_next and replay_left by two cycles

    wire        req_accept = req_valid && req_ready;
    wire        req_due = !req_active && !req_accept && !replay_cancel && segment_wait == 2'd0 &&
                          (read_mode ? (replay_left != 18'd0 && !slot_full[sdram_slot])
                                     : slot_full[sdram_slot]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            req_valid <= 1'b0;
        else
            req_valid <= req_due;
    end

    always @(posedge clk) begin
        page_room <= 10'd512 - {1'b0, replay_next[8:0]};
        segment <= (replay_left < {8'd0, page_room}) ? replay_left[9:0] : page_room;
        req_addr <= read_mode ? {6'd0, replay_next} : {6'd0, slot_page[sdram_slot], 9'd0};
        req_len <= read_mode ? segment : slot_len[sdram_slot];
    end

    // DRAIN
    reg         draining;
    reg  [8:0]  drain_col;
    reg  [9:0]  drain_left;
    reg         drain_one;              // drain_left is 1
    reg         drain_sow;
    reg         drain_eow;
    reg         drain_ant;
    reg  [9:0]  fifo_count;
    reg         fifo_room;              // two cycles old, up to five words may be in flight
    reg         drain_valid;
    wire        drain_go = draining && fifo_room;
    wire        drain_end = drain_go && drain_one;

    wire        replay_quiet = (replay_left == 18'd0) && !req_active && (slot_full == 2'b00) &&
                               !draining && !drain_valid && !rep_valid;
    reg         fill_idle_q;
    reg         replay_idle_q;

    assign fill_idle = fill_idle_q;
    assign replay_idle = replay_idle_q;


    assign buf_we = read_mode ? (rd_valid && !cancelled) : fill_take;
    assign buf_waddr = read_mode ? {sdram_slot, rd_col} : {fill_slot, fill_addr[8:0]};
    assign buf_wdata = read_mode ? rd_data : skid_data;
    assign buf_re = read_mode ? drain_go : wr_fetch;
    assign buf_raddr = read_mode ? {drain_slot, drain_col} : {sdram_slot, wr_col};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_mode <= 1'b0;
            flush_pending <= 1'b0;
            fill_last <= 1'b0;
            fill_some <= 1'b0;
            slot_full <= 2'b00;
            slot_first <= 2'b00;
            slot_last <= 2'b00;
            fill_slot <= 1'b0;
            sdram_slot <= 1'b0;
            drain_slot <= 1'b0;
            req_active <= 1'b0;
            cancelled <= 1'b0;
            fill_addr <= 18'd0;
            replay_next <= 18'd0;
            replay_left <= 18'd0;
            replay_pass_q <= 1'b0;
            replay_first <= 1'b0;
            draining <= 1'b0;
            drain_col <= 9'd0;
            drain_left <= 10'd0;
            drain_one <= 1'b0;
            segment_wait <= 2'd0;
        end else begin
            if (replay_start || req_accept)
                segment_wait <= 2'd2;
            else if (segment_wait != 2'd0)
                segment_wait <= segment_wait - 2'd1;

            // mode changes only while idle
            if (fill_take) begin
                fill_last <= fill_addr[8:0] == 9'd510;
                fill_some <= !fill_last;
            end
            if (fill_start || flush_now) begin
                fill_last <= 1'b0;
                fill_some <= 1'b0;
            end
            if (fill_start) begin
                read_mode <= 1'b0;
                fill_addr <= 18'd0;
                fill_slot <= 1'b0;
                sdram_slot <= 1'b0;
            end
            if (replay_start) begin
                read_mode <= 1'b1;
                replay_next <= replay_addr;
                replay_left <= replay_len;
                replay_pass_q <= replay_pass;
                replay_first <= 1'b1;
                sdram_slot <= 1'b0;
                drain_slot <= 1'b0;
            end

            // fill
            if (fill_take)
                fill_addr <= fill_addr + 18'd1;
            if (fill_flush)
                flush_pending <= 1'b1;
            else if (flush_pending && !skid_full)
                flush_pending <= 1'b0;
            if (fill_page_end || flush_now) begin
                slot_full[fill_slot] <= 1'b1;
                slot_page[fill_slot] <= fill_addr[17:9];
                slot_len[fill_slot] <= fill_page_end ? 10'd512 : {1'b0, fill_addr[8:0]};
                fill_slot <= !fill_slot;
                if (flush_now)
                    fill_addr <= {fill_addr[17:9] + 9'd1, 9'd0};
            end

            // SDRAM requests
            if (req_accept) begin
                req_active <= 1'b1;
                if (read_mode) begin
                    slot_col[sdram_slot] <= replay_next[8:0];
                    slot_len[sdram_slot] <= req_len;
                    slot_first[sdram_slot] <= replay_first;
                    slot_last[sdram_slot] <= replay_left == {8'd0, req_len};
                    replay_first <= 1'b0;
                    replay_next <= replay_next + {8'd0, req_len};
                    replay_left <= replay_left - {8'd0, req_len};
                end
            end
            if (req_done) begin
                req_active <= 1'b0;
                sdram_slot <= !sdram_slot;
                slot_full[sdram_slot] <= read_mode ? !cancelled : 1'b0;
            end

            // drain into the replay FIFO
            if (!draining && read_mode && slot_full[drain_slot] && !cancelled) begin
                draining <= 1'b1;
                drain_col <= slot_col[drain_slot];
                drain_left <= slot_len[drain_slot];
                drain_one <= slot_len[drain_slot] == 10'd1;
            end
            if (drain_go) begin
                drain_col <= drain_col + 9'd1;
                drain_left <= drain_left - 10'd1;
                drain_one <= drain_left == 10'd2;
                if (slot_first[drain_slot])
                    slot_first[drain_slot] <= 1'b0;
            end
            if (drain_end) begin
                draining <= 1'b0;
                slot_full[drain_slot] <= 1'b0;
                drain_slot <= !drain_slot;
            end

            // A cancelled replay lets its running SDRAM read finish, and the data is dropped.
            if (replay_cancel) begin
                cancelled <= 1'b1;
                replay_left <= 18'd0;
                draining <= 1'b0;
                slot_full <= 2'b00;
            end else if (cancelled && !req_active)
                cancelled <= 1'b0;
        end
    end

    // REPLAY WORD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_valid <= 1'b0;
            drain_valid <= 1'b0;
            fifo_count <= 10'd0;
            fifo_room <= 1'b0;
            fill_idle_q <= 1'b0;
            replay_idle_q <= 1'b0;
        end else begin
            fill_idle_q <= fill_quiet;
            replay_idle_q <= replay_quiet;

            drain_valid <= drain_go && !replay_cancel;
            rep_valid <= drain_valid && !replay_cancel;
            fifo_count <= rep_count;
            fifo_room <= fifo_count < FIFO_LIMIT;
        end
    end

    always @(posedge clk) begin
        drain_sow <= slot_first[drain_slot];
        drain_eow <= slot_last[drain_slot] && drain_one;
        drain_ant <= drain_col[0];
    end

    reg  [3:0]  rep_flags;

    always @(posedge clk)
        rep_flags <= {replay_pass_q, drain_eow, drain_sow, drain_ant};

    assign rep_data = {rep_flags, buffer_out};
endmodule
