// Bridge sequencer: arm, capture, a descriptor and both replay passes per occasion, host load, drops.
module bridge_seq #(
    parameter MISS_WAIT = 2048,         // 16.7 us between an occasion tick and its arm_ack
    parameter HOLDOFF = 131072,         // 1.07 ms without a second tick
    parameter RADIO_FRAMES = 307200
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         init_done,
    input  wire         maint_busy,       // sweep or memory test running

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
    input  wire [1:0]   sched_occ_log2,
    input  wire [3:0]   sched_occasions,  // 1 << sched_occ_log2
    input  wire [51:0]  sched_freq,
    input  wire         sched_h_bank,
    input  wire [16:0]  sched_win_len,
    input  wire [16:0]  sched_p2_start,
    input  wire [16:0]  sched_p2_len,
    input  wire [17:0]  sched_p2_end,
    input  wire         sched_train,      // require training

    // host load control
    input  wire         load_request,
    input  wire [16:0]  load_len,
    input  wire         load_len_changed, // LOAD_LEN written in this cycle or the one before
    output reg          load_clear,
    output reg          load_refused,

    // radio timing snapshots from the link
    input  wire         lnk_locked,
    input  wire         lnk_marker,
    input  wire         lnk_time,         // one cycle per snapshot
    input  wire         lnk_time_valid,
    input  wire [18:0]  lnk_fpos,         // next frame of the snapshot
    input  wire [9:0]   lnk_sfn,
    input  wire         lnk_trained,      // synchronized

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
    input  wire         capture_train_a,  // failed on an abort entry with train
    input  wire         capture_train_b,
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
    output wire [205:0] desc_data,
    input  wire         desc_taken,

    // counters and status
    output reg  [3:0]   drop_busy,        // occasions per cycle
    output reg  [4:0]   drop_link,        // two link drops can meet in one cycle
    output reg  [3:0]   drop_format,
    output reg  [3:0]   drop_reset,
    output reg  [3:0]   drop_train,
    output reg  [3:0]   drop_untrained,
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
    reg         holdoff_live;           // holdoff is not 0
    reg  [18:0] tick_start;             // start frame of the last tick
    reg         tick_repeat;            // a tick now would repeat the last one inside the hold-off
    reg         occasion_tick;
    reg  [18:0] tick_fpos;              // copy_fpos, a cycle old
    reg         copy_last;              // copy_fpos is FRAME_LAST, a cycle old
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
        tick_fpos <= copy_fpos;
        copy_last <= copy_fpos == FRAME_LAST;
        if (occasion_tick)
            tick_start <= tick_fpos;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            copy_fpos <= 19'd0;
            copy_sfn <= 10'd0;
            copy_valid <= 1'b0;
            snap_wait <= 4'd0;
            holdoff <= 18'd0;
            holdoff_live <= 1'b0;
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
                // copy_fpos has been still for three cycles at phase 3, so copy_last is current
                if (phase == 2'd3) begin
                    if (copy_last) begin
                        copy_fpos <= 19'd0;
                        copy_sfn <= copy_sfn + 10'd1;
                    end else
                        copy_fpos <= copy_fpos + 19'd1;
                end
            end

            // A copy moved back by a marker meets the start frame of its last tick again. Only
            // that repeat is held off, because a tick on another start frame is a new occasion
            // and its window may be captured. The flag lags a cycle, inside the four-cycle frame.
            // The hold-off and the tick's start frame are loaded from occasion_tick, a cycle after
            // the tick, to keep occasion_now off their enables. The count starts one lower and
            // tick_repeat compares tick_fpos in that cycle, which gives the same flag as a load on
            // the tick itself.
            occasion_tick <= occasion_now;
            if (occasion_tick) begin
                holdoff <= HOLDOFF[17:0] - 18'd2;
                holdoff_live <= HOLDOFF[17:0] != 18'd2;
            end else if (holdoff_live) begin
                holdoff <= holdoff - 18'd1;
                holdoff_live <= holdoff != 18'd1;
            end
            if (occasion_tick)
                tick_repeat <= sched_start == tick_fpos;
            else
                tick_repeat <= holdoff_live && sched_start == tick_start;
        end
    end

    // WINDOW DESCRIPTOR
    reg  [31:0] d_occasion;
    reg  [9:0]  d_sfn;
    reg  [3:0]  d_subframe;
    reg  [1:0]  d_format;
    reg  [12:0] d_band;                 // band of occasion d_occ_index, not wrapped
    reg  [12:0] d_band_step;            // d_band plus one band, a cycle old
    reg  [2:0]  d_occ_index;
    reg  [1:0]  d_occ_log2;
    reg  [51:0] d_freq;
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
    reg         d_trained;

    assign desc_data = {d_occasion, d_sfn, d_subframe, d_format, d_band, d_occ_index, d_occ_log2,
                        d_h_bank, d_win_len, d_p2_start, d_p2_len, d_link_err, d_source,
                        d_zero_filled, d_drops, d_drop_count, d_trained, d_freq};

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
            load_ok <= load_len != 17'd0 && load_len <= WIN_MAX && sched_format != 2'd2 &&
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

    // STATE FLAGS
    // One flag per state (or group of states) is kept beside the encoded state, which stays as it
    // is for status and trace. Every flag equals its decode of state in every cycle.
    reg         in_init;
    reg         in_idle;
    reg         in_armed;
    reg         in_withdraw;
    reg         in_arming;              // ARMED or WITHDRAW
    reg         in_capture;
    reg         in_close_window;        // CLOSE
    reg         in_close_load;          // LOAD_CLOSE
    reg         in_close;               // CLOSE or LOAD_CLOSE
    reg         in_desc;
    reg         in_desc_wait;
    reg         in_replay;
    reg         core_needed;            // DESC, DESC_WAIT or REPLAY

    assign desc_valid = in_desc;

    // CONDITION FLAGS
    // Each flag below equals its named condition in every cycle, because it is set from the next
    // value of what it tests. No decision moves by a cycle.
    reg  [1:0]  guard;                  // status from the channels lags a start by two cycles
    reg         settled;                // guard is 0
    reg  [4:0]  withdraw_wait;          // round trip of arm_req to the link and the code back
    reg         withdraw_over;          // withdraw_wait is 0
    reg  [11:0] tick_wait;
    reg         tick_live;              // tick_wait is not 0
    reg         miss_timeout;           // tick_wait is 1
    reg  [11:0] ack_wait;
    reg         ack_live;               // ack_wait is not 0
    reg         ack_one;                // ack_wait is 1
    reg         pass2_due;              // replay_pass is 0 and d_p2_used is set
    reg  [3:0]  occasions_left;         // occasions of the window not yet replayed to the end
    reg         occasion_more;          // occasions_left is above 1
    reg  [3:0]  tick_occasions;         // occasions of the armed tick that tick_wait times
    reg  [3:0]  ack_occasions;          // occasions of the captured window that ack_wait times
    reg  [3:0]  occasion_add;           // occasions counted in the cycle before

    // OCC_COUNT adds occasion_add a cycle late. The arm and the descriptor take the sum, which is
    // the count a one-cycle update would hold.
    wire [31:0] occasion_total = occasion_count + {28'd0, occasion_add};

    // The expanders keep done from the last window until their start, so the flag also needs the
    // state. Without it the guard of the cycle before a capture would let that stale done through.
    reg  capture_over;                  // both expanders done in CAPTURE after the guard, a cycle old
    reg  capture_bad;
    reg  capture_train;
    reg  [15:0] err_frames_q;
    reg  zero_filled_q;

    always @(posedge clk) begin
        capture_over <= capture_done_a && capture_done_b && settled && in_capture;
        capture_bad <= capture_failed_a || capture_failed_b;
        capture_train <= capture_train_a || capture_train_b;
        err_frames_q <= capture_err_frames;
        zero_filled_q <= capture_zero_filled;
    end

    // The idle decisions are registered one cycle ahead, because they fan out to the whole
    // descriptor. Only the sequencer starts the channels, so the flags cannot go stale. The load
    // request clears a cycle after a cut, so load_ready also needs host_up.
    // can_load, can_arm and refuse_load are taken from the same sample of load_request and
    // load_ok, so at most one of them is set.
    // A start latches the schedule, the load length and the trained flag in the cycle after its
    // decision, while its check (sched_valid, load_ok) reads them up to four cycles earlier. So no
    // start and no refusal is decided while sched_changed is set, nor a load start or refusal while
    // load_len_changed is set. Each covers a write from its strobe until the check has settled. The
    // trained flag is taken from the decision's cycle.
    wire untrained = sched_train && !lnk_trained;      // training required and missing
    wire channels_idle = fill_idle_a && fill_idle_b && replay_idle_a && replay_idle_b;
    wire settled_check = !sched_changed && !load_len_changed;
    wire load_ready = init_done && channels_idle && load_request && load_ok && settled_check &&
                      host_up && !maint_busy;
    wire arm_ready = !load_request && sched_enable && sched_valid && !sched_changed && copy_valid &&
                     channels_idle && !arm_ack_q && !arm_seen_q && cap_up && !maint_busy && !untrained;
    reg         can_load;
    reg         can_arm;
    reg         can_start;              // can_load or can_arm
    reg         refuse_load;
    reg         trained_checked;        // lnk_trained in the cycle of the decision

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            can_load <= 1'b0;
            can_arm <= 1'b0;
            can_start <= 1'b0;
            refuse_load <= 1'b0;
            trained_checked <= 1'b0;
        end else begin
            can_load <= load_ready;
            can_arm <= arm_ready;
            can_start <= load_ready || arm_ready;
            refuse_load <= load_request && !load_ok && settled_check && !load_refused;
            trained_checked <= lnk_trained;
        end
    end

    // TRANSITIONS
    wire idle_refuse = in_idle && refuse_load;
    wire idle_load = in_idle && can_load;
    wire idle_arm = in_idle && can_arm;
    wire idle_start = in_idle && can_start;
    wire arm_abandon = load_request || sched_changed || !sched_enable || miss_timeout || maint_busy;
    wire enter_capture = in_arming && arm_ack_q;
    wire capture_close = in_capture && capture_over;
    wire capture_fail = capture_close && capture_bad;
    wire close_done = settled && fill_idle_a && fill_idle_b;
    wire desc_latch = in_close && close_done;
    wire replay_go = in_desc_wait && desc_taken;
    wire replay_over = in_replay && settled && replay_idle_a && replay_idle_b;
    wire replay_next = replay_over && pass2_due;
    wire occasion_over = replay_over && !pass2_due;
    wire occasion_advance = occasion_over && occasion_more && core_up;
    wire window_over = occasion_over && !occasion_more;
    wire load_end = in_load && load_request && !load_more;
    wire replay_cut = !core_up && core_needed;
    wire load_cut = in_load && !host_up;

    // MAIN FSM
    // The next state is written per flag, so that every flag stays a few LUTs behind the strobes.
    // The encoded state is built from the same terms (INIT is 0).
    wire next_init = in_init && !init_done;
    wire next_idle = (in_init && init_done) ||
                     (in_idle && !can_start) ||
                     (in_withdraw && !arm_ack_q && !arm_seen_q && withdraw_over) ||
                     capture_fail ||
                     window_over ||
                     (in_load && !load_request) ||
                     replay_cut || load_cut;
    wire next_armed = idle_arm || (in_armed && !arm_ack_q && !arm_abandon);
    wire next_withdraw = (in_armed && !arm_ack_q && arm_abandon) ||
                         (in_withdraw && !arm_ack_q && (arm_seen_q || !withdraw_over));
    wire next_capture = enter_capture || (in_capture && !capture_over);
    wire next_close_window = (capture_close && !capture_bad) || (in_close_window && !close_done);
    wire next_close_load = (load_end && host_up) || (in_close_load && !close_done);
    wire next_desc = desc_latch || occasion_advance || (in_desc && !desc_ready && core_up);
    wire next_desc_wait = core_up && ((in_desc && desc_ready) || (in_desc_wait && !desc_taken));
    wire next_replay = core_up && (replay_go || (in_replay && !occasion_over));
    wire next_load = idle_load || (in_load && load_request && load_more && host_up);
    // DESC, DESC_WAIT and REPLAY pass among themselves until the last occasion ends or the core
    // crossing drops, so core_needed does not wait for the three terms above.
    wire next_core_needed = desc_latch || (core_needed && core_up && !window_over);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_INIT;
            in_init <= 1'b1;
            in_idle <= 1'b0;
            in_armed <= 1'b0;
            in_withdraw <= 1'b0;
            in_arming <= 1'b0;
            in_capture <= 1'b0;
            in_close_window <= 1'b0;
            in_close_load <= 1'b0;
            in_close <= 1'b0;
            in_desc <= 1'b0;
            in_desc_wait <= 1'b0;
            in_replay <= 1'b0;
            core_needed <= 1'b0;
            in_load <= 1'b0;
        end else begin
            state <= ({4{next_idle}} & S_IDLE) | ({4{next_armed}} & S_ARMED) |
                     ({4{next_withdraw}} & S_WITHDRAW) | ({4{next_capture}} & S_CAPTURE) |
                     ({4{next_close_window}} & S_CLOSE) | ({4{next_desc}} & S_DESC) |
                     ({4{next_desc_wait}} & S_DESC_WAIT) | ({4{next_replay}} & S_REPLAY) |
                     ({4{next_load}} & S_LOAD) | ({4{next_close_load}} & S_LOAD_CLOSE);
            in_init <= next_init;
            in_idle <= next_idle;
            in_armed <= next_armed;
            in_withdraw <= next_withdraw;
            in_arming <= next_armed || next_withdraw;
            in_capture <= next_capture;
            in_close_window <= next_close_window;
            in_close_load <= next_close_load;
            in_close <= next_close_window || next_close_load;
            in_desc <= next_desc;
            in_desc_wait <= next_desc_wait;
            in_replay <= next_replay;
            core_needed <= next_core_needed;
            in_load <= next_load;
        end
    end

    // GUARD AND WITHDRAWAL HOLD-OFF
    wire guard_start = enter_capture || (capture_close && !capture_bad) || replay_go || replay_next ||
                       load_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= 2'd0;
            settled <= 1'b1;
            withdraw_wait <= 5'd16;
            withdraw_over <= 1'b0;
        end else begin
            if (guard_start) begin
                guard <= 2'd2;
                settled <= 1'b0;
            end else if (!settled) begin
                guard <= guard - 2'd1;
                settled <= guard == 2'd1;
            end

            if (!in_withdraw) begin
                withdraw_wait <= 5'd16;
                withdraw_over <= 1'b0;
            end else if (!withdraw_over) begin
                withdraw_wait <= withdraw_wait - 5'd1;
                withdraw_over <= withdraw_wait == 5'd1;
            end
        end
    end

    // ARM REQUEST AND FIELDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_req <= 1'b0;
            arm_start <= 19'd0;
            arm_period <= 5'd1;
            arm_offset <= 4'd0;
            arm_len <= 17'd0;
            arm_occasion <= 32'd0;
        end else begin
            if (idle_arm)
                arm_req <= 1'b1;
            else if (in_armed && (arm_ack_q || arm_abandon))
                arm_req <= 1'b0;

            if (idle_arm) begin
                arm_start <= sched_start;
                arm_period <= 5'd1 << sched_period_log2;
                arm_offset <= sched_offset & period_mask;
                arm_len <= sched_win_len;
                arm_occasion <= occasion_total;
            end
        end
    end

    // DESCRIPTOR FIELDS
    // A load and an arm latch the same schedule fields. Only the window length, the source and
    // the fields that a capture fills differ.
    always @(posedge clk)
        d_band_step <= d_band + (d_format == 2'd3 ? 13'd288 : 13'd72);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_occasion <= 32'd0;
            d_sfn <= 10'd0;
            d_subframe <= 4'd0;
            d_format <= 2'd0;
            d_band <= 13'd0;
            d_occ_index <= 3'd0;
            d_occ_log2 <= 2'd0;
            occasions_left <= 4'd1;
            occasion_more <= 1'b0;
            d_freq <= 52'd0;
            d_h_bank <= 1'b0;
            d_win_len <= 17'd0;
            d_p2_start <= 17'd0;
            d_p2_len <= 17'd0;
            d_p2_used <= 1'b0;
            d_link_err <= 16'd0;
            d_source <= 1'b0;
            d_zero_filled <= 1'b0;
            d_trained <= 1'b0;
        end else begin
            if (idle_start) begin
                d_occasion <= occasion_total;
                d_subframe <= sched_subframe;
                d_format <= sched_format;
                d_freq <= sched_freq;
                d_h_bank <= sched_h_bank;
                d_win_len <= can_load ? load_len : sched_win_len;
                d_p2_start <= sched_p2_start;
                d_p2_len <= sched_p2_len;
                d_p2_used <= sched_p2_len != 17'd0;
                d_source <= can_load;
                d_trained <= trained_checked;
            end

            // occasion loop
            if (idle_start) begin
                d_band <= {{2{sched_band[10]}}, sched_band};
                d_occ_index <= 3'd0;
                d_occ_log2 <= sched_occ_log2;
                occasions_left <= sched_occasions;
                occasion_more <= sched_occasions != 4'd1;
            end else if (occasion_advance) begin
                d_band <= d_band_step;
                d_occ_index <= d_occ_index + 3'd1;
                occasions_left <= occasions_left - 4'd1;
                occasion_more <= occasions_left != 4'd2;
            end

            if (idle_load)
                d_sfn <= 10'd0;
            else if (enter_capture)
                d_sfn <= window_sfn;

            if (idle_load) begin
                d_link_err <= 16'd0;
                d_zero_filled <= 1'b0;
            end else if (capture_close) begin
                d_link_err <= err_frames_q;
                d_zero_filled <= zero_filled_q;
            end
        end
    end

    // HOST LOAD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count <= 19'd0;
            load_left <= 19'd0;
            load_more <= 1'b0;
            load_last <= 1'b0;
            load_clear <= 1'b0;
            load_refused <= 1'b0;
        end else begin
            load_refused <= idle_refuse;
            load_clear <= idle_refuse || load_end || load_cut;

            if (idle_load) begin
                load_count <= 19'd0;
                load_left <= {load_len, 2'b00};
                load_more <= 1'b1;
                load_last <= 1'b0;
            end else if (load_take) begin
                load_count <= load_count + 19'd1;
                load_left <= load_left - 19'd1;
                load_last <= load_left == 19'd2;
                if (load_last)
                    load_more <= 1'b0;
            end
        end
    end

    // CHANNEL STROBES AND REPLAY
    reg         flush;

    assign fill_flush = flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_start <= 1'b0;
            fill_start <= 1'b0;
            flush <= 1'b0;
            replay_start <= 1'b0;
            replay_cancel <= 1'b0;
            replay_addr <= 18'd0;
            replay_len <= 18'd0;
            replay_pass <= 1'b0;
            pass2_due <= 1'b0;
            window_done <= 1'b0;
            drop_reset <= 4'd0;
        end else begin
            capture_start <= enter_capture;
            fill_start <= enter_capture || idle_load;
            flush <= (capture_close && !capture_bad) || load_end;
            replay_start <= replay_go || replay_next;
            replay_cancel <= replay_cut;
            window_done <= occasion_over;
            drop_reset <= (replay_cut || load_cut) ? occasions_left : 4'd0;

            if (replay_go) begin
                replay_addr <= 18'd0;
                replay_len <= {d_win_len, 1'b0};
                replay_pass <= 1'b0;
                pass2_due <= d_p2_used;
            end else if (replay_next) begin
                replay_addr <= {d_p2_start, 1'b0};
                replay_len <= {d_p2_len, 1'b0};
                replay_pass <= 1'b1;
                pass2_due <= 1'b0;
            end
        end
    end

    // DROP SUMMARY
    // A running total and a flag for drops since the last descriptor, both latched into the
    // window's first descriptor.
    // The sum of the six counts is registered before it meets the 16-bit total. The descriptor
    // takes the total with that sum added, so it counts the same drops as a total without the stage.
    reg  [15:0] drop_total;
    reg  [5:0]  drop_sum;               // drop counts of the cycle before
    reg         drop_since;
    wire [15:0] drop_total_now = drop_total + {10'd0, drop_sum};
    wire        drop_any = |{drop_busy, drop_link, drop_format, drop_reset, drop_train, drop_untrained};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_total <= 16'd0;
            drop_sum <= 6'd0;
            drop_since <= 1'b0;
            d_drops <= 1'b0;
            d_drop_count <= 16'd0;
        end else begin
            drop_sum <= {2'd0, drop_busy} + {1'd0, drop_link} + {2'd0, drop_format} +
                        {2'd0, drop_reset} + {2'd0, drop_train} + {2'd0, drop_untrained};
            drop_total <= drop_total_now;
            if (desc_latch) begin
                d_drops <= drop_since;
                d_drop_count <= drop_total_now;
                drop_since <= drop_any;
            end else if (drop_any)
                drop_since <= 1'b1;
        end
    end

    // OCCASION ACCOUNTING
    // A tick and the arm_ack of its window may arrive in either order, MISS_WAIT apart at most.
    // A window captured without a tick (withdrawn after a schedule write or a cleared enable) is
    // counted as an occasion when its wait runs out, so every window ends in one counter.
    // Each tick stands for the occasions of its window. A tick matched to an arm or a capture
    // counts that window's occasions, and a dropped tick those of the schedule as it is now.
    wire captured_now = enter_capture;
    wire tick_matched = ack_live || captured_now;
    wire ack_alone = ack_one && !occasion_tick;
    wire tick_armed = occasion_tick && !tick_matched && in_armed;
    wire ack_armed = captured_now && !tick_live;
    wire ack_matched = occasion_tick && tick_matched;
    wire tick_dropped = occasion_tick && !tick_matched && !in_armed;
    wire [3:0] tick_size = ack_live ? ack_occasions :
                           (in_armed || captured_now) ? occasions_left : sched_occasions;

    // A tick's link drop can meet a timed-out tick or a failed capture in one cycle, never both,
    // because a capture ends the wait of its tick. The sums of each pair are formed from
    // registers beside the cause logic, so that only a select follows it.
    wire link_timeout = miss_timeout && !captured_now;
    wire link_capture = capture_fail && !capture_train;
    wire link_tick = tick_dropped && sched_valid && !untrained && !maint_busy && !lnk_locked;
    wire [4:0] timeout_and_tick = {1'b0, tick_occasions} + {1'b0, sched_occasions};
    wire [4:0] capture_and_tick = {1'b0, occasions_left} + {1'b0, sched_occasions};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occasion_count <= 32'd0;
            occasion_add <= 4'd0;
            tick_occasions <= 4'd1;
            ack_occasions <= 4'd1;
            tick_wait <= 12'd0;
            tick_live <= 1'b0;
            miss_timeout <= 1'b0;
            ack_wait <= 12'd0;
            ack_live <= 1'b0;
            ack_one <= 1'b0;
            drop_busy <= 4'd0;
            drop_link <= 5'd0;
            drop_format <= 4'd0;
            drop_train <= 4'd0;
            drop_untrained <= 4'd0;
        end else begin
            drop_busy <= 4'd0;
            drop_format <= 4'd0;
            drop_untrained <= 4'd0;
            drop_train <= (capture_fail && capture_train) ? occasions_left : 4'd0;
            if (link_timeout)
                drop_link <= link_tick ? timeout_and_tick : {1'b0, tick_occasions};
            else if (link_capture)
                drop_link <= link_tick ? capture_and_tick : {1'b0, occasions_left};
            else
                drop_link <= link_tick ? {1'b0, sched_occasions} : 5'd0;

            occasion_add <= (occasion_tick || ack_alone) ? tick_size : 4'd0;
            occasion_count <= occasion_total;
            if (tick_armed)
                tick_occasions <= occasions_left;
            if (ack_armed)
                ack_occasions <= occasions_left;

            // a capture ends the wait of its tick, and a tick can only start one while armed
            if (tick_armed) begin
                tick_wait <= MISS_WAIT[11:0];
                tick_live <= MISS_WAIT[11:0] != 12'd0;
                miss_timeout <= MISS_WAIT[11:0] == 12'd1;
            end else if (captured_now || !tick_live) begin
                tick_wait <= 12'd0;
                tick_live <= 1'b0;
                miss_timeout <= 1'b0;
            end else begin
                tick_wait <= tick_wait - 12'd1;
                tick_live <= !miss_timeout;
                miss_timeout <= tick_wait == 12'd2;
            end

            if (ack_matched || (!ack_armed && !ack_live)) begin
                ack_wait <= 12'd0;
                ack_live <= 1'b0;
                ack_one <= 1'b0;
            end else if (ack_armed) begin
                ack_wait <= MISS_WAIT[11:0];
                ack_live <= MISS_WAIT[11:0] != 12'd0;
                ack_one <= MISS_WAIT[11:0] == 12'd1;
            end else begin
                ack_wait <= ack_wait - 12'd1;
                ack_live <= !ack_one;
                ack_one <= ack_wait == 12'd2;
            end

            // causes in order: schedule, training, not ready, lock
            if (tick_dropped) begin
                if (!sched_valid)
                    drop_format <= sched_occasions;
                else if (untrained)
                    drop_untrained <= sched_occasions;
                else if (maint_busy || lnk_locked)
                    drop_busy <= sched_occasions;
            end
        end
    end
endmodule
