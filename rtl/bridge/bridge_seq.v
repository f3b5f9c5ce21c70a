// Bridge sequencer: arm, capture, descriptor, two replay passes, host load, and drop counting.
module bridge_seq #(
    parameter MISS_WAIT = 2048,         // 16.7 us between an occasion tick and its arm_ack
    parameter HOLDOFF = 131072,         // 1.07 ms without a second tick
    parameter RADIO_FRAMES = 307200
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         init_done,

    // schedule shadow
    input  wire         sched_enable,
    input  wire         sched_valid,
    input  wire         sched_changed,
    input  wire [3:0]   sched_subframe,
    input  wire [18:0]  sched_start,
    input  wire [2:0]   sched_period_log2,
    input  wire [3:0]   sched_offset,
    input  wire [1:0]   sched_format,
    input  wire [10:0]  sched_band,
    input  wire         sched_h_bank,
    input  wire [16:0]  sched_win_len,
    input  wire [16:0]  sched_p2_start,
    input  wire [16:0]  sched_p2_len,
    input  wire [17:0]  sched_p2_end,

    // host load control
    input  wire         load_request,
    input  wire [16:0]  load_len,
    output reg          load_clear,
    output reg          load_refused,

    // radio timing snapshots from the link
    input  wire         lnk_locked,
    input  wire         lnk_marker,
    input  wire         lnk_time,         // one cycle per snapshot
    input  wire         lnk_time_valid,
    input  wire [18:0]  lnk_fpos,         // next frame of the snapshot
    input  wire [9:0]   lnk_sfn,

    // arm handshake
    output reg          arm_req,
    output reg  [18:0]  arm_start,
    output reg  [4:0]   arm_period,
    output reg  [3:0]   arm_offset,
    output reg  [16:0]  arm_len,
    output reg  [31:0]  arm_occasion,
    input  wire         arm_ack,
    input  wire         arm_seen,
    input  wire         cap_up,           // both capture crossings out of reset

    // capture
    output reg          capture_start,
    input  wire         capture_done_a,
    input  wire         capture_done_b,
    input  wire         capture_failed_a,
    input  wire         capture_failed_b,
    input  wire [15:0]  capture_err_frames,
    input  wire         capture_zero_filled,

    // channels
    output reg          fill_start,
    output wire         fill_flush,
    output wire         fill_from_host,
    input  wire         fill_idle_a,
    input  wire         fill_idle_b,
    input  wire         fill_ready_a,
    input  wire         fill_ready_b,
    output wire         load_valid_a,
    output wire         load_valid_b,
    output reg          replay_start,
    output reg          replay_cancel,
    output reg  [17:0]  replay_addr,
    output reg  [17:0]  replay_len,
    output reg          replay_pass,
    input  wire         replay_idle_a,
    input  wire         replay_idle_b,

    // host load FIFO read side
    input  wire         host_up,
    input  wire         host_valid,
    output wire         host_ready,

    // core side
    input  wire         core_up,
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [145:0] desc_data,
    input  wire         desc_taken,

    // counters and status
    output reg          drop_busy,
    output reg  [1:0]   drop_link,        // two link drops can meet in one cycle
    output reg          drop_format,
    output reg          drop_reset,
    output reg          window_done,
    output reg  [3:0]   state,
    output reg  [31:0]  occasion_count,
    output reg  [18:0]  copy_fpos,
    output reg  [9:0]   copy_sfn,
    output reg          copy_valid
);

    localparam [3:0] S_INIT = 4'd0,
                     S_IDLE = 4'd1,
                     S_ARMED = 4'd2,
                     S_WITHDRAW = 4'd3,
                     S_CAPTURE = 4'd4,
                     S_CLOSE = 4'd5,
                     S_DESC = 4'd6,
                     S_DESC_WAIT = 4'd7,
                     S_REPLAY = 4'd8,
                     S_LOAD = 4'd9,
                     S_LOAD_CLOSE = 4'd10;

    localparam [18:0] FRAME_LAST = RADIO_FRAMES - 1;
    localparam [18:0] HALF_FRAME = RADIO_FRAMES / 2;
    localparam [16:0] WIN_MAX = 17'd92160;

    // RADIO TIMING COPY
    // Four memory cycles per link frame. A valid copy is reloaded at every marker, which restarts the
    // frame, so frame 0 is tested even when the copy was running slow.
    // An invalid copy waits four cycles after a snapshot and takes its next frame at phase 0. That is
    // where a copy loaded on arrival with the frame before would stand, and it needs no decrement.
    // A marker held in the link across a memory reset arrives stale, so an invalid copy ignores it.
    reg  [1:0]  phase;
    reg  [17:0] holdoff;
    reg  [18:0] tick_start;             // start frame of the last tick
    reg         tick_repeat;            // a tick now would repeat the last one inside the hold-off
    reg         occasion_tick;
    reg  [18:0] snap_fpos;
    reg  [9:0]  snap_sfn;
    reg  [3:0]  snap_wait;              // snapshot strobe, delayed
    wire        marker_load = lnk_marker && copy_valid;
    wire        position_load = snap_wait[3] && !copy_valid;
    wire [3:0]  period_mask = (4'd1 << sched_period_log2) - 4'd1;
    wire        occasion_now = copy_valid && sched_enable && phase == 2'd0 && !tick_repeat &&
                               copy_fpos == sched_start &&
                               (copy_sfn[3:0] & period_mask) == (sched_offset & period_mask);

    always @(posedge clk) begin
        if (lnk_time) begin
            snap_fpos <= lnk_fpos;
            snap_sfn <= lnk_sfn;
        end
        if (occasion_now)
            tick_start <= copy_fpos;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            copy_fpos <= 19'd0;
            copy_sfn <= 10'd0;
            copy_valid <= 1'b0;
            snap_wait <= 4'd0;
            holdoff <= 18'd0;
            tick_repeat <= 1'b0;
            occasion_tick <= 1'b0;
        end else begin
            snap_wait <= {snap_wait[2:0], lnk_time && lnk_time_valid && !copy_valid};

            if (marker_load) begin
                phase <= 2'd0;
                copy_fpos <= 19'd0;
                copy_sfn <= lnk_sfn;
            end else if (position_load) begin
                phase <= 2'd0;
                copy_fpos <= snap_fpos;
                copy_sfn <= snap_sfn;
                copy_valid <= 1'b1;
            end else begin
                phase <= phase + 2'd1;
                if (phase == 2'd3) begin
                    if (copy_fpos == FRAME_LAST) begin
                        copy_fpos <= 19'd0;
                        copy_sfn <= copy_sfn + 10'd1;
                    end else
                        copy_fpos <= copy_fpos + 19'd1;
                end
            end

            // A copy moved back by a marker meets the start frame of its last tick again. Only
            // that repeat is held off, because a tick on another start frame is a new occasion
            // and its window may be captured. The flag lags a cycle, inside the four-cycle frame.
            occasion_tick <= occasion_now;
            if (occasion_now)
                holdoff <= HOLDOFF[17:0] - 18'd1;
            else if (holdoff != 18'd0)
                holdoff <= holdoff - 18'd1;
            tick_repeat <= holdoff != 18'd0 && sched_start == tick_start;
        end
    end

    // WINDOW DESCRIPTOR
    reg  [31:0] d_occasion;
    reg  [9:0]  d_sfn;
    reg  [3:0]  d_subframe;
    reg  [1:0]  d_format;
    reg  [10:0] d_band;
    reg         d_h_bank;
    reg  [16:0] d_win_len;
    reg  [16:0] d_p2_start;
    reg  [16:0] d_p2_len;
    reg         d_p2_used;              // d_p2_len is not 0
    reg  [15:0] d_link_err;
    reg         d_source;
    reg         d_zero_filled;
    reg         d_drops;
    reg  [15:0] d_drop_count;

    assign desc_data = {d_occasion, d_sfn, d_subframe, d_format, d_band, d_h_bank, d_win_len,
                        d_p2_start, d_p2_len, d_link_err, d_source, d_zero_filled, d_drops,
                        d_drop_count};
    assign desc_valid = (state == S_DESC);

    // SFN of frame n, worked out in three steps from a copy that may sit on either side of a radio
    // frame edge
    reg  [19:0] start_half;
    reg  [19:0] copy_half;
    reg         copy_late;
    reg         copy_early;
    reg  [9:0]  window_sfn;

    always @(posedge clk) begin
        start_half <= {1'b0, arm_start} + {1'b0, HALF_FRAME};
        copy_half <= {1'b0, copy_fpos} + {1'b0, HALF_FRAME};
        copy_late <= {1'b0, copy_fpos} > start_half;
        copy_early <= {1'b0, arm_start} > copy_half;
        window_sfn <= copy_late ? copy_sfn + 10'd1 : copy_early ? copy_sfn - 10'd1 : copy_sfn;
    end

    reg load_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_ok <= 1'b0;
        else
            load_ok <= load_len != 17'd0 && load_len <= WIN_MAX && sched_format[1] == 1'b0 &&
                       sched_p2_end <= {1'b0, load_len};
    end

    // HOST LOAD ROUTER
    // Four words per frame, antennas 0 and 1 to chip A, 2 and 3 to chip B.
    reg  [18:0] load_count;
    reg  [18:0] load_left;
    reg         load_more;              // load_left not zero
    reg         load_last;              // load_left is one
    wire        load_take = (load_valid_a && fill_ready_a) || (load_valid_b && fill_ready_b);
    reg         in_load;                // state is S_LOAD
    wire        loading = in_load && load_more && load_request;
    wire        load_target_b = load_count[1];

    assign load_valid_a = loading && host_valid && !load_target_b;
    assign load_valid_b = loading && host_valid && load_target_b;
    assign host_ready = !load_request || (loading && (load_target_b ? fill_ready_b : fill_ready_a));
    assign fill_from_host = in_load;

    // ARM CODE
    // Both bits of the synchronized code take one more register here, together, so the Gray order
    // holds. This adds a cycle to the round trip of arm_req and the code, which stays well inside
    // the 16-cycle withdrawal hold-off.
    reg         arm_ack_q;
    reg         arm_seen_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_ack_q <= 1'b0;
            arm_seen_q <= 1'b0;
        end else begin
            arm_ack_q <= arm_ack;
            arm_seen_q <= arm_seen;
        end
    end

    // MAIN FSM
    reg         enter_capture;
    reg         enter_load;
    reg         flush;
    reg  [1:0]  guard;                  // status from the channels lags a start by two cycles
    reg  [4:0]  withdraw_wait;          // round trip of arm_req to the link and the code back
    reg  [11:0] tick_wait;
    reg  [11:0] ack_wait;

    wire channels_idle = fill_idle_a && fill_idle_b && replay_idle_a && replay_idle_b;
    wire replay_over = guard == 2'd0 && replay_idle_a && replay_idle_b;
    // The expanders keep done from the last window until their start, so the flag also needs the
    // state. Without it the guard of the cycle before a capture would let that stale done through.
    reg  capture_over;                  // both expanders done in CAPTURE after the guard, a cycle old
    reg  capture_bad;
    reg  [15:0] err_frames_q;
    reg  zero_filled_q;
    wire miss_timeout = tick_wait == 12'd1;
    wire replay_cut = !core_up && (state == S_DESC || state == S_DESC_WAIT || state == S_REPLAY);
    wire load_cut = (state == S_LOAD) && !host_up;

    assign fill_flush = flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            withdraw_wait <= 5'd16;
        else if (state != S_WITHDRAW)
            withdraw_wait <= 5'd16;
        else if (withdraw_wait != 5'd0)
            withdraw_wait <= withdraw_wait - 5'd1;
    end

    always @(posedge clk) begin
        capture_over <= capture_done_a && capture_done_b && guard == 2'd0 && state == S_CAPTURE;
        capture_bad <= capture_failed_a || capture_failed_b;
        err_frames_q <= capture_err_frames;
        zero_filled_q <= capture_zero_filled;
    end

    // DROP SUMMARY
    // A running total and a flag for drops since the last descriptor, both latched into the next
    // descriptor.
    reg  [15:0] drop_total;
    reg         drop_since;
    wire [2:0]  drop_sum = {2'd0, drop_busy} + {1'd0, drop_link} + {2'd0, drop_format} +
                           {2'd0, drop_reset};
    wire        desc_latch = (state == S_CLOSE || state == S_LOAD_CLOSE) && guard == 2'd0 &&
                             fill_idle_a && fill_idle_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_total <= 16'd0;
            drop_since <= 1'b0;
            d_drops <= 1'b0;
            d_drop_count <= 16'd0;
        end else begin
            drop_total <= drop_total + {13'd0, drop_sum};
            if (desc_latch) begin
                d_drops <= drop_since;
                d_drop_count <= drop_total;
                drop_since <= drop_sum != 3'd0;
            end else if (drop_sum != 3'd0)
                drop_since <= 1'b1;
        end
    end

    // The idle decisions are registered one cycle ahead, because they fan out to the whole
    // descriptor. Only the sequencer starts the channels, so the flags cannot go stale.
    reg         can_load;
    reg         can_arm;
    reg         refuse_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            can_load <= 1'b0;
            can_arm <= 1'b0;
            refuse_load <= 1'b0;
        end else begin
            can_load <= init_done && channels_idle && load_request && load_ok;
            can_arm <= !load_request && sched_enable && sched_valid && !sched_changed &&
                       copy_valid && channels_idle && !arm_ack_q && !arm_seen_q && cap_up;
            refuse_load <= load_request && !load_ok && !load_refused;
        end
    end

    always @(*) begin
        enter_capture = 1'b0;
        if ((state == S_ARMED || state == S_WITHDRAW) && arm_ack_q)
            enter_capture = 1'b1;
        enter_load = (state == S_IDLE) && can_load && !refuse_load;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_INIT;
            arm_req <= 1'b0;
            arm_start <= 19'd0;
            arm_period <= 5'd1;
            arm_offset <= 4'd0;
            arm_len <= 17'd0;
            arm_occasion <= 32'd0;
            d_occasion <= 32'd0;
            d_sfn <= 10'd0;
            d_subframe <= 4'd0;
            d_format <= 2'd0;
            d_band <= 11'd0;
            d_h_bank <= 1'b0;
            d_win_len <= 17'd0;
            d_p2_start <= 17'd0;
            d_p2_len <= 17'd0;
            d_p2_used <= 1'b0;
            d_link_err <= 16'd0;
            d_source <= 1'b0;
            in_load <= 1'b0;
            load_count <= 19'd0;
            load_left <= 19'd0;
            load_more <= 1'b0;
            load_last <= 1'b0;
            load_clear <= 1'b0;
            load_refused <= 1'b0;
            replay_start <= 1'b0;
            replay_cancel <= 1'b0;
            replay_addr <= 18'd0;
            replay_len <= 18'd0;
            replay_pass <= 1'b0;
            flush <= 1'b0;
            guard <= 2'd0;
            window_done <= 1'b0;
            drop_reset <= 1'b0;
            capture_start <= 1'b0;
            fill_start <= 1'b0;
        end else begin
            load_clear <= 1'b0;
            load_refused <= 1'b0;
            replay_start <= 1'b0;
            replay_cancel <= 1'b0;
            flush <= 1'b0;
            capture_start <= enter_capture;
            fill_start <= enter_capture || enter_load;
            if (guard != 2'd0)
                guard <= guard - 2'd1;
            window_done <= 1'b0;
            drop_reset <= 1'b0;

            case (state)
                S_INIT:
                    if (init_done)
                        state <= S_IDLE;

                // idle: a pending load goes first, otherwise arm when the last handshake has ended
                S_IDLE: begin
                    if (refuse_load) begin
                        load_refused <= 1'b1;
                        load_clear <= 1'b1;
                    end else if (enter_load) begin
                        load_count <= 19'd0;
                        load_left <= {load_len, 2'b00};
                        load_more <= 1'b1;
                        load_last <= 1'b0;
                        d_occasion <= occasion_count;
                        d_sfn <= 10'd0;
                        d_subframe <= sched_subframe;
                        d_format <= sched_format;
                        d_band <= sched_band;
                        d_h_bank <= sched_h_bank;
                        d_win_len <= load_len;
                        d_p2_start <= sched_p2_start;
                        d_p2_len <= sched_p2_len;
                        d_p2_used <= sched_p2_len != 17'd0;
                        d_link_err <= 16'd0;
                        d_zero_filled <= 1'b0;
                        d_source <= 1'b1;
                        in_load <= 1'b1;
                        state <= S_LOAD;
                    end else if (can_arm) begin
                        arm_req <= 1'b1;
                        arm_start <= sched_start;
                        arm_period <= 5'd1 << sched_period_log2;
                        arm_offset <= sched_offset & period_mask;
                        arm_len <= sched_win_len;
                        arm_occasion <= occasion_count;
                        d_occasion <= occasion_count;
                        d_subframe <= sched_subframe;
                        d_format <= sched_format;
                        d_band <= sched_band;
                        d_h_bank <= sched_h_bank;
                        d_win_len <= sched_win_len;
                        d_p2_start <= sched_p2_start;
                        d_p2_len <= sched_p2_len;
                        d_p2_used <= sched_p2_len != 17'd0;
                        d_source <= 1'b0;
                        state <= S_ARMED;
                    end
                end

                S_ARMED: begin
                    if (arm_ack_q) begin
                        arm_req <= 1'b0;
                        d_sfn <= window_sfn;
                        guard <= 2'd2;
                        state <= S_CAPTURE;
                    end else if (load_request || sched_changed || !sched_enable || miss_timeout) begin
                        arm_req <= 1'b0;
                        state <= S_WITHDRAW;
                    end
                end

                // An arm_ack that rises before the withdrawal ends belongs to a window that is
                // captured. The idle code only counts after the hold-off, because a link that has
                // not shown seen yet may still be about to open a window.
                S_WITHDRAW: begin
                    if (arm_ack_q) begin
                        d_sfn <= window_sfn;
                        guard <= 2'd2;
                        state <= S_CAPTURE;
                    end else if (!arm_seen_q && withdraw_wait == 5'd0)
                        state <= S_IDLE;
                end

                S_CAPTURE: begin
                    if (capture_over) begin
                        d_link_err <= err_frames_q;
                        d_zero_filled <= zero_filled_q;
                        if (capture_bad)
                            state <= S_IDLE;
                        else begin
                            flush <= 1'b1;
                            guard <= 2'd2;
                            state <= S_CLOSE;
                        end
                    end
                end

                S_CLOSE:
                    if (desc_latch)
                        state <= S_DESC;

                S_DESC:
                    if (desc_ready)
                        state <= S_DESC_WAIT;

                S_DESC_WAIT: begin
                    if (desc_taken) begin
                        replay_start <= 1'b1;
                        replay_addr <= 18'd0;
                        replay_len <= {d_win_len, 1'b0};
                        replay_pass <= 1'b0;
                        guard <= 2'd2;
                        state <= S_REPLAY;
                    end
                end

                S_REPLAY: begin
                    if (replay_over) begin
                        if (!replay_pass && d_p2_used) begin
                            replay_start <= 1'b1;
                            replay_addr <= {d_p2_start, 1'b0};
                            replay_len <= {d_p2_len, 1'b0};
                            replay_pass <= 1'b1;
                            guard <= 2'd2;
                        end else begin
                            window_done <= 1'b1;
                            state <= S_IDLE;
                        end
                    end
                end

                S_LOAD: begin
                    if (!load_request || !load_more)
                        in_load <= 1'b0;
                    if (!load_request)
                        state <= S_IDLE;
                    else if (!load_more) begin
                        flush <= 1'b1;
                        guard <= 2'd2;
                        load_clear <= 1'b1;
                        state <= S_LOAD_CLOSE;
                    end
                    if (load_take)
                        load_count <= load_count + 19'd1;
                    if (load_take) begin
                        load_left <= load_left - 19'd1;
                        load_last <= load_left == 19'd2;
                        if (load_last)
                            load_more <= 1'b0;
                    end
                end

                S_LOAD_CLOSE:
                    if (desc_latch)
                        state <= S_DESC;

                default: state <= S_IDLE;
            endcase

            // resets on the far side of a crossing cut the window
            if (replay_cut) begin
                replay_cancel <= 1'b1;
                drop_reset <= 1'b1;
                state <= S_IDLE;
            end
            if (load_cut) begin
                in_load <= 1'b0;
                drop_reset <= 1'b1;
                load_clear <= 1'b1;
                state <= S_IDLE;
            end
        end
    end

    // OCCASION ACCOUNTING
    // A tick and the arm_ack of its window may arrive in either order, MISS_WAIT apart at most.
    // A window captured without a tick (withdrawn after a schedule write or a cleared enable) is
    // counted as an occasion when its wait runs out, so every window ends in one counter.
    wire captured_now = enter_capture;
    wire tick_matched = ack_wait != 12'd0 || captured_now;
    wire ack_alone = ack_wait == 12'd1 && !occasion_tick;
    wire capture_fail = (state == S_CAPTURE) && capture_over && capture_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occasion_count <= 32'd0;
            tick_wait <= 12'd0;
            ack_wait <= 12'd0;
            drop_busy <= 1'b0;
            drop_link <= 2'd0;
            drop_format <= 1'b0;
        end else begin
            drop_busy <= 1'b0;
            drop_format <= 1'b0;
            drop_link <= {1'b0, miss_timeout && !captured_now} + {1'b0, capture_fail} +
                         {1'b0, occasion_tick && !tick_matched && state != S_ARMED && sched_valid &&
                          !lnk_locked};

            if (occasion_tick || ack_alone)
                occasion_count <= occasion_count + 32'd1;

            if (tick_wait != 12'd0)
                tick_wait <= tick_wait - 12'd1;
            if (ack_wait != 12'd0)
                ack_wait <= ack_wait - 12'd1;

            if (captured_now) begin
                if (tick_wait != 12'd0)
                    tick_wait <= 12'd0;
                else
                    ack_wait <= MISS_WAIT[11:0];
            end

            if (occasion_tick) begin
                if (tick_matched)
                    ack_wait <= 12'd0;
                else if (state == S_ARMED)
                    tick_wait <= MISS_WAIT[11:0];
                else if (!sched_valid)
                    drop_format <= 1'b1;
                else if (lnk_locked)
                    drop_busy <= 1'b1;
            end
        end
    end
endmodule
