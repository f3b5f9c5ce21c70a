// Dual-clock FIFO with Gray-coded pointers and a registered read port.
module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 9,
    parameter OUT_REG    = 1      // fabric skid buffer after the RAM output register
) (
    input                 wr_clk,
    input                 wr_rst_n,
    input                 wr_valid,
    output                wr_ready,
    input  [WIDTH-1:0]    wr_data,
    output [ADDR_WIDTH:0] wr_count,   // words held, as seen by the write side
    output                wr_up,

    input                 rd_clk,
    input                 rd_rst_n,
    output                rd_valid,
    input                 rd_ready,
    output [WIDTH-1:0]    rd_data,
    output [ADDR_WIDTH:0] rd_count,   // words readable now, rd_data included
    output                rd_up
);

    // CROSSING RESET
    // Either reset clears both pointers. Each side leaves reset only after
    // both releases have passed its own synchronizer.
    wire wr_up_n;
    wire rd_up_n;

    reset_sync u_wr_rst (.clk(wr_clk), .rst_n(wr_rst_n & rd_rst_n), .rst_sync_n(wr_up_n));
    reset_sync u_rd_rst (.clk(rd_clk), .rst_n(wr_rst_n & rd_rst_n), .rst_sync_n(rd_up_n));

    reg  [ADDR_WIDTH:0] wr_gray;
    reg  [ADDR_WIDTH:0] rd_gray;

    // WRITE SIDE
    // wr_ready is registered and drops one word early: when it is set there
    // were two free words a cycle ago, which leaves room for this cycle's
    // write whatever happened on the last one.
    reg  [ADDR_WIDTH:0] wr_bin;
    reg  [ADDR_WIDTH:0] wr_ahead;      // wr_bin + 1
    reg  [ADDR_WIDTH:0] wr_ahead_gray;
    reg                 wr_room;
    wire [ADDR_WIDTH:0] rd_gray_sync;
    wire [ADDR_WIDTH:0] rd_bin_sync;
    wire [ADDR_WIDTH:0] rd_gray_full = {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
    wire [ADDR_WIDTH:0] wr_ahead_next = wr_ahead + 1'b1;
    wire                wr_push = wr_valid & wr_room;

    sync2 #(.WIDTH(ADDR_WIDTH + 1)) u_rd_gray (
        .clk(wr_clk), .rst_n(wr_up_n), .d(rd_gray), .q(rd_gray_sync));

    assign wr_ready = wr_room;
    assign wr_up    = wr_up_n;

    always @(posedge wr_clk or negedge wr_up_n) begin
        if (!wr_up_n) begin
            wr_bin        <= {ADDR_WIDTH+1{1'b0}};
            wr_gray       <= {ADDR_WIDTH+1{1'b0}};
            wr_ahead      <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            wr_ahead_gray <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            wr_room       <= 1'b0;
        end else begin
            if (wr_push) begin
                wr_bin        <= wr_ahead;
                wr_gray       <= wr_ahead_gray;
                wr_ahead      <= wr_ahead_next;
                wr_ahead_gray <= wr_ahead_next ^ (wr_ahead_next >> 1);
            end
            wr_room <= (wr_gray != rd_gray_full) && (wr_ahead_gray != rd_gray_full);
        end
    end

    // The converted pointer is registered, so the count lags a cycle more and never runs below
    // the truth, and the XOR chain of the conversion stays off the users' paths.
    reg  [ADDR_WIDTH:0] rd_bin_sync_q;

    always @(posedge wr_clk or negedge wr_up_n) begin
        if (!wr_up_n)
            rd_bin_sync_q <= {ADDR_WIDTH+1{1'b0}};
        else
            rd_bin_sync_q <= rd_bin_sync;
    end

    assign rd_bin_sync = gray_to_bin(rd_gray_sync);
    assign wr_count    = wr_bin - rd_bin_sync_q;

    // READ SIDE
    // A word read from the RAM passes its read latch (ram_held) and its output register
    // (ram_valid). Each stage moves when the next one is free or is emptied in the same cycle,
    // and every enable comes from registers, so rd_ready never reaches the block RAM.
    reg  [ADDR_WIDTH:0] rd_bin;
    reg                 ram_held;
    reg                 ram_valid;
    wire [ADDR_WIDTH:0] wr_gray_sync;
    wire [ADDR_WIDTH:0] wr_bin_sync;
    wire [ADDR_WIDTH:0] rd_bin_next = rd_bin + 1'b1;
    wire                rd_empty = (rd_gray == wr_gray_sync);
    wire                ram_move;
    wire                ram_valid_next = ram_move ? ram_held : ram_valid;
    wire                ram_free = rd_up_n & (~ram_held | ram_move);
    wire                ram_shift = ram_held & ram_move;
    wire                rd_pop = ram_free & ~rd_empty;
    wire [WIDTH-1:0]    ram_q;

    sync2 #(.WIDTH(ADDR_WIDTH + 1)) u_wr_gray (
        .clk(rd_clk), .rst_n(rd_up_n), .d(wr_gray), .q(wr_gray_sync));

    always @(posedge rd_clk or negedge rd_up_n) begin
        if (!rd_up_n) begin
            rd_bin    <= {ADDR_WIDTH+1{1'b0}};
            rd_gray   <= {ADDR_WIDTH+1{1'b0}};
            ram_held  <= 1'b0;
            ram_valid <= 1'b0;
        end else begin
            if (rd_pop) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
            if (rd_pop)
                ram_held <= 1'b1;
            else if (ram_move)
                ram_held <= 1'b0;
            ram_valid <= ram_valid_next;
        end
    end

    assign wr_bin_sync = gray_to_bin(wr_gray_sync);
    assign rd_up       = rd_up_n;

    // STORAGE
    // The RAM reads into a free latch whether or not a word is there, so the pointer compare stays
    // off its clock enable. Only rd_pop marks a word held and only a held word moves on, so rd_data
    // is as before in every cycle. A read of an empty FIFO can meet a write of the same word, and
    // its undefined data is dropped in the latch.
    fifo_ram #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) u_ram (
        .wr_clk(wr_clk), .wr_en(wr_push), .wr_addr(wr_bin[ADDR_WIDTH-1:0]), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_en(ram_free), .rd_addr(rd_bin[ADDR_WIDTH-1:0]), .out_en(ram_shift),
        .rd_data(ram_q));

    // OUTPUT REGISTER
    // A skid buffer in fabric keeps rd_ready off the RAM enables at full rate. The RAM stages
    // hold only while the RAM output register and the skid buffer are both full, and that is kept
    // in a register of its own (stages_full), so that each block RAM enable is a single LUT.
    generate
        if (OUT_REG != 0) begin : g_out
            reg             out_valid;
            reg [WIDTH-1:0] out_data;
            reg             skid_valid;
            reg [WIDTH-1:0] skid_data;
            reg             stages_full;    // ram_valid and skid_valid
            wire            skid_next = out_valid & ~rd_ready & (skid_valid | ram_valid);

            assign ram_move = ~stages_full;

            always @(posedge rd_clk or negedge rd_up_n) begin
                if (!rd_up_n) begin
                    out_valid   <= 1'b0;
                    skid_valid  <= 1'b0;
                    stages_full <= 1'b0;
                end else begin
                    if (!out_valid || rd_ready)
                        out_valid <= skid_valid | ram_valid;
                    skid_valid  <= skid_next;
                    stages_full <= skid_next & ram_valid_next;
                end
            end

            always @(posedge rd_clk) begin
                if (!out_valid || rd_ready)
                    out_data <= skid_valid ? skid_data : ram_q;
                else if (ram_valid && !skid_valid)
                    skid_data <= ram_q;
            end

            assign rd_count = (wr_bin_sync - rd_bin) + {{ADDR_WIDTH{1'b0}}, ram_held} +
                              {{ADDR_WIDTH{1'b0}}, ram_valid} + {{ADDR_WIDTH{1'b0}}, out_valid} +
                              {{ADDR_WIDTH{1'b0}}, skid_valid};
            assign rd_valid = out_valid;
            assign rd_data  = out_data;
        end else begin : g_direct
            assign ram_move    = ~ram_valid | rd_ready;
            assign rd_count    = (wr_bin_sync - rd_bin) + {{ADDR_WIDTH{1'b0}}, ram_held} +
                                 {{ADDR_WIDTH{1'b0}}, ram_valid};
            assign rd_valid    = ram_valid;
            assign rd_data     = ram_q;
        end
    endgenerate

    function [ADDR_WIDTH:0] gray_to_bin;
        input [ADDR_WIDTH:0] gray;
        integer i;
        begin
            gray_to_bin[ADDR_WIDTH] = gray[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
        end
    endfunction

endmodule
