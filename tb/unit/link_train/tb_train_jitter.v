// Tap controller scans over training runs whose bits jitter across the lanes' edge zones.
`timescale 1ns/1ps
module tb_train_jitter;

    localparam [6:0] RESET_TAP = 7'd11;

    // CLOCK AND RESETS
    reg clk = 1'b0;

    always #4.069 clk = ~clk;

    reg rst_n      = 1'b0;
    reg rst_regs_n = 1'b0;
    reg rst_keep_n = 1'b0;

    // DUT
    reg          locked = 1'b0;
    reg          t_valid = 1'b0;
    reg          t_train = 1'b0;
    reg          t_good = 1'b0;
    reg  [119:0] t_err = 120'd0;
    reg  [3:0]   t_err8 = 4'd0;
    wire [15:0]  lane_offset;
    wire         hold_lock;
    wire [8:0]   dly_move;
    wire [8:0]   dly_dir;
    wire         dly_loadn;
    wire         trained;
    wire         scanning;
    wire         scan_failed;
    wire [8:0]   no_run;
    reg          tr_we = 1'b0;
    reg  [8:0]   tr_addr = 9'd0;
    reg  [31:0]  tr_wdata = 32'd0;
    wire [31:0]  tr_rdata;

    lnk_train #(.RESET_TAP(RESET_TAP)) dut (
        .clk(clk), .rst_n(rst_n), .rst_regs_n(rst_regs_n), .rst_keep_n(rst_keep_n),
        .locked(locked), .t_valid(t_valid), .t_train(t_train), .t_good(t_good), .t_err(t_err), .t_err8(t_err8),
        .lane_offset(lane_offset), .hold_lock(hold_lock), .dly_move(dly_move), .dly_dir(dly_dir),
        .dly_loadn(dly_loadn), .trained(trained), .scanning(scanning), .scan_failed(scan_failed),
        .no_run(no_run), .train_cut_event(1'b0), .tr_we(tr_we), .tr_addr(tr_addr),
        .tr_wdata(tr_wdata), .tr_rdata(tr_rdata), .counters_clear(1'b0));

    // DELAY CELLS
    wire [62:0] cell_tap;

    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : lane
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RESET_TAP)) u_cell (
                .A(1'b0), .LOADN(dly_loadn), .MOVE(dly_move[g]), .DIRECTION(dly_dir[g]), .Z(), .CFLAG());
            assign cell_tap[7*g +: 7] = u_cell.taps[6:0];
        end
    endgenerate

    function integer tap_of;
        input integer l;
        tap_of = cell_tap[7*l +: 7];
    endfunction

    // SAMPLING MODEL
    // A lane at tap t samples bit k = floor((t + PHASE) / PERIOD), a higher k being an earlier bit
    // in time. Every data edge jitters by +-300 ps, so the first ZONE taps of each bit are its edge
    // zone. A sample there takes bit k with probability (p + 0.5) / ZONE at p taps into the zone, and
    // the bit after it in time otherwise, drawn for every bit. The forwarded clock edge sits 600 ps
    // ahead of mid-bit at tap 0 on every lane, which puts the zones at taps 5 to 28 and 86 to 109:
    // the reset tap 11 never locks and the hunt step to 52 does.
    localparam integer PERIOD = 81;
    localparam integer ZONE   = 24;
    localparam integer PHASE  = 76;
    localparam integer RUN    = 8192;          // training frames per run, the board's default
    localparam integer FPOS0  = 300000;        // frame position of the first frame

    integer seed;                  // state of $random
    integer seed_start;            // as given
    integer scans;

    function integer bit_of;
        input integer t;
        bit_of = (t + PHASE) / PERIOD;
    endfunction

    function integer zone_at;
        input integer t;
        zone_at = (t + PHASE) % PERIOD;
    endfunction

    // probability, in 1/1024, that a sample at tap t takes bit k rather than the bit after it
    function integer own_bit;
        input integer t;
        own_bit = (zone_at(t) >= ZONE) ? 1024 : ((2 * zone_at(t) + 1) * 1024) / (2 * ZONE);
    endfunction

    // LANE 8 HEADERS
    function [3:0] crc4;
        input [11:0] bits;
        integer i;
        begin
            crc4 = 4'd0;
            for (i = 11; i >= 0; i = i - 1)
                crc4 = {crc4[2:0], 1'b0} ^ ((crc4[3] ^ bits[i]) ? 4'b0011 : 4'b0000);
        end
    endfunction

    function [7:0] crc8;
        input [23:0] bits;
        integer i;
        begin
            crc8 = 8'd0;
            for (i = 23; i >= 0; i = i - 1)
                crc8 = {crc8[6:0], 1'b0} ^ ((crc8[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    // Frame n of the stream, with its radio timing and the sync of the frame kind sent. Lane 8
    // reads up to two bits into the next frame, its sync bits, which both kinds set.
    reg     [0:0]  kind [0:3];     // 1 = training frame, by frame number modulo 4
    reg     [15:0] held [0:3];
    integer held_frame [0:3];

    function [15:0] make_header;
        input integer n;
        integer fpos;
        integer sfn;
        reg [23:0] body;
        reg [31:0] word;
        reg [11:0] top;
        begin
            fpos = (FPOS0 + n) % 307200;
            sfn  = ((FPOS0 + n) / 307200) % 1024;
            body = {sfn[9:0], fpos[18:5]};
            word = {body, crc8(body)};
            top  = {2'b11, kind[n % 4], fpos[6:0], fpos == 0, word[31 - fpos[4:0]]};
            make_header = {top, crc4(top)};
        end
    endfunction

    function [15:0] header;
        input integer n;
        begin
            if (held_frame[n % 4] != n) begin
                held[n % 4]       = make_header(n);
                held_frame[n % 4] = n;
            end
            header = held[n % 4];
        end
    endfunction

    function stream_bit;
        input integer m;           // bit m of the stream, frame m / 16, most significant bit first
        reg [15:0] word;
        begin
            word = header(m / 16);
            stream_bit = word[15 - m % 16];
        end
    endfunction

    // Frame n's header as lane 8 at tap t sees it, at a framing r bits from the one of bit k.
    function [15:0] sampled;
        input integer n;
        input integer t;
        input integer r;
        integer i;
        integer m;
        integer chance;
        begin
            chance = own_bit(t);
            for (i = 0; i < 16; i = i + 1) begin
                m = 16 * n + i - r;
                if ((($random(seed) & 1023)) >= chance)
                    m = m + 1;
                sampled[15 - i] = stream_bit(m);
            end
        end
    endfunction

    function header_good;
        input [15:0] word;
        header_good = word[15:14] == 2'b11 && crc4(word[15:4]) == word[3:0];
    endfunction

    function [3:0] ones;
        input [9:0] bits;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < 10; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    // FRONT END AND FRAME JUDGE
    // A frame arrives every fourth cycle and leaves t_valid three cycles later. Unlocked, the trackers
    // at bit k and at bit k - 1 count good headers with a rising count, and four lock. In lock the
    // header is judged at the lock framing against the expected count, and four bad frames drop lock
    // unless it is held.
    integer frame_number = 1000;
    integer train_left = 0;        // frames left in the current training run
    integer k8_lock = 0;
    reg     [6:0] expected_seq;
    integer track_count [0:1];
    reg     [6:0] track_seq [0:1];
    integer track_bit = -1;
    integer bad_run = 0;
    integer bad_headers = 0;       // bad headers in lock while a scan runs and lock is not held
    integer cycle_count = 0;
    integer zone_normals = 0;      // training headers in the zone judged as good normal headers
    reg     [127:0] zone_taps;     // taps where that happened
    integer last_tap = 0;          // lane 8's tap at the last of them
    integer scan_index = 0;
    reg     [2:0]   pipe_valid = 3'd0;
    reg     [2:0]   pipe_train = 3'd0;
    reg     [2:0]   pipe_good  = 3'd0;
    reg     [119:0] pipe_err  [0:2];
    reg     [3:0]   pipe_err8 [0:2];

    task payload_errors;
        output [119:0] err;
        input          training;
        integer l;
        integer i;
        integer o;
        integer t;
        integer k;
        integer chance;
        integer picked;
        integer draw;
        integer count [0:2];
        begin
            err = 120'd0;
            for (l = 0; l < 8; l = l + 1) begin
                t = tap_of(l);
                k = bit_of(t);
                chance = own_bit(t);
                for (o = 0; o < 3; o = o + 1)
                    count[o] = 0;
                if (chance == 1024) begin
                    // outside the zone a wrong offset sees the scrambled sample
                    for (o = 0; o < 3; o = o + 1)
                        if (!training || k - k8_lock != o - 1)
                            count[o] = 1 + ($random(seed) & 15);
                end else
                    for (i = 0; i < 16; i = i + 1) begin
                        draw = $random(seed);
                        picked = ((draw & 1023) < chance) ? k : k - 1;
                        // a bit other than the one compared is wrong half the time
                        for (o = 0; o < 3; o = o + 1)
                            if (!training || picked - k8_lock != o - 1)
                                count[o] = count[o] + ((draw >> (10 + o)) & 1);
                    end
                for (o = 0; o < 3; o = o + 1)
                    err[15*l + 5*o +: 5] = count[o];
            end
        end
    endtask

    task frame_arrives;
        integer    t;
        integer    k;
        integer    j;
        reg [15:0] word;
        reg        good;
        reg        emit;
        begin
            kind[frame_number % 4]       = (train_left > 0);
            kind[(frame_number + 1) % 4] = (train_left > 1);
            held_frame[frame_number % 4]       = -1;
            held_frame[(frame_number + 1) % 4] = -1;
            if (train_left > 0)
                train_left = train_left - 1;
            t    = tap_of(8);
            k    = bit_of(t);
            emit = 1'b0;
            good = 1'b0;
            word = 16'd0;
            if (!locked) begin
                if (k != track_bit) begin
                    track_count[0] = 0;
                    track_count[1] = 0;
                    track_bit = k;
                end
                for (j = 0; j < 2; j = j + 1) begin
                    word = sampled(frame_number, t, j);
                    if (!header_good(word))
                        track_count[j] = 0;
                    else if (track_count[j] > 0 && word[12:6] == track_seq[j] + 7'd1)
                        track_count[j] = track_count[j] + 1;
                    else
                        track_count[j] = 1;
                    track_seq[j] = word[12:6];
                    if (track_count[j] == 4 && !locked) begin
                        locked       <= 1'b1;
                        k8_lock      = k - j;
                        expected_seq = word[12:6] + 7'd1;
                        bad_run      = 0;
                    end
                end
                word = 16'd0;
            end else begin
                emit = 1'b1;
                word = sampled(frame_number, t, k - k8_lock);
                good = header_good(word) && word[12:6] == expected_seq;
                if (good && hold_lock && !word[13] && kind[frame_number % 4]) begin
                    zone_normals = zone_normals + 1;
                    zone_taps[t] = 1'b1;
                    last_tap = t;
                end
                if (!good && !hold_lock && scanning)
                    bad_headers = bad_headers + 1;
                if (good)
                    bad_run = 0;
                else if (!hold_lock) begin
                    bad_run = bad_run + 1;
                    if (bad_run == 4) begin
                        locked      <= 1'b0;
                        track_count[0] = 0;
                        track_count[1] = 0;
                    end
                end
            end

            pipe_valid[0] <= emit;
            pipe_train[0] <= hold_lock || (good && word[13]);
            pipe_good[0]  <= good;
            payload_errors(pipe_err[0], kind[frame_number % 4]);
            pipe_err8[0]  <= ones(word[15:6] ^ {3'b111, expected_seq}) + !(crc4(word[15:4]) == word[3:0]);
            if (locked)
                expected_seq = expected_seq + 7'd1;
            frame_number = frame_number + 1;
        end
    endtask

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        pipe_valid[2:1] <= pipe_valid[1:0];
        pipe_train[2:1] <= pipe_train[1:0];
        pipe_good[2:1]  <= pipe_good[1:0];
        pipe_err[1]  <= pipe_err[0];
        pipe_err[2]  <= pipe_err[1];
        pipe_err8[1] <= pipe_err8[0];
        pipe_err8[2] <= pipe_err8[1];
        t_valid <= pipe_valid[2] && locked;
        t_train <= pipe_train[2];
        t_good  <= pipe_good[2];
        t_err   <= pipe_err[2];
        t_err8  <= pipe_err8[2];
        pipe_valid[0] <= 1'b0;
        if (!rst_n) begin
            locked <= 1'b0;
            track_count[0] = 0;
            track_count[1] = 0;
        end else if (cycle_count % 4 == 0)
            frame_arrives;
    end

    // REGISTER ACCESS
    integer errors_total = 0;

    task reg_read;
        input  [8:0]  addr;
        output [31:0] data;
        begin
            @(posedge clk); #1 tr_addr = addr;
            @(posedge clk);
            @(posedge clk);
            @(posedge clk); #1 data = tr_rdata;
        end
    endtask

    task reg_write;
        input [8:0]  addr;
        input [31:0] data;
        begin
            @(posedge clk); #1 tr_addr = addr; tr_wdata = data; tr_we = 1'b1;
            @(posedge clk); #1 tr_we = 1'b0;
        end
    endtask

    task expect_reg;
        input [8:0]      addr;
        input [31:0]     want;
        input [8*24-1:0] what;
        reg   [31:0]     data;
        begin
            reg_read(addr, data);
            if (data !== want) begin
                $display("FAIL seed %0d scan %0d: %0s reads %0d, expected %0d", seed_start, scan_index, what, data, want);
                errors_total = errors_total + 1;
            end
        end
    endtask

    // SCANS
    integer failed_scans = 0;
    integer unlocks = 0;
    integer n;
    integer l;
    integer code;
    reg     [31:0] data;

    // lock lost while a scan runs
    always @(negedge locked)
        if (scanning)
            unlocks = unlocks + 1;

    task wait_cycles;
        input integer count;
        repeat (count) @(posedge clk);
    endtask

    // Every tap goes back to the reset tap with normal frames, so lock is lost and a hunt step
    // brings the lanes to 52. A run starts with the writes, as it does with the clock.
    task start_run;
        begin
            if (scan_index > 0)
                for (l = 0; l < 9; l = l + 1)
                    reg_write(9'h020 + l, {25'd0, RESET_TAP});
            train_left = RUN;
            n = 0;
            while (locked && n < 20000) begin
                @(posedge clk);
                n = n + 1;
            end
            n = 0;
            while (!(locked && !dut.moving && tap_of(8) == 52) && n < 20000) begin
                @(posedge clk);
                n = n + 1;
            end
            for (l = 0; l < 9; l = l + 1)
                if (tap_of(l) != 52) begin
                    $display("FAIL seed %0d scan %0d: lane %0d locked at tap %0d, not at 52 after one hunt step",
                             seed_start, scan_index, l, tap_of(l));
                    errors_total = errors_total + 1;
                end
            expect_reg(9'h013, scan_index + 1, "LNK_HUNT_STEPS");
        end
    endtask

    task check_choice;
        begin
            if (bit_of(tap_of(8)) != k8_lock || zone_at(tap_of(8)) < ZONE) begin
                $display("FAIL seed %0d scan %0d: lane 8 centred at tap %0d, outside its eye", seed_start, scan_index,
                         tap_of(8));
                errors_total = errors_total + 1;
            end
            for (l = 0; l < 8; l = l + 1) begin
                code = lane_offset[2*l +: 2];
                if (bit_of(tap_of(l)) - k8_lock != (code == 3 ? -1 : code) || zone_at(tap_of(l)) < ZONE) begin
                    $display("FAIL seed %0d scan %0d: lane %0d at tap %0d offset code %0d, outside its eye",
                             seed_start, scan_index, l, tap_of(l), code);
                    errors_total = errors_total + 1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed_start))
            seed_start = 1;
        seed = seed_start;
        for (l = 0; l < 4; l = l + 1)
            held_frame[l] = -1;
        if (!$value$plusargs("scans=%d", scans))
            scans = 1;
        $display("tb_train_jitter seed %0d, %0d scans", seed_start, scans);

        wait_cycles(5);
        @(posedge clk); #1 rst_n = 1'b1; rst_regs_n = 1'b1; rst_keep_n = 1'b1;
        expect_reg(9'h00F, 32'h1001, "LNK_TRAIN_CTRL");

        for (scan_index = 0; scan_index < scans; scan_index = scan_index + 1) begin
            zone_normals = 0;
            zone_taps = 128'd0;
            unlocks = 0;
            bad_headers = 0;
            start_run;

            n = 0;
            while (!scanning && n < 2000) begin @(posedge clk); n = n + 1; end
            n = 0;
            while (scanning && n < 100000) begin @(posedge clk); n = n + 1; end
            wait_cycles(8);
            while (dut.moving) @(posedge clk);

            if (!trained || scan_failed || scanning || unlocks != 0 || bad_headers != 0 || train_left == 0) begin
                failed_scans = failed_scans + 1;
                $display("FAIL seed %0d scan %0d: %0s, flag %0s, failed %0d, no_run %03h, %0d unlocks, %0d bad headers, %0d run frames left",
                         seed_start, scan_index, scanning ? "still running" : "ended", trained ? "set" : "clear",
                         scan_failed, no_run, unlocks, bad_headers, train_left);
            end else
                check_choice;
            if (zone_normals > 0)
                $display("NOTE seed %0d scan %0d: %0d training headers sampled in lane 8's edge zone passed as normal, the last at tap %0d (taps %h)",
                         seed_start, scan_index, zone_normals, last_tap, zone_taps);
            expect_reg(9'h010, scan_index + 1 - failed_scans, "LNK_TRAINS");
            expect_reg(9'h011, failed_scans, "LNK_TRAIN_FAILS");
            $display("SCAN seed %0d scan %0d: %0s, lane 8 tap %0d, %0d frames of the run left",
                     seed_start, scan_index, (trained && !scan_failed) ? "trained" : "failed", tap_of(8), train_left);

            // the rest of the run, then normal frames
            while (train_left > 0) @(posedge clk);
            wait_cycles(40);
        end

        if (errors_total == 0 && failed_scans == 0)
            $display("PASS tb_train_jitter seed %0d: %0d scans", seed_start, scans);
        else
            $display("FAIL tb_train_jitter seed %0d: %0d of %0d scans failed, %0d other errors", seed_start, failed_scans,
                     scans, errors_total);
        $finish;
    end

    initial begin
        #2_000_000_000;
        $display("FAIL tb_train_jitter seed %0d: time-out", seed_start);
        $finish;
    end

endmodule
