// Link tap controller: lane delays, hunt steps, the eye scan and its registers.
module lnk_train #(parameter [6:0] RESET_TAP = 7'd0) (
    input          clk,
    input          rst_n,          // link domain, held while the clock is lost
    input          rst_regs_n,     // counters (button and TOP_RESET link bits)
    input          rst_keep_n,     // configuration only: taps, offsets, flag, maps
    input          locked,
    input          t_valid,        // one cycle per frame emitted in lock, at most 3 cycles after the frame
    input          t_train,        // that frame is a training frame (good 3'b111 header, or any frame while hold_lock)
    input          t_good,         // its header is good
    input  [119:0] t_err,          // lane l (0..7), offset index o (0 = -1, 1 = 0, 2 = +1) at [15 l + 5 o +: 5], 0..16
    input  [3:0]   t_err8,         // lane 8 errors 0..11: sync and seq bits, plus one for a failed check
    output [15:0]  lane_offset,    // lane l at [2 l +: 2]: 0, 1 = +1, 3 = -1
    output         hold_lock,      // scan phase 2
    output [8:0]   dly_move,       // to the gearbox DELAYF cells, lane l in bit l
    output [8:0]   dly_dir,        // DELAYF DIRECTION, 1 = down
    output         dly_loadn,      // DELAYF LOADN, all lanes
    output         trained,
    output         scanning,
    output         scan_failed,
    output [8:0]   no_run,
    input          train_cut_event,
    input          tr_we,          // one-cycle write strobe
    input  [8:0]   tr_addr,        // word address bits 8:0, held during the access
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]  tr_wdata,       // tap, offset and control fields only
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0]  tr_rdata,       // valid three cycles after tr_addr settles
    input          counters_clear  // LNK_CTRL[0]
);

    localparam [9:0] HUNT_CYCLES = 10'd512;
    localparam [6:0] HUNT_STEP   = 7'd41;
    localparam [4:0] TRAIN_START = 5'd16;
    localparam [1:0] SETTLE      = 2'd2;
    localparam [6:0] MIN_EYE     = 7'd8;

    // REGISTER MAP
    localparam [8:0] LNK_TRAIN_CTRL   = 9'h00F;
    localparam [8:0] LNK_TRAINS       = 9'h010;
    localparam [8:0] LNK_TRAIN_FAILS  = 9'h011;
    localparam [8:0] LNK_TRAIN_CUT    = 9'h012;
    localparam [8:0] LNK_HUNT_STEPS   = 9'h013;
    localparam [8:0] LNK_TRAIN_FRAMES = 9'h014;

    // FRAME INPUTS
    reg        frame_valid;
    reg        frame_train;
    reg        frame_good;
    reg        lock_q;
    reg        hold_q;
    reg        normal_frame;
    reg        stop_scan;          // lock lost or a normal frame

    // A frame judged while lock is held always comes flagged as training, so it never ends the
    // scan. Lane 8 then sweeps its bad zone, where a training header can pass the check with its
    // last sync bit flipped, and a normal header is only believed once lock is released.
    always @(posedge clk) begin
        frame_train  <= t_train;
        frame_good   <= t_good;
        lock_q       <= locked;
        normal_frame <= t_valid & t_good & ~t_train;
        stop_scan    <= ~locked | (t_valid & t_good & ~t_train);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_valid <= 1'b0;
        else
            frame_valid <= t_valid;
    end

    assign hold_lock = hold_q;

    // TRAINING RUN DETECTION
    reg [4:0] run_frames;          // consecutive training frames, saturating at TRAIN_START
    reg       run_full;            // run_frames == TRAIN_START
    reg       run_used;            // this run has started a scan
    reg       in_run;              // last good header in this lock was a training header
    wire      scan_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_frames <= 5'd0;
            run_full   <= 1'b0;
            run_used   <= 1'b0;
            in_run     <= 1'b0;
        end else if (!lock_q) begin
            run_frames <= 5'd0;
            run_full   <= 1'b0;
            run_used   <= 1'b0;
            in_run     <= 1'b0;
        end else begin
            if (frame_valid) begin
                if (!frame_train) begin
                    run_frames <= 5'd0;
                    run_full   <= 1'b0;
                end else if (run_frames != TRAIN_START) begin
                    run_frames <= run_frames + 5'd1;
                    run_full   <= (run_frames == TRAIN_START - 5'd1);
                end
                if (frame_good)
                    in_run <= frame_train;
                if (!frame_train)
                    run_used <= 1'b0;
            end
            if (scan_start)
                run_used <= 1'b1;
        end
    end

    // CONTROL REGISTER
    reg       auto_scan;
    reg [7:0] per_tap;
    wire [7:0] frames_per_tap = (per_tap == 8'd0) ? 8'd1 : per_tap;

    always @(posedge clk) begin
        if (!rst_regs_n) begin
            auto_scan <= 1'b1;
            per_tap   <= 8'd16;
        end else if (tr_we && tr_addr == LNK_TRAIN_CTRL) begin
            auto_scan <= tr_wdata[0];
            per_tap   <= tr_wdata[15:8];
        end
    end

    // TAP MOVER
    // Every lane gets at most one MOVE pulse per four-cycle slot. DIRECTION is set a cycle
    // before MOVE rises and held a cycle after it falls, and MOVE is high for two cycles.
    reg  [62:0] tap_now;           // shadow of each cell, lane l at [7 l +: 7]
    reg  [62:0] tap_goal;
    reg  [1:0]  slot;
    reg  [8:0]  pulse;
    reg  [8:0]  move_q;
    reg  [8:0]  dir_q;
    reg         loadn_q;
    reg  [8:0]  lane_busy;

    // The compare is an XOR so that Yosys does not fold it into the carry chain of the
    // direction compare below.
    always @(*) begin : busy_lanes
        integer l;
        for (l = 0; l < 9; l = l + 1)
            lane_busy[l] = (tap_now[7*l +: 7] ^ tap_goal[7*l +: 7]) != 7'd0;
    end

    // The idle flag is registered to keep the nine compares off the sequencer paths. A goal
    // command posted in the last two cycles counts as moving, so the flag never lags a goal.
    // The sequencer raises goal_posted with every command, which keeps the nine command bits
    // out of the flag.
    localparam GOAL_RESTORE = 0;
    localparam GOAL_START   = 1;
    localparam GOAL_HUNT    = 2;
    localparam GOAL_WRITE   = 3;
    localparam GOAL_SWEEP   = 4;
    localparam GOAL_SWEEP8  = 5;
    localparam GOAL_RETURN  = 6;
    localparam GOAL_CENTRE8 = 7;
    localparam GOAL_COMMIT  = 8;

    reg  [8:0] goal_cmd;
    reg        goal_posted;        // goal_cmd != 0
    reg        goal_late;
    reg        moving_q;
    wire       moving = moving_q || goal_posted || goal_late;

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            moving_q  <= 1'b1;
            goal_late <= 1'b0;
        end else begin
            moving_q  <= (lane_busy != 9'd0) || (pulse != 9'd0) || !loadn_q;
            goal_late <= goal_posted;
        end
    end

    always @(posedge clk or negedge rst_keep_n) begin : mover
        integer l;
        if (!rst_keep_n) begin
            slot    <= 2'd0;
            pulse   <= 9'd0;
            move_q  <= 9'd0;
            dir_q   <= 9'd0;
            loadn_q <= 1'b0;
            tap_now <= {9{RESET_TAP}};
        end else begin
            slot <= slot + 2'd1;
            if (slot == 2'd3)
                loadn_q <= 1'b1;
            case (slot)
                2'd0: if (loadn_q) begin
                    for (l = 0; l < 9; l = l + 1) begin
                        pulse[l] <= lane_busy[l];
                        if (lane_busy[l]) begin
                            dir_q[l] <= (tap_goal[7*l +: 7] < tap_now[7*l +: 7]);
                            if (tap_goal[7*l +: 7] < tap_now[7*l +: 7])
                                tap_now[7*l +: 7] <= tap_now[7*l +: 7] - 7'd1;
                            else
                                tap_now[7*l +: 7] <= tap_now[7*l +: 7] + 7'd1;
                        end
                    end
                end
                2'd1: move_q <= pulse;
                2'd3: move_q <= 9'd0;
                default: ;
            endcase
        end
    end

    assign dly_move  = move_q;
    assign dly_dir   = dir_q;
    assign dly_loadn = loadn_q;

    // HUNT TIMER
    // The stepped taps are worked out every cycle from the shadows, which stand still while
    // the timer runs.
    reg  [9:0]  hunt_count;
    reg         hunt_step;
    reg  [62:0] hunt_goal;
    wire        seq_idle;

    always @(posedge clk) begin : step_taps
        integer l;
        for (l = 0; l < 9; l = l + 1)
            hunt_goal[7*l +: 7] <= (tap_now[7*l +: 7] <= 7'd127 - HUNT_STEP) ?
                                   tap_now[7*l +: 7] + HUNT_STEP : tap_now[7*l +: 7] - HUNT_STEP;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunt_count <= 10'd0;
            hunt_step  <= 1'b0;
        end else begin
            hunt_step <= 1'b0;
            if (lock_q || moving || !seq_idle || hunt_step)
                hunt_count <= 10'd0;
            else if (hunt_count == HUNT_CYCLES - 10'd1) begin
                hunt_count <= 10'd0;
                hunt_step  <= 1'b1;
            end else
                hunt_count <= hunt_count + 10'd1;
        end
    end

    // EYE MAP MEMORY
    // Words 16 l + 4 o + w hold the map of lane l at offset index o, taps 32 w to 32 w + 31.
    // Both ports read through the EBR output register, two cycles from address to data. Port A
    // belongs to the sequencer and port B to the host.
    reg  [7:0]  ram_addr;
    reg         ram_we;
    reg  [31:0] ram_wdata;
    wire [31:0] ram_q;
    wire [31:0] host_q;

`ifdef SYNTHESIS
    // Yosys maps no EBR output register, so the two 1,024 x 18 blocks are placed here. In the
    // 18-bit mode the two lowest port A pins are byte enables.
    wire [13:0] addr_a = {2'b00, ram_addr, 4'b0011};
    wire [13:0] addr_b = {2'b00, tr_addr[7:0], 4'b0000};

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : map_block
            wire [17:0] di = {2'b00, ram_wdata[16*half +: 16]};
            wire [17:0] qa;
            wire [17:0] qb;

            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) u_ebr (
                .CLKA(clk), .CEA(1'b1), .WEA(ram_we), .OCEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADA0(addr_a[0]),   .ADA1(addr_a[1]),   .ADA2(addr_a[2]),   .ADA3(addr_a[3]),
                .ADA4(addr_a[4]),   .ADA5(addr_a[5]),   .ADA6(addr_a[6]),   .ADA7(addr_a[7]),
                .ADA8(addr_a[8]),   .ADA9(addr_a[9]),   .ADA10(addr_a[10]), .ADA11(addr_a[11]),
                .ADA12(addr_a[12]), .ADA13(addr_a[13]),
                .DIA0(di[0]),   .DIA1(di[1]),   .DIA2(di[2]),   .DIA3(di[3]),   .DIA4(di[4]),   .DIA5(di[5]),
                .DIA6(di[6]),   .DIA7(di[7]),   .DIA8(di[8]),   .DIA9(di[9]),   .DIA10(di[10]), .DIA11(di[11]),
                .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]), .DIA17(di[17]),
                .DOA0(qa[0]),   .DOA1(qa[1]),   .DOA2(qa[2]),   .DOA3(qa[3]),   .DOA4(qa[4]),   .DOA5(qa[5]),
                .DOA6(qa[6]),   .DOA7(qa[7]),   .DOA8(qa[8]),   .DOA9(qa[9]),   .DOA10(qa[10]), .DOA11(qa[11]),
                .DOA12(qa[12]), .DOA13(qa[13]), .DOA14(qa[14]), .DOA15(qa[15]), .DOA16(qa[16]), .DOA17(qa[17]),
                .CLKB(clk), .CEB(1'b1), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(addr_b[0]),   .ADB1(addr_b[1]),   .ADB2(addr_b[2]),   .ADB3(addr_b[3]),
                .ADB4(addr_b[4]),   .ADB5(addr_b[5]),   .ADB6(addr_b[6]),   .ADB7(addr_b[7]),
                .ADB8(addr_b[8]),   .ADB9(addr_b[9]),   .ADB10(addr_b[10]), .ADB11(addr_b[11]),
                .ADB12(addr_b[12]), .ADB13(addr_b[13]),
                .DIB0(1'b0),  .DIB1(1'b0),  .DIB2(1'b0),  .DIB3(1'b0),  .DIB4(1'b0),  .DIB5(1'b0),
                .DIB6(1'b0),  .DIB7(1'b0),  .DIB8(1'b0),  .DIB9(1'b0),  .DIB10(1'b0), .DIB11(1'b0),
                .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                .DOB0(qb[0]),   .DOB1(qb[1]),   .DOB2(qb[2]),   .DOB3(qb[3]),   .DOB4(qb[4]),   .DOB5(qb[5]),
                .DOB6(qb[6]),   .DOB7(qb[7]),   .DOB8(qb[8]),   .DOB9(qb[9]),   .DOB10(qb[10]), .DOB11(qb[11]),
                .DOB12(qb[12]), .DOB13(qb[13]), .DOB14(qb[14]), .DOB15(qb[15]), .DOB16(qb[16]), .DOB17(qb[17]));

            assign ram_q[16*half +: 16]  = qa[15:0];
            assign host_q[16*half +: 16] = qb[15:0];
        end
    endgenerate
`else
    reg [31:0] map_ram [0:255];
    reg [31:0] latch_a;
    reg [31:0] out_a;
    reg [31:0] latch_b;
    reg [31:0] out_b;

    always @(posedge clk) begin
        if (ram_we)
            map_ram[ram_addr] <= ram_wdata;
        else
            latch_a <= map_ram[ram_addr];
        out_a <= latch_a;
        latch_b <= map_ram[tr_addr[7:0]];
        out_b   <= latch_b;
    end

    assign ram_q  = out_a;
    assign host_q = out_b;
`endif

    // MAP WRITER
    // Each tap's results are merged into the words by read, wait and write, three cycles
    // per word, while the sequencer moves on to the next tap. The write takes the old word
    // straight from the port A output register.
    reg  [23:0] wr_bits;           // 1 = no error, next word in bit 0
    reg  [6:0]  wr_tap;
    reg         wr_lane8;
    reg  [3:0]  wr_lane;
    reg  [1:0]  wr_offset;
    reg  [1:0]  wr_step;
    reg         wr_busy;
    wire        wr_start;
    wire [23:0] wr_start_bits;
    wire [6:0]  wr_start_tap;
    wire        wr_start_lane8;
    wire        wr_bit = wr_bits[0];
    wire [7:0]  wr_addr = {wr_lane, wr_offset, wr_tap[6:5]};

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            wr_busy   <= 1'b0;
            wr_step   <= 2'd0;
            wr_lane   <= 4'd0;
            wr_offset <= 2'd0;
            wr_lane8  <= 1'b0;
            wr_bits   <= 24'd0;
            wr_tap    <= 7'd0;
        end else if (!wr_busy) begin
            if (wr_start) begin
                wr_busy   <= 1'b1;
                wr_step   <= 2'd0;
                wr_bits   <= wr_start_bits;
                wr_tap    <= wr_start_tap;
                wr_lane8  <= wr_start_lane8;
                wr_lane   <= wr_start_lane8 ? 4'd8 : 4'd0;
                wr_offset <= wr_start_lane8 ? 2'd1 : 2'd0;
            end
        end else begin
            wr_step <= (wr_step == 2'd2) ? 2'd0 : wr_step + 2'd1;
            if (wr_step == 2'd2) begin
                wr_bits <= {1'b0, wr_bits[23:1]};
                if (wr_lane8 || (wr_lane == 4'd7 && wr_offset == 2'd2))
                    wr_busy <= 1'b0;
                else if (wr_offset == 2'd2) begin
                    wr_offset <= 2'd0;
                    wr_lane   <= wr_lane + 4'd1;
                end else
                    wr_offset <= wr_offset + 2'd1;
            end
        end
    end


    // RUN SEARCH
    // One bit per cycle through the maps of one lane, offset 0 first, so that a later run
    // replaces the best only when it is strictly nearer, or equally near at a lower tap with
    // neither run at offset 0. Five stages carry each finished run to the best.
    reg         sr_busy;
    reg         sr_lane8;
    reg  [3:0]  sr_lane;
    reg  [6:0]  sr_ref;
    reg  [1:0]  sr_offset;
    localparam [2:0] SR_READ  = 3'd0;
    localparam [2:0] SR_WAIT  = 3'd1;
    localparam [2:0] SR_LOAD  = 3'd2;
    localparam [2:0] SR_SHIFT = 3'd3;
    localparam [2:0] SR_DRAIN = 3'd4;

    reg  [2:0]  sr_state;
    reg  [6:0]  sr_tap;
    reg  [31:0] sr_bits;
    reg         sr_in_run;
    reg  [6:0]  sr_run_lo;
    reg  [2:0]  sr_drain;
    wire        sr_start;
    wire        sr_stop;
    wire [3:0]  sr_start_lane;
    wire [6:0]  sr_start_ref;
    wire [7:0]  sr_addr = {sr_lane, sr_offset, sr_tap[6:5]};

    reg         end_valid;         // stage 1, a run has ended
    reg  [6:0]  end_lo;
    reg  [6:0]  end_hi;
    reg  [1:0]  end_offset;
    reg         cand_valid;        // stage 2, long enough, centre and edge distances
    reg  [6:0]  cand_lo;
    reg  [6:0]  cand_hi;
    reg  [6:0]  cand_centre;
    reg  [1:0]  cand_offset;
    reg  [7:0]  cand_below;        // ref - hi
    reg  [7:0]  cand_above;        // lo - ref
    reg         dist_valid;        // stage 3, distance
    reg  [6:0]  dist_lo;
    reg  [6:0]  dist_hi;
    reg  [6:0]  dist_centre;
    reg  [1:0]  dist_offset;
    reg  [6:0]  distance;
    reg         best_found;        // stage 5, best run so far
    reg  [6:0]  best_lo;
    reg  [6:0]  best_hi;
    reg  [6:0]  best_centre;
    reg  [1:0]  best_offset;
    reg  [6:0]  best_distance;

    wire        sr_bit      = sr_bits[0];
    wire        sr_last_bit = (sr_tap == 7'd127);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  run_sum     = {1'b0, end_lo} + {1'b0, end_hi};
    wire [7:0]  up_dist     = {1'b0, cand_centre} - {1'b0, sr_ref};
    wire [7:0]  down_dist   = {1'b0, sr_ref} - {1'b0, cand_centre};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            sr_busy   <= 1'b0;
            sr_state  <= SR_READ;
            sr_lane8  <= 1'b0;
            sr_lane   <= 4'd0;
            sr_ref    <= 7'd0;
            sr_offset <= 2'd1;
            sr_tap    <= 7'd0;
            sr_in_run <= 1'b0;
            sr_drain  <= 3'd0;
        end else if (sr_stop) begin
            sr_busy <= 1'b0;
        end else if (!sr_busy) begin
            if (sr_start) begin
                sr_busy   <= 1'b1;
                sr_state  <= SR_READ;
                sr_lane   <= sr_start_lane;
                sr_lane8  <= (sr_start_lane == 4'd8);
                sr_ref    <= sr_start_ref;
                sr_offset <= 2'd1;
                sr_tap    <= 7'd0;
                sr_in_run <= 1'b0;
            end
        end else begin
            case (sr_state)
                SR_READ: sr_state <= SR_WAIT;
                SR_WAIT: sr_state <= SR_LOAD;
                SR_LOAD: sr_state <= SR_SHIFT;
                SR_SHIFT: begin
                    sr_tap    <= sr_tap + 7'd1;
                    sr_in_run <= sr_bit && !sr_last_bit;
                    if (sr_bit && !sr_in_run)
                        sr_run_lo <= sr_tap;
                    if (sr_last_bit) begin
                        if (sr_lane8 || sr_offset == 2'd2) begin
                            sr_state <= SR_DRAIN;
                            sr_drain <= 3'd5;
                        end else begin
                            sr_state  <= SR_READ;
                            sr_offset <= (sr_offset == 2'd1) ? 2'd0 : 2'd2;
                        end
                    end else if (sr_tap[4:0] == 5'd31)
                        sr_state <= SR_READ;
                end
                default: begin
                    sr_drain <= sr_drain - 3'd1;
                    if (sr_drain == 3'd0)
                        sr_busy <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (sr_state == SR_LOAD)
            sr_bits <= ram_q;
        else if (sr_state == SR_SHIFT)
            sr_bits <= {1'b0, sr_bits[31:1]};
    end

    // run end
    always @(posedge clk) begin
        end_lo     <= sr_in_run ? sr_run_lo : sr_tap;
        end_hi     <= sr_bit ? sr_tap : sr_tap - 7'd1;
        end_offset <= sr_offset;
    end

    // length, centre and edge distances
    always @(posedge clk) begin
        cand_lo     <= end_lo;
        cand_hi     <= end_hi;
        cand_centre <= run_sum[7:1];
        cand_offset <= end_offset;
        cand_below  <= {1'b0, sr_ref} - {1'b0, end_hi};
        cand_above  <= {1'b0, end_lo} - {1'b0, sr_ref};
    end

    // Lane 8 measures from its hold tap to the nearer end of the run, the others from
    // lane 8's centre to the centre of the run.
    always @(posedge clk) begin
        dist_lo     <= cand_lo;
        dist_hi     <= cand_hi;
        dist_centre <= cand_centre;
        dist_offset <= cand_offset;
        if (sr_lane8)
            distance <= !cand_above[7] ? cand_above[6:0] : !cand_below[7] ? cand_below[6:0] : 7'd0;
        else
            distance <= up_dist[7] ? down_dist[6:0] : up_dist[6:0];
    end

    // Comparison in two cycles. Runs end at least two cycles apart, so the best has been
    // updated by the time the next run is compared.
    reg        cmp_valid;          // stage 4
    reg        cmp_nearer;
    reg        cmp_tie;
    reg        cmp_lower;
    reg  [6:0] cmp_lo;
    reg  [6:0] cmp_hi;
    reg  [6:0] cmp_centre;
    reg  [1:0] cmp_offset;
    reg  [6:0] cmp_distance;

    // The search stages keep the sequencer's reset, so a link reset never drops a run half way.
    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            end_valid  <= 1'b0;
            cand_valid <= 1'b0;
            dist_valid <= 1'b0;
            cmp_valid  <= 1'b0;
        end else begin
            end_valid  <= sr_busy && sr_state == SR_SHIFT && ((sr_in_run && !sr_bit) || (sr_bit && sr_last_bit));
            cand_valid <= end_valid && (sr_lane8 || (end_hi - end_lo >= MIN_EYE - 7'd1));
            dist_valid <= cand_valid;
            cmp_valid  <= dist_valid;
        end
    end

    always @(posedge clk) begin
        cmp_nearer   <= !best_found || (distance < best_distance);
        cmp_tie      <= (distance == best_distance) && best_offset != 2'd1;
        cmp_lower    <= dist_centre < best_centre;
        cmp_lo       <= dist_lo;
        cmp_hi       <= dist_hi;
        cmp_centre   <= dist_centre;
        cmp_offset   <= dist_offset;
        cmp_distance <= distance;
    end

    always @(posedge clk) begin
        if (sr_start && !sr_busy)
            best_found <= 1'b0;
        else if (cmp_valid && (cmp_nearer || (cmp_tie && cmp_lower))) begin
            best_found    <= 1'b1;
            best_lo       <= cmp_lo;
            best_hi       <= cmp_hi;
            best_centre   <= cmp_centre;
            best_offset   <= cmp_offset;
            best_distance <= cmp_distance;
        end
    end

    // SCAN SEQUENCER
    localparam [3:0] ST_IDLE      = 4'd0;
    localparam [3:0] ST_P1_PREP   = 4'd1;
    localparam [3:0] ST_P1_SETTLE = 4'd2;
    localparam [3:0] ST_P1_COUNT  = 4'd3;
    localparam [3:0] ST_P2_PREP   = 4'd4;
    localparam [3:0] ST_P2_SETTLE = 4'd5;
    localparam [3:0] ST_P2_COUNT  = 4'd6;
    localparam [3:0] ST_P2_SEARCH = 4'd7;
    localparam [3:0] ST_P2_RETURN = 4'd8;
    localparam [3:0] ST_P3_SEARCH = 4'd9;
    localparam [3:0] ST_P3_MOVE   = 4'd10;
    localparam [3:0] ST_RESTORE   = 4'd11;

    reg  [3:0]  state;
    reg  [6:0]  scan_tap;
    reg  [6:0]  next_tap;
    reg  [7:0]  frame_count;       // frames counted at this tap
    reg  [1:0]  settle_count;      // frames since the lanes arrived
    reg  [23:0] errors_seen;       // lane l offset index o at bit 3 l + o
    reg  [7:0]  clear_addr;
    reg         clear_done;
    reg         sr_launched;
    reg  [2:0]  search_lane;
    reg  [6:0]  missing;           // lanes 0 to 6 without a run in this scan
    reg         any_missing;       // missing != 0
    reg         goals_set;
    reg  [62:0] tap_saved;
    reg  [6:0]  centre8;
    reg  [62:0] run_lo;            // chosen run of this scan, lane l at [7 l +: 7]
    reg  [62:0] run_hi;
    reg  [55:0] run_centre;
    reg  [15:0] run_offset;        // offset index
    reg  [62:0] kept_lo;           // chosen run of the last completed scan
    reg  [62:0] kept_hi;
    reg  [15:0] offsets;
    reg         trained_q;
    reg         scanning_q;
    reg         failed_q;
    reg  [8:0]  no_run_q;
    reg         maps_valid;
    reg         event_done;
    reg         event_fail;

    reg         in_scan;           // scan running and not yet failed
    wire        abort_scan       = in_scan && stop_scan;
    // The lane range checks on tr_addr are written as gates, because Yosys puts a "<= 8" on a
    // carry chain that then shares logic with the write decode of lnk_regs.
    wire        lane_word        = !tr_addr[3] || tr_addr[2:0] == 3'd0;
    wire        frame_lane_write = tr_we && tr_addr[8:4] == 5'h02 && lane_word;
    wire [3:0]  write_lane       = tr_addr[3:0];
    reg  [6:0]  write_tap;         // host write, decoded a cycle ahead of the goal
    reg  [1:0]  write_offset;
    reg  [8:0]  write_select;
    reg         count_done;        // frame_count has reached frames_per_tap, a cycle late
    reg         last_tap;          // scan_tap == 127, a cycle late
    wire        tap_counted      = (state == ST_P1_COUNT || state == ST_P2_COUNT) && count_done;

    always @(posedge clk) begin
        count_done <= (frame_count == frames_per_tap);
        next_tap   <= scan_tap + 7'd1;
        last_tap   <= (scan_tap == 7'd127);
    end
    wire        search_over      = sr_launched && !sr_busy;

    assign seq_idle   = (state == ST_IDLE);
    assign scan_start = seq_idle && lock_q && auto_scan && run_full && !run_used && !moving;

    assign wr_start       = tap_counted && !wr_busy && !abort_scan;
    assign wr_start_bits  = (state == ST_P1_COUNT) ? ~errors_seen : {23'd0, ~errors_seen[0]};
    assign wr_start_tap   = scan_tap;
    assign wr_start_lane8 = (state == ST_P2_COUNT);

    assign sr_start      = !sr_launched && (state == ST_P2_SEARCH || state == ST_P3_SEARCH) && !wr_busy;
    assign sr_stop       = abort_scan;
    assign sr_start_lane = (state == ST_P2_SEARCH) ? 4'd8 : {1'b0, search_lane};
    assign sr_start_ref  = (state == ST_P2_SEARCH) ? tap_saved[56 +: 7] : centre8;

    // any error per lane and offset index in this frame
    reg [23:0] frame_errors;

    always @(posedge clk) begin : any_errors
        integer l;
        integer o;
        for (l = 0; l < 8; l = l + 1)
            for (o = 0; o < 3; o = o + 1)
                frame_errors[3*l + o] <= (t_err[15*l + 5*o +: 5] != 5'd0);
    end

    wire counted_frame = frame_valid && !normal_frame;

    // The frame counter runs only in the two count states and sits outside the sequencer, so
    // that its enable stays shallow. It returns to 0 in the cycle after the count is taken.
    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n)
            frame_count <= 8'd0;
        else if (state != ST_P1_COUNT && state != ST_P2_COUNT)
            frame_count <= 8'd0;
        else if (!count_done && counted_frame)
            frame_count <= frame_count + 8'd1;
    end

    always @(posedge clk or negedge rst_keep_n) begin : sequencer
        integer l;
        if (!rst_keep_n) begin
            state       <= ST_IDLE;
            in_scan     <= 1'b0;
            scan_tap    <= 7'd0;
            settle_count <= 2'd0;
            errors_seen <= 24'd0;
            clear_addr  <= 8'd0;
            clear_done  <= 1'b0;
            sr_launched <= 1'b0;
            search_lane <= 3'd0;
            missing     <= 7'd0;
            any_missing <= 1'b0;
            goals_set   <= 1'b0;
            goal_cmd    <= 9'd0;
            goal_posted <= 1'b0;
            offsets     <= 16'd0;
            trained_q   <= 1'b0;
            scanning_q  <= 1'b0;
            hold_q      <= 1'b0;
            maps_valid  <= 1'b0;
            event_done  <= 1'b0;
            event_fail  <= 1'b0;
        end else begin
            event_done   <= 1'b0;
            event_fail   <= 1'b0;
            goal_cmd     <= 9'd0;
            goal_posted  <= 1'b0;
            if (sr_start)
                sr_launched <= 1'b1;
            if (!lock_q)
                hold_q <= 1'b0;

            // a host write reaches the offset with the goal, from the registered decode
            for (l = 0; l < 8; l = l + 1)
                if (goal_cmd[GOAL_WRITE] && write_select[l])
                    offsets[2*l +: 2] <= write_offset;

            if (abort_scan) begin
                // back to the taps of the scan start, offsets were never touched
                state      <= ST_RESTORE;
                in_scan    <= 1'b0;
                goal_cmd[GOAL_RESTORE] <= 1'b1;
                goal_posted <= 1'b1;
                event_fail <= 1'b1;
            end else begin
                case (state)
                    // The scan's counters are cleared in every idle cycle, which keeps scan_start
                    // off their enables.
                    ST_IDLE: begin
                        clear_addr <= 8'd0;
                        clear_done <= 1'b0;
                        scan_tap   <= 7'd0;
                        if (scan_start) begin
                            state       <= ST_P1_PREP;
                            in_scan     <= 1'b1;
                            scanning_q  <= 1'b1;
                            maps_valid  <= 1'b1;
                            goal_cmd[GOAL_START] <= 1'b1;
                            goal_posted <= 1'b1;
                        end else begin
                            if (hunt_step) begin
                                trained_q    <= 1'b0;
                                goal_cmd[GOAL_HUNT] <= 1'b1;
                                goal_posted <= 1'b1;
                            end
                            if (frame_lane_write) begin
                                trained_q    <= 1'b0;
                                goal_cmd[GOAL_WRITE] <= 1'b1;
                                goal_posted <= 1'b1;
                            end
                        end
                    end

                    // clear the maps while lanes 0 to 7 go to tap 0
                    ST_P1_PREP: begin
                        if (!wr_busy && !sr_busy && !clear_done) begin
                            clear_addr <= clear_addr + 8'd1;
                            clear_done <= (clear_addr == 8'h8F);
                        end
                        settle_count <= 2'd0;
                        if (clear_done && !moving)
                            state <= ST_P1_SETTLE;
                    end

                    ST_P1_SETTLE, ST_P2_SETTLE: begin
                        errors_seen <= 24'd0;
                        if (moving)
                            settle_count <= 2'd0;
                        else if (frame_valid) begin
                            if (settle_count == SETTLE - 2'd1) begin
                                settle_count <= 2'd0;
                                state        <= (state == ST_P1_SETTLE) ? ST_P1_COUNT : ST_P2_COUNT;
                            end else
                                settle_count <= settle_count + 2'd1;
                        end
                    end

                    // Frames after the count are not counted while the writer still holds the last tap.
                    // Frames are at least four cycles apart, so the late count_done is current on
                    // every counted frame.
                    ST_P1_COUNT, ST_P2_COUNT: begin
                        if (!count_done && counted_frame) begin
                            // a normal header in lane 8's eye leaves its tap clean
                            if (state == ST_P1_COUNT)
                                errors_seen <= errors_seen | frame_errors;
                            else
                                errors_seen[0] <= errors_seen[0] | !frame_good;
                        end
                        if (wr_start) begin
                            if (last_tap) begin
                                state       <= (state == ST_P1_COUNT) ? ST_P2_PREP : ST_P2_SEARCH;
                                sr_launched <= 1'b0;
                            end else begin
                                scan_tap    <= next_tap;
                                state       <= (state == ST_P1_COUNT) ? ST_P1_SETTLE : ST_P2_SETTLE;
                                goal_posted <= 1'b1;
                                if (state == ST_P1_COUNT)
                                    goal_cmd[GOAL_SWEEP] <= 1'b1;
                                else
                                    goal_cmd[GOAL_SWEEP8] <= 1'b1;
                            end
                        end
                    end

                    // lanes 0 to 7 back to their hold taps, lane 8 to tap 0 with lock held
                    ST_P2_PREP: begin
                        if (!wr_busy) begin
                            state    <= ST_P2_SETTLE;
                            hold_q   <= 1'b1;
                            scan_tap <= 7'd0;
                            goal_cmd[GOAL_RETURN] <= 1'b1;
                            goal_posted <= 1'b1;
                        end
                    end

                    ST_P2_SEARCH: begin
                        if (search_over) begin
                            if (!best_found) begin
                                state      <= ST_RESTORE;
                                in_scan    <= 1'b0;
                                goal_cmd[GOAL_RESTORE] <= 1'b1;
                                goal_posted <= 1'b1;
                                event_fail <= 1'b1;
                            end else begin
                                state        <= ST_P2_RETURN;
                                settle_count <= 2'd0;
                                goal_cmd[GOAL_CENTRE8] <= 1'b1;
                                goal_posted <= 1'b1;
                            end
                        end
                    end

                    ST_P2_RETURN: begin
                        if (moving)
                            settle_count <= 2'd0;
                        else if (frame_valid) begin
                            settle_count <= settle_count + 2'd1;
                            if (settle_count == SETTLE - 2'd1) begin
                                state       <= ST_P3_SEARCH;
                                hold_q      <= 1'b0;
                                search_lane <= 3'd0;
                                sr_launched <= 1'b0;
                                missing     <= 7'd0;
                                any_missing <= 1'b0;
                            end
                        end
                    end

                    ST_P3_SEARCH: begin
                        if (search_over) begin
                            sr_launched <= 1'b0;
                            search_lane <= search_lane + 3'd1;
                            if (search_lane != 3'd7)
                                missing[search_lane] <= !best_found;
                            any_missing <= any_missing || !best_found;
                            if (search_lane == 3'd7) begin
                                goals_set <= 1'b0;
                                if (!best_found || any_missing) begin
                                    state      <= ST_RESTORE;
                                    in_scan    <= 1'b0;
                                    goal_cmd[GOAL_RESTORE] <= 1'b1;
                                    goal_posted <= 1'b1;
                                    event_fail <= 1'b1;
                                end else
                                    state <= ST_P3_MOVE;
                            end
                        end
                    end

                    // taps and offsets take their new values together, the flag waits for the cells
                    ST_P3_MOVE: begin
                        if (!goals_set) begin
                            goals_set <= 1'b1;
                            goal_cmd[GOAL_COMMIT] <= 1'b1;
                            goal_posted <= 1'b1;
                            for (l = 0; l < 8; l = l + 1)
                                offsets[2*l +: 2] <= (run_offset[2*l +: 2] == 2'd0) ? 2'd3 :
                                                     (run_offset[2*l +: 2] == 2'd2) ? 2'd1 : 2'd0;
                        end else if (!moving) begin
                            state      <= ST_IDLE;
                            in_scan    <= 1'b0;
                            scanning_q <= 1'b0;
                            trained_q  <= 1'b1;
                            event_done <= 1'b1;
                        end
                    end

                    ST_RESTORE: begin
                        if (!moving) begin
                            state      <= ST_IDLE;
                            scanning_q <= 1'b0;
                            hold_q     <= 1'b0;
                        end
                    end

                    default: state <= ST_IDLE;
                endcase
            end
        end
    end

    // GOAL TAPS
    // Goals follow the command a cycle later, which keeps the sequencer conditions off the
    // 63 goal bits. Only a hunt step and a host write can share a cycle, and both apply with
    // the write taking its own lane, so the commands are AND-OR terms per lane rather than a
    // chain of priority muxes.
    always @(posedge clk) begin : write_decode
        integer l;
        if (frame_lane_write) begin
            write_tap    <= tr_wdata[6:0];
            write_offset <= (tr_wdata[9:8] == 2'd2) ? 2'd0 : tr_wdata[9:8];
            for (l = 0; l < 9; l = l + 1)
                write_select[l] <= write_lane == l[3:0];
        end
    end

    reg  [62:0] goal_next;
    reg  [8:0]  goal_load;

    always @(*) begin : goal_terms
        integer l;
        reg     written;
        for (l = 0; l < 9; l = l + 1) begin
            written = goal_cmd[GOAL_WRITE] && write_select[l];
            goal_load[l] = goal_cmd[GOAL_RESTORE] || goal_cmd[GOAL_HUNT] || goal_cmd[GOAL_RETURN] || written ||
                           ((l < 8) ? (goal_cmd[GOAL_START] || goal_cmd[GOAL_SWEEP] || goal_cmd[GOAL_COMMIT]) :
                                      (goal_cmd[GOAL_SWEEP8] || goal_cmd[GOAL_CENTRE8]));
            goal_next[7*l +: 7] =
                ({7{goal_cmd[GOAL_RESTORE] || (l < 8 && goal_cmd[GOAL_RETURN])}} & tap_saved[7*l +: 7]) |
                ({7{goal_cmd[GOAL_HUNT] && !written}} & hunt_goal[7*l +: 7]) |
                ({7{written}} & write_tap) |
                ({7{(l < 8) ? goal_cmd[GOAL_SWEEP] : goal_cmd[GOAL_SWEEP8]}} & scan_tap) |
                ({7{(l < 8) ? goal_cmd[GOAL_COMMIT] : goal_cmd[GOAL_CENTRE8]}} &
                 ((l < 8) ? run_centre[7*(l % 8) +: 7] : centre8));
        end
    end

    always @(posedge clk or negedge rst_keep_n) begin : goals
        integer l;
        if (!rst_keep_n)
            tap_goal <= {9{RESET_TAP}};
        else
            for (l = 0; l < 9; l = l + 1)
                if (goal_load[l])
                    tap_goal[7*l +: 7] <= goal_next[7*l +: 7];
    end

    // SCAN RESULTS
    // Kept apart from the sequencer, so that their enables stay shallow. A result written
    // by a search that the scan then abandons is never used. The saved taps follow the
    // shadows while idle and so hold the taps of the cycle the scan starts.
    always @(posedge clk) begin : results
        integer l;
        if (seq_idle)
            tap_saved <= tap_now;
        if (state == ST_P2_SEARCH && search_over) begin
            centre8         <= best_centre;
            run_lo[56 +: 7] <= best_lo;
            run_hi[56 +: 7] <= best_hi;
        end
        for (l = 0; l < 8; l = l + 1)
            if (state == ST_P3_SEARCH && search_over && search_lane == l[2:0]) begin
                run_lo[7*l +: 7]     <= best_lo;
                run_hi[7*l +: 7]     <= best_hi;
                run_centre[7*l +: 7] <= best_centre;
                run_offset[2*l +: 2] <= best_offset;
            end
    end

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            kept_lo <= 63'd0;
            kept_hi <= 63'd0;
        end else if (event_done) begin
            kept_lo <= run_lo;
            kept_hi <= run_hi;
        end
    end

    assign lane_offset = offsets;
    assign trained     = trained_q;
    assign scanning    = scanning_q;
    // The failure flags follow the scan events a cycle later. The lanes without a run are
    // worked out every cycle for the event to take.
    reg [8:0] fail_lanes;

    always @(posedge clk)
        fail_lanes <= abort_scan               ? 9'd0 :
                      (state == ST_P2_SEARCH)  ? 9'h100 :
                      (state == ST_P3_SEARCH)  ? {1'b0, !best_found, missing} : 9'd0;

    always @(posedge clk or negedge rst_keep_n) begin
        if (!rst_keep_n) begin
            failed_q <= 1'b0;
            no_run_q <= 9'd0;
        end else if (event_fail) begin
            failed_q <= 1'b1;
            no_run_q <= fail_lanes;
        end else if (event_done) begin
            failed_q <= 1'b0;
            no_run_q <= 9'd0;
        end
    end

    assign scan_failed = failed_q;
    assign no_run      = no_run_q;

    // MEMORY PORT A
    always @(*) begin
        if (wr_busy) begin
            ram_addr  = wr_addr;
            ram_we    = (wr_step == 2'd2);
            ram_wdata = ram_q | ({31'd0, wr_bit} << wr_tap[4:0]);
        end else if (sr_busy) begin
            ram_addr  = sr_addr;
            ram_we    = 1'b0;
            ram_wdata = 32'd0;
        end else begin
            ram_addr  = clear_addr;
            ram_we    = (state == ST_P1_PREP) && !clear_done;
            ram_wdata = 32'd0;
        end
    end

    // COUNTERS
    reg  [31:0]  cnt_trains;
    reg  [31:0]  cnt_fails;
    reg  [31:0]  cnt_cut;
    reg  [31:0]  cnt_steps;
    reg  [31:0]  cnt_frames;
    reg  [287:0] cnt_lane;         // lane l at [32 l +: 32]
    reg  [44:0]  lane_errors;      // lane l at [5 l +: 5]
    reg          lane_count;

    // A frame with a bad header counts as a training frame when the last good header in
    // this lock was one, so lane 8 sees its own header errors.
    always @(posedge clk) begin : current_errors
        integer l;
        for (l = 0; l < 8; l = l + 1)
            case (offsets[2*l +: 2])
                2'd3:    lane_errors[5*l +: 5] <= t_err[15*l +: 5];
                2'd1:    lane_errors[5*l +: 5] <= t_err[15*l + 10 +: 5];
                default: lane_errors[5*l +: 5] <= t_err[15*l + 5 +: 5];
            endcase
        lane_errors[40 +: 5] <= {1'b0, t_err8};
    end

    always @(*)
        lane_count = frame_valid && !scanning_q && (frame_train || (!frame_good && in_run));

    // rst_regs_n is a synchronous reset in this unit. Together with LNK_CTRL[0] it lands on the
    // flip-flop reset pin, so the 448 counter bits need no LUT for the clear.
    always @(posedge clk) begin : counters
        integer l;
        if (!rst_regs_n || counters_clear) begin
            cnt_trains <= 32'd0;
            cnt_fails  <= 32'd0;
            cnt_cut    <= 32'd0;
            cnt_steps  <= 32'd0;
            cnt_frames <= 32'd0;
            cnt_lane   <= 288'd0;
        end else begin
            cnt_trains <= cnt_trains + {31'd0, event_done};
            cnt_fails  <= cnt_fails  + {31'd0, event_fail};
            cnt_cut    <= cnt_cut    + {31'd0, train_cut_event};
            cnt_steps  <= cnt_steps  + {31'd0, hunt_step};
            cnt_frames <= cnt_frames + {31'd0, frame_valid && frame_train};
            if (lane_count)
                for (l = 0; l < 9; l = l + 1)
                    cnt_lane[32*l +: 32] <= cnt_lane[32*l +: 32] + {27'd0, lane_errors[5*l +: 5]};
        end
    end

    // REGISTER READ
    // Three register stages from the address: the lane is decoded, the nine-to-one selects are
    // made as one-hot AND-OR terms, and the group is picked. The eye map word waits one cycle
    // after the port B output register to stay in step, so every read is valid three cycles
    // after the address.
    wire [3:0]  map_lane   = tr_addr[7:4];
    wire [1:0]  map_offset = tr_addr[3:2];
    wire        map_word   = tr_addr[8] && (!map_lane[3] || map_lane[2:0] == 3'd0) &&
                             map_offset != 2'd3 && (map_lane != 4'd8 || map_offset == 2'd1);
    reg  [8:0]  lane_select;
    reg  [4:0]  group_a;
    reg  [3:0]  word_a;
    reg         field_a;
    reg         map_a;

    always @(posedge clk) begin : read_decode
        integer l;
        for (l = 0; l < 9; l = l + 1)
            lane_select[l] <= tr_addr[3:0] == l[3:0];
        group_a <= tr_addr[8:4];
        word_a  <= tr_addr[3:0];
        field_a <= lane_word;
        map_a   <= map_word && maps_valid;
    end

    reg  [31:0] ctrl_b;
    reg  [31:0] count_b;
    reg  [31:0] lane_b;
    reg  [31:0] lane_errors_b;
    reg  [4:0]  group_b;
    reg         field_b;
    reg         map_b;
    reg  [31:0] lane_pick;
    reg  [31:0] errors_pick;

    always @(*) begin : read_pick
        integer l;
        lane_pick   = 32'd0;
        errors_pick = 32'd0;
        for (l = 0; l < 9; l = l + 1) begin
            lane_pick = lane_pick | ({32{lane_select[l]}} &
                        {8'd0, kept_hi[7*l +: 7], kept_lo[7*l +: 7],
                         (l < 8) ? offsets[2*(l % 8) +: 2] : 2'd0, 1'b0, tap_now[7*l +: 7]});
            errors_pick = errors_pick | ({32{lane_select[l]}} & cnt_lane[32*l +: 32]);
        end
    end

    always @(posedge clk) begin
        group_b       <= group_a;
        field_b       <= field_a;
        map_b         <= map_a;
        ctrl_b        <= (word_a == 4'hF) ? {16'd0, per_tap, 7'd0, auto_scan} : 32'd0;
        lane_b        <= lane_pick;
        lane_errors_b <= errors_pick;
        case (word_a)
            LNK_TRAINS[3:0]:       count_b <= cnt_trains;
            LNK_TRAIN_FAILS[3:0]:  count_b <= cnt_fails;
            LNK_TRAIN_CUT[3:0]:    count_b <= cnt_cut;
            LNK_HUNT_STEPS[3:0]:   count_b <= cnt_steps;
            LNK_TRAIN_FRAMES[3:0]: count_b <= cnt_frames;
            default:               count_b <= 32'd0;
        endcase
    end

    reg  [31:0] read_held;
    reg  [31:0] map_held;
    reg         map_c;

    always @(posedge clk) begin
        map_c    <= map_b;
        map_held <= host_q;
        case (group_b)
            5'h00:   read_held <= ctrl_b;
            5'h01:   read_held <= count_b;
            5'h02:   read_held <= field_b ? lane_b : 32'd0;
            5'h03:   read_held <= field_b ? lane_errors_b : 32'd0;
            default: read_held <= 32'd0;
        endcase
    end

    assign tr_rdata = map_c ? map_held : read_held;

endmodule
