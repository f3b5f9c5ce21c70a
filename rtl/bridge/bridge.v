// Speed bridge: two SDRAM channels between the capture FIFOs and the core replay streams.
module bridge #(
    parameter RD_LAT = 7,
    parameter INIT_WAIT = 25000,
    parameter MISS_WAIT = 2048,
    parameter HOLDOFF = 131072,
    parameter RADIO_FRAMES = 307200
) (
    input  wire         clk_mem,
    input  wire         rst_mem_n,
    input  wire         rst_chip_n,         // SDRAM state flag, not cleared by a memory soft reset
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_host,
    input  wire         rst_host_n,

    // REGISTER BUS (clk_mem, target 2)
    input  wire         rb_req,
    input  wire         rb_we,
    input  wire [13:0]  rb_addr,
    input  wire [31:0]  rb_wdata,
    output wire         rb_ack,
    output wire [31:0]  rb_rdata,

    // LINK, MEMORY-DOMAIN SIDE
    input  wire         lnk_locked,
    input  wire         lnk_marker,
    input  wire         lnk_time,
    input  wire         lnk_time_valid,
    input  wire [18:0]  lnk_fpos,
    input  wire [9:0]   lnk_sfn,
    input  wire         lnk_trained,        // clk_link
    output wire         arm_req,
    output wire [18:0]  arm_start,
    output wire [4:0]   arm_period,
    output wire [3:0]   arm_offset,
    output wire [16:0]  arm_len,
    output wire [31:0]  arm_occasion,
    input  wire         arm_ack,
    input  wire         arm_seen,

    input  wire         cap_a_up,
    input  wire         cap_a_valid,
    output wire         cap_a_ready,
    input  wire [63:0]  cap_a_data,
    input  wire         cap_a_sow,
    input  wire         cap_a_eow,
    input  wire         cap_a_err,
    input  wire [5:0]   cap_a_gap,
    input  wire         cap_a_abort,
    input  wire         cap_a_train,
    input  wire         cap_b_up,
    input  wire         cap_b_valid,
    output wire         cap_b_ready,
    input  wire [63:0]  cap_b_data,
    input  wire         cap_b_sow,
    input  wire         cap_b_eow,
    input  wire         cap_b_err,
    input  wire [5:0]   cap_b_gap,
    input  wire         cap_b_abort,
    input  wire         cap_b_train,

    // HOST SAMPLE LOAD (clk_host)
    input  wire         load_valid,
    output wire         load_ready,
    input  wire [31:0]  load_data,

    // CORE (clk_core)
    output wire         rep0_valid,
    input  wire         rep0_ready,
    output wire [31:0]  rep0_data,
    output wire         rep0_ant,
    output wire         rep0_sow,
    output wire         rep0_eow,
    output wire         rep0_pass,
    output wire         rep0_cut,
    output wire         rep1_valid,
    input  wire         rep1_ready,
    output wire [31:0]  rep1_data,
    output wire         rep1_ant,
    output wire         rep1_sow,
    output wire         rep1_eow,
    output wire         rep1_pass,
    output wire         rep1_cut,

    output reg          desc_valid,
    input  wire         desc_ready,
    output wire [31:0]  desc_occasion,
    output wire [9:0]   desc_sfn,
    output wire [3:0]   desc_subframe,
    output wire [1:0]   desc_format,
    output wire [12:0]  desc_band_start,    // band of this occasion, not wrapped
    output wire [2:0]   desc_occ_index,
    output wire [1:0]   desc_occ_log2,
    output wire         desc_h_bank,
    output wire [16:0]  desc_win_len,
    output wire [16:0]  desc_p2_start,
    output wire [16:0]  desc_p2_len,
    output wire [15:0]  desc_link_err,
    output wire         desc_source,
    output wire         desc_zero_filled,
    output wire         desc_drops,
    output wire [15:0]  desc_drop_count,
    output wire         desc_trained,
    output wire [51:0]  desc_freq,

    // DROP COUNT FOR THE HOST, GRAY CODED (clk_mem)
    output reg  [31:0]  drops_gray,

    // SDRAM A AND B, TO SDRAM_IO (clk_mem)
    output wire         sda_cke,
    output wire [3:0]   sda_cmd,
    output wire [1:0]   sda_ba,
    output wire [12:0]  sda_a,
    output wire [3:0]   sda_dqm,
    output wire [31:0]  sda_dq_out,
    output wire         sda_dq_oe,
    input  wire [31:0]  sda_dq_in,
    output wire         sdb_cke,
    output wire [3:0]   sdb_cmd,
    output wire [1:0]   sdb_ba,
    output wire [12:0]  sdb_a,
    output wire [3:0]   sdb_dqm,
    output wire [31:0]  sdb_dq_out,
    output wire         sdb_dq_oe,
    input  wire [31:0]  sdb_dq_in,

    // CHIP CLOCK DELAY CELLS, TO SDRAM_IO (clk_mem)
    output wire         sda_tap_move,
    output wire         sda_tap_dir,
    output wire         sda_tap_loadn,
    output wire         sdb_tap_move,
    output wire         sdb_tap_dir,
    output wire         sdb_tap_loadn
);

    // REGISTERS
    wire        sched_enable;
    wire        sched_valid;
    wire        sched_changed;
    wire [3:0]  sched_subframe;
    wire [18:0] sched_start;
    wire [2:0]  sched_period_log2;
    wire [3:0]  sched_offset;
    wire [1:0]  sched_format;
    wire [10:0] sched_band;
    wire [1:0]  sched_occ_log2;
    wire [3:0]  sched_occasions;
    wire [51:0] sched_freq;
    wire        sched_h_bank;
    wire [16:0] sched_win_len;
    wire [16:0] sched_p2_start;
    wire [16:0] sched_p2_len;
    wire [17:0] sched_p2_end;
    wire        sched_train;
    wire        load_request;
    wire [16:0] load_len;
    wire        load_len_changed;
    wire        load_clear;
    wire        load_refused;
    wire        window_done;
    wire [3:0]  drop_busy;
    wire [4:0]  drop_link;
    wire [3:0]  drop_format;
    wire [3:0]  drop_reset;
    wire [3:0]  drop_train;
    wire [3:0]  drop_untrained;

    // Drops of one cycle (two causes of eight occasions each at most) are counted out one per
    // cycle, so the Gray code changes one bit at a time for the host's synchronizer. Their sum is
    // registered before it meets the owed count.
    reg  [31:0] drops_total;
    reg  [7:0]  drops_owed;
    reg  [5:0]  drops_now;

    always @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            drops_total <= 32'd0;
            drops_owed  <= 8'd0;
            drops_now   <= 6'd0;
            drops_gray  <= 32'd0;
        end else begin
            drops_now <= {2'd0, drop_busy} + {1'd0, drop_link} + {2'd0, drop_format} +
                         {2'd0, drop_reset} + {2'd0, drop_train} + {2'd0, drop_untrained};
            if (drops_owed != 8'd0) begin
                drops_total <= drops_total + 32'd1;
                drops_owed  <= drops_owed - 8'd1 + {2'd0, drops_now};
            end else
                drops_owed  <= {2'd0, drops_now};
            drops_gray <= drops_total ^ (drops_total >> 1);
        end
    end
    wire [31:0] occasion_count;
    wire [3:0]  state;
    wire [18:0] copy_fpos;
    wire [9:0]  copy_sfn;
    wire        copy_valid;
    wire        init_a;
    wire        init_b;
    wire        core_up;
    wire        host_up;

    reg         init_done;              // both controllers, a cycle late

    always @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n)
            init_done <= 1'b0;
        else
            init_done <= init_a && init_b;
    end

    // LINK TRAINED FLAG AND MAINTENANCE
    wire        trained;
    wire        maint_busy;

    sync2 u_trained_sync (.clk(clk_mem), .rst_n(rst_mem_n), .d(lnk_trained), .q(trained));

    wire [1:0]  tap_write;
    wire        sweep_write;
    wire        test_write;
    wire [6:0]  maint_data;
    wire [23:0] test_first;
    wire [23:0] test_last;
    wire [13:0] chip_taps;
    wire [1:0]  tap_refused;
    wire        sweep_running;
    wire        sweep_refused;
    wire        sweep_done;
    wire [37:0] sweep_windows;
    wire        test_running;
    wire        test_refused;
    wire        test_done;
    wire        test_failed;
    wire        test_fail_chip;
    wire [23:0] test_fail_addr;
    wire [4:0]  test_fail_bit;
    wire [31:0] test_fail_diff;

    wire [15:0] status = {4'd0, maint_busy, trained, host_up, core_up, arm_req, lnk_locked, copy_valid,
                          init_done, state};

    bridge_regs u_regs (
        .clk(clk_mem), .rst_n(rst_mem_n),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .sched_enable(sched_enable), .sched_valid(sched_valid), .sched_changed(sched_changed),
        .sched_subframe(sched_subframe), .sched_start(sched_start),
        .sched_period_log2(sched_period_log2), .sched_offset(sched_offset),
        .sched_format(sched_format), .sched_band(sched_band), .sched_h_bank(sched_h_bank),
        .sched_freq(sched_freq), .sched_occ_log2(sched_occ_log2), .sched_occasions(sched_occasions),
        .sched_win_len(sched_win_len), .sched_p2_start(sched_p2_start), .sched_p2_len(sched_p2_len),
        .sched_p2_end(sched_p2_end), .sched_train(sched_train),
        .load_request(load_request), .load_len(load_len), .load_len_changed(load_len_changed),
        .load_clear(load_clear),
        .load_refused(load_refused),
        .window_done(window_done), .drop_busy(drop_busy), .drop_link(drop_link),
        .drop_format(drop_format), .drop_reset(drop_reset), .drop_train(drop_train),
        .drop_untrained(drop_untrained),
        .occasion_count(occasion_count), .arm_occasion(arm_occasion), .status(status),
        .copy_fpos(copy_fpos), .copy_sfn(copy_sfn),
        .tap_write(tap_write), .sweep_write(sweep_write), .test_write(test_write),
        .maint_data(maint_data), .test_first(test_first),
        .test_last(test_last), .chip_tap_a(chip_taps[6:0]), .chip_tap_b(chip_taps[13:7]),
        .tap_refused_a(tap_refused[0]), .tap_refused_b(tap_refused[1]),
        .sweep_running(sweep_running), .sweep_refused(sweep_refused), .sweep_done(sweep_done),
        .sweep_a(sweep_windows[18:0]), .sweep_b(sweep_windows[37:19]),
        .test_running(test_running), .test_refused(test_refused), .test_done(test_done),
        .test_failed(test_failed), .test_fail_chip(test_fail_chip), .test_fail_addr(test_fail_addr),
        .test_fail_bit(test_fail_bit), .test_fail_diff(test_fail_diff));

    // SEQUENCER
    wire         capture_start;
    wire         done_a;
    wire         done_b;
    wire         failed_a;
    wire         failed_b;
    wire         train_a;
    wire         train_b;
    wire [15:0]  err_frames_a;
    wire [15:0]  err_frames_b;
    wire         zero_filled_a;
    wire         zero_filled_b;
    wire         fill_start;
    wire         fill_flush;
    wire         fill_from_host;
    wire         fill_idle_a;
    wire         fill_idle_b;
    wire         fill_ready_a;
    wire         fill_ready_b;
    wire         load_valid_a;
    wire         load_valid_b;
    wire         replay_start;
    wire         replay_cancel;
    wire [17:0]  replay_addr;
    wire [17:0]  replay_len;
    wire         replay_pass;
    wire         replay_idle_a;
    wire         replay_idle_b;
    wire         host_valid;
    wire         host_ready;
    wire [31:0]  host_data;
    wire         seq_desc_valid;
    wire         seq_desc_ready;
    wire [205:0] seq_desc_data;
    wire         desc_taken;

    bridge_seq #(.MISS_WAIT(MISS_WAIT), .HOLDOFF(HOLDOFF), .RADIO_FRAMES(RADIO_FRAMES)) u_seq (
        .clk(clk_mem), .rst_n(rst_mem_n), .init_done(init_done), .maint_busy(maint_busy),
        .sched_enable(sched_enable), .sched_valid(sched_valid), .sched_changed(sched_changed),
        .sched_subframe(sched_subframe), .sched_start(sched_start),
        .sched_period_log2(sched_period_log2), .sched_offset(sched_offset),
        .sched_format(sched_format), .sched_band(sched_band), .sched_h_bank(sched_h_bank),
        .sched_freq(sched_freq), .sched_occ_log2(sched_occ_log2), .sched_occasions(sched_occasions),
        .sched_win_len(sched_win_len), .sched_p2_start(sched_p2_start), .sched_p2_len(sched_p2_len),
        .sched_p2_end(sched_p2_end), .sched_train(sched_train),
        .load_request(load_request), .load_len(load_len), .load_len_changed(load_len_changed),
        .load_clear(load_clear),
        .load_refused(load_refused),
        .lnk_locked(lnk_locked), .lnk_marker(lnk_marker), .lnk_time(lnk_time),
        .lnk_time_valid(lnk_time_valid), .lnk_fpos(lnk_fpos), .lnk_sfn(lnk_sfn), .lnk_trained(trained),
        .arm_req(arm_req), .arm_start(arm_start), .arm_period(arm_period), .arm_offset(arm_offset),
        .arm_len(arm_len), .arm_occasion(arm_occasion), .arm_ack(arm_ack), .arm_seen(arm_seen), .cap_up(cap_a_up && cap_b_up),
        .capture_start(capture_start), .capture_done_a(done_a), .capture_done_b(done_b),
        .capture_failed_a(failed_a), .capture_failed_b(failed_b),
        .capture_train_a(train_a), .capture_train_b(train_b),
        .capture_err_frames(err_frames_a > err_frames_b ? err_frames_a : err_frames_b),
        .capture_zero_filled(zero_filled_a || zero_filled_b),
        .fill_start(fill_start), .fill_flush(fill_flush), .fill_from_host(fill_from_host),
        .fill_idle_a(fill_idle_a), .fill_idle_b(fill_idle_b),
        .fill_ready_a(fill_ready_a), .fill_ready_b(fill_ready_b),
        .load_valid_a(load_valid_a), .load_valid_b(load_valid_b),
        .replay_start(replay_start), .replay_cancel(replay_cancel), .replay_addr(replay_addr),
        .replay_len(replay_len), .replay_pass(replay_pass),
        .replay_idle_a(replay_idle_a), .replay_idle_b(replay_idle_b),
        .host_up(host_up), .host_valid(host_valid), .host_ready(host_ready),
        .core_up(core_up), .desc_valid(seq_desc_valid), .desc_ready(seq_desc_ready),
        .desc_data(seq_desc_data), .desc_taken(desc_taken),
        .drop_busy(drop_busy), .drop_link(drop_link),
        .drop_format(drop_format), .drop_reset(drop_reset), .drop_train(drop_train),
        .drop_untrained(drop_untrained), .window_done(window_done),
        .state(state), .occasion_count(occasion_count),
        .copy_fpos(copy_fpos), .copy_sfn(copy_sfn), .copy_valid(copy_valid));

    // CAPTURE
    wire        word_valid_a;
    wire        word_valid_b;
    wire [31:0] word_data_a;
    wire [31:0] word_data_b;

    capture_expand u_expand_a (
        .clk(clk_mem), .rst_n(rst_mem_n),
        .start(capture_start), .win_len(arm_len), .done(done_a), .failed(failed_a),
        .err_frames(err_frames_a), .zero_filled(zero_filled_a), .train_cut(train_a),
        .cap_up(cap_a_up), .cap_valid(cap_a_valid), .cap_ready(cap_a_ready), .cap_data(cap_a_data),
        .cap_sow(cap_a_sow), .cap_eow(cap_a_eow), .cap_err(cap_a_err), .cap_gap(cap_a_gap),
        .cap_abort(cap_a_abort), .cap_train(cap_a_train),
        .word_valid(word_valid_a), .word_ready(fill_ready_a),
        .word_data(word_data_a));

    capture_expand u_expand_b (
        .clk(clk_mem), .rst_n(rst_mem_n),
        .start(capture_start), .win_len(arm_len), .done(done_b), .failed(failed_b),
        .err_frames(err_frames_b), .zero_filled(zero_filled_b), .train_cut(train_b),
        .cap_up(cap_b_up), .cap_valid(cap_b_valid), .cap_ready(cap_b_ready), .cap_data(cap_b_data),
        .cap_sow(cap_b_sow), .cap_eow(cap_b_eow), .cap_err(cap_b_err), .cap_gap(cap_b_gap),
        .cap_abort(cap_b_abort), .cap_train(cap_b_train),
        .word_valid(word_valid_b), .word_ready(fill_ready_b),
        .word_data(word_data_b));

    // SDRAM CHANNELS
    wire [1:0]  channel_cke;            // chip B in the upper half
    wire [7:0]  channel_cmd;
    wire [3:0]  channel_ba;
    wire [25:0] channel_a;
    wire [7:0]  channel_dqm;
    wire [63:0] channel_dq_out;
    wire [1:0]  channel_dq_oe;
    wire        rep_valid_a;
    wire        rep_valid_b;
    wire [35:0] rep_data_a;
    wire [35:0] rep_data_b;
    wire [9:0]  rep_count_a;
    wire [9:0]  rep_count_b;

    bridge_channel #(.RD_LAT(RD_LAT), .INIT_WAIT(INIT_WAIT)) u_channel_a (
        .clk(clk_mem), .rst_n(rst_mem_n), .rst_chip_n(rst_chip_n), .init_done(init_a),
        .fill_start(fill_start),
        .fill_valid(fill_from_host ? load_valid_a : word_valid_a), .fill_ready(fill_ready_a),
        .fill_data(fill_from_host ? host_data : word_data_a),
        .fill_flush(fill_flush), .fill_idle(fill_idle_a),
        .replay_start(replay_start), .replay_cancel(replay_cancel), .replay_addr(replay_addr),
        .replay_len(replay_len), .replay_pass(replay_pass), .replay_idle(replay_idle_a),
        .rep_valid(rep_valid_a), .rep_data(rep_data_a), .rep_count(rep_count_a),
        .cmd_cke(channel_cke[0]), .cmd_code(channel_cmd[3:0]), .cmd_ba(channel_ba[1:0]),
        .cmd_a(channel_a[12:0]), .cmd_dqm(channel_dqm[3:0]), .dq_out(channel_dq_out[31:0]),
        .dq_oe(channel_dq_oe[0]), .dq_in(sda_dq_in));

    bridge_channel #(.RD_LAT(RD_LAT), .INIT_WAIT(INIT_WAIT)) u_channel_b (
        .clk(clk_mem), .rst_n(rst_mem_n), .rst_chip_n(rst_chip_n), .init_done(init_b),
        .fill_start(fill_start),
        .fill_valid(fill_from_host ? load_valid_b : word_valid_b), .fill_ready(fill_ready_b),
        .fill_data(fill_from_host ? host_data : word_data_b),
        .fill_flush(fill_flush), .fill_idle(fill_idle_b),
        .replay_start(replay_start), .replay_cancel(replay_cancel), .replay_addr(replay_addr),
        .replay_len(replay_len), .replay_pass(replay_pass), .replay_idle(replay_idle_b),
        .rep_valid(rep_valid_b), .rep_data(rep_data_b), .rep_count(rep_count_b),
        .cmd_cke(channel_cke[1]), .cmd_code(channel_cmd[7:4]), .cmd_ba(channel_ba[3:2]),
        .cmd_a(channel_a[25:13]), .cmd_dqm(channel_dqm[7:4]), .dq_out(channel_dq_out[63:32]),
        .dq_oe(channel_dq_oe[1]), .dq_in(sdb_dq_in));

    // SWEEP AND MEMORY TEST
    // The engine drives the pins from controllers of its own while the sequencer is held idle.
    wire        bridge_idle = init_done && state == 4'd1 && fill_idle_a && fill_idle_b &&
                              replay_idle_a && replay_idle_b;

    mem_check #(.RD_LAT(RD_LAT), .INIT_WAIT(INIT_WAIT)) u_check (
        .clk(clk_mem), .rst_n(rst_mem_n), .rst_chip_n(rst_chip_n),
        .tap_write(tap_write), .sweep_write(sweep_write), .test_write(test_write),
        .write_data(maint_data), .test_first(test_first), .test_last(test_last),
        .bridge_idle(bridge_idle), .maint_busy(maint_busy),
        .taps(chip_taps), .tap_refused(tap_refused), .sweep_running(sweep_running),
        .sweep_refused(sweep_refused), .sweep_done(sweep_done), .windows(sweep_windows),
        .test_running(test_running), .test_refused(test_refused), .test_done(test_done),
        .test_failed(test_failed), .fail_chip(test_fail_chip), .fail_addr(test_fail_addr),
        .fail_bit(test_fail_bit), .fail_diff(test_fail_diff),
        .tap_move({sdb_tap_move, sda_tap_move}), .tap_dir({sdb_tap_dir, sda_tap_dir}),
        .tap_loadn({sdb_tap_loadn, sda_tap_loadn}),
        .chan_cke(channel_cke), .chan_cmd(channel_cmd), .chan_ba(channel_ba), .chan_a(channel_a),
        .chan_dqm(channel_dqm), .chan_dq_out(channel_dq_out), .chan_dq_oe(channel_dq_oe),
        .pin_cke({sdb_cke, sda_cke}), .pin_cmd({sdb_cmd, sda_cmd}), .pin_ba({sdb_ba, sda_ba}),
        .pin_a({sdb_a, sda_a}), .pin_dqm({sdb_dqm, sda_dqm}), .pin_dq_out({sdb_dq_out, sda_dq_out}),
        .pin_dq_oe({sdb_dq_oe, sda_dq_oe}), .pin_dq_in({sdb_dq_in, sda_dq_in}));

    // REPLAY FIFOS
    // The drain checks the write count instead of wr_ready. The read-side counts are not needed.
    wire        rep_up_a;
    wire        rep_up_b;
    wire        rep_rd_up_a;
    wire        rep_rd_up_b;
    wire [35:0] rep_out_a;
    wire [35:0] rep_out_b;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        rep_ready_a;
    wire        rep_ready_b;
    wire [9:0]  rep_rd_count_a;
    wire [9:0]  rep_rd_count_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign core_up = rep_up_a && rep_up_b;

    async_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) u_replay_a (
        .wr_clk(clk_mem), .wr_rst_n(rst_mem_n), .wr_valid(rep_valid_a), .wr_ready(rep_ready_a),
        .wr_data(rep_data_a), .wr_count(rep_count_a), .wr_up(rep_up_a),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_valid(rep0_valid), .rd_ready(rep0_ready),
        .rd_data(rep_out_a), .rd_count(rep_rd_count_a), .rd_up(rep_rd_up_a));

    async_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) u_replay_b (
        .wr_clk(clk_mem), .wr_rst_n(rst_mem_n), .wr_valid(rep_valid_b), .wr_ready(rep_ready_b),
        .wr_data(rep_data_b), .wr_count(rep_count_b), .wr_up(rep_up_b),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_valid(rep1_valid), .rd_ready(rep1_ready),
        .rd_data(rep_out_b), .rd_count(rep_rd_count_b), .rd_up(rep_rd_up_b));

    assign {rep0_pass, rep0_eow, rep0_sow, rep0_ant, rep0_data} = rep_out_a;
    assign {rep1_pass, rep1_eow, rep1_sow, rep1_ant, rep1_data} = rep_out_b;

    // REPLAY CUT
    // The read side of a replay FIFO drops asynchronously when the memory domain resets, so it is
    // synchronized before the edge is taken. A core reset clears the detector and gives no pulse.
    wire [1:0] rep_up_core;
    reg  [1:0] rep_up_seen;

    sync2 #(.WIDTH(2)) u_cut_sync (
        .clk(clk_core), .rst_n(rst_core_n), .d({rep_rd_up_b, rep_rd_up_a}), .q(rep_up_core));

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            rep_up_seen <= 2'b00;
        else
            rep_up_seen <= rep_up_core;
    end

    assign rep0_cut = rep_up_seen[0] && !rep_up_core[0];
    assign rep1_cut = rep_up_seen[1] && !rep_up_core[1];

    // HOST LOAD FIFO
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] load_count_host;
    wire [9:0] load_count_mem;
    wire       load_up_host;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        load_out_valid;
    wire [31:0] load_out_data;
    reg         host_word_valid;
    reg  [31:0] host_word;
    // The FIFO is popped only into an empty register, so its read enable is a flop. One word in two
    // cycles is far above the USB rate.
    wire        host_free = !host_word_valid;

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) u_load (
        .wr_clk(clk_host), .wr_rst_n(rst_host_n), .wr_valid(load_valid), .wr_ready(load_ready),
        .wr_data(load_data), .wr_count(load_count_host), .wr_up(load_up_host),
        .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(load_out_valid), .rd_ready(host_free),
        .rd_data(load_out_data), .rd_count(load_count_mem), .rd_up(host_up));

    // the block RAM output is registered before the router
    always @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n)
            host_word_valid <= 1'b0;
        else if (host_free)
            host_word_valid <= load_out_valid;
        else if (host_ready)
            host_word_valid <= 1'b0;
    end

    always @(posedge clk_mem) begin
        if (host_free)
            host_word <= load_out_data;
    end

    assign host_valid = host_word_valid;
    assign host_data = host_word;

    // WINDOW DESCRIPTOR
    wire         desc_strobe;
    wire [205:0] desc_word;
    wire         desc_up_n;

    handshake #(.WIDTH(206)) u_desc (
        .src_clk(clk_mem), .src_rst_n(rst_mem_n), .src_valid(seq_desc_valid),
        .src_ready(seq_desc_ready), .src_data(seq_desc_data),
        .dst_clk(clk_core), .dst_rst_n(rst_core_n), .dst_valid(desc_strobe), .dst_data(desc_word));

    reset_sync u_desc_rst (.clk(clk_core), .rst_n(rst_mem_n & rst_core_n), .rst_sync_n(desc_up_n));

    always @(posedge clk_core or negedge desc_up_n) begin
        if (!desc_up_n)
            desc_valid <= 1'b0;
        else if (desc_strobe)
            desc_valid <= 1'b1;
        else if (desc_ready)
            desc_valid <= 1'b0;
    end

    assign {desc_occasion, desc_sfn, desc_subframe, desc_format, desc_band_start, desc_occ_index,
            desc_occ_log2, desc_h_bank, desc_win_len, desc_p2_start, desc_p2_len, desc_link_err,
            desc_source, desc_zero_filled, desc_drops, desc_drop_count, desc_trained,
            desc_freq} = desc_word;

    pulse_sync u_desc_taken (
        .src_clk(clk_core), .src_rst_n(rst_core_n), .src_pulse(desc_valid && desc_ready),
        .dst_clk(clk_mem), .dst_rst_n(rst_mem_n), .dst_pulse(desc_taken));
endmodule
