// Frame aligner, header judge, lock state machine and descrambler.
module lnk_frame #(
    parameter LOCK_GOOD = 4,
    parameter LOSS_BAD  = 4
) (
    input              clk,
    input              rst_n,
    input      [35:0]  rx_beat,      // lane l at [4l+3:4l], bit 4l+3 first on the wire
    input      [15:0]  lane_offset,  // lane l at [2l+1:2l]: 0, 1 = one bit late, 3 = one bit early
    input              hold_lock,    // bad frames neither count nor drop lock

    output reg         f_valid,      // frame emitted in lock
    output reg         f_good,
    output reg         f_train,      // training header, or any frame while hold_lock
    output reg [6:0]   f_seq,        // expected count, good or not
    output reg         f_pos_bit,
    output reg         f_first,      // first frame after lock was gained
    output reg         f_unlock,     // frame on which lock is lost
    output reg [127:0] f_data,       // lanes 0..7, lane 0 in the top word
    output reg [7:0]   f_stamp,      // cycle count when the fourth beat arrived
    output reg [7:0]   cycle,

    output reg [6:0]   next_seq,     // count of the next frame, settled between frames
    output reg         locked,
    output reg [1:0]   slip,
    output reg [1:0]   phase,
    output reg         lock_event,
    output reg         unlock_event,
    output reg         bad_event,    // bad header while locked

    // training judgement, three cycles behind the frame
    output             t_valid,
    output             t_train,
    output             t_good,
    output reg [119:0] t_err,        // lane l, offset index o (0 = -1, 1 = 0, 2 = +1) at [15l+5o +: 5]
    output reg [3:0]   t_err8
);

    // LANE HISTORY
    reg [23:0] hist [0:8];
    reg [7:0]  stamp_hist;
    reg [7:0]  stamp_cand;

    // Every process that loops has its own index, because a variable shared between processes
    // gives Yosys flip-flops with conflicting and constant drivers.
    always @(posedge clk) begin : shift_lanes
        integer l;
        for (l = 0; l < 9; l = l + 1)
            hist[l] <= {hist[l][19:0], rx_beat[4*l +: 4]};
        stamp_hist <= cycle;
        stamp_cand <= stamp_hist;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycle <= 8'd0;
        else
            cycle <= cycle + 8'd1;
    end

    // LANE OFFSETS
    // Each payload lane is taken a beat later than lane 8 and moved by its own offset, so a lane
    // one bit behind lane 8 has its last bit by then. This costs the fixed cycle of latency.
    reg [15:0]  offset_q;
    reg [18:0]  aligned [0:7]; // one beat back, less the offset

    always @(posedge clk) begin : align_lanes
        integer l;
        offset_q <= lane_offset;
        for (l = 0; l < 8; l = l + 1)
            aligned[l] <= align({hist[l][19:0], rx_beat[4*l + 3]}, offset_q[2*l +: 2]);
    end

    // HEADER CANDIDATES AND LANE WORDS
    // Sync, count and CRC of each candidate are worked out a cycle early
    // from the bits already held, so only the check nibble of the newest
    // beat is compared on the cycle the header completes.
    reg [3:0]  pre_crc  [0:3];
    reg [3:0]  pre_sync;
    reg [3:0]  cand_ok;
    reg        good_sel;       // header good and count as expected, locked slip
    reg [6:0]  exp_seq;
    reg [6:0]  cand_seq [0:3];
    reg [3:0]  cand_pos;
    reg [15:0] word [0:7];
    reg [17:0] wide [0:7];     // the words at all three offsets

    // The CRC is linear, so the part of the eight older bits is taken a
    // cycle before the newest beat arrives.
    reg [3:0]  crc_high [0:3];

    // Sync 3'b110 marks a normal frame and 3'b111 a training frame, both good.
    always @(posedge clk) begin : check_candidates
        integer s;
        integer l;
        for (s = 0; s < 4; s = s + 1) begin
            crc_high[s]   <= crc4({hist[8][s + 7 -: 8], 4'd0});
            pre_crc[s]    <= crc_high[s] ^ crc4({8'd0, hist[8][s + 3 -: 4]});
            pre_sync[s]   <= (hist[8][s + 11 -: 2] == 2'b11);

            cand_ok[s]   <= pre_sync[s] && (pre_crc[s] == hist[8][s + 3 -: 4]);
            cand_seq[s]  <= hist[8][s + 12 -: 7];
            cand_pos[s]  <= hist[8][s + 4];
        end
        for (l = 0; l < 8; l = l + 1) begin
            word[l] <= aligned[l][{3'd0, slip} +: 16];
            wide[l] <= hist[l][{3'd0, slip} + 5'd3 +: 18];
        end
    end

    // The locked slip's CRC and flags are picked a cycle ahead, so only
    // the check nibble of the newest beat is chosen and compared on the
    // judging cycle. slip settles three cycles before the first frame.
    reg [3:0] sel_crc;
    reg       sel_count;       // count as expected, the flags are taken from sel_header
    reg       sel_train;
    reg       train_sel;
    reg [9:0] sel_header;      // sync and count at the locked slip
    reg [9:0] header_diff;
    reg       check_bad;

    always @(posedge clk) begin
        sel_crc    <= crc_high[slip] ^ crc4({8'd0, hist[8][{3'd0, slip} + 5'd3 -: 4]});
        sel_count  <= (hist[8][{3'd0, slip} + 5'd8 -: 7] == exp_seq);
        sel_train  <= hist[8][{3'd0, slip} + 5'd9];
        sel_header <= hist[8][{3'd0, slip} + 5'd11 -: 10];
        good_sel   <= (sel_header[9:8] == 2'b11) && sel_count &&
                      (sel_crc == hist[8][{3'd0, slip} + 5'd3 -: 4]);
        train_sel  <= sel_train;

        header_diff <= sel_header ^ {3'b111, exp_seq};
        check_bad   <= (sel_crc != hist[8][{3'd0, slip} + 5'd3 -: 4]);
    end

    // HUNT TRACKERS
    // One tracker per slip and beat phase. Each slip keeps a four-deep ring
    // so the entry leaving it is always the one for the current phase.
    reg  [1:0] beat;
    reg  [2:0] trk_count [0:3][0:3];
    reg  [6:0] trk_exp   [0:3][0:3];
    reg  [2:0] new_count [0:3];
    reg  [3:0] hit;
    reg  [3:0] seq_match;      // cand_seq equals the expected count leaving the ring

    // The ring moves every cycle, so the count is compared a cycle early
    // against the entry that leaves next.
    always @(posedge clk) begin : match_trackers
        integer s;
        for (s = 0; s < 4; s = s + 1)
            seq_match[s] <= (hist[8][s + 12 -: 7] == trk_exp[s][2]);
    end

    always @(*) begin : track_counts
        integer s;
        for (s = 0; s < 4; s = s + 1) begin
            if (!cand_ok[s])
                new_count[s] = 3'd0;
            else if (trk_count[s][3] != 3'd0 && seq_match[s])
                new_count[s] = (trk_count[s][3] == LOCK_GOOD[2:0]) ? trk_count[s][3] : trk_count[s][3] + 3'd1;
            else
                new_count[s] = 3'd1;
            hit[s] = (new_count[s] == LOCK_GOOD[2:0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin : shift_trackers
        integer s;
        integer p;
        if (!rst_n) begin
            beat <= 2'd0;
            for (s = 0; s < 4; s = s + 1)
                for (p = 0; p < 4; p = p + 1) begin
                    trk_count[s][p] <= 3'd0;
                    trk_exp[s][p]   <= 7'd0;
                end
        end else begin
            beat <= beat + 2'd1;
            for (s = 0; s < 4; s = s + 1) begin
                for (p = 3; p > 0; p = p - 1) begin
                    trk_count[s][p] <= trk_count[s][p-1];
                    trk_exp[s][p]   <= trk_exp[s][p-1];
                end
                trk_count[s][0] <= new_count[s];
                trk_exp[s][0]   <= cand_seq[s] + 7'd1;
            end
        end
    end

    // LOCK STATE
    // A hit is registered before lock is taken, one cycle later, which
    // still leaves three cycles before the first locked frame. The count
    // of the first hit is picked as one-hot AND-OR terms to keep the
    // priority encoder off the exp_seq path.
    reg  [2:0] bad_run;
    reg        just_locked;
    reg  [3:0] hit_q;
    reg  [1:0] hit_phase;
    reg  [6:0] hit_seq [0:3];
    reg        in_lock;
    reg        frame_now;      // in_lock and beat == phase, registered a cycle ahead
    wire       good_now  = good_sel;
    reg        hit_any;
    reg        last_bad;       // bad_run is one short of LOSS_BAD
    reg  [1:0] first_hit;
    reg  [3:0] first_select;   // one-hot first_hit
    reg  [6:0] first_seq;      // hit_seq[first_hit]
    reg        hold_q;
    reg        gain_now;
    reg        loss_now;
    reg        bad_now;

    always @(*) begin : pick_hit
        integer s;
        first_hit = 2'd0;
        for (s = 3; s >= 0; s = s - 1)
            if (hit_q[s])
                first_hit = s[1:0];
        first_select = {hit_q[3] && hit_q[2:0] == 3'd0, hit_q[2] && hit_q[1:0] == 2'd0,
                        hit_q[1] && !hit_q[0], hit_q[0]};
        first_seq = 7'd0;
        for (s = 0; s < 4; s = s + 1)
            first_seq = first_seq | ({7{first_select[s]}} & hit_seq[s]);
    end

    always @(posedge clk) begin : hold_hits
        integer s;
        hit_phase <= beat;
        for (s = 0; s < 4; s = s + 1)
            hit_seq[s] <= cand_seq[s] + 7'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_q       <= 4'd0;
            hit_any     <= 1'b0;
            last_bad    <= 1'b0;
            frame_now   <= 1'b0;
            in_lock     <= 1'b0;
            slip        <= 2'd0;
            phase       <= 2'd0;
            exp_seq     <= 7'd0;
            bad_run     <= 3'd0;
            just_locked <= 1'b0;
            hold_q      <= 1'b0;
            gain_now    <= 1'b0;
            loss_now    <= 1'b0;
            bad_now     <= 1'b0;
        end else begin
            hit_q     <= hit;
            hit_any   <= (hit != 4'd0);
            frame_now <= in_lock && (beat + 2'd1 == phase);
            hold_q    <= hold_lock;
            gain_now  <= 1'b0;
            loss_now  <= 1'b0;
            bad_now   <= 1'b0;

            if (!in_lock) begin
                if (hit_any) begin
                    in_lock     <= 1'b1;
                    slip        <= first_hit;
                    phase       <= hit_phase;
                    exp_seq     <= first_seq;
                    bad_run     <= 3'd0;
                    last_bad    <= 1'b0;
                    just_locked <= 1'b1;
                    gain_now    <= 1'b1;
                end
            end else if (frame_now) begin
                exp_seq     <= exp_seq + 7'd1;
                just_locked <= 1'b0;
                if (good_now) begin
                    bad_run  <= 3'd0;
                    last_bad <= 1'b0;
                end else if (!hold_q) begin
                    bad_now <= 1'b1;
                    bad_run <= bad_run + 3'd1;
                    last_bad <= (bad_run == LOSS_BAD[2:0] - 3'd2);
                    if (last_bad) begin
                        in_lock  <= 1'b0;
                        loss_now <= 1'b1;
                    end
                end
            end
        end
    end

    // DESCRAMBLER
    // The mask follows the expected count, which is settled three cycles
    // before the frame, so the PRBS logic is off the frame path.
    // The mask is linear in the count apart from a constant, so it is built
    // from two registered halves to keep each stage one LUT deep.
    reg [127:0] mask_high;
    reg [127:0] mask_low;
    reg [127:0] mask;

    always @(posedge clk) begin
        mask_high <= prbs_mask({exp_seq[6:4], 4'd0});
        mask_low  <= prbs_mask({3'd0, exp_seq[3:0]}) ^ prbs_mask(7'd0);
        mask      <= mask_high ^ mask_low;
    end

    // JUDGED FRAME
    reg       judge_valid;
    reg       judge_good;
    reg       judge_train;
    reg       judge_first;
    reg       judge_unlock;
    reg [6:0] judge_seq;
    reg [7:0] judge_stamp;
    reg       judge_pos_bit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            judge_valid  <= 1'b0;
            judge_good   <= 1'b0;
            judge_train  <= 1'b0;
            judge_first  <= 1'b0;
            judge_unlock <= 1'b0;
        end else begin
            judge_valid  <= frame_now;
            judge_good   <= frame_now & good_now;
            judge_train  <= frame_now & ((good_now & train_sel) | hold_q);
            judge_first  <= frame_now & just_locked;
            judge_unlock <= in_lock & frame_now & ~good_now & last_bad & ~hold_q;
        end
    end

    always @(posedge clk) begin
        if (frame_now) begin
            judge_seq     <= exp_seq;
            judge_stamp   <= stamp_cand;
            judge_pos_bit <= cand_pos[slip];
        end
    end

    // FRAME OUTPUT
    // Every output leaves a cycle after the judgement, with the lane words of the later beat.
    integer w;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid      <= 1'b0;
            f_good       <= 1'b0;
            f_train      <= 1'b0;
            f_first      <= 1'b0;
            f_unlock     <= 1'b0;
            locked       <= 1'b0;
            next_seq     <= 7'd0;
            lock_event   <= 1'b0;
            unlock_event <= 1'b0;
            bad_event    <= 1'b0;
        end else begin
            f_valid      <= judge_valid;
            f_good       <= judge_good;
            f_train      <= judge_train;
            f_first      <= judge_first;
            f_unlock     <= judge_unlock;
            locked       <= in_lock;
            next_seq     <= exp_seq;
            lock_event   <= gain_now;
            unlock_event <= loss_now;
            bad_event    <= bad_now;
        end
    end

    always @(posedge clk) begin
        if (judge_valid) begin
            f_seq     <= judge_seq;
            f_stamp   <= judge_stamp;
            f_pos_bit <= judge_pos_bit;
            for (w = 0; w < 8; w = w + 1)
                f_data[127 - 16*w -: 16] <= judge_good ? (word[w] ^ mask[127 - 16*w -: 16]) : 16'd0;
        end
    end

    // BIT ERRORS
    // A training payload descrambles to zero, so every 1 bit is an error. Each lane is counted at
    // its three offsets in pairs, nibbles, halves and words, one adder level per cycle.
    reg [383:0] pair_count;    // lane l, offset o, pair j at [48l + 16o + 2j +: 2]
    reg [287:0] nibble_count;  // [36l + 12o + 3j +: 3]
    reg [191:0] half_count;    // [24l + 8o + 4j +: 4]

    always @(posedge clk) begin : count_errors
        integer l;
        integer o;
        integer j;
        for (l = 0; l < 8; l = l + 1)
            for (o = 0; o < 3; o = o + 1) begin
                for (j = 0; j < 8; j = j + 1)
                    pair_count[48*l + 16*o + 2*j +: 2] <=
                        pair_errors(wide[l][2 - o + 2*j +: 2] ^ mask[16*(7 - l) + 2*j +: 2]);
                for (j = 0; j < 4; j = j + 1)
                    nibble_count[36*l + 12*o + 3*j +: 3] <=
                        {1'b0, pair_count[48*l + 16*o + 4*j +: 2]} + {1'b0, pair_count[48*l + 16*o + 4*j + 2 +: 2]};
                for (j = 0; j < 2; j = j + 1)
                    half_count[24*l + 8*o + 4*j +: 4] <=
                        {1'b0, nibble_count[36*l + 12*o + 6*j +: 3]} + {1'b0, nibble_count[36*l + 12*o + 6*j + 3 +: 3]};
                t_err[15*l + 5*o +: 5] <=
                    {1'b0, half_count[24*l + 8*o +: 4]} + {1'b0, half_count[24*l + 8*o + 4 +: 4]};
            end
    end

    // Lane 8 counts the sync and count bits that differ from a training header, and one for a
    // failed check, at the locked slip only.
    reg [2:0]  err8_low;
    reg [2:0]  err8_high;
    reg [11:0] err8_delay;

    always @(posedge clk) begin
        err8_low   <= ones5(header_diff[4:0]);
        err8_high  <= ones5(header_diff[9:5]) + {2'd0, check_bad};
        err8_delay <= {err8_delay[7:0], {1'b0, err8_low} + {1'b0, err8_high}};
        t_err8     <= err8_delay[11:8];
    end

    reg [2:0] valid_delay;
    reg [2:0] train_delay;
    reg [2:0] good_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= 3'd0;
            train_delay <= 3'd0;
            good_delay  <= 3'd0;
        end else begin
            valid_delay <= {valid_delay[1:0], f_valid};
            train_delay <= {train_delay[1:0], f_train};
            good_delay  <= {good_delay[1:0], f_good};
        end
    end

    assign t_valid = valid_delay[2];
    assign t_train = train_delay[2];
    assign t_good  = good_delay[2];

    // FUNCTIONS
    function [18:0] align;
        input [20:0] bits;         // history and newest beat, less its last three bits
        input [1:0]  offset;
        begin
            case (offset)
                2'd1:    align = bits[18:0];
                2'd3:    align = bits[20:2];
                default: align = bits[19:1];
            endcase
        end
    endfunction

    function [1:0] pair_errors;
        input [1:0] bits;
        begin
            pair_errors = {1'b0, bits[0]} + {1'b0, bits[1]};
        end
    endfunction

    function [2:0] ones5;
        input [4:0] bits;
        integer i;
        begin
            ones5 = 3'd0;
            for (i = 0; i < 5; i = i + 1)
                ones5 = ones5 + {2'd0, bits[i]};
        end
    endfunction

    function [3:0] crc4;
        input [11:0] bits;
        integer i;
        begin
            crc4 = 4'd0;
            for (i = 11; i >= 0; i = i - 1)
                crc4 = {crc4[2:0], 1'b0} ^ ((crc4[3] ^ bits[i]) ? 4'b0011 : 4'b0000);
        end
    endfunction

    // Lane l word bit 15 - i takes PRBS output 16 l + i, so the mask is
    // built with the first output in its top bit.
    function [127:0] prbs_mask;
        input [6:0] seq;
        reg   [14:0] state;
        integer      n;
        begin
            state = {seq, 8'hA5};
            for (n = 0; n < 128; n = n + 1) begin
                prbs_mask[127 - n] = state[14];
                state = {state[13:0], state[14] ^ state[13]};
            end
        end
    endfunction

endmodule
