// Host registers (target 0): identity, soft resets, clock status, counters, self-test memories.
module host_regs #(
    parameter [31:0] VERSION = 32'h0001_0002,
    parameter [6:0]  PULSE_CYCLES = 7'd64     // host cycles of a self-clearing soft reset
) (
    input             clk,
    input             rst_n,

    input             rb_req,
    input             rb_we,
    input      [13:0] rb_addr,
    input      [31:0] rb_wdata,
    output reg        rb_ack,
    output reg [31:0] rb_rdata,

    output reg [4:0]  soft_reset,   // {ethrx, eth, core, mem, link}, 1 resets the domain

    // status, asynchronous to clk
    input             sys_locked,
    input             eth_locked,
    input             link_clock_ok,
    input      [5:1]  target_up,    // already in clk
    input      [31:0] mem_drops_gray,

    // events
    input             ev_timeout,
    input             ev_refused,
    input      [31:0] ev_address
);

    // REGISTER MAP
    localparam [13:0] HOST_ID       = 14'h000;
    localparam [13:0] HOST_VERSION  = 14'h001;
    localparam [13:0] TOP_RESET     = 14'h002;
    localparam [13:0] HOST_CLOCKS   = 14'h003;
    localparam [13:0] HOST_SCRATCH  = 14'h004;
    localparam [13:0] HOST_TIMEOUTS = 14'h005;
    localparam [13:0] HOST_REFUSED  = 14'h006;
    localparam [13:0] HOST_FAIL_ADDR = 14'h007;
    localparam [13:0] HOST_DROPS    = 14'h008;
    localparam [13:0] HOST_TEST_HIGH = 14'h009;
    localparam [13:0] TEST_RAM      = 14'h200;   // to 0x3FF
    localparam [13:0] TEST_ROM      = 14'h400;   // to 0x5FF

    // SYNCHRONIZERS
    wire [2:0]  status_sync;
    wire [31:0] drops_gray_sync;
    reg  [31:0] drops;
    integer i;

    sync2 #(.WIDTH(3)) u_status (
        .clk(clk), .rst_n(rst_n), .d({link_clock_ok, eth_locked, sys_locked}), .q(status_sync));
    sync2 #(.WIDTH(32)) u_drops (
        .clk(clk), .rst_n(rst_n), .d(mem_drops_gray), .q(drops_gray_sync));

    always @(*) begin
        drops[31] = drops_gray_sync[31];
        for (i = 30; i >= 0; i = i - 1)
            drops[i] = drops[i + 1] ^ drops_gray_sync[i];
    end

    // SOFT RESETS
    // Bits 4:0 hold a domain until they are written back to 0. Bits 12:8 hold it for PULSE_CYCLES
    // and then release it, and read back as 1 until then. soft_reset stays a flop output because
    // it drives asynchronous resets, which must not see a glitch.
    wire        write       = rb_req & rb_we;
    wire        reset_write = write && rb_addr == TOP_RESET;
    reg  [4:0]  held;
    reg  [34:0] pulse_left;            // seven bits per domain
    reg  [4:0]  pulse_next;
    reg  [34:0] pulse_left_next;
    reg  [4:0]  pulsing;
    wire [4:0]  held_next   = reset_write ? rb_wdata[4:0] : held;

    integer d;

    always @(*) begin
        for (d = 0; d < 5; d = d + 1) begin
            pulsing[d] = pulse_left[7*d +: 7] != 7'd0;
            if (reset_write && rb_wdata[8 + d])
                pulse_left_next[7*d +: 7] = PULSE_CYCLES;
            else if (pulsing[d])
                pulse_left_next[7*d +: 7] = pulse_left[7*d +: 7] - 7'd1;
            else
                pulse_left_next[7*d +: 7] = 7'd0;
            pulse_next[d] = pulse_left_next[7*d +: 7] != 7'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held       <= 5'd0;
            pulse_left <= 35'd0;
            soft_reset <= 5'd0;
        end else begin
            held       <= held_next;
            pulse_left <= pulse_left_next;
            soft_reset <= held_next | pulse_next;
        end
    end

    // WRITABLE REGISTERS AND COUNTERS
    reg [31:0] scratch;
    reg [31:0] timeouts;
    reg [31:0] refused;
    reg [31:0] fail_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch      <= 32'd0;
            timeouts     <= 32'd0;
            refused      <= 32'd0;
            fail_address <= 32'd0;
        end else begin
            if (write && rb_addr == HOST_SCRATCH)
                scratch <= rb_wdata;
            if (ev_timeout)
                timeouts <= timeouts + 32'd1;
            if (ev_refused)
                refused <= refused + 32'd1;
            if (ev_timeout || ev_refused)
                fail_address <= ev_address;
        end
    end

    // SELF-TEST MEMORIES
    // A read of either memory takes one more cycle, because the block RAM registers its word.
    wire        ram_hit   = rb_addr[13:9] == TEST_RAM[13:9];
    wire        rom_hit   = rb_addr[13:9] == TEST_ROM[13:9];
    wire        test_read = rb_req && !rb_we && (ram_hit || rom_hit);
    reg  [3:0]  test_high;
    reg         read_q;
    reg  [13:9] read_addr;
    wire [35:0] ram_rdata;
    wire [35:0] rom_rdata;
    wire        ram_read  = read_addr[13:9] == TEST_RAM[13:9];
    wire        rom_read  = read_addr[13:9] == TEST_ROM[13:9];

    host_test_mem u_test_mem (
        .clk(clk), .addr(rb_addr[8:0]),
        .ram_we(write && ram_hit), .ram_wdata({test_high, rb_wdata}),
        .ram_re(test_read && ram_hit), .ram_rdata(ram_rdata),
        .rom_re(test_read && rom_hit), .rom_rdata(rom_rdata));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_high <= 4'd0;
            read_q    <= 1'b0;
            read_addr <= 5'd0;
        end else begin
            read_q <= test_read;
            if (test_read)
                read_addr <= rb_addr[13:9];
            if (write && rb_addr == HOST_TEST_HIGH)
                test_high <= rb_wdata[3:0];
            else if (read_q)
                test_high <= ram_read ? ram_rdata[35:32] : rom_rdata[35:32];
        end
    end

    // READ AND ACK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_ack   <= 1'b0;
            rb_rdata <= 32'd0;
        end else begin
            rb_ack   <= (rb_req && !test_read) || read_q;
            rb_rdata <= 32'd0;
            if (read_q) begin
                if (ram_read) rb_rdata <= ram_rdata[31:0];
                if (rom_read) rb_rdata <= rom_rdata[31:0];
            end
            if (rb_req && !rb_we) begin
                case (rb_addr)
                    HOST_ID:        rb_rdata <= 32'h5052_4143;
                    HOST_VERSION:   rb_rdata <= VERSION;
                    TOP_RESET:      rb_rdata <= {19'd0, pulsing, 3'd0, held};
                    HOST_CLOCKS:    rb_rdata <= {19'd0, target_up, 5'd0, status_sync};
                    HOST_SCRATCH:   rb_rdata <= scratch;
                    HOST_TIMEOUTS:  rb_rdata <= timeouts;
                    HOST_REFUSED:   rb_rdata <= refused;
                    HOST_FAIL_ADDR: rb_rdata <= fail_address;
                    HOST_DROPS:     rb_rdata <= drops;
                    HOST_TEST_HIGH: rb_rdata <= {28'd0, test_high};
                    default:        rb_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
