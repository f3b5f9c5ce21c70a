// Receive frame counter: good and bad FCS, Gray-coded to the transmit domain.
module eth_rx (
    input             clk_rx,
    input             rst_rx_n,
    input      [7:0]  gmii_d,
    input             gmii_dv,
    input             gmii_er,

    input             clk_tx,
    input             rst_tx_n,
    output reg [31:0] good,       // clk_tx
    output reg [31:0] bad,        // clk_tx
    output            rx_up       // clk_tx
);

    // CROSSING RESET
    wire rx_up_n;
    wire tx_up_n;

    reset_sync u_rx_rst (.clk(clk_rx), .rst_n(rst_rx_n & rst_tx_n), .rst_sync_n(rx_up_n));
    reset_sync u_tx_rst (.clk(clk_tx), .rst_n(rst_rx_n & rst_tx_n), .rst_sync_n(tx_up_n));

    reg up_seen;

    always @(posedge clk_tx or negedge tx_up_n)
        if (!tx_up_n)
            up_seen <= 1'b0;
        else
            up_seen <= 1'b1;

    assign rx_up = up_seen;

    // FRAME CHECK
    localparam [2:0] R_IDLE     = 3'd0;
    localparam [2:0] R_PREAMBLE = 3'd1;
    localparam [2:0] R_DATA     = 3'd2;
    localparam [2:0] R_DROP     = 3'd3;   // no SFD, counted bad at the end
    localparam [2:0] R_CHECK    = 3'd4;
    localparam [2:0] R_COUNT    = 3'd5;

    reg  [2:0]  state;
    reg  [7:0]  d_q;
    reg         dv_q;
    reg         er_q;
    reg         frame_ok;
    reg  [31:0] crc;
    reg  [10:0] length;
    reg         error;
    reg  [31:0] good_count;
    reg  [31:0] bad_count;
    reg  [31:0] good_gray;
    reg  [31:0] bad_gray;
    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc(crc), .data(d_q), .next(crc_next));

    always @(posedge clk_rx) begin
        d_q  <= gmii_d;
        dv_q <= gmii_dv;
        er_q <= gmii_er;
    end

    always @(posedge clk_rx or negedge rx_up_n) begin
        if (!rx_up_n) begin
            state      <= R_IDLE;
            crc        <= 32'hFFFF_FFFF;
            length     <= 11'd0;
            error      <= 1'b0;
            frame_ok   <= 1'b0;
            good_count <= 32'd0;
            bad_count  <= 32'd0;
            good_gray  <= 32'd0;
            bad_gray   <= 32'd0;
        end else begin
            good_gray <= good_count ^ (good_count >> 1);
            bad_gray  <= bad_count ^ (bad_count >> 1);

            case (state)
                R_IDLE:
                    if (dv_q) begin
                        error <= er_q;
                        state <= (d_q == 8'h55) ? R_PREAMBLE : R_DROP;
                    end

                R_PREAMBLE:
                    if (!dv_q) begin
                        bad_count <= bad_count + 32'd1;
                        state     <= R_IDLE;
                    end else if (d_q == 8'hD5) begin
                        crc    <= 32'hFFFF_FFFF;
                        length <= 11'd0;
                        error  <= error | er_q;
                        state  <= R_DATA;
                    end else if (d_q != 8'h55) begin
                        state <= R_DROP;
                    end

                R_DATA:
                    if (!dv_q) begin
                        state <= R_CHECK;
                    end else begin
                        crc   <= crc_next;
                        error <= error | er_q;
                        if (length != 11'h7FF)
                            length <= length + 11'd1;
                    end

                // The verdict takes two cycles. The gap between frames is longer.
                R_CHECK: begin
                    frame_ok <= (crc == 32'hDEBB_20E3) && (length >= 11'd64) && !error;
                    state    <= R_COUNT;
                end

                R_COUNT: begin
                    if (frame_ok)
                        good_count <= good_count + 32'd1;
                    else
                        bad_count <= bad_count + 32'd1;
                    state <= R_IDLE;
                end

                default:
                    if (!dv_q) begin
                        bad_count <= bad_count + 32'd1;
                        state     <= R_IDLE;
                    end
            endcase
        end
    end

    // TRANSMIT DOMAIN COPY
    wire [31:0] good_sync;
    wire [31:0] bad_sync;

    sync2 #(.WIDTH(32)) u_good (.clk(clk_tx), .rst_n(tx_up_n), .d(good_gray), .q(good_sync));
    sync2 #(.WIDTH(32)) u_bad (.clk(clk_tx), .rst_n(tx_up_n), .d(bad_gray), .q(bad_sync));

    // The 32-bit Gray decode is split over two registers: suffix parities
    // inside each byte first, then the parity of the bytes above.
    reg [31:0] good_local;
    reg [31:0] bad_local;
    reg [3:0]  good_byte;
    reg [3:0]  bad_byte;
    reg [31:0] good_bin;
    reg [31:0] bad_bin;

    // Each process has its own loop indices, because indices shared with the combinational
    // block below give Yosys flip-flops driven against constants.
    always @(posedge clk_tx) begin : decode_bytes
        integer i;
        integer j;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = 7; j >= 0; j = j - 1) begin
                good_local[8*i+j] <= ^(good_sync[8*i+7 -: 8] >> j);
                bad_local[8*i+j]  <= ^(bad_sync[8*i+7 -: 8] >> j);
            end
            good_byte[i] <= ^good_sync[8*i+7 -: 8];
            bad_byte[i]  <= ^bad_sync[8*i+7 -: 8];
        end
    end

    always @(*) begin : decode_words
        integer i;
        integer j;
        reg     good_above;
        reg     bad_above;
        for (i = 0; i < 4; i = i + 1) begin
            good_above = 1'b0;
            bad_above  = 1'b0;
            for (j = 3; j > i; j = j - 1) begin
                good_above = good_above ^ good_byte[j];
                bad_above  = bad_above ^ bad_byte[j];
            end
            good_bin[8*i+7 -: 8] = good_local[8*i+7 -: 8] ^ {8{good_above}};
            bad_bin[8*i+7 -: 8]  = bad_local[8*i+7 -: 8] ^ {8{bad_above}};
        end
    end

    always @(posedge clk_tx) begin
        good <= good_bin;
        bad  <= bad_bin;
    end

endmodule
