// Directed tests of the host bridge through its USB FIFO pins.
`timescale 1ns/1ps
module tb_host;

    // CLOCKS
    reg clk_host = 1'b0;
    reg clk_link = 1'b0;
    reg clk_mem  = 1'b0;
    reg clk_core = 1'b0;
    reg clk_eth  = 1'b0;

    reg link_clock_on = 1'b1;

    always #8.333 clk_host = ~clk_host;
    always #4.069 if (link_clock_on) clk_link = ~clk_link;
    always #4.071 clk_mem  = ~clk_mem;
    always #10.173 clk_core = ~clk_core;
    always #4.0   clk_eth  = ~clk_eth;

    reg rst_host_n = 1'b0;
    reg rst_link_n = 1'b0;
    reg rst_mem_n  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_eth_n  = 1'b0;

    // DOMAIN RESETS
    // As at the top level, TOP_RESET reaches each domain through a reset_sync in its own clock.
    wire [4:0] soft_reset;
    wire       link_reset_n;
    wire       mem_reset_n;
    wire       core_reset_n;
    wire       eth_reset_n;

    reset_sync u_link_reset (.clk(clk_link), .rst_n(rst_link_n & ~soft_reset[0]), .rst_sync_n(link_reset_n));
    reset_sync u_mem_reset  (.clk(clk_mem),  .rst_n(rst_mem_n  & ~soft_reset[1]), .rst_sync_n(mem_reset_n));
    reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_core_n & ~soft_reset[2]), .rst_sync_n(core_reset_n));
    reset_sync u_eth_reset  (.clk(clk_eth),  .rst_n(rst_eth_n  & ~soft_reset[3]), .rst_sync_n(eth_reset_n));

    // DEVICE UNDER TEST
    wire [7:0]  usb_d;
    wire [7:0]  usb_d_o;
    wire        usb_d_oe;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    wire        usb_siwu_n;
    wire        ld_valid;
    reg         ld_ready;
    wire [31:0] ld_data;
    wire        ld_last;

    assign usb_d = usb_d_oe ? usb_d_o : 8'hzz;

    wire        link_rb_req, link_rb_we, link_rb_ack;
    wire [13:0] link_rb_addr;
    wire [31:0] link_rb_wdata, link_rb_rdata;
    wire        mem_rb_req, mem_rb_we, mem_rb_ack;
    wire [13:0] mem_rb_addr;
    wire [31:0] mem_rb_wdata, mem_rb_rdata;
    wire        core_rb_req, core_rb_we, core_rb_ack;
    wire [13:0] core_rb_addr;
    wire [31:0] core_rb_wdata, core_rb_rdata;
    wire        trace_rb_req, trace_rb_we, trace_rb_ack;
    wire [13:0] trace_rb_addr;
    wire [31:0] trace_rb_wdata, trace_rb_rdata;
    wire        eth_rb_req, eth_rb_we, eth_rb_ack;
    wire [13:0] eth_rb_addr;
    wire [31:0] eth_rb_wdata, eth_rb_rdata;

    host_top dut (
        .clk_host(clk_host), .rst_host_n(rst_host_n),
        .usb_d_i(usb_d), .usb_d_o(usb_d_o), .usb_d_oe(usb_d_oe), .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .soft_reset(soft_reset), .sys_locked(1'b1), .eth_locked(1'b1), .link_clock_ok(1'b1),
        .mem_drops_gray(32'h0000_0005),
        .ld_valid(ld_valid), .ld_ready(ld_ready), .ld_data(ld_data), .ld_last(ld_last),
        .clk_link(clk_link), .rst_link_n(link_reset_n),
        .link_rb_req(link_rb_req), .link_rb_we(link_rb_we), .link_rb_addr(link_rb_addr),
        .link_rb_wdata(link_rb_wdata), .link_rb_ack(link_rb_ack), .link_rb_rdata(link_rb_rdata),
        .clk_mem(clk_mem), .rst_mem_n(mem_reset_n),
        .mem_rb_req(mem_rb_req), .mem_rb_we(mem_rb_we), .mem_rb_addr(mem_rb_addr),
        .mem_rb_wdata(mem_rb_wdata), .mem_rb_ack(mem_rb_ack), .mem_rb_rdata(mem_rb_rdata),
        .clk_core(clk_core), .rst_core_n(core_reset_n),
        .core_rb_req(core_rb_req), .core_rb_we(core_rb_we), .core_rb_addr(core_rb_addr),
        .core_rb_wdata(core_rb_wdata), .core_rb_ack(core_rb_ack), .core_rb_rdata(core_rb_rdata),
        .trace_rb_req(trace_rb_req), .trace_rb_we(trace_rb_we), .trace_rb_addr(trace_rb_addr),
        .trace_rb_wdata(trace_rb_wdata), .trace_rb_ack(trace_rb_ack), .trace_rb_rdata(trace_rb_rdata),
        .clk_eth(clk_eth), .rst_eth_n(eth_reset_n),
        .eth_rb_req(eth_rb_req), .eth_rb_we(eth_rb_we), .eth_rb_addr(eth_rb_addr),
        .eth_rb_wdata(eth_rb_wdata), .eth_rb_ack(eth_rb_ack), .eth_rb_rdata(eth_rb_rdata));

    // PEERS
    ft232h_model usb (
        .clkout(clk_host), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .drive_fpga(usb_d_oe));

    rb_slave_model s_link (.clk(clk_link), .rst_n(link_reset_n), .rb_req(link_rb_req), .rb_we(link_rb_we),
        .rb_addr(link_rb_addr), .rb_wdata(link_rb_wdata), .rb_ack(link_rb_ack), .rb_rdata(link_rb_rdata));
    rb_slave_model s_mem (.clk(clk_mem), .rst_n(mem_reset_n), .rb_req(mem_rb_req), .rb_we(mem_rb_we),
        .rb_addr(mem_rb_addr), .rb_wdata(mem_rb_wdata), .rb_ack(mem_rb_ack), .rb_rdata(mem_rb_rdata));
    rb_slave_model s_core (.clk(clk_core), .rst_n(core_reset_n), .rb_req(core_rb_req), .rb_we(core_rb_we),
        .rb_addr(core_rb_addr), .rb_wdata(core_rb_wdata), .rb_ack(core_rb_ack), .rb_rdata(core_rb_rdata));
    rb_slave_model #(.DATA_PORT(14'h009)) s_trace (.clk(clk_core), .rst_n(core_reset_n),
        .rb_req(trace_rb_req), .rb_we(trace_rb_we), .rb_addr(trace_rb_addr), .rb_wdata(trace_rb_wdata),
        .rb_ack(trace_rb_ack), .rb_rdata(trace_rb_rdata));
    rb_slave_model s_eth (.clk(clk_eth), .rst_n(eth_reset_n), .rb_req(eth_rb_req), .rb_we(eth_rb_we),
        .rb_addr(eth_rb_addr), .rb_wdata(eth_rb_wdata), .rb_ack(eth_rb_ack), .rb_rdata(eth_rb_rdata));

    // CHECKS
    integer errors = 0;
    integer i;
    integer k;
    reg [35:0] word;

    // SELF-TEST WORDS
    // Four RAM words with every one of the 36 bits set in one word and clear in another.
    function [8:0] test_address;
        input integer index;
        test_address = (index == 0) ? 9'h000 : (index == 1) ? 9'h001 : (index == 2) ? 9'h155 : 9'h1FF;
    endfunction

    function [35:0] test_pattern;
        input integer index;
        test_pattern = (index == 0) ? 36'hFFFFC0000 : (index == 1) ? 36'h00003FFFF :
                       (index == 2) ? 36'hA5A5A5A5A : 36'h5A5A5A5A5;
    endfunction

    reg [35:0] rom_words [0:511];

    initial $readmemh("rtl/host/test_rom.hex", rom_words);

    function [35:0] rom_word;
        input [8:0] address;
        rom_word = rom_words[address];
    endfunction
    reg [7:0]  status;
    reg [31:0] value;
    integer    latency;
    integer    worst_latency = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            $display("%t ERROR %0s", $time, what);
        end
    endtask

    // CROSSING MONITOR
    // Sampled at each host edge, so every value is the one of the cycle that just ended. For each
    // target it keeps the cycle in which the crossing was last seen coming up, the cycle in which
    // an access last began to wait for it and the cycle of the last request start. It also keeps
    // the cycle of the last load word and the length of the last pulse on each soft reset bit.
    integer    monitor_cycle = 0;
    reg  [5:0] up_before = 6'd0;
    reg  [4:0] soft_before = 5'd0;
    integer    up_cycle [1:5];
    integer    queue_cycle [1:5];
    integer    start_cycle [1:5];
    integer    soft_rise [0:4];
    integer    soft_width [0:4];
    integer    soft_fall [0:4];
    integer    ld_cycle = -1;
    integer    t;

    initial
        for (t = 0; t < 5; t = t + 1) begin
            up_cycle[t + 1] = -1;
            queue_cycle[t + 1] = -1;
            start_cycle[t + 1] = -1;
            soft_rise[t] = -1;
            soft_width[t] = -1;
            soft_fall[t] = -1;
        end

    always @(posedge clk_host) begin
        monitor_cycle = monitor_cycle + 1;
        for (t = 1; t <= 5; t = t + 1) begin
            if (dut.tgt_up[t] && !up_before[t])
                up_cycle[t] = monitor_cycle;
            if (dut.u_cmd.access_state == 3'd0 && dut.u_cmd.acc_start && !dut.u_cmd.start_bad &&
                dut.u_cmd.start_target == t)
                queue_cycle[t] = monitor_cycle + 1;
            if (dut.tgt_start[t]) begin
                start_cycle[t] = monitor_cycle;
                if (!dut.tgt_up[t] || !dut.tgt_idle[t])
                    fail("request started on a crossing that is down or busy");
            end
        end
        for (t = 0; t < 5; t = t + 1) begin
            if (soft_reset[t] && !soft_before[t])
                soft_rise[t] = monitor_cycle;
            if (!soft_reset[t] && soft_before[t]) begin
                soft_width[t] = monitor_cycle - soft_rise[t];
                soft_fall[t] = monitor_cycle;
            end
        end
        if (ld_valid && ld_ready)
            ld_cycle = monitor_cycle;
        up_before   = dut.tgt_up;
        soft_before = soft_reset;
    end

    // The access must have been waiting before the crossing came up, and start in that cycle.
    task check_first_up;
        input integer target;
        begin
            $display("%t   target %0d: access waiting from cycle %0d, crossing up in cycle %0d, request in cycle %0d (%0d extra)",
                     $time, target, queue_cycle[target], up_cycle[target], start_cycle[target],
                     start_cycle[target] - up_cycle[target]);
            if (queue_cycle[target] < 0 || queue_cycle[target] >= up_cycle[target])
                fail("access did not wait for the crossing");
            if (start_cycle[target] != up_cycle[target])
                fail("request not in the first cycle with the crossing up");
        end
    endtask

    // A pulse on TOP_RESET bit 8 + domain, then a read of the target that waits for the release.
    task pulse_read;
        input integer domain;
        input integer target;
        input [31:0]  expect_data;
        begin
            reg_write(32'h0000_0008, 32'h0000_0100 << domain, 0);
            reg_read({target[3:0], 28'h000_0040}, 0, expect_data);
            check_latency(256);
            check_first_up(target);
            $display("%t   pulse from cycle %0d to %0d, crossing up %0d cycles after its end", $time,
                     soft_rise[domain], soft_fall[domain], up_cycle[target] - soft_fall[domain]);
        end
    endtask

    // LOAD STREAM SINK
    // Like the load FIFO, the sink is not ready while the memory crossing is down, and its
    // registered ready rises a cycle after the crossing comes up.
    reg [31:0] ld_words [0:255];
    reg        ld_lasts [0:255];
    integer    ld_count = 0;

    always @(posedge clk_host) begin
        if (ld_valid && ld_ready) begin
            ld_words[ld_count] = ld_data;
            ld_lasts[ld_count] = ld_last;
            ld_count = ld_count + 1;
        end
    end

    always @(posedge clk_host or negedge mem_reset_n) begin
        if (!mem_reset_n)
            ld_ready <= 1'b0;
        else
            ld_ready <= dut.tgt_up[2] && ($random & 3) != 0;
    end

    task send32;
        input [31:0] v;
        begin
            usb.push(v[31:24]); usb.push(v[23:16]); usb.push(v[15:8]); usb.push(v[7:0]);
        end
    endtask

    // Waits for n more bytes from the device; latency counts from the last command byte taken.
    task wait_bytes;
        input integer n;
        integer limit;
        begin
            limit = 0;
            while (usb.from_tail - usb.from_head < n && limit < 200000) begin
                @(posedge clk_host);
                limit = limit + 1;
            end
            if (limit >= 200000)
                fail("no response");
        end
    endtask

    function [7:0] pop;
        input dummy;
        begin
            pop = usb.from_dev[usb.from_head];
            usb.from_head = usb.from_head + 1;
        end
    endfunction

    task get32;
        output [31:0] v;
        begin
            wait_bytes(4);
            v[31:24] = pop(0); v[23:16] = pop(0); v[15:8] = pop(0); v[7:0] = pop(0);
        end
    endtask

    task head;
        input  [7:0] code;
        output [7:0] st;
        reg    [7:0] got;
        begin
            wait_bytes(2);
            latency = usb.cycle - usb.last_take_cycle;
            got = pop(0);
            st  = pop(0);
            if (got !== code) begin
                $display("%t ERROR response code %h, expected %h", $time, got, code);
                errors = errors + 1;
            end
        end
    endtask

    task reg_write;
        input [31:0] addr;
        input [31:0] data;
        input [7:0]  expect_status;
        begin
            usb.push(8'h01); send32(addr); send32(data);
            head(8'h81, status);
            if (status !== expect_status) begin
                $display("%t ERROR write %h status %0d, expected %0d", $time, addr, status, expect_status);
                errors = errors + 1;
            end
        end
    endtask

    task reg_read;
        input [31:0] addr;
        input [7:0]  expect_status;
        input [31:0] expect_data;
        begin
            usb.push(8'h02); send32(addr);
            head(8'h82, status);
            get32(value);
            if (status !== expect_status || (status == 0 && value !== expect_data) ||
                (status != 0 && value !== 32'd0)) begin
                $display("%t ERROR read %h status %0d data %h, expected %0d %h", $time, addr, status,
                         value, expect_status, expect_data);
                errors = errors + 1;
            end
        end
    endtask

    task check_latency;
        input integer limit;
        begin
            if (latency > worst_latency)
                worst_latency = latency;
            if (latency > limit) begin
                $display("%t ERROR status after %0d host cycles", $time, latency);
                errors = errors + 1;
            end else
                $display("%t   status after %0d host cycles", $time, latency);
        end
    endtask

    // SEQUENCE
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("build/eth/tb_host.vcd");
            $dumpvars(0, tb_host);
        end
        usb.throttle = 20;
        #100;
        rst_host_n = 1'b1; rst_link_n = 1'b1; rst_mem_n = 1'b1; rst_core_n = 1'b1; rst_eth_n = 1'b1;
        repeat (20) @(posedge clk_host);

        // host registers
        $display("host registers");
        reg_read(32'h0000_0000, 0, 32'h5052_4143);
        reg_write(32'h0000_0010, 32'hCAFE_F00D, 0);
        reg_read(32'h0000_0010, 0, 32'hCAFE_F00D);
        reg_write(32'h0000_0008, 32'h0000_0015, 0);
        reg_read(32'h0000_0008, 0, 32'h0000_0015);
        if (soft_reset !== 5'h15)
            fail("soft reset bits");
        reg_write(32'h0000_0008, 32'h0, 0);
        reg_read(32'h0000_000C, 0, 32'h0000_1F07);
        reg_read(32'h0000_0020, 0, 32'h0000_0006);

        // self-test memories
        $display("self-test RAM and ROM");
        reg_read(32'h0000_0004, 0, 32'h0001_0002);
        reg_read(32'h0000_0024, 0, 32'h0);
        for (i = 0; i < 4; i = i + 1) begin
            reg_write(32'h0000_0024, test_pattern(i) >> 32, 0);
            reg_write(32'h0000_0800 + 4 * test_address(i), test_pattern(i), 0);
        end
        reg_write(32'h0000_0024, 32'h0000_0003, 0);
        reg_read(32'h0000_0024, 0, 32'h0000_0003);
        for (i = 0; i < 4; i = i + 1) begin
            reg_read(32'h0000_0800 + 4 * test_address(i), 0, test_pattern(i));
            reg_read(32'h0000_0024, 0, test_pattern(i) >> 32);
        end
        for (i = 0; i < 4; i = i + 1) begin
            reg_read(32'h0000_1000 + 4 * test_address(i), 0, rom_word(test_address(i)));
            reg_read(32'h0000_0024, 0, rom_word(test_address(i)) >> 32);
        end
        reg_write(32'h0000_1000, 32'h0, 0);
        reg_read(32'h0000_1000, 0, rom_word(0));
        reg_read(32'h0000_0800 + 4 * test_address(3), 0, test_pattern(3));

        // Every ROM word in one block read, then the RAM filled and read back as blocks.
        usb.push(8'h04); send32(32'h0000_1000); usb.push(8'h02); usb.push(8'h00);
        head(8'h84, status);
        if (status !== 0)
            fail("ROM block read status");
        for (i = 0; i < 512; i = i + 1) begin
            get32(value);
            word = rom_word(i);
            if (value !== word[31:0]) begin
                $display("%t ERROR ROM word %0d %h, expected %h", $time, i, value, word[31:0]);
                errors = errors + 1;
            end
        end
        reg_read(32'h0000_0024, 0, rom_word(511) >> 32);
        for (i = 0; i < 16; i = i + 1) begin
            reg_write(32'h0000_0024, i, 0);
            usb.push(8'h03); send32(32'h0000_0800 + 128 * i); usb.push(8'h00); usb.push(8'd32);
            for (k = 0; k < 32; k = k + 1)
                send32(32'h9E37_79B9 * (32 * i + k));
            head(8'h83, status);
            if (status !== 0)
                fail("RAM block write status");
        end
        usb.push(8'h04); send32(32'h0000_0800); usb.push(8'h02); usb.push(8'h00);
        head(8'h84, status);
        for (i = 0; i < 512; i = i + 1) begin
            get32(value);
            if (value !== 32'h9E37_79B9 * i) begin
                $display("%t ERROR RAM word %0d %h, expected %h", $time, i, value, 32'h9E37_79B9 * i);
                errors = errors + 1;
            end
        end
        reg_read(32'h0000_0024, 0, 32'd15);
        reg_read(32'h0000_0800 + 4 * 37, 0, 32'h9E37_79B9 * 37);
        reg_read(32'h0000_0024, 0, 32'd1);

        // every target
        $display("targets 1 to 5");
        reg_write(32'h1000_0040, 32'h1111_0001, 0);
        reg_write(32'h2000_0040, 32'h2222_0002, 0);
        reg_write(32'h3000_0040, 32'h3333_0003, 0);
        reg_write(32'h4000_0040, 32'h4444_0004, 0);
        reg_write(32'h5000_0040, 32'h5555_0005, 0);
        reg_read(32'h1000_0040, 0, 32'h1111_0001);
        reg_read(32'h2000_0040, 0, 32'h2222_0002);
        reg_read(32'h3000_0040, 0, 32'h3333_0003);
        reg_read(32'h4000_0040, 0, 32'h4444_0004);
        reg_read(32'h5000_0040, 0, 32'h5555_0005);
        reg_read(32'h3000_004C, 0, 32'hA500_0013);

        // address errors
        $display("unmapped addresses");
        reg_read(32'h6000_0000, 2, 0);
        reg_write(32'hF000_0000, 32'h1, 2);
        reg_read(32'h1001_0000, 2, 0);
        reg_read(32'h1000_0002, 2, 0);

        // unknown command, then a normal one
        $display("unknown command");
        usb.push(8'h55); usb.push(8'h12); usb.push(8'h34);
        head(8'h80, status);
        if (status !== 8'd3)
            fail("unknown command status");
        repeat (100) @(posedge clk_host);
        reg_read(32'h0000_0000, 0, 32'h5052_4143);

        // block write and read, incrementing
        $display("block access");
        usb.push(8'h03); send32(32'h3000_0080); usb.push(8'h00); usb.push(8'h08);
        for (i = 0; i < 8; i = i + 1)
            send32(32'hB0000000 + i);
        head(8'h83, status);
        if (status !== 0)
            fail("block write status");
        usb.push(8'h04); send32(32'h3000_0080); usb.push(8'h00); usb.push(8'h08);
        head(8'h84, status);
        if (status !== 0)
            fail("block read status");
        for (i = 0; i < 8; i = i + 1) begin
            get32(value);
            if (value !== 32'hB0000000 + i)
                fail("block read data");
        end

        // block write to a data port repeats the address
        usb.push(8'h03); send32(32'h3000_0044); usb.push(8'h00); usb.push(8'h05);
        for (i = 0; i < 5; i = i + 1)
            send32(32'hD0000000 + i);
        head(8'h83, status);
        for (i = 0; i < 5; i = i + 1)
            if (s_core.table_mem[i] !== 32'hD0000000 + i)
                fail("data port write");
        if (s_core.mem[8'h12] !== 32'hA500_0012)
            fail("data port write went past the port");
        usb.push(8'h03); send32(32'h5000_0024); usb.push(8'h00); usb.push(8'h03);
        for (i = 0; i < 3; i = i + 1)
            send32(32'hE0000000 + i);
        head(8'h83, status);
        usb.push(8'h04); send32(32'h5000_0024); usb.push(8'h00); usb.push(8'h03);
        head(8'h84, status);
        for (i = 0; i < 3; i = i + 1) begin
            get32(value);
            if (value !== 32'hE0000000 + i)
                fail("data port read");
        end

        // empty block read
        usb.push(8'h04); send32(32'h3000_0000); usb.push(8'h00); usb.push(8'h00);
        head(8'h84, status);
        if (status !== 0)
            fail("empty block read");

        // sample file load stream
        $display("load stream");
        usb.push(8'h03); send32(32'h2000_F000); usb.push(8'h00); usb.push(8'd20);
        for (i = 0; i < 20; i = i + 1)
            send32(32'h5A000000 + i);
        head(8'h83, status);
        if (status !== 0 || ld_count != 20)
            fail("load stream count");
        for (i = 0; i < 20; i = i + 1)
            if (ld_words[i] !== 32'h5A000000 + i || ld_lasts[i] !== (i == 19))
                fail("load stream word");

        // (a) access to a domain held in reset
        $display("domain in reset");
        rst_mem_n = 1'b0;
        repeat (4) @(posedge clk_host);
        reg_read(32'h2000_0040, 1, 0);
        check_latency(256);
        reg_write(32'h2000_0040, 32'h0BAD_0BAD, 1);
        check_latency(256);
        usb.push(8'h04); send32(32'h2000_0040); usb.push(8'h00); usb.push(8'h02);
        head(8'h84, status);
        check_latency(256);
        get32(value);
        if (status !== 1 || value !== 0)
            fail("block read in reset");
        get32(value);
        reg_write(32'h2000_F000, 32'h1234_5678, 1);
        check_latency(256);
        if (s_mem.writes != 1)
            fail("write reached a target in reset");

        // An access that waits for the release is served normally.
        usb.push(8'h02); send32(32'h2000_0040);
        for (i = 0; i < 1000 && dut.u_cmd.access_state != 3'd1; i = i + 1)
            @(posedge clk_host);
        repeat (5) @(posedge clk_host);
        rst_mem_n = 1'b1;
        head(8'h82, status);
        check_latency(256);
        get32(value);
        if (status !== 0 || value !== 32'h2222_0002)
            fail("read at the release");
        check_first_up(2);
        reg_read(32'h2000_0040, 0, 32'h2222_0002);

        // (a) a domain that enters reset during the access
        $display("domain enters reset during the access");
        s_core.delay = 0;
        usb.push(8'h02); send32(32'h3000_0040);
        wait (usb.to_head == usb.to_tail);
        repeat (30) @(posedge clk_host);
        rst_core_n = 1'b0;
        head(8'h82, status);
        check_latency(256);
        get32(value);
        if (status !== 1)
            fail("reset during the access");
        repeat (10) @(posedge clk_host);
        s_core.delay = 1;
        rst_core_n = 1'b1;
        repeat (10) @(posedge clk_host);
        reg_read(32'h3000_0040, 0, 32'h3333_0003);
        reg_write(32'h3000_0041 << 0, 32'h0, 2);
        reg_read(32'h3000_0048, 0, 32'hA500_0012);

        // time-out with a late acknowledge
        $display("time-out and late acknowledge");
        s_eth.delay = 700;
        reg_read(32'h4000_0040, 1, 0);
        check_latency(256);
        s_eth.delay = 2;
        reg_read(32'h4000_004C, 0, 32'hA500_0013);
        reg_read(32'h4000_0040, 0, 32'h4444_0004);
        s_eth.delay = 0;
        reg_write(32'h4000_0040, 32'h0, 1);
        check_latency(256);
        reg_write(32'h4000_0040, 32'h0, 1);
        check_latency(256);
        rst_eth_n = 1'b0;
        repeat (5) @(posedge clk_eth);
        s_eth.delay = 1;
        rst_eth_n = 1'b1;
        repeat (10) @(posedge clk_host);
        reg_read(32'h4000_0040, 0, 32'h4444_0004);
        reg_read(32'h0000_0014, 0, 32'd3);
        reg_read(32'h0000_0018, 0, 32'd5);
        reg_read(32'h0000_001C, 0, 32'h4000_0040);

        // all in reset at once, then all back
        $display("every domain in reset");
        rst_link_n = 1'b0; rst_mem_n = 1'b0; rst_core_n = 1'b0; rst_eth_n = 1'b0;
        for (i = 1; i <= 5; i = i + 1) begin
            reg_read({i[3:0], 28'h000_0040}, 1, 0);
            check_latency(256);
        end
        reg_read(32'h0000_000C, 0, 32'h0000_0007);
        rst_link_n = 1'b1; rst_mem_n = 1'b1; rst_core_n = 1'b1; rst_eth_n = 1'b1;
        repeat (10) @(posedge clk_host);
        reg_read(32'h1000_0040, 0, 32'h1111_0001);
        reg_read(32'h5000_0040, 0, 32'h5555_0005);

        // self-clearing soft resets, each followed at once by an access that waits for the release
        $display("soft reset pulses");
        reg_write(32'h0000_0008, 32'h0000_1000, 0);
        reg_read(32'h0000_0008, 0, 32'h0000_1000);
        wait (soft_reset[4] == 1'b0);
        reg_read(32'h0000_0008, 0, 32'h0000_0000);
        pulse_read(0, 1, 32'h1111_0001);
        pulse_read(1, 2, 32'h2222_0002);
        pulse_read(2, 3, 32'h3333_0003);
        pulse_read(3, 4, 32'h4444_0004);
        wait (soft_reset == 5'd0);
        for (i = 0; i < 5; i = i + 1) begin
            $display("%t   TOP_RESET[%0d] pulse %0d host cycles", $time, 8 + i, soft_width[i]);
            if (soft_width[i] != 64)
                fail("pulse length");
        end

        // the pulse and the access sent in one transfer
        usb.push(8'h01); send32(32'h0000_0008); send32(32'h0000_0400);
        usb.push(8'h02); send32(32'h5000_0040);
        head(8'h81, status);
        if (status !== 0)
            fail("pulse write status");
        head(8'h82, status);
        check_latency(256);
        get32(value);
        if (status !== 0 || value !== 32'h5555_0005)
            fail("read behind the pulse");
        check_first_up(5);
        $display("%t   pulse from cycle %0d to %0d, crossing up %0d cycles after its end", $time,
                 soft_rise[2], soft_fall[2], up_cycle[5] - soft_fall[2]);

        // a load word waits for the memory domain like any access
        i = ld_count;
        reg_write(32'h0000_0008, 32'h0000_0200, 0);
        reg_write(32'h2000_F000, 32'h600D_F00D, 0);
        check_latency(256);
        $display("%t   load word waiting from cycle %0d, crossing up in cycle %0d, taken in cycle %0d",
                 $time, queue_cycle[2], up_cycle[2], ld_cycle);
        if (ld_count != i + 1 || ld_words[i] !== 32'h600D_F00D || !ld_lasts[i])
            fail("load word behind the pulse");
        if (queue_cycle[2] >= up_cycle[2] || ld_cycle <= up_cycle[2])
            fail("load word did not wait for the crossing");

        // a held bit outlasts a pulse on the same domain
        reg_write(32'h0000_0008, 32'h0000_0404, 0);
        repeat (100) @(posedge clk_host);
        reg_read(32'h0000_0008, 0, 32'h0000_0004);
        if (soft_reset !== 5'h04)
            fail("held bit released by the pulse");
        reg_write(32'h0000_0008, 32'h0, 0);
        reg_read(32'h3000_0040, 0, 32'h3333_0003);

        // lost link clock, alone and then with the link held in reset
        $display("lost link clock");
        link_clock_on = 1'b0;
        reg_read(32'h1000_0040, 1, 0);
        check_latency(256);
        rst_link_n = 1'b0;
        reg_read(32'h1000_0040, 1, 0);
        check_latency(256);
        reg_read(32'h0000_0014, 0, 32'd4);
        reg_read(32'h0000_0018, 0, 32'd11);
        link_clock_on = 1'b1;
        rst_link_n = 1'b1;
        repeat (10) @(posedge clk_host);
        reg_read(32'h1000_0040, 0, 32'h1111_0001);

        // host reset alone, with a slow access in flight
        $display("host reset during an access");
        s_core.delay = 12;
        usb.push(8'h02); send32(32'h3000_0040);
        wait (usb.to_head == usb.to_tail);
        repeat (8) @(posedge clk_host);
        rst_host_n = 1'b0;
        repeat (3) @(posedge clk_host);
        rst_host_n = 1'b1;
        repeat (40) @(posedge clk_host);
        usb.from_head = usb.from_tail;
        s_core.delay = 1;
        reg_read(32'h0000_0010, 0, 32'h0000_0000);
        reg_read(32'h3000_0040, 0, 32'h3333_0003);

        // no throttling, back to back reads
        usb.throttle = 0;
        for (i = 0; i < 4; i = i + 1)
            reg_read(32'h0000_0000, 0, 32'h5052_4143);

        if (usb.contention != 0)
            fail("both sides drove the USB data bus");
        $display("worst status byte %0d host cycles after the last command byte", worst_latency);
        if (errors == 0)
            $display("tb_host: PASS");
        else
            $display("tb_host: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("tb_host: FAIL, time-out");
        $finish;
    end

endmodule
