// Randomized check of the common crossing cells with resets in mid-traffic.
`timescale 1ns/1ps
module tb_cdc #(
    parameter WIDTH      = 16,     // FIFO under test, 16 or more
    parameter ADDR_WIDTH = 4
);

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst_n = 1'b0;
    reg rd_rst_n = 1'b0;

    always #4.07 wr_clk = ~wr_clk;
    always #5.31 rd_clk = ~rd_clk;

    // FIFO UNDER TEST
    // A wide word carries copies of the 16-bit count, so every bit of the RAM is checked.
    localparam COPIES = (WIDTH + 15) / 16;

    reg                   wr_valid;
    wire                  wr_ready;
    reg  [15:0]           wr_data;
    wire [16*COPIES-1:0]  wr_word = {COPIES{wr_data}};
    wire                  rd_valid;
    reg                   rd_ready;
    wire [WIDTH-1:0]      rd_data;
    wire [ADDR_WIDTH:0]   wr_count;
    wire [ADDR_WIDTH:0]   rd_count;
    wire                  wr_up;
    wire                  rd_up;

    async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_word[WIDTH-1:0]), .wr_count(wr_count), .wr_up(wr_up),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_count(rd_count), .rd_up(rd_up));

    // HANDSHAKE AND PULSE UNDER TEST
    reg         hs_valid;
    wire        hs_ready;
    reg  [15:0] hs_word;
    wire        hs_dst_valid;
    wire [15:0] hs_dst_data;
    reg         ps_pulse;
    wire        ps_dst;

    handshake #(.WIDTH(16)) u_hs (
        .src_clk(wr_clk), .src_rst_n(wr_rst_n), .src_valid(hs_valid), .src_ready(hs_ready),
        .src_data(hs_word), .dst_clk(rd_clk), .dst_rst_n(rd_rst_n),
        .dst_valid(hs_dst_valid), .dst_data(hs_dst_data));

    pulse_sync u_ps (
        .src_clk(wr_clk), .src_rst_n(wr_rst_n), .src_pulse(ps_pulse),
        .dst_clk(rd_clk), .dst_rst_n(rd_rst_n), .dst_pulse(ps_dst));

    // SCOREBOARD
    // Data is a running count, so after a crossing reset the reader
    // resynchronizes on the first word it sees.
    integer errors = 0;
    integer words = 0;
    integer resets = 0;
    reg     expect_any;
    reg [15:0] expect_word;
    reg [15:0] hs_expect;
    reg        hs_any = 1'b1;
    integer ps_sent = 0;
    integer ps_seen = 0;
    integer hs_seen = 0;
    integer ps_gap = 0;
    integer bit_index;

    always @(posedge wr_clk) begin
        if (!wr_up || !wr_rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            if (wr_valid && wr_ready) begin
                wr_data <= wr_data + 1'b1;
                if (wr_count > (1 << ADDR_WIDTH)) begin
                    $display("FAIL wr_count %0d", wr_count);
                    errors = errors + 1;
                end
            end
            wr_valid <= ($random & 3) != 0;
        end
    end

    always @(posedge rd_clk) begin
        rd_ready <= ($random & 3) != 0;
        if (!rd_up) begin
            expect_any <= 1'b1;
            if (rd_valid) begin
                $display("FAIL rd_valid while the crossing is in reset");
                errors = errors + 1;
            end
        end else if (rd_valid && rd_ready) begin
            if (!expect_any && rd_data[15:0] != expect_word) begin
                $display("FAIL fifo word %h expected %h", rd_data[15:0], expect_word);
                errors = errors + 1;
            end
            for (bit_index = 16; bit_index < WIDTH; bit_index = bit_index + 1)
                if (rd_data[bit_index] !== rd_data[bit_index % 16]) begin
                    $display("FAIL fifo bit %0d of word %h", bit_index, rd_data[15:0]);
                    errors = errors + 1;
                end
            expect_any  <= 1'b0;
            expect_word <= rd_data[15:0] + 1'b1;
            words = words + 1;
        end
    end

    always @(posedge wr_clk) begin
        ps_pulse <= 1'b0;
        ps_gap = ps_gap + 1;
        if (wr_rst_n && dut.wr_up_n && ps_gap > 12 && ($random & 7) == 0) begin
            ps_pulse <= 1'b1;
            ps_gap = 0;
        end
        if (hs_valid && hs_ready)
            hs_word <= hs_word + 1'b1;
        hs_valid <= ($random & 1);
    end

    always @(posedge wr_clk)
        if (ps_pulse)
            ps_sent = ps_sent + 1;

    always @(posedge rd_clk) begin
        if (ps_dst)
            ps_seen = ps_seen + 1;
        if (!u_hs.dst_up_n)
            hs_any <= 1'b1;
        else if (hs_dst_valid) begin
            hs_any <= 1'b0;
            if (!hs_any && hs_dst_data != hs_expect) begin
                $display("FAIL handshake word %h expected %h", hs_dst_data, hs_expect);
                errors = errors + 1;
            end
            hs_expect <= hs_dst_data + 1'b1;
            hs_seen = hs_seen + 1;
        end
    end

    // RESETS
    // Write-side reset, read-side reset, then both, each in mid-traffic.
    task pulse_reset(input integer side);
        begin
            #(200 + ($random & 255));
            if (side == 0) wr_rst_n = 1'b0;
            if (side == 1) rd_rst_n = 1'b0;
            if (side == 2) begin wr_rst_n = 1'b0; rd_rst_n = 1'b0; end
            #(30 + ($random & 63));
            wr_rst_n = 1'b1;
            rd_rst_n = 1'b1;
            resets = resets + 1;
        end
    endtask

    integer round;
    initial begin
        wr_valid = 1'b0;
        wr_data  = 16'd0;
        rd_ready = 1'b0;
        hs_valid = 1'b0;
        hs_word  = 16'd0;
        ps_pulse = 1'b0;
        expect_any = 1'b1;
        expect_word = 16'd0;
        hs_expect = 16'd0;
        #50;
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        for (round = 0; round < 30; round = round + 1) begin
            #(2000);
            pulse_reset(round % 3);
            ps_sent = 0;
            ps_seen = 0;
        end
        #3000;
        if (ps_seen != ps_sent) begin
            $display("FAIL pulses sent %0d seen %0d", ps_sent, ps_seen);
            errors = errors + 1;
        end
        if (words < 1000 || hs_seen < 100) begin
            $display("FAIL too little traffic: %0d words, %0d handshakes", words, hs_seen);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_cdc: %0d words, %0d handshakes, %0d resets", words, hs_seen, resets);
        else
            $display("FAIL tb_cdc: %0d errors", errors);
        $finish;
    end

endmodule
