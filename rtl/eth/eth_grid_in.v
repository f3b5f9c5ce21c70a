// Grid stream crossing from clk_core into clk_eth: tone FIFO and header FIFO.
module eth_grid_in (
    input          clk_core,
    input          rst_core_n,

    input          grid_valid,
    output         grid_ready,
    input  [31:0]  grid_data,
    input          grid_first,
    input          grid_last,
    input  [31:0]  grid_occasion,
    input  [9:0]   grid_sfn,
    input  [3:0]   grid_subframe,
    input  [1:0]   grid_format,
    input  [1:0]   grid_antenna,
    input  [7:0]   grid_exponent,
    input  [15:0]  grid_flags,
    input  [10:0]  grid_band_start,
    input  [2:0]   grid_occ_index,
    input  [1:0]   grid_occ_log2,
    input  [15:0]  grid_link_err,
    input  [15:0]  grid_drops,
    input  [12:0]  grid_freq,

    input          clk_eth,
    input          rst_eth_n,
    output         tone_valid,
    input          tone_ready,
    output [31:0]  tone_data,
    output         head_valid,
    input          head_ready,
    output [134:0] head_data,
    output         eth_up
);

    // CORE SIDE
    // The header is written with the last tone, so a header in its FIFO means
    // the whole grid is in the tone FIFO. A grid cut by a crossing reset is
    // dropped to its last tone and never gets a header.
    wire tone_wr_ready;
    wire head_wr_ready;
    wire tone_wr_up;
    wire head_wr_up;
    reg  in_grid;
    reg  skip;
    wire both_up = tone_wr_up & head_wr_up;
    wire take    = grid_valid & grid_ready;

    assign grid_ready = skip ? both_up : (tone_wr_ready & head_wr_ready);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            in_grid <= 1'b0;
            skip    <= 1'b0;
        end else begin
            if (take)
                in_grid <= ~grid_last;
            if (take && grid_last)
                skip <= 1'b0;
            else if (in_grid && !both_up)
                skip <= 1'b1;
        end
    end

    wire push      = take & ~skip;
    wire head_push = push & grid_last;

    reg [134:0] header;

    always @(posedge clk_core)
        if (take && grid_first)
            header <= {grid_occ_log2, grid_occ_index, grid_freq, grid_occasion, grid_sfn, grid_subframe,
                       grid_format, grid_antenna, grid_exponent, grid_flags, grid_band_start, grid_link_err,
                       grid_drops};

    // FIFOS
    // The counts are not needed, because ready and valid already say full and empty.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] tone_wr_count;
    wire [10:0] tone_rd_count;
    wire [2:0]  head_wr_count;
    wire [2:0]  head_rd_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       tone_rd_up;
    wire       head_rd_up;

    assign eth_up = tone_rd_up & head_rd_up;

    async_fifo #(.WIDTH(32), .ADDR_WIDTH(10)) u_tones (
        .wr_clk(clk_core), .wr_rst_n(rst_core_n), .wr_valid(push), .wr_ready(tone_wr_ready),
        .wr_data(grid_data), .wr_count(tone_wr_count), .wr_up(tone_wr_up),
        .rd_clk(clk_eth), .rd_rst_n(rst_eth_n), .rd_valid(tone_valid), .rd_ready(tone_ready),
        .rd_data(tone_data), .rd_count(tone_rd_count), .rd_up(tone_rd_up));

    async_fifo #(.WIDTH(135), .ADDR_WIDTH(2)) u_heads (
        .wr_clk(clk_core), .wr_rst_n(rst_core_n), .wr_valid(head_push), .wr_ready(head_wr_ready),
        .wr_data(header),
        .wr_count(head_wr_count), .wr_up(head_wr_up),
        .rd_clk(clk_eth), .rd_rst_n(rst_eth_n), .rd_valid(head_valid), .rd_ready(head_ready),
        .rd_data(head_data), .rd_count(head_rd_count), .rd_up(head_rd_up));

endmodule
