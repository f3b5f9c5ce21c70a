// Two unrelated clocks joined by the project's crossing cells, with planted faults behind defines.
module xing_pair (
    input        clk_a,
    input        clk_b,
    input        rst_a_n,
    input        rst_b_n,
    input  [7:0] data_a,
    input        send_a,
    output [7:0] word_b,
    output       word_valid_b,
    output [3:0] count_b,
    output [7:0] fifo_b,
    output       fifo_valid_b,
    output       taken_a,
    output       stray_b
);

    // GRAY COUNTER
    reg  [3:0] count_a;
    reg  [3:0] gray_a;
    wire [3:0] count_next = count_a + 4'd1;

    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            count_a <= 4'd0;
            gray_a  <= 4'd0;
        end else if (send_a) begin
            count_a <= count_next;
            gray_a  <= count_next ^ (count_next >> 1);
        end
    end

`ifdef PLANT_LOGIC
    // synchronizer fed through a gate of two source flops
    sync2 #(.WIDTH(4)) u_gray (.clk(clk_b), .rst_n(rst_b_n), .d(gray_a ^ count_a), .q(count_b));
`else
    sync2 #(.WIDTH(4)) u_gray (.clk(clk_b), .rst_n(rst_b_n), .d(gray_a), .q(count_b));
`endif

    // WORD HANDSHAKE
    wire word_ready;

`ifdef PLANT_SIDE
    // source word mixed with a register of the destination clock
    reg [7:0] side_b;

    always @(posedge clk_b)
        side_b <= word_b;

    wire [7:0] word_a = data_a ^ side_b;
`else
    wire [7:0] word_a = data_a;
`endif

    handshake #(.WIDTH(8)) u_word (
        .src_clk(clk_a), .src_rst_n(rst_a_n), .src_valid(send_a), .src_ready(word_ready),
        .src_data(word_a),
        .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_valid(word_valid_b), .dst_data(word_b));

    // FIFO AND RETURN PULSE
    wire fifo_ready;

    async_fifo #(.WIDTH(8), .ADDR_WIDTH(4)) u_fifo (
        .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_valid(send_a), .wr_ready(fifo_ready),
        .wr_data(data_a), .wr_count(), .wr_up(),
        .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_valid(fifo_valid_b), .rd_ready(1'b1),
        .rd_data(fifo_b), .rd_count(), .rd_up());

    pulse_sync u_taken (
        .src_clk(clk_b), .src_rst_n(rst_b_n), .src_pulse(word_valid_b),
        .dst_clk(clk_a), .dst_rst_n(rst_a_n), .dst_pulse(taken_a));

    // PLANTED CROSSINGS
`ifdef PLANT_UNLISTED
    sync2 u_stray (.clk(clk_b), .rst_n(rst_b_n), .d(count_a[0]), .q(stray_b));
`elsif PLANT_LATE
    // one register behind a chain of kept LUTs, so it arrives later than a clk_b period
    wire [24:0] chain;

    assign chain[0] = count_a[0];

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
                .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1])
            );
        end
    endgenerate

    reg late;

    always @(posedge clk_b)
        late <= chain[24];

    assign stray_b = late;
`elsif PLANT_DIRECT
    reg stray;

    always @(posedge clk_b)
        stray <= count_a[0];

    assign stray_b = stray;
`elsif PLANT_DECODE
    // one state of a clk_a sequencer decoded in front of a clk_b synchronizer
    reg [2:0] state_a;

    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n)
            state_a <= 3'd0;
        else if (send_a)
            state_a <= state_a + 3'd1;
    end

    sync2 u_decode (.clk(clk_b), .rst_n(rst_b_n), .d(state_a == 3'd5), .q(stray_b));
`else
    assign stray_b = 1'b0;
`endif

endmodule
