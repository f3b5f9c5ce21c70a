// Tap controller testbench with a nine-lane eye model, the DELAYF cell models and register checks.
`timescale 1ns/1ps
module tb_link_train;

    localparam [6:0] RESET_TAP = 7'd20;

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
    reg          train_cut_event = 1'b0;
    reg          tr_we = 1'b0;
    reg  [8:0]   tr_addr = 9'd0;
    reg  [31:0]  tr_wdata = 32'd0;
    wire [31:0]  tr_rdata;
    reg          counters_clear = 1'b0;

    lnk_train #(.RESET_TAP(RESET_TAP)) dut (
        .clk(clk), .rst_n(rst_n), .rst_regs_n(rst_regs_n), .rst_keep_n(rst_keep_n),
        .locked(locked), .t_valid(t_valid), .t_train(t_train), .t_good(t_good), .t_err(t_err), .t_err8(t_err8),
        .lane_offset(lane_offset), .hold_lock(hold_lock), .dly_move(dly_move), .dly_dir(dly_dir),
        .dly_loadn(dly_loadn), .trained(trained), .scanning(scanning), .scan_failed(scan_failed),
        .no_run(no_run), .train_cut_event(train_cut_event), .tr_we(tr_we), .tr_addr(tr_addr),
        .tr_wdata(tr_wdata), .tr_rdata(tr_rdata), .counters_clear(counters_clear));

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

    // EYE MODEL
    // A lane sampled at tap t sees bit floor((t + phase) / period) of its stream, and the first
    // bad_width taps of every bit are its bad zone. Offset d of lane l is clean when the lane
    // is outside its bad zone and sees bit (lane 8's lock bit + d).
    integer period    = 81;
    integer bad_width = 24;
    integer phase [0:8];
    reg     [8:0] dead = 9'd0;
    integer k8_lock = 0;
    integer errors_total = 0;
    integer scan_cycles = 0;
    integer saved_tap [0:8];       // taps before the scan
    reg     [15:0] saved_offset;
    reg     saved_trained;

    function integer bit_of;
        input integer l;
        input integer t;
        bit_of = (t + phase[l]) / period;
    endfunction

    function in_bad;
        input integer l;
        input integer t;
        in_bad = dead[l] || ((t + phase[l]) % period) < bad_width;
    endfunction

    function integer tap_of;
        input integer l;
        tap_of = cell_tap[7*l +: 7];
    endfunction

    // FRONT END AND FRAME JUDGE
    // A frame arrives every fourth cycle and leaves t_valid three cycles later. Lock needs four
    // clean lane 8 headers in a row and is lost after four bad ones unless lock is held.
    reg     fe_train  = 1'b0;      // training frames, else normal frames
    reg     fe_unlock = 1'b0;      // drop lock at the next frame
    integer cycle_count = 0;
    integer frame_count = 0;
    integer good_run = 0;
    integer bad_run = 0;
    reg     [2:0]   pipe_valid = 3'd0;
    reg     [2:0]   pipe_train = 3'd0;
    reg     [2:0]   pipe_good  = 3'd0;
    reg     [119:0] pipe_err  [0:2];
    reg     [3:0]   pipe_err8 [0:2];
    integer train_frames = 0;      // frames with t_train, as LNK_TRAIN_FRAMES counts them
    integer lane_errors [0:8];     // LNK_LANE_ERR expected
    reg     last_train_header = 1'b0;

    task frame_arrives;
        integer l;
        integer o;
        integer t;
        integer k;
        reg     clean;
        reg     emit;
        reg     ok8;
        reg     [119:0] err;
        reg     [3:0]   err8;
        begin
            frame_count = frame_count + 1;
            t    = tap_of(8);
            ok8  = !in_bad(8, t) && (!locked || bit_of(8, t) == k8_lock);
            emit = 1'b0;
            if (!rst_n) begin
                locked   <= 1'b0;
                good_run = 0;
            end else if (!locked) begin
                good_run = ok8 ? good_run + 1 : 0;
                if (good_run == 4) begin
                    locked  <= 1'b1;
                    k8_lock = bit_of(8, t);
                    bad_run = 0;
                end
            end else begin
                emit = 1'b1;
                if (fe_unlock) begin
                    locked    <= 1'b0;
                    good_run  = 0;
                    fe_unlock = 1'b0;
                    emit      = 1'b0;
                end else if (ok8)
                    bad_run = 0;
                else if (!hold_lock) begin
                    bad_run = bad_run + 1;
                    if (bad_run == 4) begin
                        locked   <= 1'b0;
                        good_run = 0;
                    end
                end
            end

            err = 120'd0;
            for (l = 0; l < 8; l = l + 1) begin
                t = tap_of(l);
                k = bit_of(l, t);
                for (o = 0; o < 3; o = o + 1) begin
                    clean = fe_train && !in_bad(l, t) && (k - k8_lock == o - 1);
                    // the bad zone fails every other frame, so a count of one frame is not enough
                    if (!clean && (!in_bad(l, t) || !fe_train || frame_count % 2 == 0 || dead[l]))
                        err[15*l + 5*o +: 5] = 5'd1 + ($random & 15);
                end
            end
            if (ok8)
                err8 = fe_train ? 4'd0 : 4'd1;
            else
                err8 = 4'd1 + ($random & 7);

            pipe_valid[0] <= emit;
            pipe_train[0] <= hold_lock || (fe_train && ok8);
            pipe_good[0]  <= ok8;
            pipe_err[0]   <= err;
            pipe_err8[0]  <= err8;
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
            locked   <= 1'b0;
            good_run = 0;
        end else if (cycle_count % 4 == 0)
            frame_arrives;
    end

    // expected LNK_TRAIN_FRAMES and LNK_LANE_ERR
    always @(posedge clk) begin : expect_counters
        integer l;
        integer code;
        if (!rst_regs_n || counters_clear) begin
            train_frames = 0;
            for (l = 0; l < 9; l = l + 1)
                lane_errors[l] = 0;
        end else if (t_valid) begin
            if (t_train)
                train_frames = train_frames + 1;
            if (!scanning && (t_train || (!t_good && last_train_header))) begin
                for (l = 0; l < 8; l = l + 1) begin
                    code = lane_offset[2*l +: 2];
                    lane_errors[l] = lane_errors[l] + t_err[15*l + 5*(code == 3 ? 0 : code == 1 ? 2 : 1) +: 5];
                end
                lane_errors[8] = lane_errors[8] + t_err8;
            end
        end
        if (!rst_n || !locked)
            last_train_header = 1'b0;
        else if (t_valid && t_good)
            last_train_header = t_train;
    end

    // CELL PROTOCOL
    // DIRECTION must be steady from a cycle before MOVE rises until MOVE falls, MOVE stays
    // high and low for two cycles at least, and the shadow equals the cell whenever the
    // mover is idle.
    reg     [8:0] move_last = 9'd0;
    reg     [8:0] dir_last = 9'd0;
    integer high_cycles [0:8];
    integer low_cycles  [0:8];

    always @(negedge clk) begin : protocol
        integer l;
        for (l = 0; l < 9; l = l + 1) begin
            if (dly_move[l] && !move_last[l] && dly_dir[l] != dir_last[l])
                error_at("DIRECTION changed with the MOVE rise", l);
            if (move_last[l] && dly_dir[l] != dir_last[l])
                error_at("DIRECTION changed while MOVE high", l);
            if (dly_move[l]) begin
                if (!move_last[l] && low_cycles[l] < 2)
                    error_at("MOVE low for under two cycles", l);
                high_cycles[l] = move_last[l] ? high_cycles[l] + 1 : 1;
            end else begin
                if (move_last[l] && high_cycles[l] < 2)
                    error_at("MOVE high for under two cycles", l);
                low_cycles[l] = move_last[l] ? 1 : low_cycles[l] + 1;
            end
        end
        move_last = dly_move;
        dir_last  = dly_dir;
        if (rst_keep_n && !dut.moving && dut.tap_now != cell_tap) begin
            $display("FAIL shadow %h differs from the cells %h at %0t", dut.tap_now, cell_tap, $time);
            errors_total = errors_total + 1;
        end
    end

    task error_at;
        input [8*40-1:0] what;
        input integer    l;
        begin
            $display("FAIL lane %0d: %0s at %0t", l, what, $time);
            errors_total = errors_total + 1;
        end
    endtask

    // REGISTER ACCESS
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
        input [8*40-1:0] what;
        reg   [31:0]     data;
        begin
            reg_read(addr, data);
            if (data !== want) begin
                $display("FAIL %0s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, want);
                errors_total = errors_total + 1;
            end
        end
    endtask

    task check;
        input            ok;
        input [8*48-1:0] what;
        begin
            if (!ok) begin
                $display("FAIL %0s at %0t", what, $time);
                errors_total = errors_total + 1;
            end
        end
    endtask

    // CASE HELPERS
    task wait_cycles;
        input integer n;
        repeat (n) @(posedge clk);
    endtask

    task wait_lock;
        integer n;
        begin
            n = 0;
            while (!locked && n < 20000) begin @(posedge clk); n = n + 1; end
            check(locked, "no lock within 20,000 cycles");
        end
    endtask

    task wait_scan_end;
        integer n;
        begin
            n = 0;
            while (!scanning && n < 2000) begin @(posedge clk); n = n + 1; end
            check(scanning, "no scan started");
            n = 0;
            while (scanning && n < 200000) begin @(posedge clk); n = n + 1; end
            check(!scanning, "scan still running after 200,000 cycles");
            scan_cycles = n;
        end
    endtask

    task wait_idle;
        begin
            wait_cycles(4);
            while (dut.moving) @(posedge clk);
        end
    endtask

    task button;
        begin
            @(posedge clk); #1 rst_n = 1'b0; rst_regs_n = 1'b0; rst_keep_n = 1'b0;
            wait_cycles(8);
            @(posedge clk); #1 rst_n = 1'b1; rst_regs_n = 1'b1; rst_keep_n = 1'b1;
        end
    endtask

    // back to normal frames and let at least one through, which ends the training run
    task normal_frames;
        begin
            fe_train = 1'b0;
            wait_cycles(40);
        end
    endtask

    task set_phases;
        input integer p0, p1, p2, p3, p4, p5, p6, p7, p8;
        begin
            phase[0] = p0; phase[1] = p1; phase[2] = p2; phase[3] = p3; phase[4] = p4;
            phase[5] = p5; phase[6] = p6; phase[7] = p7; phase[8] = p8;
        end
    endtask

    // Every scan result goes to the log for check_train.py, which works out the maps of the
    // model and the choice of the rules on its own.
    task log_scan;
        input [8*16-1:0] name;
        integer    l;
        integer    o;
        integer    w;
        reg [31:0] data;
        reg [127:0] map;
        begin
            $display("SCAN %0s period %0d bad %0d phases %0d %0d %0d %0d %0d %0d %0d %0d %0d dead %0d hold %0d %0d %0d %0d %0d %0d %0d %0d %0d trained %0d failed %0d no_run %0d cycles %0d",
                     name, period, bad_width, phase[0], phase[1], phase[2], phase[3], phase[4], phase[5],
                     phase[6], phase[7], phase[8], dead, saved_tap[0], saved_tap[1], saved_tap[2],
                     saved_tap[3], saved_tap[4], saved_tap[5], saved_tap[6], saved_tap[7], saved_tap[8],
                     trained, scan_failed, no_run, scan_cycles);
            for (l = 0; l < 9; l = l + 1)
                for (o = 0; o < 3; o = o + 1)
                    if (l < 8 || o == 1) begin
                        for (w = 0; w < 4; w = w + 1) begin
                            reg_read(9'h100 + 16*l + 4*o + w, data);
                            map[32*w +: 32] = data;
                        end
                        $display("MAP %0d %0d %h", l, o, map);
                    end
            for (l = 0; l < 9; l = l + 1) begin
                reg_read(9'h020 + l, data);
                $display("LANE %0d %0d %0d %0d %0d", l, data[6:0], data[9:8], data[16:10], data[23:17]);
                check(data[6:0] == tap_of(l), "register tap differs from the cell");
                if (l < 8)
                    check(data[9:8] == lane_offset[2*l +: 2], "register offset differs from lane_offset");
            end
        end
    endtask

    task save_state;
        integer l;
        begin
            for (l = 0; l < 9; l = l + 1)
                saved_tap[l] = tap_of(l);
            saved_offset  = lane_offset;
            saved_trained = trained;
        end
    endtask

    task check_restored;
        input [8*24-1:0] name;
        integer l;
        begin
            wait_idle;
            for (l = 0; l < 9; l = l + 1)
                if (tap_of(l) != saved_tap[l]) begin
                    $display("FAIL %0s: lane %0d at tap %0d, was %0d before the scan", name, l, tap_of(l), saved_tap[l]);
                    errors_total = errors_total + 1;
                end
            check(lane_offset == saved_offset, "offsets changed by a failed scan");
            check(trained == saved_trained, "trained flag changed by a failed scan");
            check(scan_failed, "failed scan not flagged");
            check(!hold_lock, "hold_lock left high after a failed scan");
        end
    endtask

    task run_scan;
        input [8*16-1:0] name;
        begin
            normal_frames;
            save_state;
            fe_train = 1'b1;
            wait_scan_end;
            wait_idle;
            log_scan(name);
        end
    endtask

    // CASES
    reg [31:0] data;
    reg [31:0] fails_before;
    integer    l;
    integer    n;

    initial begin
        set_phases(29, 29, 29, 29, 29, 29, 29, 29, 29);
        for (l = 0; l < 9; l = l + 1) begin
            lane_errors[l] = 0;
            high_cycles[l] = 2;
            low_cycles[l]  = 2;
        end

        // power-up values, read in the third cycle after the resets end
        wait_cycles(5);
        @(posedge clk); #1 rst_n = 1'b1; rst_regs_n = 1'b1; rst_keep_n = 1'b1; tr_addr = 9'h00F;
        @(posedge clk);
        @(posedge clk);
        @(posedge clk); #1 check(tr_rdata == 32'h1001, "LNK_TRAIN_CTRL after reset");
        expect_reg(9'h024, {25'd0, RESET_TAP}, "LNK_LANE_4 after reset");
        expect_reg(9'h105, 32'd0, "eye map after reset");

        // B1: lane 8 edge at tap 64 (bad 52 to 75), lane 3 half a bit off (eye 36 to 92), at the
        // default of 16 frames per tap
        set_phases(29, 31, 27, 69, 33, 25, 29, 30, 29);
        wait_lock;
        run_scan("b1");
        check(trained && !scan_failed, "B1 scan did not complete");
        expect_reg(9'h010, 32'd1, "LNK_TRAINS after B1");
        expect_reg(9'h180, 32'd0, "lane 8 map at offset index 0");
        expect_reg(9'h10C, 32'd0, "lane 0 map at offset index 3");
        expect_reg(9'h190, 32'd0, "map word of lane 9");
        expect_reg(9'h015, 32'd0, "unused word 0x015");
        reg_write(9'h00F, 32'h0401);       // four frames per tap from here keeps the bench short

        // normal frame in phase 1
        normal_frames;
        save_state;
        fe_train = 1'b1;
        while (!scanning) @(posedge clk);
        wait_cycles(3000);
        check(!hold_lock, "phase 1 expected");
        fe_train = 1'b0;
        while (scanning) @(posedge clk);
        check_restored("normal frame in phase 1");
        check(locked, "lock lost after a normal frame in phase 1");
        expect_reg(9'h011, 32'd1, "LNK_TRAIN_FAILS after phase 1 abort");

        // normal frame in phase 2, lane 8 away from its hold tap
        normal_frames;
        save_state;
        fe_train = 1'b1;
        while (!hold_lock) @(posedge clk);
        while (tap_of(8) != 64) @(posedge clk);
        fe_train = 1'b0;
        while (scanning) @(posedge clk);
        check_restored("normal frame in phase 2");
        check(locked, "lock lost after a normal frame in phase 2");

        // lock lost in phase 1, then the same run scans again after the relock
        normal_frames;
        save_state;
        fe_train = 1'b1;
        while (!scanning) @(posedge clk);
        wait_cycles(2000);
        fe_unlock = 1'b1;
        fe_train  = 1'b0;
        while (scanning) @(posedge clk);
        check_restored("lock lost in phase 1");
        wait_lock;
        run_scan("relock");
        check(trained && !scan_failed, "scan after relock did not complete");

        // lane 2 without any clean tap
        dead = 9'b000000100;
        normal_frames;
        save_state;
        fe_train = 1'b1;
        wait_scan_end;
        check_restored("lane without a run");
        check(no_run == 9'b000000100, "no_run should name lane 2");
        log_scan("no_run");
        dead = 9'd0;

        // B5: 57-tap eye, 24-tap bad zone, lane 8 bad 54 to 77 and lane 5 bad 50 to 73
        set_phases(29, 28, 30, 27, 26, 31, 29, 28, 27);
        normal_frames;
        wait_lock;
        run_scan("b5_low");
        check(trained && !scan_failed, "B5 scan at tap 20 did not complete");

        // lane 8 forced into the other window, through its bad zone, so the link relocks there
        normal_frames;
        reg_write(9'h028, 32'd100);
        check(!trained, "forced tap left the trained flag set");
        wait_idle;
        wait_lock;
        run_scan("b5_high");
        check(trained && !scan_failed, "B5 scan at tap 100 did not complete");

        // forced tap and offset, and a write during a scan is ignored
        normal_frames;
        reg_write(9'h023, {22'd0, 2'd3, 1'b0, 7'd50});
        wait_idle;
        check(tap_of(3) == 50 && lane_offset[7:6] == 2'd3, "forced tap 50 offset -1 on lane 3");
        check(!trained, "forced tap left the trained flag set");
        save_state;
        fe_train = 1'b1;
        while (!scanning) @(posedge clk);
        reg_write(9'h023, {22'd0, 2'd1, 1'b0, 7'd90});
        wait_cycles(600);
        check(tap_of(3) == tap_of(0), "write during the scan moved lane 3");
        while (scanning) @(posedge clk);
        wait_idle;
        log_scan("forced");
        check(lane_offset[7:6] != 2'd1 || tap_of(3) != 90, "write during the scan was applied");

        // counters: training frames outside a scan, lane errors at the current offset, cuts
        normal_frames;
        reg_write(9'h00F, 32'h0400);       // no automatic scan
        phase[4] = 69;                     // lane 4 now errs at its chosen offset
        counters_clear = 1'b1; @(posedge clk); #1 counters_clear = 1'b0;
        fe_train = 1'b1;
        repeat (3) begin
            @(posedge clk); #1 train_cut_event = 1'b1;
            @(posedge clk); #1 train_cut_event = 1'b0;
        end
        wait_cycles(400);
        check(!scanning, "scan started with auto off");
        fe_train = 1'b0;
        wait_cycles(40);
        expect_reg(9'h012, 32'd3, "LNK_TRAIN_CUT");
        expect_reg(9'h014, train_frames, "LNK_TRAIN_FRAMES");
        check(train_frames > 80, "too few training frames counted");
        for (l = 0; l < 9; l = l + 1)
            expect_reg(9'h030 + l, lane_errors[l], "LNK_LANE_ERR");
        check(lane_errors[4] > 0, "lane 4 errors not seen");
        counters_clear = 1'b1; @(posedge clk); #1 counters_clear = 1'b0;
        for (l = 0; l < 5; l = l + 1)
            expect_reg(9'h010 + l, 32'd0, "counter after clear");
        expect_reg(9'h034, 32'd0, "LNK_LANE_ERR_4 after clear");
        phase[4] = 29;
        reg_write(9'h00F, 32'h0401);

        // rst_n alone keeps taps, offsets, flag, maps and counters
        run_scan("before_reset");
        normal_frames;
        save_state;
        reg_read(9'h011, fails_before);
        reg_read(9'h100, data);
        @(posedge clk); #1 rst_n = 1'b0;
        wait_cycles(20);
        @(posedge clk); #1 rst_n = 1'b1; tr_addr = 9'h020;
        @(posedge clk);
        @(posedge clk);
        @(posedge clk); #1 check(tr_rdata[6:0] == saved_tap[0], "lane 0 tap after rst_n");
        check(trained == saved_trained && lane_offset == saved_offset, "rst_n changed the flag or offsets");
        expect_reg(9'h100, data, "eye map after rst_n");
        expect_reg(9'h011, fails_before, "LNK_TRAIN_FAILS after rst_n");

        // rst_n in the middle of a scan ends it and restores the taps
        normal_frames;
        wait_lock;
        save_state;
        fe_train = 1'b1;
        while (!scanning) @(posedge clk);
        wait_cycles(1500);
        fe_train = 1'b0;
        @(posedge clk); #1 rst_n = 1'b0;
        wait_cycles(20);
        @(posedge clk); #1 rst_n = 1'b1;
        while (scanning) @(posedge clk);
        check_restored("rst_n in a scan");
        expect_reg(9'h011, fails_before + 1, "LNK_TRAIN_FAILS after rst_n in a scan");

        // rst_regs_n clears counters only
        fe_train = 1'b0;
        @(posedge clk); #1 rst_regs_n = 1'b0;
        wait_cycles(4);
        @(posedge clk); #1 rst_regs_n = 1'b1; tr_addr = 9'h011;
        @(posedge clk); #1 check(tr_rdata == 32'd0, "LNK_TRAIN_FAILS read in the first cycle after rst_regs_n");
        check(tap_of(0) == saved_tap[0] && trained == saved_trained, "rst_regs_n changed taps or flag");
        expect_reg(9'h00F, 32'h1001, "LNK_TRAIN_CTRL after rst_regs_n");
        reg_write(9'h00F, 32'h0401);

        // the button reloads the reset taps, clears offsets, flag, maps and chosen runs
        set_phases(29, 29, 29, 29, 29, 29, 29, 29, 71);
        button;
        #1 tr_addr = 9'h110;
        @(posedge clk);
        @(posedge clk);
        @(posedge clk); #1 check(tr_rdata == 32'd0, "eye map read in the third cycle after the button");
        wait_cycles(8);
        for (l = 0; l < 9; l = l + 1)
            check(tap_of(l) == RESET_TAP, "cell not reloaded by the button");
        check(lane_offset == 16'd0 && !trained && !scan_failed && no_run == 9'd0, "button left offsets or flags");
        expect_reg(9'h021, {25'd0, RESET_TAP}, "LNK_LANE_1 after the button");
        reg_write(9'h00F, 32'h0401);

        // hunt step up: lane 8 bad from 10 to 33, so tap 20 never locks and tap 61 does
        wait_lock;
        wait_idle;
        check(tap_of(8) == 61 && tap_of(0) == 61, "hunt step up by 41");
        expect_reg(9'h013, 32'd1, "LNK_HUNT_STEPS after a step up");

        // train so the flag is set, then hunt step down from the range end
        run_scan("hunt_up");
        check(trained, "scan after hunt did not complete");
        // lane 8 forced into its bad zone at tap 100 steps down to 59, lanes 0 and 1 go with it
        normal_frames;
        reg_write(9'h020, 32'd120);
        reg_write(9'h021, 32'd86);
        reg_write(9'h028, 32'd100);
        wait_idle;
        n = 0;
        while (locked && n < 2000) begin @(posedge clk); n = n + 1; end
        wait_lock;
        wait_idle;
        check(tap_of(8) == 59, "hunt step down from tap 100");
        check(tap_of(0) == 79 && tap_of(1) == 127, "lanes 0 and 1 step down from 120 and up from 86");
        expect_reg(9'h013, 32'd2, "LNK_HUNT_STEPS after a step down");

        // a hunt step clears the flag
        run_scan("hunt_down");
        check(trained, "scan after the step down did not complete");
        normal_frames;
        phase[8] = 111;
        n = 0;
        while (locked && n < 2000) begin @(posedge clk); n = n + 1; end
        wait_lock;
        check(!trained, "hunt step left the trained flag set");
        expect_reg(9'h013, 32'd3, "LNK_HUNT_STEPS after the third step");

        wait_cycles(100);
        if (errors_total == 0)
            $display("PASS tb_link_train");
        else
            $display("FAIL tb_link_train: %0d errors", errors_total);
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL tb_link_train: time-out");
        $finish;
    end

endmodule
