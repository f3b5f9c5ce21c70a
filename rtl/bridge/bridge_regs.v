// Memory register target: schedule shadow, counters and sample load control.
module bridge_regs (
    input  wire        clk,
    input  wire        rst_n,

    // register bus slave
    input  wire        rb_req,
    input  wire        rb_we,
    input  wire [13:0] rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] rb_wdata,        // no register field reaches bit 29
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         rb_ack,
    output reg  [31:0] rb_rdata,

    // schedule shadow
    output wire        sched_enable,
    output reg         sched_valid,
    output wire        sched_changed,
    output wire [3:0]  sched_subframe,
    output reg  [18:0] sched_start,
    output wire [2:0]  sched_period_log2,
    output wire [3:0]  sched_offset,
    output wire [1:0]  sched_occ_log2,
    output reg  [3:0]  sched_occasions, // 1, 2, 4 or 8
    output wire [1:0]  sched_format,
    output wire [10:0] sched_band,
    output wire [51:0] sched_freq,      // 13 bits per antenna, antenna 0 lowest
    output wire        sched_h_bank,
    output reg  [16:0] sched_win_len,
    output reg  [16:0] sched_p2_start,
    output reg  [16:0] sched_p2_len,
    output reg  [17:0] sched_p2_end,
    output wire        sched_train,     // require training

    // sample load
    output reg         load_request,
    output reg  [16:0] load_len,
    output wire        load_len_changed,
    input  wire        load_clear,
    input  wire        load_refused,

    // events and status
    input  wire        window_done,
    input  wire [3:0]  drop_busy,
    input  wire [4:0]  drop_link,
    input  wire [3:0]  drop_format,
    input  wire [3:0]  drop_reset,
    input  wire [3:0]  drop_train,
    input  wire [3:0]  drop_untrained,
    input  wire [31:0] occasion_count,
    input  wire [31:0] arm_occasion,
    input  wire [15:0] status,
    input  wire [18:0] copy_fpos,
    input  wire [9:0]  copy_sfn,

    // chip clock sweep and memory test
    output wire [1:0]  tap_write,
    output wire        sweep_write,
    output wire        test_write,
    output wire [6:0]  maint_data,
    output reg  [23:0] test_first,
    output reg  [23:0] test_last,
    input  wire [6:0]  chip_tap_a,
    input  wire [6:0]  chip_tap_b,
    input  wire        tap_refused_a,
    input  wire        tap_refused_b,
    input  wire        sweep_running,
    input  wire        sweep_refused,
    input  wire        sweep_done,
    input  wire [18:0] sweep_a,
    input  wire [18:0] sweep_b,
    input  wire        test_running,
    input  wire        test_refused,
    input  wire        test_done,
    input  wire        test_failed,
    input  wire        test_fail_chip,
    input  wire [23:0] test_fail_addr,
    input  wire [4:0]  test_fail_bit,
    input  wire [31:0] test_fail_diff
);

    localparam [13:0] A_STATUS = 14'h000,
                      A_SCHED_CTRL = 14'h001,
                      A_SCHED_BAND = 14'h002,
                      A_FREQ_OFS01 = 14'h003,
                      A_WIN_LEN_F0 = 14'h004,
                      A_P2_START_F0 = 14'h005,
                      A_P2_LEN_F0 = 14'h006,
                      A_FREQ_OFS23 = 14'h007,
                      A_WIN_LEN_F1 = 14'h008,
                      A_P2_START_F1 = 14'h009,
                      A_P2_LEN_F1 = 14'h00a,
                      A_OCC_COUNT = 14'h010,
                      A_WIN_COUNT = 14'h011,
                      A_DROP_BUSY = 14'h012,
                      A_DROP_LINK = 14'h013,
                      A_DROP_FORMAT = 14'h014,
                      A_DROP_RESET = 14'h015,
                      A_DROP_TRAIN = 14'h016,
                      A_DROP_UNTRAINED = 14'h017,
                      A_LOAD_CTRL = 14'h018,
                      A_LOAD_LEN = 14'h019,
                      A_TIMING = 14'h01c,
                      A_ARM_OCC = 14'h01d,
                      A_CHIP_TAP_A = 14'h020,
                      A_CHIP_TAP_B = 14'h021,
                      A_SWEEP_CTRL = 14'h022,
                      A_SWEEP_A = 14'h023,
                      A_SWEEP_B = 14'h024,
                      A_MEMTEST_CTRL = 14'h028,
                      A_MEMTEST_FIRST = 14'h029,
                      A_MEMTEST_LAST = 14'h02a,
                      A_MEMTEST_FAIL = 14'h02b,
                      A_MEMTEST_DIFF = 14'h02c;

    localparam [16:0] WIN_MAX = 17'd92160;

    // The offsets are latched at arm like the schedule, but a write to them neither withdraws an
    // arm nor holds one back, so an offset written while armed applies from the next arm.
    localparam [9:0] FREQ_WORDS = (10'd1 << (A_FREQ_OFS01 - 14'd1)) | (10'd1 << (A_FREQ_OFS23 - 14'd1));

    // BUS STAGE
    wire        req_q;
    wire        we_q;
    wire [13:0] addr_q;
    wire [28:0] wdata_q;

    rb_stage #(.DW(29)) u_bus (
        .clk(clk), .rst_n(rst_n), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata[28:0]), .req_q(req_q), .we_q(we_q), .addr_q(addr_q), .wdata_q(wdata_q));

    // WRITE STROBES
    // One strobe per word, decoded a cycle ahead of the write, because the 14-bit compare and the
    // clock enables of the shadow did not fit in one memory cycle together. The data stage is still
    // valid then, because the next request comes only after the acknowledge.
    // sched_write is the strobe of the schedule words that the sequencer checks (SCHED_CTRL to
    // P2_LEN_F1 but the offsets), decoded beside write_word.
    reg [31:0] write_word;
    reg        sched_write;
    wire [31:0] addr_word = 32'd1 << addr_q[4:0];
    localparam [31:0] SCHED_WORDS = {21'd0, ~FREQ_WORDS, 1'b0};  // words 1 to 10 but the offsets

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 32'd0;
            sched_write <= 1'b0;
        end else if (req_q && we_q && addr_q[13:5] == 9'd0) begin
            write_word <= addr_word;
            sched_write <= |(addr_word & SCHED_WORDS);
        end else begin
            write_word <= 32'd0;
            sched_write <= 1'b0;
        end
    end

    // SWEEP AND MEMORY TEST WRITES
    reg [15:0] maint_word;
    reg        test_invert;             // taken by the engine from the write itself

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            maint_word <= 16'd0;
        else if (req_q && we_q && addr_q[13:4] == 10'h002)
            maint_word <= 16'd1 << addr_q[3:0];
        else
            maint_word <= 16'd0;
    end

    assign tap_write = {maint_word[A_CHIP_TAP_B[3:0]], maint_word[A_CHIP_TAP_A[3:0]]};
    assign sweep_write = maint_word[A_SWEEP_CTRL[3:0]];
    assign test_write = maint_word[A_MEMTEST_CTRL[3:0]];
    assign maint_data = wdata_q[6:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_invert <= 1'b0;
            test_first <= 24'd0;
            test_last <= 24'hffffff;
        end else begin
            if (maint_word[A_MEMTEST_CTRL[3:0]])
                test_invert <= wdata_q[2];
            if (maint_word[A_MEMTEST_FIRST[3:0]])
                test_first <= wdata_q[23:0];
            if (maint_word[A_MEMTEST_LAST[3:0]])
                test_last <= wdata_q[23:0];
        end
    end

    // SHADOW
    reg [17:0] sched_ctrl;
    reg [10:0] band;
    reg [12:0] freq [0:3];
    reg [16:0] win_len [0:1];
    reg [16:0] p2_start [0:1];
    reg [16:0] p2_len [0:1];
    reg        uses_f1;                 // format 1, the only one on the F1 words
    reg        refused;

    assign sched_enable = sched_ctrl[0];
    assign sched_format = sched_ctrl[2:1];
    assign sched_h_bank = sched_ctrl[3];
    assign sched_subframe = sched_ctrl[7:4];
    assign sched_period_log2 = sched_ctrl[10:8];
    assign sched_train = sched_ctrl[11];
    assign sched_offset = sched_ctrl[15:12];
    assign sched_occ_log2 = sched_ctrl[17:16];
    assign sched_band = band;
    assign sched_freq = {freq[3], freq[2], freq[1], freq[0]};
    // The selected and checked schedule is registered in steps. The change strobe rises with the
    // write strobe, a cycle before the shadow takes the word, and is held until the last step has
    // settled, so that a start decided in a cycle without the strobe latches the fields its check
    // read. The load length has one step (load_ok) and its own two-cycle strobe.
    reg  [3:0] changed;
    reg        load_len_wrote;
    reg        fields_ok;
    wire [16:0] len_sel = win_len[uses_f1];
    wire [16:0] p2_start_sel = p2_start[uses_f1];
    wire [16:0] p2_len_sel = p2_len[uses_f1];

    assign sched_changed = sched_write || changed != 4'd0;
    assign load_len_changed = write_word[A_LOAD_LEN[4:0]] || load_len_wrote;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed <= 4'd0;
            load_len_wrote <= 1'b0;
            fields_ok <= 1'b0;
            sched_p2_end <= 18'd0;
            sched_valid <= 1'b0;
            sched_start <= 19'd0;
            sched_win_len <= 17'd0;
            sched_p2_start <= 17'd0;
            sched_p2_len <= 17'd0;
        end else begin
            changed <= {changed[2:0], sched_write};
            load_len_wrote <= write_word[A_LOAD_LEN[4:0]];
            fields_ok <= sched_format != 2'd2 && sched_subframe <= 4'd9 && sched_period_log2 <= 3'd4 &&
                         len_sel != 17'd0 && len_sel <= WIN_MAX;
            sched_p2_end <= {1'b0, sched_p2_start} + {1'b0, sched_p2_len};
            sched_valid <= fields_ok && sched_p2_end <= {1'b0, sched_win_len};
            sched_start <= {sched_subframe, 15'd0} - {4'd0, sched_subframe, 11'd0};
            sched_win_len <= len_sel;
            sched_p2_start <= p2_start_sel;
            sched_p2_len <= p2_len_sel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_ctrl <= 18'd0;
            sched_occasions <= 4'd1;
            uses_f1 <= 1'b0;
            band <= 11'd0;
            freq[0] <= 13'd0;
            freq[1] <= 13'd0;
            freq[2] <= 13'd0;
            freq[3] <= 13'd0;
            win_len[0] <= 17'd30720;
            win_len[1] <= 17'd92160;
            p2_start[0] <= 17'd0;
            p2_start[1] <= 17'd0;
            p2_len[0] <= 17'd0;
            p2_len[1] <= 17'd0;
            load_request <= 1'b0;
            load_len <= 17'd0;
            refused <= 1'b0;
        end else begin
            // Format 3 has the sequence and prefix of format 0 and takes its words. The select is
            // decoded from the written word, so that it adds no level to the window length check.
            if (write_word[A_SCHED_CTRL[4:0]]) begin
                sched_ctrl <= wdata_q[17:0];
                sched_occasions <= 4'd1 << wdata_q[17:16];
                uses_f1 <= wdata_q[2:1] == 2'd1;
            end
            if (write_word[A_SCHED_BAND[4:0]])
                band <= wdata_q[10:0];
            if (write_word[A_FREQ_OFS01[4:0]]) begin
                freq[0] <= wdata_q[12:0];
                freq[1] <= wdata_q[28:16];
            end
            if (write_word[A_FREQ_OFS23[4:0]]) begin
                freq[2] <= wdata_q[12:0];
                freq[3] <= wdata_q[28:16];
            end
            if (write_word[A_WIN_LEN_F0[4:0]])
                win_len[0] <= wdata_q[16:0];
            if (write_word[A_P2_START_F0[4:0]])
                p2_start[0] <= wdata_q[16:0];
            if (write_word[A_P2_LEN_F0[4:0]])
                p2_len[0] <= wdata_q[16:0];
            if (write_word[A_WIN_LEN_F1[4:0]])
                win_len[1] <= wdata_q[16:0];
            if (write_word[A_P2_START_F1[4:0]])
                p2_start[1] <= wdata_q[16:0];
            if (write_word[A_P2_LEN_F1[4:0]])
                p2_len[1] <= wdata_q[16:0];
            if (write_word[A_LOAD_LEN[4:0]])
                load_len <= wdata_q[16:0];

            // the host write wins over the clear from the sequencer
            if (write_word[A_LOAD_CTRL[4:0]]) begin
                load_request <= wdata_q[0];
                refused <= 1'b0;
            end else if (load_clear)
                load_request <= 1'b0;
            if (load_refused)
                refused <= 1'b1;
        end
    end

    // COUNTERS
    wire clear_win = write_word[A_WIN_COUNT[4:0]];
    wire clear_busy = write_word[A_DROP_BUSY[4:0]];
    wire clear_link = write_word[A_DROP_LINK[4:0]];
    wire clear_format = write_word[A_DROP_FORMAT[4:0]];
    wire clear_reset = write_word[A_DROP_RESET[4:0]];
    wire clear_train = write_word[A_DROP_TRAIN[4:0]];
    wire clear_untrained = write_word[A_DROP_UNTRAINED[4:0]];

    reg [31:0] win_count;
    reg [31:0] busy_count;
    reg [31:0] link_count;
    reg [31:0] format_count;
    reg [31:0] reset_count;
    reg [31:0] train_count;
    reg [31:0] untrained_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_count <= 32'd0;
            busy_count <= 32'd0;
            link_count <= 32'd0;
            format_count <= 32'd0;
            reset_count <= 32'd0;
            train_count <= 32'd0;
            untrained_count <= 32'd0;
        end else begin
            win_count <= (clear_win ? 32'd0 : win_count) + {31'd0, window_done};
            busy_count <= (clear_busy ? 32'd0 : busy_count) + {28'd0, drop_busy};
            link_count <= (clear_link ? 32'd0 : link_count) + {27'd0, drop_link};
            format_count <= (clear_format ? 32'd0 : format_count) + {28'd0, drop_format};
            reset_count <= (clear_reset ? 32'd0 : reset_count) + {28'd0, drop_reset};
            train_count <= (clear_train ? 32'd0 : train_count) + {28'd0, drop_train};
            untrained_count <= (clear_untrained ? 32'd0 : untrained_count) + {28'd0, drop_untrained};
        end
    end

    // READ, FIRST STAGE
    // One word of each group of eight is picked here and the group in the last stage. The words sit
    // in flat vectors indexed by the low address bits, so that the pick maps to a tree of 2:1 muxes
    // instead of a decoded select with a wide fanout.
    reg [255:0] sched_words;
    reg [255:0] f1_words;
    reg [255:0] count_words;
    reg [255:0] load_words;
    reg [255:0] maint_words;
    reg [255:0] test_words;

    always @(*) begin
        sched_words = 256'd0;
        sched_words[A_STATUS[2:0] * 32 +: 32] = {16'd0, status};
        sched_words[A_SCHED_CTRL[2:0] * 32 +: 32] = {14'd0, sched_ctrl};
        sched_words[A_SCHED_BAND[2:0] * 32 +: 32] = {21'd0, band};
        sched_words[A_FREQ_OFS01[2:0] * 32 +: 32] = {3'd0, freq[1], 3'd0, freq[0]};
        sched_words[A_FREQ_OFS23[2:0] * 32 +: 32] = {3'd0, freq[3], 3'd0, freq[2]};
        sched_words[A_WIN_LEN_F0[2:0] * 32 +: 32] = {15'd0, win_len[0]};
        sched_words[A_P2_START_F0[2:0] * 32 +: 32] = {15'd0, p2_start[0]};
        sched_words[A_P2_LEN_F0[2:0] * 32 +: 32] = {15'd0, p2_len[0]};

        f1_words = 256'd0;
        f1_words[A_WIN_LEN_F1[2:0] * 32 +: 32] = {15'd0, win_len[1]};
        f1_words[A_P2_START_F1[2:0] * 32 +: 32] = {15'd0, p2_start[1]};
        f1_words[A_P2_LEN_F1[2:0] * 32 +: 32] = {15'd0, p2_len[1]};

        count_words = 256'd0;
        count_words[A_OCC_COUNT[2:0] * 32 +: 32] = occasion_count;
        count_words[A_WIN_COUNT[2:0] * 32 +: 32] = win_count;
        count_words[A_DROP_BUSY[2:0] * 32 +: 32] = busy_count;
        count_words[A_DROP_LINK[2:0] * 32 +: 32] = link_count;
        count_words[A_DROP_FORMAT[2:0] * 32 +: 32] = format_count;
        count_words[A_DROP_RESET[2:0] * 32 +: 32] = reset_count;
        count_words[A_DROP_TRAIN[2:0] * 32 +: 32] = train_count;
        count_words[A_DROP_UNTRAINED[2:0] * 32 +: 32] = untrained_count;

        load_words = 256'd0;
        load_words[A_LOAD_CTRL[2:0] * 32 +: 32] = {30'd0, refused, load_request};
        load_words[A_LOAD_LEN[2:0] * 32 +: 32] = {15'd0, load_len};
        load_words[A_TIMING[2:0] * 32 +: 32] = {3'd0, copy_sfn, copy_fpos};
        load_words[A_ARM_OCC[2:0] * 32 +: 32] = arm_occasion;

        maint_words = 256'd0;
        maint_words[A_CHIP_TAP_A[2:0] * 32 +: 32] = {23'd0, tap_refused_a, 1'b0, chip_tap_a};
        maint_words[A_CHIP_TAP_B[2:0] * 32 +: 32] = {23'd0, tap_refused_b, 1'b0, chip_tap_b};
        maint_words[A_SWEEP_CTRL[2:0] * 32 +: 32] = {29'd0, sweep_done, sweep_refused, sweep_running};
        maint_words[A_SWEEP_A[2:0] * 32 +: 32] = {13'd0, sweep_a};
        maint_words[A_SWEEP_B[2:0] * 32 +: 32] = {13'd0, sweep_b};

        test_words = 256'd0;
        test_words[A_MEMTEST_CTRL[2:0] * 32 +: 32] = {26'd0, test_fail_chip, test_failed, test_done,
                                                      test_invert, test_refused, test_running};
        test_words[A_MEMTEST_FIRST[2:0] * 32 +: 32] = {8'd0, test_first};
        test_words[A_MEMTEST_LAST[2:0] * 32 +: 32] = {8'd0, test_last};
        test_words[A_MEMTEST_FAIL[2:0] * 32 +: 32] = {3'd0, test_fail_bit, test_fail_addr};
        test_words[A_MEMTEST_DIFF[2:0] * 32 +: 32] = test_fail_diff;
    end

    reg [31:0] pick_sched;     // words 0x000 to 0x007
    reg [31:0] pick_f1;        // words 0x008 to 0x00F
    reg [31:0] pick_count;     // words 0x010 to 0x017
    reg [31:0] pick_load;      // words 0x018 to 0x01F
    reg [31:0] pick_maint;     // words 0x020 to 0x027
    reg [31:0] pick_test;      // words 0x028 to 0x02F
    reg [2:0]  group_q;
    reg        mapped_q;
    reg        read_q;
    reg        busy_q;

    always @(posedge clk) begin
        pick_sched <= sched_words[addr_q[2:0] * 32 +: 32];
        pick_f1 <= f1_words[addr_q[2:0] * 32 +: 32];
        pick_count <= count_words[addr_q[2:0] * 32 +: 32];
        pick_load <= load_words[addr_q[2:0] * 32 +: 32];
        pick_maint <= maint_words[addr_q[2:0] * 32 +: 32];
        pick_test <= test_words[addr_q[2:0] * 32 +: 32];
        group_q <= addr_q[5:3];
        mapped_q <= addr_q[13:6] == 8'd0;
    end

    // READ, SECOND STAGE AND ACK
    reg [31:0] picked;

    always @(*) begin
        case (group_q)
            3'd0: picked = pick_sched;
            3'd1: picked = pick_f1;
            3'd2: picked = pick_count;
            3'd3: picked = pick_load;
            3'd4: picked = pick_maint;
            3'd5: picked = pick_test;
            default: picked = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            busy_q <= 1'b0;
            rb_ack <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            read_q <= req_q && !we_q;
            busy_q <= req_q;
            rb_ack <= busy_q;
            rb_rdata <= (read_q && mapped_q) ? picked : 32'd0;
        end
    end
endmodule
