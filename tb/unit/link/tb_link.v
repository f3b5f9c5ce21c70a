// Link receiver testbench with its own frame source, gearbox model and memory-side checker.
`timescale 1ns/1ps
module tb_link;

    // CLOCKS
    // The front end and the link share the forwarded clock. The memory
    // clock drifts against it by about 250 ppm.
    reg clk_fe  = 1'b0;
    reg clk_mem = 1'b0;
    reg fwd_on  = 1'b1;
    reg link_en = 1'b0;

    always #4.069 clk_fe = ~clk_fe;
    always #4.068 clk_mem = ~clk_mem;

    wire eclk_stop;
    wire clkdiv_rst;

    always @(negedge clk_fe)
        link_en <= fwd_on & ~eclk_stop;

    wire clk_link = clk_fe & link_en;

    // RESETS
    reg  rst_button_n = 1'b0;
    reg  soft_link_n  = 1'b1;
    reg  soft_mem_n   = 1'b1;
    wire link_hold_n;
    wire rst_link_n;
    wire rst_regs_n;
    wire rst_mem_n;
    wire rst_board_n;
    wire rst_keep_n;

    reset_sync u_rst_link (.clk(clk_link), .rst_n(rst_button_n & soft_link_n & link_hold_n), .rst_sync_n(rst_link_n));
    reset_sync u_rst_regs (.clk(clk_link), .rst_n(rst_button_n & soft_link_n), .rst_sync_n(rst_regs_n));
    reset_sync u_rst_mem  (.clk(clk_mem),  .rst_n(rst_button_n & soft_mem_n), .rst_sync_n(rst_mem_n));
    reset_sync u_rst_board (.clk(clk_mem), .rst_n(rst_button_n), .rst_sync_n(rst_board_n));
    reset_sync u_rst_keep (.clk(clk_link), .rst_n(rst_button_n), .rst_sync_n(rst_keep_n));

    // FRAME SOURCE
    integer     cycle_fe = 0;
    reg  [1:0]  src_beat = 2'd0;
    reg  [18:0] src_fpos = 19'd30720 - 19'd1400;
    reg  [9:0]  src_sfn  = 10'd5;
    reg  [95:0] queue [0:8];
    // Four bits of slack ahead of every frame let a lane run one bit early.
    integer     queue_len = 20;
    reg  [35:0] rx_beat = 36'd0;
    integer     corrupt_left = 0;
    reg         slip_req = 1'b0;
    reg         impaired [0:4095];
    integer     beat_edge [0:255];
    integer     beat_pos  [0:255];
    integer     l;
    integer     i;

    // Training frames go out while src_fpos is in [train_from, train_to). Lane l runs
    // lane_skew[l] bits behind lane 8, and each lane's last 128 words are kept by seq.
    reg  [18:0] train_from = 19'd0;
    reg  [18:0] train_to   = 19'd0;
    integer     lane_skew [0:7];
    reg  [15:0] sent_word [0:1151];       // lane l, seq s at 128 l + s
    reg         is_train;

    function [15:0] sample;
        input [18:0] f;
        input [9:0]  sfn_in;
        input integer lane;
        reg [31:0] h;
        begin
            h = {13'd0, f} * 32'd2654435761 + lane * 32'd40503;
            case (lane)
                0:       sample = f[15:0];
                1:       sample = {f[18:16], sfn_in, 3'b101};
                default: sample = h[23:8];
            endcase
        end
    endfunction

    function [3:0] crc4;
        input [11:0] bits;
        integer n;
        begin
            crc4 = 4'd0;
            for (n = 11; n >= 0; n = n - 1)
                if (crc4[3] ^ bits[n]) crc4 = {crc4[2:0], 1'b0} ^ 4'h3;
                else                   crc4 = {crc4[2:0], 1'b0};
        end
    endfunction

    function [7:0] crc8;
        input [23:0] bits;
        integer n;
        begin
            crc8 = 8'd0;
            for (n = 23; n >= 0; n = n - 1)
                if (crc8[7] ^ bits[n]) crc8 = {crc8[6:0], 1'b0} ^ 8'h07;
                else                   crc8 = {crc8[6:0], 1'b0};
        end
    endfunction

    function [15:0] scramble_bits;
        input [6:0] seq;
        input integer lane;
        reg [14:0] state;
        integer n;
        begin
            state = {seq, 8'hA5};
            scramble_bits = 16'd0;
            for (n = 0; n < 128; n = n + 1) begin
                if (n / 16 == lane)
                    scramble_bits[15 - (n % 16)] = state[14];
                state = {state[13:0], state[14] ^ state[13]};
            end
        end
    endfunction

    reg [15:0] header;
    reg [31:0] posword;
    reg [15:0] lane_word;
    integer    extra;

    always @(posedge clk_fe) begin
        cycle_fe = cycle_fe + 1;

        // take one beat
        for (l = 0; l < 9; l = l + 1) begin
            rx_beat[4*l +: 4] <= queue[l][95:92];
            queue[l] = queue[l] << 4;
        end
        queue_len = queue_len - 4;

        // append a frame every fourth cycle
        src_beat <= src_beat + 2'd1;
        if (src_beat == 2'd3) begin
            posword = {src_sfn, src_fpos[18:5], crc8({src_sfn, src_fpos[18:5]})};
            is_train = (src_fpos >= train_from) && (src_fpos < train_to);
            header  = {2'b11, is_train, src_fpos[6:0], src_fpos == 19'd0, posword[31 - src_fpos[4:0]], 4'd0};
            header[3:0] = crc4(header[15:4]);
            // corrupted headers, and the frames that relock needs after them
            if (corrupt_left > 0) begin
                header[0] = ~header[0];
                corrupt_left = corrupt_left - 1;
                for (i = 0; i < 5; i = i + 1)
                    impaired[(src_fpos + i) % 4096] = 1'b1;
            end
            extra = slip_req ? 1 : 0;
            if (slip_req)
                for (i = 0; i < 12; i = i + 1)
                    impaired[(src_fpos + i) % 4096] = 1'b1;
            slip_req = 1'b0;
            for (l = 0; l < 9; l = l + 1) begin
                if (l == 8)
                    lane_word = header;
                else if (is_train)
                    lane_word = scramble_bits(src_fpos[6:0], l);
                else
                    lane_word = sample(src_fpos, src_sfn, l) ^ scramble_bits(src_fpos[6:0], l);
                sent_word[128 * l + src_fpos[6:0]] = lane_word;
                queue[l] = queue[l] | (({80'd0, lane_word} << (80 - extra)) >> (queue_len + (l == 8 ? 0 : lane_skew[l])));
            end
            beat_edge[src_fpos % 256] = cycle_fe + 2 + (queue_len + extra + 15) / 4;
            beat_pos[src_fpos % 256]  = (queue_len + extra + 15) % 4;
            queue_len = queue_len + 16 + extra;
            if (src_fpos == 19'd307199) begin
                src_fpos <= 19'd0;
                src_sfn  <= src_sfn + 10'd1;
            end else begin
                src_fpos <= src_fpos + 19'd1;
            end
        end
    end

    // DUT
    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [13:0] rb_addr = 14'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        link_beat;
    wire [1:0]  lat_probe;

    reg         arm_req = 1'b0;
    reg  [18:0] arm_start_fpos = 19'd0;
    reg  [4:0]  arm_sfn_period = 5'd1;
    reg  [3:0]  arm_sfn_offset = 4'd0;
    reg  [16:0] arm_win_len = 17'd0;
    reg  [31:0] arm_occasion = 32'd0;
    wire        arm_ack;
    wire        arm_seen;

    wire        cap_up;
    wire        cap_a_valid, cap_b_valid;
    reg         cap_a_ready = 1'b0, cap_b_ready = 1'b0;
    wire [63:0] cap_a_data, cap_b_data;
    wire        cap_a_sow, cap_a_eow, cap_a_err, cap_a_abort, cap_a_train;
    wire        cap_b_sow, cap_b_eow, cap_b_err, cap_b_abort, cap_b_train;
    wire        trained;
    wire [8:0]  dly_move, dly_dir;
    wire        dly_loadn;
    wire [5:0]  cap_a_gap, cap_b_gap;
    wire [9:0]  cap_a_count, cap_b_count;
    wire        mem_locked;
    wire        mem_marker;
    wire [9:0]  mem_sfn;
    wire [18:0] mem_fpos;
    wire        mem_time_valid;
    wire        link_up;
    wire        lost_event;

    link_rx dut (
        .clk_link(clk_link), .rst_link_n(rst_link_n), .rst_regs_n(rst_regs_n), .rst_keep_n(rst_keep_n),
        .rst_count_n(rst_regs_n),
        .rx_beat(rx_beat), .link_beat(link_beat), .lat_probe(lat_probe),
        .trained(trained), .dly_move(dly_move), .dly_dir(dly_dir), .dly_loadn(dly_loadn),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
        .arm_req(arm_req), .arm_start_fpos(arm_start_fpos), .arm_sfn_period(arm_sfn_period),
        .arm_sfn_offset(arm_sfn_offset), .arm_win_len(arm_win_len), .arm_occasion(arm_occasion),
        .arm_ack(arm_ack), .arm_seen(arm_seen),
        .cap_up(cap_up),
        .cap_a_valid(cap_a_valid), .cap_a_ready(cap_a_ready), .cap_a_data(cap_a_data),
        .cap_a_sow(cap_a_sow), .cap_a_eow(cap_a_eow), .cap_a_err(cap_a_err), .cap_a_gap(cap_a_gap),
        .cap_a_abort(cap_a_abort), .cap_a_train(cap_a_train), .cap_a_count(cap_a_count),
        .cap_b_valid(cap_b_valid), .cap_b_ready(cap_b_ready), .cap_b_data(cap_b_data),
        .cap_b_sow(cap_b_sow), .cap_b_eow(cap_b_eow), .cap_b_err(cap_b_err), .cap_b_gap(cap_b_gap),
        .cap_b_abort(cap_b_abort), .cap_b_train(cap_b_train), .cap_b_count(cap_b_count),
        .mem_locked(mem_locked), .mem_marker(mem_marker), .mem_sfn(mem_sfn), .mem_fpos(mem_fpos),
        .mem_time_valid(mem_time_valid));

    clk_loss u_clk_loss (
        .clk(clk_mem), .rst_n(rst_board_n), .link_beat(link_beat), .link_hold_n(link_hold_n),
        .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst), .link_up(link_up), .lost_event(lost_event));

    // LATENCY
    // Measured on every good frame written, from the edge that captures the
    // frame's fourth beat to the edge that writes the FIFO. Sampled on the
    // falling edge to stay clear of the source counter update.
    integer lat_min = 1000, lat_max = -1000;
    integer bits_min = 1000, bits_max = -1000;
    integer lat_now, bits_now, lat_frames = 0;
    reg [18:0] wr_fpos;

    always @(negedge clk_link) begin
        if (lat_probe[1] && dut.u_window.wr_entry_a[5:0] != 6'h3F) begin
            wr_fpos  = {dut.u_window.wr_entry_a[66:64], dut.u_window.wr_entry_a[71:56]};
            lat_now  = cycle_fe + 1 - beat_edge[wr_fpos % 256];
            bits_now = 4 * lat_now + 3 - beat_pos[wr_fpos % 256];
            if (lat_now < lat_min) lat_min = lat_now;
            if (lat_now > lat_max) lat_max = lat_now;
            if (bits_now < bits_min) bits_min = bits_now;
            if (bits_now > bits_max) bits_max = bits_now;
            lat_frames = lat_frames + 1;
        end
    end

    // MEMORY-SIDE ARM
    integer win_start;
    integer win_len_q;
    integer win_sfn;
    integer arms = 0;

    always @(posedge clk_mem) begin
        if (arm_req && arm_ack)
            arm_req <= 1'b0;
    end

    // CAPTURE CHECKERS
    integer errors = 0;
    integer windows_ok = 0;
    integer windows_abort = 0;
    integer windows_cut = 0;
    integer windows_train = 0;
    integer windows_train_b = 0;
    integer windows_train_open = 0;
    integer err_frames = 0;
    integer gap_frames = 0;
    reg     checker_on = 1'b1;

    reg        in_a = 1'b0, in_b = 1'b0;
    integer    pos_a, pos_b, sfn_a;
    reg [63:0] expect_a, expect_b;

    reg reader_stall = 1'b0;

    always @(posedge clk_mem) begin
        cap_a_ready <= !reader_stall && ($random & 3) != 0;
        cap_b_ready <= !reader_stall && ($random & 3) != 0;
    end

    always @(posedge clk_mem) begin
        if (!cap_up) begin
            if (in_a) windows_cut = windows_cut + 1;
            in_a <= 1'b0;
        end else if (cap_a_valid && cap_a_ready && checker_on) begin
            if (!in_a && !cap_a_sow) begin
                $display("FAIL A: entry outside a window at %0t", $time);
                errors = errors + 1;
            end else if (cap_a_abort) begin
                in_a <= 1'b0;
                windows_abort = windows_abort + 1;
                if (cap_a_train)
                    windows_train = windows_train + 1;
                if (cap_a_train && cap_a_sow)
                    windows_train_open = windows_train_open + 1;
            end else begin
                if (cap_a_sow) begin
                    pos_a = win_start;
                    if (in_a) begin
                        $display("FAIL A: sow inside a window");
                        errors = errors + 1;
                    end
                end
                if (cap_a_gap > 6'd32) begin
                    $display("FAIL A: gap %0d", cap_a_gap);
                    errors = errors + 1;
                end
                for (i = 0; i < cap_a_gap; i = i + 1)
                    if (!impaired[(pos_a + i) % 4096]) begin
                        $display("FAIL A: zero-filled frame %0d was sent intact", pos_a + i);
                        errors = errors + 1;
                    end
                pos_a = pos_a + cap_a_gap;
                gap_frames = gap_frames + cap_a_gap;
                expect_a = {sample(pos_a, win_sfn, 0), sample(pos_a, win_sfn, 1),
                            sample(pos_a, win_sfn, 2), sample(pos_a, win_sfn, 3)};
                if (cap_a_err) begin
                    err_frames = err_frames + 1;
                    if (cap_a_data != 64'd0 || !impaired[pos_a % 4096]) begin
                        $display("FAIL A: err frame at %0d (impaired %0d)", pos_a, impaired[pos_a % 4096]);
                        errors = errors + 1;
                    end
                end else if (cap_a_data != expect_a) begin
                    $display("FAIL A: frame %0d data %h expected %h at %0t", pos_a, cap_a_data, expect_a, $time);
                    errors = errors + 1;
                end
                if (cap_a_eow) begin
                    if (pos_a != win_start + win_len_q - 1) begin
                        $display("FAIL A: eow at %0d", pos_a);
                        errors = errors + 1;
                    end
                    windows_ok = windows_ok + 1;
                end
                in_a  <= !cap_a_eow;
                pos_a = pos_a + 1;
            end
        end
    end

    always @(posedge clk_mem) begin
        if (!cap_up) begin
            in_b <= 1'b0;
        end else if (cap_b_valid && cap_b_ready && checker_on) begin
            if (!in_b && !cap_b_sow) begin
                $display("FAIL B: entry outside a window at %0t", $time);
                errors = errors + 1;
            end else if (cap_b_abort) begin
                in_b <= 1'b0;
                if (cap_b_train)
                    windows_train_b = windows_train_b + 1;
            end else begin
                if (cap_b_sow)
                    pos_b = win_start;
                pos_b = pos_b + cap_b_gap;
                expect_b = {sample(pos_b, win_sfn, 4), sample(pos_b, win_sfn, 5),
                            sample(pos_b, win_sfn, 6), sample(pos_b, win_sfn, 7)};
                if (cap_b_err ? (cap_b_data != 64'd0) : (cap_b_data != expect_b)) begin
                    $display("FAIL B: frame %0d data %h expected %h", pos_b, cap_b_data, expect_b);
                    errors = errors + 1;
                end
                in_b  <= !cap_b_eow;
                pos_b = pos_b + 1;
            end
        end
    end

    // RADIO TIMING COPY
    integer    markers = 0;
    reg [9:0]  marker_sfn;
    reg [18:0] marker_fpos;

    always @(posedge clk_mem) begin
        if (mem_marker) begin
            markers = markers + 1;
            marker_sfn  = mem_sfn;
            marker_fpos = mem_fpos;
        end
    end

    // TRAINING JUDGEMENT
    // The lane offsets and hold_lock are forced, so the checks hold whatever the tap controller
    // does. Each frame's errors at the three offsets are worked out from the words sent around it.
    reg  [15:0] offset_set = 16'd0;
    reg         hold_set   = 1'b0;
    reg         err_check_on = 1'b0;
    integer     err_checks = 0;
    integer     own_zero = 0;
    integer     other_errors = 0;
    integer     train_frames = 0;
    integer     held_frames = 0;
    integer     train_cuts = 0;
    integer     unlocks_held = 0;
    integer     pos_drops = 0;
    reg         watch_pos = 1'b0;
    integer     el;
    integer     o;
    integer     k;
    reg  [6:0]  err_seq;
    reg  [6:0]  prev_seq;
    reg  [6:0]  next_seq_tb;
    reg  [47:0] around;
    reg  [15:0] taken;
    reg  [4:0]  expect_err;
    reg  [3:0]  expect_err8;
    reg  [15:0] sent_header;

    initial begin
        force dut.lane_offset = offset_set;
        force dut.hold_lock   = hold_set;
    end

    function [4:0] ones;
        input [15:0] bits;
        integer n;
        begin
            ones = 5'd0;
            for (n = 0; n < 16; n = n + 1)
                ones = ones + {4'd0, bits[n]};
        end
    endfunction

    always @(negedge clk_link) begin
        if (dut.train_cut_event)
            train_cuts = train_cuts + 1;
        if (dut.unlock_event && hold_set)
            unlocks_held = unlocks_held + 1;
        if (watch_pos && !dut.pos_valid)
            pos_drops = pos_drops + 1;
        if (dut.t_valid && dut.t_train) begin
            if (dut.t_good)
                train_frames = train_frames + 1;
            else
                held_frames = held_frames + 1;
        end
        if (dut.t_valid && err_check_on) begin
            err_seq     = dut.f_seq;
            prev_seq    = err_seq - 7'd1;
            next_seq_tb = err_seq + 7'd1;
            for (el = 0; el < 8; el = el + 1)
                for (o = 0; o < 3; o = o + 1) begin
                    around = {sent_word[128 * el + prev_seq], sent_word[128 * el + err_seq],
                              sent_word[128 * el + next_seq_tb]};
                    k = o - 1 - lane_skew[el];
                    taken = around[31 - k -: 16];
                    expect_err = ones(taken ^ scramble_bits(err_seq, el));
                    if (dut.t_err[15 * el + 5 * o +: 5] != expect_err) begin
                        $display("FAIL t_err lane %0d offset %0d seq %0d: %0d expected %0d", el, o - 1, err_seq,
                                 dut.t_err[15 * el + 5 * o +: 5], expect_err);
                        errors = errors + 1;
                    end
                    if (dut.t_train && k == 0 && expect_err == 0)
                        own_zero = own_zero + 1;
                    if (dut.t_train && k != 0 && expect_err != 0)
                        other_errors = other_errors + 1;
                end
            sent_header = sent_word[128 * 8 + err_seq];
            expect_err = ones({6'd0, sent_header[15:6] ^ {3'b111, err_seq}}) +
                         {4'd0, crc4(sent_header[15:4]) != sent_header[3:0]};
            expect_err8 = expect_err[3:0];
            if (dut.t_err8 != expect_err8) begin
                $display("FAIL t_err8 seq %0d: %0d expected %0d", err_seq, dut.t_err8, expect_err8);
                errors = errors + 1;
            end
            err_checks = err_checks + 1;
        end
    end

    // REGISTER ACCESS
    reg [31:0] rd_value;

    task reg_read(input [13:0] addr);
        integer wait_cycles;
        begin
            @(negedge clk_link);
            rb_req  = 1'b1;
            rb_we   = 1'b0;
            rb_addr = addr;
            @(negedge clk_link);
            rb_req = 1'b0;
            wait_cycles = 1;
            while (!rb_ack && wait_cycles < 16) begin
                @(negedge clk_link);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_ack) begin
                $display("FAIL register %h: no ack", addr);
                errors = errors + 1;
            end
            rd_value = rb_rdata;
        end
    endtask

    task reg_write(input [13:0] addr, input [31:0] value);
        integer wait_cycles;
        begin
            @(negedge clk_link);
            rb_req   = 1'b1;
            rb_we    = 1'b1;
            rb_addr  = addr;
            rb_wdata = value;
            @(negedge clk_link);
            rb_req = 1'b0;
            wait_cycles = 1;
            while (!rb_ack && wait_cycles < 16) begin
                @(negedge clk_link);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_ack) begin
                $display("FAIL register write %h: no ack", addr);
                errors = errors + 1;
            end
        end
    endtask

    // Writes that reach the tap controller, as word address and data
    integer    train_writes = 0;
    reg [8:0]  train_write_addr;
    reg [31:0] train_write_data;

    always @(negedge clk_link) begin
        if (dut.tr_we) begin
            train_writes     = train_writes + 1;
            train_write_addr = dut.tr_addr;
            train_write_data = dut.tr_wdata;
        end
    end

    // SCENARIO TASKS
    integer t_return;
    integer relock_max = 0;
    integer relock_now;
    integer relocks = 0;

    task wait_frames(input integer n);
        begin
            repeat (4 * n) @(posedge clk_fe);
        end
    endtask

    task wait_timing;
        integer guard;
        begin
            guard = 0;
            while (!mem_time_valid && guard < 200000) begin
                @(posedge clk_mem);
                guard = guard + 1;
            end
            if (!mem_time_valid) begin
                $display("FAIL no lock and position after %0d cycles", guard);
                errors = errors + 1;
            end
        end
    endtask

    // Stop the forwarded clock, move the source while it is away, bring it
    // back and time the relock up to a valid position in clk_mem.
    task clock_loss(input integer ns_off);
        begin
            fwd_on = 1'b0;
            #(ns_off);
            @(negedge clk_fe);
            fwd_on = 1'b1;
            t_return = $time;
            #200;
            wait_timing;
            relock_now = $time - t_return;
            if (relock_now > relock_max) relock_max = relock_now;
            relocks = relocks + 1;
        end
    endtask

    // Move the source to 129 to 256 frames before subframe 1. The jump is a
    // multiple of 128 frames, so headers stay good and only the position
    // word disagrees.
    task approach;
        begin
            @(negedge clk_fe);
            src_fpos = 19'd30464 + {12'd0, src_fpos[6:0]};
        end
    endtask

    task arm(input integer start, input integer len, input integer occ);
        begin
            @(posedge clk_mem);
            arm_start_fpos <= start;
            arm_sfn_period <= 5'd1;
            arm_sfn_offset <= 4'd0;
            arm_win_len    <= len;
            arm_occasion   <= occ;
            win_start = start;
            win_sfn   = src_sfn;
            win_len_q = len;
            @(posedge clk_mem);
            arm_req <= 1'b1;
            arms = arms + 1;
        end
    endtask

    // Lane l runs offsets[2l +: 2] bits behind lane 8 (0, 1 = +1, 3 = -1), and the receiver is
    // given the same offsets.
    task set_offsets(input [15:0] offsets);
        integer n;
        begin
            @(negedge clk_fe);
            for (n = 0; n < 8; n = n + 1)
                lane_skew[n] = (offsets[2*n +: 2] == 2'd1) ? 1 : (offsets[2*n +: 2] == 2'd3) ? -1 : 0;
            offset_set = offsets;
        end
    endtask

    task expect_count(input [13:0] addr, input integer low, input [8*12:1] name);
        begin
            reg_read(addr);
            $display("  %0s = %0d", name, rd_value);
            if (rd_value < low) begin
                $display("FAIL %0s below %0d", name, low);
                errors = errors + 1;
            end
        end
    endtask

    // SCENARIO
    integer run;
    integer start_now;
    integer ok_before;
    integer pos_err_before;
    integer frames_before;
    integer train_before;
    integer cuts_before;
    integer unlocks_before;
    integer bad_before;
    reg [31:0] read_train;
    reg [31:0] read_other;

    initial begin
        for (i = 0; i < 4096; i = i + 1)
            impaired[i] = 1'b0;
        for (l = 0; l < 9; l = l + 1)
            queue[l] = 96'd0;
        for (l = 0; l < 8; l = l + 1)
            lane_skew[l] = 0;

        #100 rst_button_n = 1'b1;

        // power-up lock
        t_return = $time;
        wait_timing;
        relock_now = $time - t_return;
        $display("power-up lock and position in %0d ns", relock_now);
        win_sfn = mem_sfn;

        // Automatic scans off, so a tap controller leaves the forced offsets alone. The words of
        // lnk_train reach it with their data, and no other word does.
        reg_write(14'h015, 32'h0000_0001);
        reg_write(14'h123, 32'h0000_ABCD);
        reg_write(14'h00F, 32'h0000_1000);
        $display("tap controller writes: %0d, last word %h data %h", train_writes, train_write_addr,
                 train_write_data);
        if (train_writes != 2 || train_write_addr != 9'h00F || train_write_data != 32'h0000_1000) begin
            $display("FAIL writes to the tap controller");
            errors = errors + 1;
        end
        force dut.tr_rdata = 32'h5A5A_1234;
        reg_read(14'h020);
        read_train = rd_value;
        reg_read(14'h015);
        read_other = rd_value;
        reg_read(14'h004);
        release dut.tr_rdata;
        if (read_train != 32'h5A5A_1234 || read_other != 0 || rd_value != 1) begin
            $display("FAIL reads through the tap controller (%h, %h, %h)", read_train, read_other, rd_value);
            errors = errors + 1;
        end

        // window with one bad header, a bit slip and a short outage
        arm(30720, 400, 1);
        wait (dut.u_window.win_open);
        wait_frames(50);
        corrupt_left = 1;
        wait_frames(100);
        slip_req = 1'b1;
        wait_frames(100);
        corrupt_left = 20;
        wait_frames(200);
        if (windows_ok != 1) begin
            $display("FAIL first window not complete (%0d)", windows_ok);
            errors = errors + 1;
        end

        // one bad header, then four bad frames before each loss of lock
        if (err_frames != 9) begin
            $display("FAIL first window has %0d err frames, expected 9", err_frames);
            errors = errors + 1;
        end

        // position word mismatch, seq kept, then an occasion with no arm
        @(negedge clk_fe);
        src_fpos = src_fpos - 19'd128 * 5;
        wait_frames(100);
        reg_read(14'h007);
        if (rd_value == 0) begin
            $display("FAIL position mismatch not counted");
            errors = errors + 1;
        end
        approach;
        wait_frames(400);
        reg_read(14'h008);
        if (rd_value == 0) begin
            $display("FAIL unarmed occasion not counted as busy");
            errors = errors + 1;
        end

        // long outage inside a window aborts it
        approach;
        arm(30720, 300, 2);
        wait (dut.u_window.win_open);
        wait_frames(40);
        corrupt_left = 100;
        wait_frames(300);
        if (windows_abort != 1) begin
            $display("FAIL long outage did not abort (%0d)", windows_abort);
            errors = errors + 1;
        end

        // reader stalled until the FIFO overflows, then the abort entry
        ok_before = windows_abort;
        approach;
        arm(30720, 800, 3);
        reader_stall = 1'b1;
        wait (dut.u_window.win_open);
        wait_frames(700);
        reg_read(14'h00B);
        if (rd_value == 0) begin
            $display("FAIL overflow not counted");
            errors = errors + 1;
        end
        reader_stall = 1'b0;
        wait_frames(300);
        if (windows_abort != ok_before + 1) begin
            $display("FAIL overflow did not end the window with an abort");
            errors = errors + 1;
        end

        // From here every lane but 2 and 5 is a bit early or late against lane 8.
        set_offsets(16'hD34D);

        // ten relocks after lost clocks, each with a window and a new slip,
        // one of them cut by the lost clock in mid-window
        for (run = 0; run < 10; run = run + 1) begin
            clock_loss(2000 + run * 700);
            approach;
            ok_before = windows_ok;
            arm(30720, 64 + run, 10 + run);
            wait (dut.u_window.win_open);
            if (run == 4) begin
                wait_frames(20);
                clock_loss(1500);
                arm_req = 1'b0;
                approach;
                wait_frames(10);
                arm(30720, 64, 99);
                wait (dut.u_window.win_open);
            end
            wait_frames(120);
            if (windows_ok != ok_before + 1) begin
                $display("FAIL relock %0d: window not complete", run);
                errors = errors + 1;
            end
            slip_req = 1'b1;
            wait_frames(20);
        end
        if (windows_cut != 1) begin
            $display("FAIL clock loss in a window seen %0d times by the reader", windows_cut);
            errors = errors + 1;
        end
        windows_cut = 0;

        // radio frame boundary, marker and sfn in the memory domain
        @(negedge clk_fe);
        src_fpos = 19'd306944 + {12'd0, src_fpos[6:0]};
        i = src_sfn;
        wait_frames(500);
        $display("marker: %0d seen, sfn %0d, next fpos %0d", markers, marker_sfn, marker_fpos);
        if (markers != 1 || marker_sfn != i + 1 || marker_fpos > 19'd4) begin
            $display("FAIL marker in the memory domain");
            errors = errors + 1;
        end

        // counters
        $display("link counters:");
        expect_count(14'h004, 10, "LNK_LOCKS");
        expect_count(14'h005, 1, "LNK_UNLOCKS");
        expect_count(14'h006, 1, "LNK_BAD_HDR");
        expect_count(14'h007, 2, "LNK_POS_ERR");
        expect_count(14'h008, 1, "LNK_OCC_BUSY");
        expect_count(14'h009, 1, "LNK_WINDOWS");
        expect_count(14'h00A, 2, "LNK_ABORTS");
        expect_count(14'h00B, 1, "LNK_OVF");
        expect_count(14'h00C, 1, "LNK_ZF");
        reg_read(14'h003);
        $display("  LNK_PROBE = %0d cycles, slip %0d", rd_value[7:0], rd_value[9:8]);

        // link reset alone, register access in the first cycle after release
        soft_link_n = 1'b0;
        #100;
        soft_link_n = 1'b1;
        @(posedge rst_link_n);
        reg_read(14'h000);
        if (rd_value[0]) begin
            $display("FAIL locked straight after a link reset");
            errors = errors + 1;
        end
        wait_timing;

        // memory reset alone in mid-window, then a clean window
        win_sfn = src_sfn;
        approach;
        arm(30720, 200, 20);
        wait (dut.u_window.win_open);
        wait_frames(30);
        checker_on = 1'b0;
        soft_mem_n = 1'b0;
        arm_req = 1'b0;
        #100;
        soft_mem_n = 1'b1;
        @(posedge rst_mem_n);
        @(posedge clk_mem);
        if (cap_a_valid || cap_b_valid) begin
            $display("FAIL capture data valid in the first cycle after a memory reset");
            errors = errors + 1;
        end
        wait_frames(250);
        checker_on = 1'b1;
        in_a = 1'b0;
        in_b = 1'b0;
        ok_before = windows_ok;
        win_sfn = src_sfn;
        approach;
        arm(30720, 100, 21);
        wait (dut.u_window.win_open);
        wait_frames(150);
        if (windows_ok != ok_before + 1 || windows_cut != 1) begin
            $display("FAIL window cut by the memory reset or the one after it");
            errors = errors + 1;
        end

        // training run between windows: judged as training with the errors of every lane at
        // its three offsets, no sample written, lock and position kept
        reg_read(14'h007);
        pos_err_before = rd_value;
        frames_before = train_frames;
        watch_pos = 1'b1;
        err_check_on = 1'b1;
        @(negedge clk_fe);
        train_from = src_fpos + 19'd20;
        train_to   = src_fpos + 19'd120;
        wait_frames(150);
        err_check_on = 1'b0;
        reg_read(14'h007);
        $display("training run: %0d frames judged as training, %0d frames checked, own offset clean %0d, other offsets with errors %0d",
                 train_frames - frames_before, err_checks, own_zero, other_errors);
        if (train_frames - frames_before != 100 || err_checks < 140 || own_zero != 800 || other_errors < 1000) begin
            $display("FAIL training run judgement");
            errors = errors + 1;
        end
        if (rd_value != pos_err_before || pos_drops != 0) begin
            $display("FAIL position lost or changed across a training run");
            errors = errors + 1;
        end

        // window cut by a training frame in mid-window
        ok_before    = windows_ok;
        train_before = windows_train;
        cuts_before  = train_cuts;
        approach;
        arm(30720, 300, 30);
        wait (dut.u_window.win_open);
        wait_frames(40);
        @(negedge clk_fe);
        train_from = src_fpos + 19'd2;
        train_to   = src_fpos + 19'd40;
        wait_frames(300);
        if (windows_ok != ok_before || windows_train != train_before + 1 || train_cuts != cuts_before + 1) begin
            $display("FAIL window not cut by a training frame (%0d cut entries, %0d events)",
                     windows_train - train_before, train_cuts - cuts_before);
            errors = errors + 1;
        end

        // window that would open on a training frame: one abort entry with sow and train
        approach;
        train_from = 19'd30700;
        train_to   = 19'd30740;
        arm(30720, 100, 31);
        wait_frames(400);
        if (dut.u_window.win_open || windows_train != train_before + 2 || windows_train_open != 1 ||
            train_cuts != cuts_before + 2 || arm_req) begin
            $display("FAIL window opening on a training frame not cut (%0d sow cuts)", windows_train_open);
            errors = errors + 1;
        end

        // window straight after a training run: complete and at its own position
        ok_before = windows_ok;
        approach;
        train_from = src_fpos + 19'd5;
        train_to   = 19'd30715;
        arm(30720, 100, 32);
        wait (dut.u_window.win_open);
        wait_frames(150);
        if (windows_ok != ok_before + 1 || pos_drops != 0) begin
            $display("FAIL window after a training run");
            errors = errors + 1;
        end
        watch_pos = 1'b0;

        // bad headers under hold_lock count as training frames and neither count nor drop lock
        reg_read(14'h005);
        unlocks_before = rd_value;
        reg_read(14'h006);
        bad_before = rd_value;
        hold_set = 1'b1;
        wait_frames(4);
        err_check_on = 1'b1;
        corrupt_left = 12;
        wait_frames(40);
        err_check_on = 1'b0;
        hold_set = 1'b0;
        wait_frames(4);
        reg_read(14'h005);
        i = rd_value;
        reg_read(14'h006);
        $display("hold_lock: %0d bad frames held, unlocks %0d to %0d, bad headers %0d to %0d",
                 held_frames, unlocks_before, i, bad_before, rd_value);
        if (held_frames != 12 || i != unlocks_before || rd_value != bad_before || unlocks_held != 0 ||
            !dut.locked) begin
            $display("FAIL hold_lock");
            errors = errors + 1;
        end
        corrupt_left = 1;
        wait_frames(10);
        reg_read(14'h006);
        if (rd_value != bad_before + 1) begin
            $display("FAIL bad header not counted after hold_lock fell");
            errors = errors + 1;
        end
        if (windows_train_b != windows_train) begin
            $display("FAIL train bit differs between the FIFOs");
            errors = errors + 1;
        end

        // summary
        $display("windows complete %0d, aborted %0d, cut by clock loss %0d, cut by training %0d", windows_ok,
                 windows_abort, windows_cut, windows_train);
        $display("err frames %0d, zero-filled frames %0d", err_frames, gap_frames);
        $display("relocks %0d, longest relock %0d ns", relocks, relock_max);
        $display("latency over %0d frames: %0d to %0d link cycles, %0d to %0d bit periods",
                 lat_frames, lat_min, lat_max, bits_min, bits_max);
        if (lat_max != lat_min || bits_max - bits_min > 3 || lat_frames < 500) begin
            $display("FAIL latency not constant to one link cycle");
            errors = errors + 1;
        end
        if (relock_max > 1000000 || relocks < 10) begin
            $display("FAIL relock time or count");
            errors = errors + 1;
        end
        if (err_frames == 0 || gap_frames == 0) begin
            $display("FAIL impairments not seen in the capture");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_link");
        else
            $display("FAIL tb_link: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_link: time-out");
        $finish;
    end

endmodule
