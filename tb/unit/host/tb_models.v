// Peer models for the host bridge testbench: FT232H sync FIFO and register slaves.
`timescale 1ns/1ps

// FT232H 245 synchronous FIFO, chip side. Outputs change 3 ns after the clock edge.
module ft232h_model (
    input            clkout,
    inout      [7:0] d,
    output reg       rxf_n,
    output reg       txe_n,
    input            rd_n,
    input            wr_n,
    input            oe_n,
    input            drive_fpga     // the FPGA drives d
);

    // host to device queue
    reg [7:0] to_dev [0:65535];
    integer   to_head = 0;
    integer   to_tail = 0;

    // device to host queue
    reg [7:0] from_dev [0:65535];
    integer   from_head = 0;
    integer   from_tail = 0;

    integer   throttle = 0;       // percent of cycles with RXF# or TXE# forced high
    integer   contention = 0;
    integer   last_take_cycle = 0;
    integer   cycle = 0;

    initial begin
        rxf_n = 1'b1;
        txe_n = 1'b1;
    end

    assign d = (!oe_n) ? to_dev[to_head] : 8'hzz;

    // Decisions use the levels just before the edge, state changes land after it.
    reg       take;
    reg       put;
    reg [7:0] put_byte;

    always @(posedge clkout) begin
        cycle = cycle + 1;
        if (!oe_n && drive_fpga)
            contention = contention + 1;
        take     = !rd_n && !rxf_n && !oe_n && to_head != to_tail;
        put      = !wr_n && !txe_n;
        put_byte = d;
        #1;
        if (take) begin
            to_head = to_head + 1;
            last_take_cycle = cycle;
        end
        if (put) begin
            from_dev[from_tail] = put_byte;
            from_tail = from_tail + 1;
        end
        #2;
        rxf_n = (to_head == to_tail) || (($random & 127) < throttle);
        txe_n = (($random & 127) < throttle);
    end

    task push;
        input [7:0] value;
        begin
            to_dev[to_tail] = value;
            to_tail = to_tail + 1;
        end
    endtask

endmodule

// Register slave with a word memory, a data port and adjustable ack delay.
module rb_slave_model #(
    parameter [13:0] DATA_PORT = 14'h011
) (
    input             clk,
    input             rst_n,
    input             rb_req,
    input             rb_we,
    input      [13:0] rb_addr,
    input      [31:0] rb_wdata,
    output reg        rb_ack,
    output reg [31:0] rb_rdata
);

    reg [31:0] mem [0:255];
    reg [31:0] table_mem [0:255];
    integer    table_wp = 0;
    integer    table_rp = 0;
    integer    delay = 1;         // cycles from rb_req to rb_ack, 0 means never
    integer    writes = 0;
    integer    reads = 0;
    integer    pending = -1;
    integer    i;
    reg        pend_we;
    reg [13:0] pend_addr;
    reg [31:0] pend_wdata;

    initial
        for (i = 0; i < 256; i = i + 1) begin
            mem[i] = 32'hA5000000 + i;
            table_mem[i] = 32'h0;
        end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack  <= 1'b0;
            pending = -1;
            table_wp = 0;
            table_rp = 0;
        end else begin
            rb_ack <= 1'b0;
            if (rb_req) begin
                if (pending >= 0)
                    $display("%t %m: ERROR request while busy", $time);
                pend_we    = rb_we;
                pend_addr  = rb_addr;
                pend_wdata = rb_wdata;
                pending    = (delay == 0) ? 1000000000 : delay - 1;
            end else if (pending > 0) begin
                pending = pending - 1;
            end
            if (pending == 0) begin
                pending = -1;
                rb_ack <= 1'b1;
                if (pend_we) begin
                    writes = writes + 1;
                    if (pend_addr == DATA_PORT) begin
                        table_mem[table_wp] = pend_wdata;
                        table_wp = table_wp + 1;
                    end else
                        mem[pend_addr[7:0]] = pend_wdata;
                    rb_rdata <= 32'd0;
                end else begin
                    reads = reads + 1;
                    if (pend_addr == DATA_PORT) begin
                        rb_rdata <= table_mem[table_rp];
                        table_rp = table_rp + 1;
                    end else
                        rb_rdata <= mem[pend_addr[7:0]];
                end
            end
        end
    end

endmodule
