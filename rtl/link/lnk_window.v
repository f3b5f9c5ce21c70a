// Frame position counter, occasion arming and capture window writer.
module lnk_window #(
    parameter ZF_MAX     = 32,
    parameter LOSS_LIMIT = 40    // frames without lock before a window is aborted
) (
    input              clk,
    input              rst_n,

    // frames
    input              f_valid,
    input              f_good,
    input              f_train,
    input      [6:0]   f_seq,
    input              f_pos_bit,
    input              f_first,
    input      [6:0]   next_seq,
    input      [127:0] f_data,
    input      [7:0]   f_stamp,
    input              f_unlock,
    input              locked,
    input              lock_gain,     // first cycle of a lock

    // arm, synchronized request and fields held stable by the memory side
    input              arm_req,
    input      [18:0]  arm_start_fpos,
    input      [4:0]   arm_sfn_period,
    input      [3:0]   arm_sfn_offset,
    input      [16:0]  arm_win_len,
    input      [31:0]  arm_occasion,
    output reg [1:0]   arm_state,     // {seen, ack}, Gray sequence 00 10 11 01 00

    // capture FIFO write
    input              fifo_ready,
    input              fifo_up,       // capture crossing out of reset on both sides
    output reg         wr_valid,
    output reg [71:0]  wr_entry_a,
    output reg [71:0]  wr_entry_b,
    output reg [7:0]   wr_stamp,

    // radio timing
    output reg [18:0]  fpos,          // position of the next frame
    output reg [9:0]   sfn,
    output reg         pos_valid,
    output reg         marker,        // frame at position 0 emitted
    output reg         win_open,
    output reg [31:0]  win_occasion,

    // counter events
    output reg         pos_err_event,
    output reg         busy_event,
    output reg         open_event,
    output reg         abort_event,
    output reg         train_cut_event,
    output reg         ovf_event,
    output reg [5:0]   zf_frames
);

    localparam [18:0] FPOS_LAST  = 19'd307199;
    localparam [13:0] GROUP_LAST = 14'd9599;
    localparam [5:0]  SPECIAL    = 6'h3F;

    // LOCK STATE
    // The lock state reaches this module through a local register, so its route from the frame
    // path ends in a flop. The copy lags locked on two cycles only, the frame that loses lock and
    // the first cycle of a new lock, and f_unlock and lock_gain correct those.
    reg  locked_q;
    wire lock_ok = (locked_q & ~f_unlock) | lock_gain;

    // The crossing state is registered too. Its fall comes from an asynchronous reset, so the
    // one cycle it is seen late adds no case that the unregistered signal could not give.
    reg  crossing_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_q    <= 1'b0;
            crossing_up <= 1'b0;
        end else begin
            locked_q    <= locked;
            crossing_up <= fifo_up;
        end
    end

    // POSITION COUNTER
    reg [30:0] pw;
    reg        pw_ok;
    reg [31:0] pw_full;
    reg        pw_check;
    reg [1:0]  pw_seq_high;
    reg [7:0]  pw_crc;

    wire        pw_ok_next = (f_seq[4:0] == 5'd0) ? f_good : (pw_ok & f_good & ~f_first);
    wire [13:0] pw_group   = pw_full[21:8];

    // The word is checked one cycle after its last frame and applied on the
    // next, well before the following frame.
    reg         pw_good;
    reg  [18:0] pw_fpos;
    reg  [9:0]  pw_sfn;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pw_good <= 1'b0;
        else
            pw_good <= pw_check && (pw_crc == pw_full[7:0]) &&
                       (pw_group <= GROUP_LAST) && (pw_group[1:0] == pw_seq_high);
    end

    // The word is loaded even when it agrees, so the compare only feeds the
    // mismatch counter, a cycle later.
    reg         pw_applied;
    reg  [2:0]  pos_diff;
    reg         fpos_last;     // fpos == FPOS_LAST, kept with fpos to take the compare off the sfn enable

    always @(posedge clk) begin
        pw_fpos  <= (pw_group == GROUP_LAST) ? 19'd0 : {pw_group + 14'd1, 5'd0};
        pw_sfn   <= (pw_group == GROUP_LAST) ? pw_full[31:22] + 10'd1 : pw_full[31:22];
        pos_diff <= {pw_fpos[18:10] != fpos[18:10], pw_fpos[9:0] != fpos[9:0], pw_sfn != sfn};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fpos          <= 19'd0;
            fpos_last     <= 1'b0;
            sfn           <= 10'd0;
            pos_valid     <= 1'b0;
            pw_ok         <= 1'b0;
            pw_check      <= 1'b0;
            pw_applied    <= 1'b0;
            marker        <= 1'b0;
            pos_err_event <= 1'b0;
        end else begin
            marker        <= 1'b0;
            pos_err_event <= 1'b0;
            pw_check      <= 1'b0;

            if (!lock_ok) begin
                pos_valid <= 1'b0;
                pw_ok     <= 1'b0;
            end else if (f_valid) begin
                pw_ok    <= pw_ok_next;
                pw_check <= (f_seq[4:0] == 5'd31) & pw_ok_next;
                marker   <= pos_valid & (fpos == 19'd0);
                if (fpos_last) begin
                    fpos      <= 19'd0;
                    fpos_last <= 1'b0;
                    sfn       <= sfn + 10'd1;
                end else begin
                    fpos      <= fpos + 19'd1;
                    fpos_last <= (fpos == FPOS_LAST - 19'd1);
                end
            end else if (pw_good) begin
                pos_valid <= 1'b1;
                fpos      <= pw_fpos;
                fpos_last <= (pw_fpos == FPOS_LAST);
                sfn       <= pw_sfn;
            end

            pw_applied    <= pw_good & pos_valid;
            pos_err_event <= pw_applied & (pos_diff != 3'd0);
        end
    end

    // CRC-8 of the word taken one bit per frame as the bits arrive
    always @(posedge clk) begin
        if (f_valid) begin
            pw          <= {pw[29:0], f_pos_bit};
            pw_full     <= {pw, f_pos_bit};
            pw_seq_high <= f_seq[6:5];
            if (f_seq[4:0] == 5'd0)
                pw_crc <= crc8_step(8'd0, f_pos_bit);
            else if (f_seq[4:0] < 5'd24)
                pw_crc <= crc8_step(pw_crc, f_pos_bit);
        end
    end

    // OCCASION MATCH
    // Compared against the next frame position, so the result is registered
    // three cycles before the frame it belongs to.
    reg [18:0] s_start;
    reg [4:0]  s_mask;
    reg [4:0]  s_offset;
    reg [16:0] s_len;
    reg        s_single;     // window of one frame
    reg        s_valid;
    reg        occ_match;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            occ_match <= 1'b0;
        else
            occ_match <= s_valid && pos_valid && (fpos == s_start) && ((sfn[4:0] & s_mask) == s_offset);
    end

    // ARM HANDSHAKE
    localparam [1:0] ARM_IDLE = 2'b00, ARM_SEEN = 2'b10, ARM_ACK = 2'b11, ARM_DONE = 2'b01;

    reg [1:0] done_hold;
    wire      occasion = f_valid && occ_match;
    reg       abort_pend;
    reg       arm_ready;
    wire      open_now = occasion && arm_ready && arm_req;

    // The arm condition is registered, so at the frame it is a cycle old. A window or its abort
    // ends long before the next occasion, a radio frame later. The request is checked again on
    // the frame, because the arm state leaves ARM_SEEN on the cycle it falls.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            arm_ready <= 1'b0;
        else
            arm_ready <= (arm_state == ARM_SEEN) && arm_req && !win_open && !abort_pend && crossing_up;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_state <= ARM_IDLE;
            done_hold <= 2'd0;
            s_valid   <= 1'b0;
        end else begin
            case (arm_state)
                // an arm is taken only while the capture crossing is up on both sides
                ARM_IDLE:
                    if (arm_req && crossing_up) begin
                        arm_state <= ARM_SEEN;
                        s_valid   <= 1'b1;
                    end
                ARM_SEEN:
                    if (!arm_req)
                        arm_state <= ARM_IDLE;
                    else if (open_now)
                        arm_state <= ARM_ACK;
                ARM_ACK:
                    if (!arm_req) begin
                        arm_state <= ARM_DONE;
                        done_hold <= 2'd0;
                    end
                default: begin
                    done_hold <= done_hold + 2'd1;
                    if (done_hold == 2'd3)
                        arm_state <= ARM_IDLE;
                end
            endcase
        end
    end

    // The fields have been stable since before arm_req left its synchronizer.
    always @(posedge clk) begin
        if (arm_state == ARM_IDLE && arm_req) begin
            s_start      <= arm_start_fpos;
            s_mask       <= arm_sfn_period - 5'd1;
            s_offset     <= {1'b0, arm_sfn_offset} & (arm_sfn_period - 5'd1);
            s_len        <= arm_win_len;
            s_single     <= (arm_win_len <= 17'd1);
        end
        if (open_now)
            win_occasion <= arm_occasion;
    end

    // CAPTURE WINDOW
    reg  [16:0] remain;         // frames of the window still to come
    reg  [6:0]  last_seq;
    reg         abort_train;    // the pending abort was caused by a training frame
    reg         abort_sow;      // and the window ends on its first entry
    reg         lost;
    reg  [5:0]  loss_frames;
    reg  [1:0]  loss_beat;
    wire        wr_lost = wr_valid & ~fifo_ready;

    // Gap and remaining count for the next frame, worked out in the three
    // idle cycles between frames to keep the subtractions off the frame path.
    reg  [6:0]  gap;
    reg         gap_fits;
    reg         gap_behind;            // a relock on a frame already written, after a slip that adds a bit
    reg  [16:0] remain_gap;
    reg  [16:0] remain_step;
    reg         gap_last;              // remain_gap is zero
    reg         step_last;             // remain_step is zero

    always @(posedge clk) begin
        gap         <= next_seq - last_seq - 7'd1;
        gap_fits    <= (gap <= ZF_MAX[6:0]) && ({10'd0, gap} < remain);
        gap_behind  <= gap[6];
        remain_gap  <= remain - {10'd0, gap} - 17'd1;
        remain_step <= remain - 17'd1;
        gap_last    <= (remain[16:8] == 9'd0) && (remain[7:0] == {1'b0, gap} + 8'd1);
        step_last   <= (remain == 17'd1);
    end

    // Frames behind the last written one are dropped after a relock, so no position is written twice.
    // A training frame is never written and cuts the window instead.
    wire        frame_wr   = win_open && !abort_pend && f_valid && !f_train && !(lost && (!gap_fits || gap_behind));
    wire        train_cut  = f_valid && f_train && (open_now || (win_open && !abort_pend));
    wire [16:0] remain_now = lost ? remain_gap : remain_step;
    wire        last_now   = lost ? gap_last : step_last;
    wire [5:0]  gap_field  = lost ? gap[5:0] : 6'd0;
    wire        sow_now    = open_now;
    wire        eow_now    = open_now ? s_single : last_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_open    <= 1'b0;
            remain      <= 17'd0;
            lost        <= 1'b0;
            loss_frames <= 6'd0;
            loss_beat   <= 2'd0;
            abort_pend  <= 1'b0;
            wr_valid    <= 1'b0;
            busy_event  <= 1'b0;
            open_event  <= 1'b0;
            abort_event <= 1'b0;
            abort_train <= 1'b0;
            abort_sow   <= 1'b0;
            train_cut_event <= 1'b0;
            ovf_event   <= 1'b0;
            zf_frames   <= 6'd0;
        end else begin
            wr_valid    <= 1'b0;
            busy_event  <= occasion & ~open_now;
            open_event  <= open_now;
            abort_event <= 1'b0;
            train_cut_event <= 1'b0;
            ovf_event   <= wr_lost;
            zf_frames   <= 6'd0;

            // open
            if (open_now && !f_train) begin
                win_open <= !s_single;
                remain   <= s_len - 17'd1;
                last_seq <= f_seq;
                lost     <= 1'b0;
                wr_valid <= 1'b1;
            end

            // frames in lock
            if (frame_wr) begin
                last_seq <= f_seq;
                remain   <= remain_now;
                lost     <= 1'b0;
                wr_valid <= 1'b1;
                if (lost)
                    zf_frames <= gap[5:0];
                if (last_now)
                    win_open <= 1'b0;
            end

            // loss of lock and its limits
            if (win_open && !abort_pend) begin
                if (lost && f_valid && !gap_fits && !gap_behind)
                    abort_pend <= 1'b1;
                if (!lock_ok && !lost) begin
                    lost        <= 1'b1;
                    loss_frames <= 6'd0;
                    loss_beat   <= 2'd0;
                end else if (lost && !lock_ok) begin
                    loss_beat <= loss_beat + 2'd1;
                    if (loss_beat == 2'd3)
                        loss_frames <= loss_frames + 6'd1;
                    if (loss_frames == LOSS_LIMIT[5:0])
                        abort_pend <= 1'b1;
                end
            end

            // overflow, also of the last frame
            if (wr_lost)
                abort_pend <= 1'b1;

            // A training frame cuts an open window, or one that would open on it. The abort entry
            // of a window that never opened carries sow, so the window still has its first entry.
            if (train_cut) begin
                abort_pend  <= 1'b1;
                abort_train <= 1'b1;
                abort_sow   <= open_now;
            end

            // abort entry, written in a cycle with no frame so the FIFO
            // cannot have filled since fifo_ready was sampled
            if (abort_pend && !wr_valid && !f_valid && fifo_ready) begin
                abort_pend      <= 1'b0;
                abort_train     <= 1'b0;
                abort_sow       <= 1'b0;
                win_open        <= 1'b0;
                lost            <= 1'b0;
                wr_valid        <= 1'b1;
                abort_event     <= 1'b1;
                train_cut_event <= abort_train;
            end

            // A crossing reset closes the window with no abort entry, because the memory side
            // sees the same reset. An abort owed across it would fail the next window.
            if (!crossing_up) begin
                win_open    <= 1'b0;
                abort_pend  <= 1'b0;
                abort_train <= 1'b0;
                abort_sow   <= 1'b0;
                lost        <= 1'b0;
                wr_valid    <= 1'b0;
            end
        end
    end

    // ENTRY PACKING
    // Err and abort entries carry no samples, so their flags and gap go in
    // the data field and the gap field holds the escape code.
    wire [7:0] special = {2'b00, gap_field};

    always @(posedge clk) begin
        wr_stamp <= f_stamp;
        if (abort_pend && !wr_valid && !f_valid) begin
            wr_entry_a <= {55'd0, abort_train, 8'h80, abort_sow, 1'b0, SPECIAL};
            wr_entry_b <= {55'd0, abort_train, 8'h80, abort_sow, 1'b0, SPECIAL};
        end else if (!f_good) begin
            wr_entry_a <= {56'd0, special | 8'h40, sow_now, eow_now, SPECIAL};
            wr_entry_b <= {56'd0, special | 8'h40, sow_now, eow_now, SPECIAL};
        end else begin
            wr_entry_a <= {f_data[127:64], sow_now, eow_now, gap_field};
            wr_entry_b <= {f_data[63:0],   sow_now, eow_now, gap_field};
        end
    end

    // FUNCTIONS
    function [7:0] crc8_step;
        input [7:0] crc;
        input       bit_in;
        begin
            crc8_step = {crc[6:0], 1'b0} ^ ((crc[7] ^ bit_in) ? 8'h07 : 8'h00);
        end
    endfunction

endmodule
