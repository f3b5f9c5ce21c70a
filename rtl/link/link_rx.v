// Sample link receiver from the gearbox beats to the capture FIFO read ports.
module link_rx #(
    parameter [6:0] RESET_TAP = 7'd11   // DELAYF DEL_VALUE of every lane
) (
    // LINK DOMAIN
    input          clk_link,
    input          rst_link_n,
    input          rst_regs_n,      // rst_link_n without the clock-loss hold
    input          rst_keep_n,      // configuration only
    input          rst_count_n,     // as rst_regs_n, for counters that clear synchronously
    input  [35:0]  rx_beat,
    output         link_beat,       // heartbeat for clk_loss
    output [1:0]   lat_probe,       // {FIFO write, frame emitted}
    output         trained,
    output [8:0]   dly_move,        // DELAYF MOVE, lane l in bit l
    output [8:0]   dly_dir,         // DELAYF DIRECTION, 1 = down
    output         dly_loadn,       // DELAYF LOADN, all lanes

    input          rb_req,
    input          rb_we,
    input  [13:0]  rb_addr,
    input  [31:0]  rb_wdata,
    output         rb_ack,
    output [31:0]  rb_rdata,

    // MEMORY DOMAIN
    input          clk_mem,
    input          rst_mem_n,

    input          arm_req,
    input  [18:0]  arm_start_fpos,
    input  [4:0]   arm_sfn_period,
    input  [3:0]   arm_sfn_offset,
    input  [16:0]  arm_win_len,
    input  [31:0]  arm_occasion,
    output         arm_ack,
    output         arm_seen,

    output         cap_up,
    output         cap_a_valid,
    input          cap_a_ready,
    output [63:0]  cap_a_data,
    output         cap_a_sow,
    output         cap_a_eow,
    output         cap_a_err,
    output [5:0]   cap_a_gap,
    output         cap_a_abort,
    output         cap_a_train,
    output [9:0]   cap_a_count,
    output         cap_b_valid,
    input          cap_b_ready,
    output [63:0]  cap_b_data,
    output         cap_b_sow,
    output         cap_b_eow,
    output         cap_b_err,
    output [5:0]   cap_b_gap,
    output         cap_b_abort,
    output         cap_b_train,
    output [9:0]   cap_b_count,

    output         mem_locked,
    output reg     mem_marker,
    output reg     mem_time,        // one cycle per snapshot
    output reg [9:0]  mem_sfn,
    output reg [18:0] mem_fpos,
    output         mem_time_valid
);

    // HEARTBEAT
    // Runs without reset because it must keep going while clk_loss holds
    // rst_link_n. The initial value is the FPGA power-up state.
    /* verilator lint_off PROCASSINIT */
    reg [2:0] heart = 3'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_link)
        heart <= heart + 3'd1;

    assign link_beat = heart[2];

    // FRAMES
    wire         f_valid;
    wire         f_good;
    wire         f_train;
    wire [6:0]   f_seq;
    wire [6:0]   next_seq;
    wire         f_pos_bit;
    wire         f_first;
    wire         f_unlock;
    wire [127:0] f_data;
    wire [7:0]   f_stamp;
    wire [7:0]   cycle;
    wire         locked;
    wire [1:0]   slip;
    wire [1:0]   phase;
    wire         lock_event;
    wire         unlock_event;
    wire         bad_event;
    wire [15:0]  lane_offset;
    wire         hold_lock;
    wire         t_valid;
    wire         t_train;
    wire         t_good;
    wire [119:0] t_err;
    wire [3:0]   t_err8;

    lnk_frame u_frame (
        .clk(clk_link), .rst_n(rst_link_n), .rx_beat(rx_beat),
        .lane_offset(lane_offset), .hold_lock(hold_lock),
        .f_valid(f_valid), .f_good(f_good), .f_train(f_train), .f_seq(f_seq), .f_pos_bit(f_pos_bit),
        .f_first(f_first), .f_unlock(f_unlock), .f_data(f_data), .f_stamp(f_stamp), .cycle(cycle),
        .next_seq(next_seq),
        .locked(locked), .slip(slip), .phase(phase),
        .lock_event(lock_event), .unlock_event(unlock_event), .bad_event(bad_event),
        .t_valid(t_valid), .t_train(t_train), .t_good(t_good), .t_err(t_err), .t_err8(t_err8));

    // ARM REQUEST
    wire arm_req_link;

    sync2 u_arm_req (.clk(clk_link), .rst_n(rst_link_n), .d(arm_req), .q(arm_req_link));

    // WINDOW
    wire        fifo_ready;
    wire        wr_up_a;
    wire        wr_up_b;
    wire        wr_valid;
    wire [71:0] wr_entry_a;
    wire [71:0] wr_entry_b;
    wire [7:0]  wr_stamp;
    wire [1:0]  arm_state;
    wire [18:0] fpos;
    wire [9:0]  sfn;
    wire        pos_valid;
    wire        marker;
    wire        win_open;
    wire [31:0] win_occasion;
    wire        pos_err_event;
    wire        busy_event;
    wire        open_event;
    wire        abort_event;
    wire        train_cut_event;
    wire        ovf_event;
    wire [5:0]  zf_frames;

    lnk_window u_window (
        .clk(clk_link), .rst_n(rst_link_n),
        .f_valid(f_valid), .f_good(f_good), .f_train(f_train), .f_seq(f_seq), .f_pos_bit(f_pos_bit),
        .f_first(f_first), .next_seq(next_seq), .f_data(f_data), .f_stamp(f_stamp),
        .f_unlock(f_unlock), .locked(locked), .lock_gain(lock_event),
        .arm_req(arm_req_link), .arm_start_fpos(arm_start_fpos), .arm_sfn_period(arm_sfn_period),
        .arm_sfn_offset(arm_sfn_offset), .arm_win_len(arm_win_len), .arm_occasion(arm_occasion),
        .arm_state(arm_state),
        .fifo_ready(fifo_ready), .fifo_up(wr_up_a & wr_up_b), .wr_valid(wr_valid),
        .wr_entry_a(wr_entry_a), .wr_entry_b(wr_entry_b),
        .wr_stamp(wr_stamp),
        .fpos(fpos), .sfn(sfn), .pos_valid(pos_valid), .marker(marker),
        .win_open(win_open), .win_occasion(win_occasion),
        .pos_err_event(pos_err_event), .busy_event(busy_event), .open_event(open_event),
        .abort_event(abort_event), .train_cut_event(train_cut_event), .ovf_event(ovf_event),
        .zf_frames(zf_frames));

    // CAPTURE FIFOS
    // Both are written together or not at all, so their entries stay paired.
    wire        wr_ready_a;
    wire        wr_ready_b;
    wire        push = wr_valid & fifo_ready;
    wire [71:0] rd_a;
    wire [71:0] rd_b;
    wire        rd_up_a;
    wire        rd_up_b;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  wr_count_a;        // not needed, fifo_ready covers the write side
    wire [9:0]  wr_count_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fifo_ready = wr_ready_a & wr_ready_b;

    async_fifo #(.WIDTH(72), .ADDR_WIDTH(9)) u_fifo_a (
        .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(push), .wr_ready(wr_ready_a),
        .wr_data(wr_entry_a), .wr_count(wr_count_a), .wr_up(wr_up_a),
        .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_a_valid), .rd_ready(cap_a_ready),
        .rd_data(rd_a), .rd_count(cap_a_count), .rd_up(rd_up_a));

    async_fifo #(.WIDTH(72), .ADDR_WIDTH(9)) u_fifo_b (
        .wr_clk(clk_link), .wr_rst_n(rst_link_n), .wr_valid(push), .wr_ready(wr_ready_b),
        .wr_data(wr_entry_b), .wr_count(wr_count_b), .wr_up(wr_up_b),
        .rd_clk(clk_mem), .rd_rst_n(rst_mem_n), .rd_valid(cap_b_valid), .rd_ready(cap_b_ready),
        .rd_data(rd_b), .rd_count(cap_b_count), .rd_up(rd_up_b));

    assign cap_up = rd_up_a & rd_up_b;

    // ENTRY DECODE
    wire special_a = (rd_a[5:0] == 6'h3F);
    wire special_b = (rd_b[5:0] == 6'h3F);

    assign cap_a_data  = special_a ? 64'd0 : rd_a[71:8];
    assign cap_a_sow   = rd_a[7];
    assign cap_a_eow   = rd_a[6];
    assign cap_a_gap   = special_a ? rd_a[13:8] : rd_a[5:0];
    assign cap_a_err   = special_a & rd_a[14];
    assign cap_a_abort = special_a & rd_a[15];
    assign cap_a_train = special_a & rd_a[16];

    assign cap_b_data  = special_b ? 64'd0 : rd_b[71:8];
    assign cap_b_sow   = rd_b[7];
    assign cap_b_eow   = rd_b[6];
    assign cap_b_gap   = special_b ? rd_b[13:8] : rd_b[5:0];
    assign cap_b_err   = special_b & rd_b[14];
    assign cap_b_abort = special_b & rd_b[15];
    assign cap_b_train = special_b & rd_b[16];

    // ARM ACK AND ECHO
    wire [1:0] arm_state_mem;

    sync2 #(.WIDTH(2)) u_arm_state (.clk(clk_mem), .rst_n(rst_mem_n), .d(arm_state), .q(arm_state_mem));

    assign arm_seen = arm_state_mem[1];
    assign arm_ack  = arm_state_mem[0];

    // RADIO TIMING SNAPSHOT
    // A new snapshot is sent as soon as the last one has been taken, about
    // every twelve cycles. A marker waits in marker_pend for the next one.
    reg         marker_pend;
    wire        snap_ready;
    wire        snap_valid;
    wire [30:0] snap_data;
    wire        snap_marker = marker_pend | marker;

    always @(posedge clk_link or negedge rst_link_n) begin
        if (!rst_link_n)
            marker_pend <= 1'b0;
        else
            marker_pend <= snap_marker & ~snap_ready;
    end

    handshake #(.WIDTH(31)) u_snapshot (
        .src_clk(clk_link), .src_rst_n(rst_link_n), .src_valid(1'b1), .src_ready(snap_ready),
        .src_data({snap_marker, pos_valid, sfn, fpos}),
        .dst_clk(clk_mem), .dst_rst_n(rst_mem_n), .dst_valid(snap_valid), .dst_data(snap_data));

    reg time_valid;

    always @(posedge clk_mem or negedge rst_mem_n) begin
        if (!rst_mem_n) begin
            mem_marker <= 1'b0;
            mem_time   <= 1'b0;
            time_valid <= 1'b0;
            mem_sfn    <= 10'd0;
            mem_fpos   <= 19'd0;
        end else begin
            mem_marker <= snap_valid & snap_data[30];
            mem_time   <= snap_valid;
            if (snap_valid) begin
                time_valid <= snap_data[29];
                mem_sfn    <= snap_data[28:19];
                mem_fpos   <= snap_data[18:0];
            end
        end
    end

    sync2 u_locked (.clk(clk_mem), .rst_n(rst_mem_n), .d(locked), .q(mem_locked));

    assign mem_time_valid = time_valid & mem_locked;

    // TAP CONTROLLER
    // Taps, offsets and the trained flag sit in rst_keep_n, so a link reset, a lost clock or the
    // button keeps them. Its counters take rst_regs_n like the ones in lnk_regs.
    wire        tr_we;
    wire [8:0]  tr_addr;
    wire [31:0] tr_wdata;
    wire [31:0] tr_rdata;
    wire        counters_clear;
    wire        scanning;
    wire        scan_failed;
    wire [8:0]  no_run;

    lnk_train #(.RESET_TAP(RESET_TAP)) u_train (
        .clk(clk_link), .rst_n(rst_link_n), .rst_regs_n(rst_count_n), .rst_keep_n(rst_keep_n),
        .locked(locked), .t_valid(t_valid), .t_train(t_train), .t_good(t_good), .t_err(t_err),
        .t_err8(t_err8), .lane_offset(lane_offset), .hold_lock(hold_lock),
        .dly_move(dly_move), .dly_dir(dly_dir), .dly_loadn(dly_loadn),
        .trained(trained), .scanning(scanning), .scan_failed(scan_failed), .no_run(no_run),
        .train_cut_event(train_cut_event),
        .tr_we(tr_we), .tr_addr(tr_addr), .tr_wdata(tr_wdata), .tr_rdata(tr_rdata),
        .counters_clear(counters_clear));

    // REGISTERS AND PROBE
    reg [7:0] probe_cycles;

    always @(posedge clk_link) begin
        if (push)
            probe_cycles <= cycle - wr_stamp;
    end

    assign lat_probe = {push, f_valid};

    // Counters and registers survive a lost clock, so they take the domain
    // reset without the clock-loss hold.
    lnk_regs u_regs (
        .clk(clk_link), .rst_n(rst_regs_n),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .tr_we(tr_we), .tr_addr(tr_addr), .tr_wdata(tr_wdata), .tr_rdata(tr_rdata),
        .counters_clear(counters_clear),
        .trained(trained), .scanning(scanning), .scan_failed(scan_failed), .no_run(no_run),
        .locked(locked), .pos_valid(pos_valid), .slip(slip), .phase(phase),
        .win_open(win_open), .arm_state(arm_state), .fifo_up(wr_up_a & wr_up_b),
        .sfn(sfn), .fpos(fpos), .win_occasion(win_occasion), .probe_cycles(probe_cycles),
        .lock_event(lock_event), .unlock_event(unlock_event), .bad_event(bad_event),
        .pos_err_event(pos_err_event), .busy_event(busy_event), .open_event(open_event),
        .abort_event(abort_event), .ovf_event(ovf_event), .zf_frames(zf_frames));

endmodule
