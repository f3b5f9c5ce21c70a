// Directed tests of the trace unit through its register slave.
`timescale 1ns/1ps
module tb_trace;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #10.173 clk = ~clk;

    // PROBES
    // Bus b carries {b, count, ~count}; its count advances on every valid cycle. Bus 6 is valid
    // on every cycle, so its write pointer moves by one a cycle.
    reg  [575:0] probe_data;
    reg  [7:0]   probe_valid;
    reg  [31:0]  count [0:7];
    integer      b;

    initial
        for (b = 0; b < 8; b = b + 1)
            count[b] = 0;

    always @(posedge clk) begin
        for (b = 0; b < 8; b = b + 1) begin
            if (probe_valid[b])
                count[b] = count[b] + 1;
            probe_valid[b] <= (b == 6) || (($random & 3) != 0);
            probe_data[72*b +: 72] <= {b[7:0], count[b], ~count[b]};
        end
    end

    // DEVICE UNDER TEST
    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [13:0] rb_addr = 14'd0;
    reg  [31:0] rb_wdata = 32'd0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire [2:0]  probe_view;

    trace dut (
        .clk(clk), .rst_n(rst_n), .probe_data(probe_data), .probe_valid(probe_valid),
        .probe_view(probe_view), .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata));

    // BUS TASKS
    integer errors = 0;
    reg [31:0] value;
    reg [71:0] entry;
    integer    kept;
    integer    attempt;

    task access;
        input         we;
        input  [13:0] addr;
        input  [31:0] data;
        integer wait_cycles;
        begin
            @(posedge clk);
            rb_req <= 1'b1; rb_we <= we; rb_addr <= addr; rb_wdata <= data;
            @(posedge clk);
            rb_req <= 1'b0;
            wait_cycles = 1;
            while (!rb_ack && wait_cycles < 16) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!rb_ack) begin
                $display("%t ERROR no ack at %h", $time, addr);
                errors = errors + 1;
            end
            value = rb_rdata;
        end
    endtask

    task expect_reg;
        input [13:0] addr;
        input [31:0] data;
        begin
            access(1'b0, addr, 32'd0);
            if (value !== data) begin
                $display("%t ERROR register %h = %h, expected %h", $time, addr, value, data);
                errors = errors + 1;
            end
        end
    endtask

    // Checks count entries from the start: consecutive counts of one bus, trigger at index pre.
    task check_store;
        input [7:0]  bus;
        input [31:0] trig_count;
        input integer pre;
        input integer total;
        integer i;
        reg [71:0] entry;
        reg [31:0] start;
        begin
            access(1'b0, 14'h00B, 0);
            start = value;
            access(1'b1, 14'h00A, start);
            for (i = 0; i < total; i = i + 1) begin
                access(1'b0, 14'h009, 0); entry[31:0]  = value;
                access(1'b0, 14'h009, 0); entry[63:32] = value;
                access(1'b0, 14'h009, 0); entry[71:64] = value[7:0];
                if (entry !== {bus, trig_count - pre + i, ~(trig_count - pre + i)}) begin
                    if (errors < 10)
                        $display("%t ERROR entry %0d = %h, expected count %h", $time, i, entry,
                                 trig_count - pre + i);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // STORE PORT MONITOR
    // The store must never read the entry it writes, and a fetch held back by a write must
    // return the entry written.
    integer    collisions = 0;
    reg [71:0] collided;

    always @(posedge clk) begin
        if (dut.u_store.we && dut.u_store.re && dut.u_store.waddr == dut.u_store.raddr) begin
            $display("%t ERROR store read and write of entry %0d in one cycle", $time, dut.u_store.raddr);
            errors = errors + 1;
        end
        if (dut.fetch_want && dut.collide) begin
            collisions = collisions + 1;
            collided = dut.sample;
        end
    end

    task read_entry;
        output [71:0] entry;
        begin
            access(1'b0, 14'h009, 0); entry[31:0]  = value;
            access(1'b0, 14'h009, 0); entry[63:32] = value;
            access(1'b0, 14'h009, 0); entry[71:64] = value[7:0];
        end
    endtask

    // SEQUENCE
    initial begin
        #50 rst_n = 1'b1;
        repeat (5) @(posedge clk);
        expect_reg(14'h001, 32'd0);

        // trigger on the first sample of bus 2, no pre-trigger part
        $display("mask zero, depth 0");
        access(1'b1, 14'h002, 0);
        access(1'b1, 14'h000, 32'h21);
        wait (dut.state == 2'd3);
        expect_reg(14'h001, 32'd6);
        expect_reg(14'h00C, 32'd4096);
        access(1'b0, 14'h00B, 0);
        if (value !== dut.trig_addr) begin
            $display("ERROR start %0d, trigger at %0d", value, dut.trig_addr);
            errors = errors + 1;
        end
        access(1'b1, 14'h00A, value);
        access(1'b0, 14'h009, 0);
        access(1'b0, 14'h009, 0);
        access(1'b0, 14'h009, 0);
        if (value !== 32'd2) begin
            $display("ERROR bus tag %h", value);
            errors = errors + 1;
        end

        // match count on bus 5 with 300 entries ahead of it
        $display("match with pre-trigger depth 300");
        access(1'b1, 14'h002, 300);
        access(1'b1, 14'h003, 32'h0);
        access(1'b1, 14'h004, 32'hFFFF_FFFF);
        access(1'b1, 14'h005, 32'h0);
        access(1'b1, 14'h006, 32'h0);
        access(1'b1, 14'h007, count[5] + 2000);
        access(1'b1, 14'h008, 32'h0);
        access(1'b1, 14'h000, 32'h51);
        wait (dut.state == 2'd3);
        expect_reg(14'h001, 32'd6);
        expect_reg(14'h00C, 32'd4096);
        access(1'b0, 14'h007, 0);
        check_store(8'd5, value, 300, 4096);

        // trigger before the pre-trigger part has filled
        $display("early trigger");
        access(1'b1, 14'h002, 1000);
        access(1'b1, 14'h007, count[3] + 40);
        access(1'b1, 14'h000, 32'h31);
        wait (dut.state == 2'd3);
        access(1'b0, 14'h00C, 0);
        if (value < 32'd3096 + 30 || value > 32'd3096 + 41) begin
            $display("ERROR early trigger count %0d", value);
            errors = errors + 1;
        end
        kept = value - 3096;
        access(1'b0, 14'h007, 0);
        check_store(8'd3, value, kept, 3096 + kept);

        // stopped before any trigger
        $display("stop before trigger");
        access(1'b1, 14'h007, 32'hFFFF_0000);
        access(1'b1, 14'h000, 32'h11);
        repeat (50) @(posedge clk);
        access(1'b1, 14'h000, 32'h12);
        expect_reg(14'h001, 32'd4);
        access(1'b0, 14'h00C, 0);
        if (value < 20 || value > 50) begin
            $display("ERROR stopped count %0d", value);
            errors = errors + 1;
        end

        // trigger with the largest depth keeps only the entries before it
        $display("depth 4095");
        access(1'b1, 14'h002, 4095);
        access(1'b1, 14'h007, count[1] + 5000);
        access(1'b1, 14'h000, 32'h11);
        wait (dut.state == 2'd3);
        expect_reg(14'h00C, 32'd4096);
        access(1'b0, 14'h007, 0);
        check_store(8'd1, value, 4095, 4096);

        // a stop with a full store keeps the 4,096 newest entries whole
        $display("stop with a full store");
        access(1'b1, 14'h002, 0);
        access(1'b1, 14'h005, 32'hFF);
        access(1'b1, 14'h008, 32'hFF);
        access(1'b1, 14'h000, 32'h61);
        wait (dut.state == 2'd1 && dut.fill == 13'd4096);
        repeat (100) @(posedge clk);
        access(1'b1, 14'h000, 32'h62);
        expect_reg(14'h001, 32'd4);
        expect_reg(14'h00C, 32'd4096);
        access(1'b0, 14'h00B, 0);
        access(1'b1, 14'h00A, value + 4095);
        read_entry(entry);
        check_store(8'd6, entry[63:32] - 4095, 0, 4096);

        // reads while bus 6 wraps the store, aimed at the entry being written
        $display("read during capture");
        access(1'b1, 14'h000, 32'h61);
        wait (dut.state == 2'd1 && dut.fill == 13'd4096);
        for (attempt = 0; attempt < 64; attempt = attempt + 1) begin
            collided = 72'd0;
            kept = collisions;
            access(1'b1, 14'h00A, dut.write_addr + attempt % 16);
            read_entry(entry);
            if (entry[71:64] !== 8'd6 || entry[31:0] !== ~entry[63:32]) begin
                $display("%t ERROR entry read during capture is not whole: %h", $time, entry);
                errors = errors + 1;
            end
            if (collisions != kept && entry !== collided) begin
                $display("%t ERROR held fetch returned %h, written %h", $time, entry, collided);
                errors = errors + 1;
            end
        end
        if (collisions == 0) begin
            $display("ERROR no read met the write of its entry");
            errors = errors + 1;
        end
        $display("%0d reads met the write of their entry", collisions);
        access(1'b1, 14'h000, 32'h62);

        // view of bus 7 passed to the core
        $display("bus 7 view");
        access(1'b1, 14'h000, 32'h570);
        expect_reg(14'h000, 32'h570);
        if (probe_view !== 3'd5) begin
            $display("ERROR probe view %0d, expected 5", probe_view);
            errors = errors + 1;
        end

        // reset in mid-capture, then an access in the first cycle after release
        $display("reset during capture");
        access(1'b1, 14'h002, 10);
        access(1'b1, 14'h000, 32'h11);
        repeat (20) @(posedge clk);
        rst_n = 1'b0;
        #30 rst_n = 1'b1;
        expect_reg(14'h001, 32'd0);
        expect_reg(14'h002, 32'd0);

        if (errors == 0)
            $display("tb_trace: PASS");
        else
            $display("tb_trace: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
