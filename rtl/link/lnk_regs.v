// Link register target with status and event counters.
module lnk_regs (
    input             clk,
    input             rst_n,

    input             rb_req,
    input             rb_we,
    input      [13:0] rb_addr,
    input      [31:0] rb_wdata,
    output reg        rb_ack,
    output reg [31:0] rb_rdata,

    // tap controller words
    output reg        tr_we,
    output     [8:0]  tr_addr,
    output     [31:0] tr_wdata,
    input      [31:0] tr_rdata,
    output            counters_clear,

    // status
    input             trained,
    input             scanning,
    input             scan_failed,
    input      [8:0]  no_run,
    input             locked,
    input             pos_valid,
    input      [1:0]  slip,
    input      [1:0]  phase,
    input             win_open,
    input      [1:0]  arm_state,
    input             fifo_up,
    input      [9:0]  sfn,
    input      [18:0] fpos,
    input      [31:0] win_occasion,
    input      [7:0]  probe_cycles,

    // events
    input             lock_event,
    input             unlock_event,
    input             bad_event,
    input             pos_err_event,
    input             busy_event,
    input             open_event,
    input             abort_event,
    input             ovf_event,
    input      [5:0]  zf_frames
);

    // REGISTER MAP
    localparam [13:0] LNK_STATUS   = 14'h000;
    localparam [13:0] LNK_CTRL     = 14'h001;
    localparam [13:0] LNK_TIME     = 14'h002;
    localparam [13:0] LNK_PROBE    = 14'h003;
    localparam [13:0] LNK_LOCKS    = 14'h004;
    localparam [13:0] LNK_UNLOCKS  = 14'h005;
    localparam [13:0] LNK_BAD_HDR  = 14'h006;
    localparam [13:0] LNK_POS_ERR  = 14'h007;
    localparam [13:0] LNK_OCC_BUSY = 14'h008;
    localparam [13:0] LNK_WINDOWS  = 14'h009;
    localparam [13:0] LNK_ABORTS   = 14'h00A;
    localparam [13:0] LNK_OVF      = 14'h00B;
    localparam [13:0] LNK_ZF       = 14'h00C;
    localparam [13:0] LNK_OCCASION = 14'h00D;
    localparam [13:0] LNK_RELOCK   = 14'h00E;

    // Words of the tap controller. A name ending in an underscore is the first of a block, and the
    // word offset is appended to it (LNK_LANE_0 to LNK_LANE_7).
    localparam [13:0] LNK_TRAIN_CTRL   = 14'h00F;
    localparam [13:0] LNK_TRAINS       = 14'h010;
    localparam [13:0] LNK_TRAIN_FAILS  = 14'h011;
    localparam [13:0] LNK_TRAIN_CUT    = 14'h012;
    localparam [13:0] LNK_HUNT_STEPS   = 14'h013;
    localparam [13:0] LNK_TRAIN_FRAMES = 14'h014;
    localparam [13:0] LNK_LANE_        = 14'h020;
    localparam [13:0] LNK_LANE_8       = 14'h028;
    localparam [13:0] LNK_LANE_ERR_    = 14'h030;
    localparam [13:0] LNK_LANE_ERR_8   = 14'h038;
    localparam [13:0] LNK_EYE_         = 14'h100;

    // BUS STAGE
    wire        req_q;
    wire        we_q;
    wire [13:0] addr_q;
    wire [31:0] wdata_q;

    rb_stage #(.DW(32)) u_bus (
        .clk(clk), .rst_n(rst_n), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .req_q(req_q), .we_q(we_q), .addr_q(addr_q), .wdata_q(wdata_q));

    // CLEAR STROBE
    reg clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear <= 1'b0;
        else
            clear <= req_q & we_q & (addr_q == LNK_CTRL) & wdata_q[0];
    end

    // TAP CONTROLLER ACCESS
    // The address and data hold from the bus stage to the acknowledge. The word decode is split
    // over two register stages to keep it off the bus stage, so the write strobe leaves two
    // cycles after the bus stage and the read select is ready a cycle before the read stage.
    wire [13:0] low_addr = {5'd0, addr_q[8:0]};
    reg         low_page;      // addr_q[13:9] == 0
    reg         train_low;     // tap controller word if low_page
    reg         write_q;
    reg         train_q;

    always @(posedge clk) begin
        low_page  <= addr_q[13:9] == 5'd0;
        train_low <= (low_addr == LNK_TRAIN_CTRL) || (low_addr == LNK_TRAINS) ||
                     (low_addr == LNK_TRAIN_FAILS) || (low_addr == LNK_TRAIN_CUT) ||
                     (low_addr == LNK_HUNT_STEPS) || (low_addr == LNK_TRAIN_FRAMES) ||
                     (low_addr[13:3] == LNK_LANE_[13:3]) || (low_addr == LNK_LANE_8) ||
                     (low_addr[13:3] == LNK_LANE_ERR_[13:3]) || (low_addr == LNK_LANE_ERR_8) ||
                     (low_addr[13:8] == LNK_EYE_[13:8]);
        train_q   <= low_page && train_low;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            tr_we   <= 1'b0;
        end else begin
            write_q <= req_q & we_q;
            tr_we   <= write_q & low_page & train_low;
        end
    end

    assign tr_addr        = addr_q[8:0];
    assign tr_wdata       = wdata_q;
    assign counters_clear = clear;

    // COUNTERS
    reg  [31:0] cnt_locks;
    reg  [31:0] cnt_unlocks;
    reg  [31:0] cnt_bad;
    reg  [31:0] cnt_pos_err;
    reg  [31:0] cnt_busy;
    reg  [31:0] cnt_windows;
    reg  [31:0] cnt_aborts;
    reg  [31:0] cnt_ovf;
    reg  [31:0] cnt_zf;
    reg  [23:0] relock_cycles;   // from reset or loss of lock to lock
    reg  [23:0] hunt_cycles;
    reg         hunt_full;       // hunt_cycles has saturated

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_locks     <= 32'd0;
            cnt_unlocks   <= 32'd0;
            cnt_bad       <= 32'd0;
            cnt_pos_err   <= 32'd0;
            cnt_busy      <= 32'd0;
            cnt_windows   <= 32'd0;
            cnt_aborts    <= 32'd0;
            cnt_ovf       <= 32'd0;
            cnt_zf        <= 32'd0;
            relock_cycles <= 24'd0;
            hunt_cycles   <= 24'd0;
            hunt_full     <= 1'b0;
        end else if (clear) begin
            cnt_locks     <= 32'd0;
            cnt_unlocks   <= 32'd0;
            cnt_bad       <= 32'd0;
            cnt_pos_err   <= 32'd0;
            cnt_busy      <= 32'd0;
            cnt_windows   <= 32'd0;
            cnt_aborts    <= 32'd0;
            cnt_ovf       <= 32'd0;
            cnt_zf        <= 32'd0;
        end else begin
            cnt_locks   <= cnt_locks   + {31'd0, lock_event};
            cnt_unlocks <= cnt_unlocks + {31'd0, unlock_event};
            cnt_bad     <= cnt_bad     + {31'd0, bad_event};
            cnt_pos_err <= cnt_pos_err + {31'd0, pos_err_event};
            cnt_busy    <= cnt_busy    + {31'd0, busy_event};
            cnt_windows <= cnt_windows + {31'd0, open_event};
            cnt_aborts  <= cnt_aborts  + {31'd0, abort_event};
            cnt_ovf     <= cnt_ovf     + {31'd0, ovf_event};
            cnt_zf      <= cnt_zf      + {26'd0, zf_frames};

            if (locked) begin
                hunt_cycles <= 24'd0;
                hunt_full   <= 1'b0;
            end else if (!hunt_full) begin
                hunt_cycles <= hunt_cycles + 24'd1;
                hunt_full   <= (hunt_cycles == 24'hFFFFFE);
            end
            if (lock_event)
                relock_cycles <= hunt_cycles;
        end
    end

    // READ, FIRST STAGE
    // One word of each group of eight is picked here and the group in the last stage.
    reg [31:0] pick_low;       // words 0x000 to 0x007
    reg [31:0] pick_high;      // words 0x008 to 0x00F
    reg        group_q;
    reg        mapped_q;
    reg        read_q;
    reg        busy_q;

    always @(posedge clk) begin
        case (addr_q[2:0])
            LNK_STATUS[2:0]:   pick_low <= {10'd0, no_run, scan_failed, scanning, trained, fifo_up, arm_state,
                                            win_open, phase, slip, pos_valid, locked};
            LNK_TIME[2:0]:     pick_low <= {3'd0, sfn, fpos};
            LNK_PROBE[2:0]:    pick_low <= {22'd0, slip, probe_cycles};
            LNK_LOCKS[2:0]:    pick_low <= cnt_locks;
            LNK_UNLOCKS[2:0]:  pick_low <= cnt_unlocks;
            LNK_BAD_HDR[2:0]:  pick_low <= cnt_bad;
            LNK_POS_ERR[2:0]:  pick_low <= cnt_pos_err;
            default:           pick_low <= 32'd0;
        endcase

        case (addr_q[2:0])
            LNK_OCC_BUSY[2:0]: pick_high <= cnt_busy;
            LNK_WINDOWS[2:0]:  pick_high <= cnt_windows;
            LNK_ABORTS[2:0]:   pick_high <= cnt_aborts;
            LNK_OVF[2:0]:      pick_high <= cnt_ovf;
            LNK_ZF[2:0]:       pick_high <= cnt_zf;
            LNK_OCCASION[2:0]: pick_high <= win_occasion;
            LNK_RELOCK[2:0]:   pick_high <= {8'd0, relock_cycles};
            default:           pick_high <= 32'd0;
        endcase

        group_q  <= addr_q[3];
        mapped_q <= addr_q[13:4] == 10'd0;
    end

    // READ, THIRD STAGE AND ACK
    // The tap controller answers three cycles after the address, through its eye map's output
    // register and two read stages, so every access waits for it.
    reg [1:0] read_wait;
    reg [1:0] busy_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 2'd0;
            busy_wait <= 2'd0;
            read_q    <= 1'b0;
            busy_q    <= 1'b0;
            rb_ack    <= 1'b0;
            rb_rdata  <= 32'd0;
        end else begin
            read_wait <= {read_wait[0], req_q & ~we_q};
            busy_wait <= {busy_wait[0], req_q};
            read_q    <= read_wait[1];
            busy_q    <= busy_wait[1];
            rb_ack    <= busy_q;
            if (!read_q)
                rb_rdata <= 32'd0;
            else if (train_q)
                rb_rdata <= tr_rdata;
            else
                rb_rdata <= mapped_q ? (group_q ? pick_high : pick_low) : 32'd0;
        end
    end

endmodule
