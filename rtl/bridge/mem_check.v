// SDRAM chip clock sweep and memory test, run on a controller of its own while the bridge is idle.
module mem_check #(
    parameter RD_LAT = 6,
    parameter INIT_WAIT = 25000,
    parameter BUDGET_TAP = 12,          // DEL_VALUE of the chip clock delay cells
    parameter SWEEP_FIRST = 0,
    parameter SWEEP_LAST = 98           // command setup and hold still positive
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_chip_n,

    // register requests
    input  wire [1:0]  tap_write,       // CHIP_TAP_A, CHIP_TAP_B
    input  wire        sweep_write,
    input  wire        test_write,
    input  wire [6:0]  write_data,
    input  wire [23:0] test_first,
    input  wire [23:0] test_last,
    input  wire        bridge_idle,     // sequencer in IDLE, channels idle, controllers up
    output reg         maint_busy,

    // status
    output wire [13:0] taps,            // chip B in [13:7]
    output reg  [1:0]  tap_refused,
    output reg         sweep_running,
    output reg         sweep_refused,
    output reg         sweep_done,
    output wire [37:0] windows,         // chip B in [37:19]
    output reg         test_running,
    output reg         test_refused,
    output reg         test_done,
    output reg         test_failed,
    output reg         fail_chip,
    output reg  [23:0] fail_addr,
    output reg  [4:0]  fail_bit,
    output reg  [31:0] fail_diff,

    // chip clock delay cells
    output wire [1:0]  tap_move,
    output wire [1:0]  tap_dir,
    output wire [1:0]  tap_loadn,

    // channel controllers, chip B in the upper half
    input  wire [1:0]  chan_cke,
    input  wire [7:0]  chan_cmd,
    input  wire [3:0]  chan_ba,
    input  wire [25:0] chan_a,
    input  wire [7:0]  chan_dqm,
    input  wire [63:0] chan_dq_out,
    input  wire [1:0]  chan_dq_oe,

    // to sdram_io
    output wire [1:0]  pin_cke,
    output wire [7:0]  pin_cmd,
    output wire [3:0]  pin_ba,
    output wire [25:0] pin_a,
    output wire [7:0]  pin_dqm,
    output wire [63:0] pin_dq_out,
    output wire [1:0]  pin_dq_oe,
    input  wire [63:0] pin_dq_in
);

    localparam [4:0] M_IDLE = 5'd0,
                     M_CLAIM = 5'd1,
                     M_TAP = 5'd2,
                     M_TAKE = 5'd3,
                     M_MOVE = 5'd4,
                     M_SETTLE = 5'd5,
                     M_BURST = 5'd6,
                     M_DRAIN = 5'd7,
                     M_JUDGE = 5'd8,
                     M_PREPARE = 5'd9,
                     M_SIZE = 5'd10,
                     M_REINIT = 5'd11,
                     M_RESTART = 5'd12,
                     M_GIVE = 5'd13,
                     M_START = 5'd14,
                     M_WARM = 5'd15,
                     M_HAND = 5'd16,
                     M_FREE = 5'd17;

    localparam [1:0] OP_TAP = 2'd0,
                     OP_SWEEP = 2'd1,
                     OP_TEST = 2'd2;

    localparam [6:0] TAP_FIRST = SWEEP_FIRST;
    localparam [6:0] TAP_LAST = SWEEP_LAST;
    localparam [6:0] TAP_BUDGET = BUDGET_TAP;
    localparam [9:0] SWEEP_WORDS = 10'd64;
    localparam [5:0] CLAIM_WAIT = 6'd8;     // the sequencer's arm decision is two cycles ahead
    localparam [5:0] SETTLE_WAIT = 6'd16;
    localparam [5:0] DRAIN_WAIT = 6'd8;     // read compare pipeline
    localparam [5:0] QUIET = 6'd12;         // longer than tRC, with the second chip a cycle late

    // CONTROL STATE
    reg  [4:0]  mode;
    reg  [1:0]  op;
    reg         op_chip;
    reg  [6:0]  op_value;
    reg  [5:0]  wait_count;
    reg  [1:0]  engine_owns;            // chip B follows chip A a cycle later
    reg         taking;
    reg         sweeping;
    reg         returning;
    reg  [6:0]  sweep_tap;
    reg  [13:0] tap_ref;                // working taps held when the sweep started
    reg  [13:0] tap_goal;
    reg  [1:0]  step_phase;
    reg         sweep_clear;
    reg         judge_first;
    reg         judge_second;
    reg         judge_third;
    reg  [1:0]  tap_error;
    reg  [23:0] burst_addr;
    reg  [14:0] compare_page;           // page of the burst whose words are compared
    reg  [9:0]  burst_len;
    reg         burst_write;
    reg         burst_final;
    reg  [9:0]  room;
    reg  [23:0] left;
    reg         req_valid;
    reg         req_finished;
    reg         invert;
    reg         idle_q;
    reg         init_q;
    reg         range_ok;

    wire        req_ready;
    wire        req_done;
    wire        ctrl_init;
    wire [1:0]  chip_bad;
    wire [63:0] chip_bad_diff;
    reg  [8:0]  column_one;
    reg  [8:0]  column_two;
    reg  [8:0]  column_three;
    reg  [31:0] expect_word;            // write data two cycles after the fetch, as from a buffer
    reg         check_one;
    reg         check_two;
    reg         taps_there;             // both cells at their goal, from phase 3 on
    wire        start_sweep = sweep_write && write_data[0];
    wire        start_test = test_write && write_data[0];
    wire        can_take = mode == M_IDLE && idle_q;
    reg         record_armed;           // a test owns both chips
    reg         bit_scan;
    reg         record_q;
    wire        fail_record = record_armed && !test_failed && !record_q && chip_bad != 2'b00;
    reg         probe;                  // the scanned bit is set

    // CONTROLLER
    // One controller drives both chips in step, and the read data of each chip is compared on its
    // own. Its own read data output is not used.
    reg         live;                   // low holds the controller in reset, issuing NOP
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fetch_unused;           // the pattern is worked out every cycle
    wire [31:0] data_unused;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  wr_col;
    wire        rd_valid;
    wire [8:0]  rd_col;
    wire        own_cke;
    wire [3:0]  own_cmd;
    wire [1:0]  own_ba;
    wire [12:0] own_a;
    wire [3:0]  own_dqm;
    wire [31:0] own_dq_out;
    wire        own_dq_oe;

    sdram_ctrl #(.RD_LAT(RD_LAT), .INIT_WAIT(INIT_WAIT)) u_ctrl (
        .clk(clk), .rst_n(rst_n && live), .rst_chip_n(rst_chip_n),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(burst_write),
        .req_addr(burst_addr), .req_len(burst_len), .req_done(req_done), .init_done(ctrl_init),
        .wr_fetch(fetch_unused), .wr_col(wr_col), .wr_data(expect_word),
        .rd_valid(rd_valid), .rd_col(rd_col), .rd_data(data_unused),
        .cmd_cke(own_cke), .cmd_code(own_cmd), .cmd_ba(own_ba), .cmd_a(own_a), .cmd_dqm(own_dqm),
        .dq_out(own_dq_out), .dq_oe(own_dq_oe), .dq_in(pin_dq_in[31:0]));

    // PATTERN
    // The sweep writes a checkerboard that turns over on every word, so every DQ line toggles,
    // and carries the tap, so a word left from another tap never passes. The test writes the word
    // address.
    wire [8:0]  column = burst_write ? wr_col : rd_col;
    wire [23:0] address = {compare_page, column_one};
    wire [31:0] pattern = sweeping ? {16{2'b01}} ^ {32{column_one[0]}} ^ {4{1'b0, sweep_tap}}
                                   : {~address[7:0], address} ^ {32{invert}};

    always @(posedge clk) begin
        column_one <= column;
        column_two <= column_one;
        column_three <= column_two;
        expect_word <= pattern;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_one <= 1'b0;
            check_two <= 1'b0;
        end else begin
            check_one <= rd_valid;
            check_two <= check_one;
        end
    end

    // PER CHIP
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_chip

            // TAP SHADOW
            // One tap per four cycles: the direction is set a cycle ahead of the move pulse.
            wire [6:0] goal = tap_goal[7 * c +: 7];
            reg  [6:0] tap;
            reg        step;
            reg        move;
            reg        down;
            reg        loadn;               // low through a memory reset, which reloads the budget tap

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tap <= TAP_BUDGET;
                    step <= 1'b0;
                    move <= 1'b0;
                    down <= 1'b0;
                    loadn <= 1'b0;
                end else begin
                    loadn <= 1'b1;
                    case (step_phase)
                        2'd0: begin
                            down <= goal < tap;
                            step <= goal != tap;
                        end
                        2'd1: begin
                            move <= step;
                            if (step)
                                tap <= down ? tap - 7'd1 : tap + 7'd1;
                        end
                        default: move <= 1'b0;
                    endcase
                end
            end

            assign taps[7 * c +: 7] = tap;
            assign tap_move[c] = move;
            assign tap_dir[c] = down;
            assign tap_loadn[c] = loadn;

            // PIN MUX
            // The controller's outputs are registered once more for each chip, so that a register
            // beside the chip's pins feeds its multiplexer, as the channel's own does. Commands and
            // write data move together, and the read data is taken a cycle later to match. The
            // enable holds the two copies apart, because synthesis merges identical registers.
            wire       chip_load = engine_owns[c] || taking;
            reg        chip_cke;
            reg  [3:0] chip_cmd;
            reg  [1:0] chip_ba;
            reg [12:0] chip_a;
            reg  [3:0] chip_dqm;
            reg [31:0] chip_dq_out;
            reg        chip_dq_oe;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    chip_cke <= 1'b1;
                    chip_cmd <= 4'b0111;
                    chip_dqm <= 4'hf;
                    chip_dq_oe <= 1'b0;
                end else if (chip_load) begin
                    chip_cke <= own_cke;
                    chip_cmd <= own_cmd;
                    chip_dqm <= own_dqm;
                    chip_dq_oe <= own_dq_oe;
                end
            end

            always @(posedge clk) begin
                if (chip_load) begin
                    chip_ba <= own_ba;
                    chip_a <= own_a;
                    chip_dq_out <= own_dq_out;
                end
            end

            // A copy of the owner flag, a cycle late, selects the multiplexer, and the floorplan
            // places it beside the chip's pins. Both sides drive NOP for QUIET cycles around a
            // change of owner, so the extra cycle is not seen. The copy has no reset, so that
            // synthesis keeps chip A's apart from engine_owns[1].
            reg        pin_owner;

            always @(posedge clk)
                pin_owner <= engine_owns[c];

            assign pin_cke[c] = pin_owner ? chip_cke : chan_cke[c];
            assign pin_cmd[4 * c +: 4] = pin_owner ? chip_cmd : chan_cmd[4 * c +: 4];
            assign pin_ba[2 * c +: 2] = pin_owner ? chip_ba : chan_ba[2 * c +: 2];
            assign pin_a[13 * c +: 13] = pin_owner ? chip_a : chan_a[13 * c +: 13];
            assign pin_dqm[4 * c +: 4] = pin_owner ? chip_dqm : chan_dqm[4 * c +: 4];
            assign pin_dq_out[32 * c +: 32] = pin_owner ? chip_dq_out : chan_dq_out[32 * c +: 32];
            assign pin_dq_oe[c] = pin_owner ? chip_dq_oe : chan_dq_oe[c];

            // COMPARE
            // The word for rd_valid arrives a cycle after the controller expects it, because its
            // commands leave through chip_cmd, so read_word is compared one stage earlier.
            reg  [31:0] read_word;
            reg  [31:0] diff_two;
            reg  [31:0] diff_three;
            reg         bad;

            always @(posedge clk) begin
                read_word <= pin_dq_in[32 * c +: 32];
                diff_two <= read_word ^ pattern;
                diff_three <= diff_two;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bad <= 1'b0;
                else
                    bad <= check_two && diff_two != 32'd0;
            end

            assign chip_bad[c] = bad;
            assign chip_bad_diff[32 * c +: 32] = diff_three;

            // PASSING WINDOW
            // A run of passing taps is closed by a failing tap or by the last tap. The window is
            // the first run, replaced by a later one only if that holds the working tap.
            wire [6:0] reference = tap_ref[7 * c +: 7];
            wire       passed = !tap_error[c];
            reg        in_run;
            reg  [6:0] run_low;
            reg        close;
            reg  [6:0] close_low;
            reg  [6:0] close_high;
            reg        found;
            reg        holds_ref;
            reg        split;
            reg  [6:0] low;
            reg  [6:0] high;
            reg        close_holds;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    in_run <= 1'b0;
                    run_low <= 7'd0;
                    close <= 1'b0;
                    close_low <= 7'd0;
                    close_high <= 7'd0;
                    close_holds <= 1'b0;
                    found <= 1'b0;
                    holds_ref <= 1'b0;
                    split <= 1'b0;
                    low <= 7'd0;
                    high <= 7'd0;
                end else if (sweep_clear) begin
                    in_run <= 1'b0;
                    found <= 1'b0;
                    holds_ref <= 1'b0;
                    split <= 1'b0;
                    low <= 7'd0;
                    high <= 7'd0;
                end else begin
                    if (judge_first) begin
                        in_run <= passed;
                        if (passed && !in_run)
                            run_low <= sweep_tap;
                        close <= (in_run && !passed) || (passed && sweep_tap == TAP_LAST);
                        close_low <= in_run ? run_low : sweep_tap;
                        close_high <= passed ? sweep_tap : sweep_tap - 7'd1;
                    end
                    if (judge_second)
                        close_holds <= close_low <= reference && reference <= close_high;
                    if (judge_third && close) begin
                        if (found)
                            split <= 1'b1;
                        if (!found || (!holds_ref && close_holds)) begin
                            found <= 1'b1;
                            holds_ref <= close_holds;
                            low <= close_low;
                            high <= close_high;
                        end
                    end
                end
            end

            assign windows[19 * c +: 19] = {split, holds_ref, found, found && high != TAP_LAST, high,
                                            found && low != TAP_FIRST, low};
        end
    endgenerate

    // REQUESTS AND FLAGS
    // A request is taken from M_IDLE with the bridge idle. The sequencer is then held by maint_busy
    // for CLAIM_WAIT cycles and judged again, because it may have armed in the cycle of the write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
            init_q <= 1'b0;
            range_ok <= 1'b0;
        end else begin
            idle_q <= bridge_idle;
            init_q <= ctrl_init;
            range_ok <= test_first <= test_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_phase <= 2'd0;
            taps_there <= 1'b0;
        end else begin
            step_phase <= step_phase + 2'd1;
            taps_there <= tap_goal == taps && step_phase == 2'd2;
        end
    end

    // MAIN FSM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= M_IDLE;
            op <= OP_TAP;
            op_chip <= 1'b0;
            op_value <= 7'd0;
            wait_count <= 6'd0;
            maint_busy <= 1'b0;
            taking <= 1'b0;
            engine_owns <= 2'b00;
            live <= 1'b1;
            sweeping <= 1'b0;
            returning <= 1'b0;
            sweep_tap <= 7'd0;
            tap_ref <= {2{TAP_BUDGET}};
            tap_goal <= {2{TAP_BUDGET}};
            sweep_clear <= 1'b0;
            judge_first <= 1'b0;
            judge_second <= 1'b0;
            judge_third <= 1'b0;
            tap_error <= 2'b00;
            burst_addr <= 24'd0;
            compare_page <= 15'd0;
            burst_len <= 10'd0;
            burst_write <= 1'b0;
            burst_final <= 1'b0;
            room <= 10'd0;
            left <= 24'd0;
            req_valid <= 1'b0;
            req_finished <= 1'b0;
            invert <= 1'b0;
            tap_refused <= 2'b00;
            sweep_running <= 1'b0;
            sweep_refused <= 1'b0;
            sweep_done <= 1'b0;
            test_running <= 1'b0;
            test_refused <= 1'b0;
            test_done <= 1'b0;
        end else begin
            sweep_clear <= 1'b0;
            judge_first <= 1'b0;
            judge_second <= judge_first;
            judge_third <= judge_second;
            tap_error <= tap_error | chip_bad;

            // a write clears its own refused flag, and a request that cannot be taken sets it again
            if (tap_write[0])
                tap_refused[0] <= !can_take;
            if (tap_write[1])
                tap_refused[1] <= !can_take;
            if (sweep_write)
                sweep_refused <= start_sweep && !can_take;
            if (test_write)
                test_refused <= start_test && (!can_take || !range_ok);

            engine_owns[1] <= engine_owns[0];

            // burst handshake
            if (req_ready)
                req_valid <= 1'b0;
            if (req_done)
                req_finished <= 1'b1;

            case (mode)
                M_IDLE: begin
                    op_chip <= tap_write[1];
                    op_value <= write_data;
                    if (tap_write != 2'b00)
                        op <= OP_TAP;
                    else if (start_sweep)
                        op <= OP_SWEEP;
                    else
                        op <= OP_TEST;
                    if (idle_q && (tap_write != 2'b00 || start_sweep || (start_test && range_ok))) begin
                        maint_busy <= 1'b1;
                        wait_count <= CLAIM_WAIT;
                        mode <= M_CLAIM;
                    end
                    if (idle_q && start_sweep) begin
                        sweep_running <= 1'b1;
                        sweep_done <= 1'b0;
                    end
                    if (idle_q && start_test && range_ok) begin
                        test_running <= 1'b1;
                        test_done <= 1'b0;
                        invert <= write_data[2];
                    end
                end

                M_CLAIM: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (!idle_q) begin
                        maint_busy <= 1'b0;
                        mode <= M_IDLE;
                        case (op)
                            OP_TAP: tap_refused[op_chip] <= 1'b1;
                            OP_SWEEP: sweep_refused <= 1'b1;
                            default: test_refused <= 1'b1;
                        endcase
                        sweep_running <= 1'b0;
                        test_running <= 1'b0;
                    end else if (op == OP_TAP) begin
                        if (op_chip)
                            tap_goal[13:7] <= op_value;
                        else
                            tap_goal[6:0] <= op_value;
                        wait_count <= 6'd1;
                        mode <= M_TAP;
                    end else begin
                        wait_count <= 6'd2;
                        mode <= M_TAKE;
                    end
                end

                // taps_there follows a new goal one cycle late
                M_TAP: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (taps_there) begin
                        maint_busy <= 1'b0;
                        mode <= M_IDLE;
                    end
                end

                // PIN HAND-OVER
                // The engine's controller is held in reset, issuing NOP, for QUIET cycles on each
                // side of a change of owner, so the chip sees tRC, tRP and tMRD across the change
                // whichever controller sent the last command. Every decision here is registered.
                M_TAKE: begin
                    live <= 1'b0;
                    taking <= 1'b1;
                    returning <= 1'b0;
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else begin
                        engine_owns[0] <= 1'b1;
                        wait_count <= QUIET;
                        mode <= M_RESTART;
                    end
                end

                M_START: begin
                    if (op == OP_SWEEP) begin
                        sweeping <= 1'b1;
                        returning <= 1'b0;
                        sweep_clear <= 1'b1;
                        sweep_tap <= TAP_FIRST;
                        tap_ref <= taps;
                        tap_goal <= {2{TAP_FIRST}};
                        wait_count <= 6'd1;
                        mode <= M_MOVE;
                    end else begin
                        sweeping <= 1'b0;
                        burst_addr <= test_first;
                        burst_write <= 1'b1;
                        mode <= M_PREPARE;
                    end
                end

                M_MOVE: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (taps_there) begin
                        wait_count <= SETTLE_WAIT;
                        mode <= M_SETTLE;
                    end
                end

                M_SETTLE: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (returning)
                        mode <= M_REINIT;
                    else begin
                        tap_error <= 2'b00;
                        burst_addr <= 24'd0;
                        burst_len <= SWEEP_WORDS;
                        burst_write <= 1'b1;
                        req_valid <= 1'b1;
                        req_finished <= 1'b0;
                        mode <= M_BURST;
                    end
                end

                M_BURST: begin
                    if (req_finished) begin
                        req_finished <= 1'b0;
                        if (sweeping) begin
                            if (burst_write) begin
                                burst_write <= 1'b0;
                                req_valid <= 1'b1;
                            end else begin
                                wait_count <= DRAIN_WAIT;
                                mode <= M_DRAIN;
                            end
                        end else begin
                            burst_addr <= burst_addr + {14'd0, burst_len};
                            if (burst_final && burst_write) begin
                                burst_write <= 1'b0;
                                burst_addr <= test_first;
                                mode <= M_PREPARE;
                            end else if (burst_final || (!burst_write && test_failed)) begin
                                wait_count <= DRAIN_WAIT;
                                mode <= M_DRAIN;
                            end else
                                mode <= M_PREPARE;
                        end
                    end
                end

                M_DRAIN: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (sweeping) begin
                        judge_first <= 1'b1;
                        wait_count <= 6'd3;
                        mode <= M_JUDGE;
                    end else
                        mode <= M_GIVE;
                end

                M_JUDGE: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else begin
                        if (sweep_tap == TAP_LAST) begin
                            returning <= 1'b1;
                            tap_goal <= tap_ref;
                        end else begin
                            sweep_tap <= sweep_tap + 7'd1;
                            tap_goal <= {2{sweep_tap + 7'd1}};
                        end
                        wait_count <= 6'd1;
                        mode <= M_MOVE;
                    end
                end

                // burst length: up to the page end or the last address
                M_PREPARE: begin
                    room <= 10'd512 - {1'b0, burst_addr[8:0]};
                    left <= test_last - burst_addr;
                    mode <= M_SIZE;
                end

                M_SIZE: begin
                    compare_page <= burst_addr[23:9];
                    burst_final <= left[23:10] == 14'd0 && left[9:0] < room;
                    burst_len <= (left[23:10] == 14'd0 && left[9:0] < room) ? left[9:0] + 10'd1 : room;
                    req_valid <= 1'b1;
                    req_finished <= 1'b0;
                    mode <= M_BURST;
                end

                // After a sweep both chips are initialized again (PRECHARGE ALL, refreshes, mode
                // register), because a command taken at a failing tap can leave a row open or the
                // mode register changed.
                M_REINIT: begin
                    live <= 1'b0;
                    wait_count <= QUIET;
                    mode <= M_RESTART;
                end

                // The controller leaves reset with chip_ready set, so it sends PRECHARGE ALL, the
                // refreshes and the mode register, and is ready 77 cycles later.
                M_RESTART: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else begin
                        live <= 1'b1;
                        taking <= 1'b0;
                        wait_count <= 6'd4;
                        mode <= M_WARM;
                    end
                end

                M_WARM: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else if (init_q)
                        mode <= returning ? M_GIVE : M_START;
                end

                M_GIVE: begin
                    if (!bit_scan && !probe && !record_q) begin
                        live <= 1'b0;
                        wait_count <= QUIET;
                        mode <= M_HAND;
                    end
                end

                M_HAND: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else begin
                        engine_owns[0] <= 1'b0;
                        wait_count <= 6'd2;
                        mode <= M_FREE;
                    end
                end

                M_FREE: begin
                    if (wait_count != 6'd0)
                        wait_count <= wait_count - 6'd1;
                    else begin
                        live <= 1'b1;
                        maint_busy <= 1'b0;
                        sweeping <= 1'b0;
                        if (op == OP_SWEEP) begin
                            sweep_running <= 1'b0;
                            sweep_done <= 1'b1;
                        end else begin
                            test_running <= 1'b0;
                            test_done <= 1'b1;
                        end
                        mode <= M_IDLE;
                    end
                end

                default: mode <= M_IDLE;
            endcase
        end
    end

    // FIRST FAILURE
    // Both chips read the same addresses in step, so the first failure in time is the first in
    // address order. Chip A is taken when both fail in one cycle. The failure is staged for a
    // cycle and recorded from record_q, because its enable reaches 58 registers.
    reg         stage_chip;
    reg  [23:0] stage_addr;
    reg  [31:0] stage_diff;

    always @(posedge clk) begin
        record_armed <= test_running && !sweeping && engine_owns == 2'b11;
        stage_chip   <= !chip_bad[0];
        stage_addr   <= {compare_page, column_three};
        stage_diff   <= chip_bad[0] ? chip_bad_diff[31:0] : chip_bad_diff[63:32];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_failed <= 1'b0;
            fail_chip <= 1'b0;
            fail_addr <= 24'd0;
            fail_diff <= 32'd0;
        end else if (can_take && start_test && range_ok) begin
            test_failed <= 1'b0;
            fail_chip <= 1'b0;
            fail_addr <= 24'd0;
            fail_diff <= 32'd0;
        end else if (record_q) begin
            test_failed <= 1'b1;
            fail_chip <= stage_chip;
            fail_addr <= stage_addr;
            fail_diff <= stage_diff;
        end
    end

    // LOWEST FAILING BIT
    // The difference is scanned from bit 31 down, one bit per cycle, and the last hit is the lowest
    // bit. This keeps a 32-bit priority encoder off the memory clock's paths. The test does not end
    // before the scan has.
    reg  [4:0]  bit_index;
    reg  [4:0]  probe_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_q <= 1'b0;
            bit_scan <= 1'b0;
            bit_index <= 5'd0;
            probe <= 1'b0;
            probe_index <= 5'd0;
            fail_bit <= 5'd0;
        end else begin
            record_q <= fail_record;
            if (record_q) begin
                bit_scan <= 1'b1;
                bit_index <= 5'd31;
            end else if (bit_scan) begin
                bit_index <= bit_index - 5'd1;
                if (bit_index == 5'd0)
                    bit_scan <= 1'b0;
            end
            probe <= bit_scan && fail_diff[bit_index];
            probe_index <= bit_index;
            if (record_q)
                fail_bit <= 5'd0;
            else if (probe)
                fail_bit <= probe_index;
        end
    end
endmodule
