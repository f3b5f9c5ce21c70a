// Dual-clock FIFO storage with a read latch and an output register, each with its own enable.
module fifo_ram #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 9
) (
    input                   wr_clk,
    input                   wr_en,
    input  [ADDR_WIDTH-1:0] wr_addr,
    input  [WIDTH-1:0]      wr_data,

    input                   rd_clk,
    input                   rd_en,      // word at rd_addr into the read latch
    input  [ADDR_WIDTH-1:0] rd_addr,
    input                   out_en,     // read latch into the output register
    output [WIDTH-1:0]      rd_data
);

    // Depths of 512 to 16,384 words go to EBR with REGMODE OUTREG, whose clock to output is
    // 0.86 ns against 5.05 ns without it. Yosys maps no EBR output register, so the primitives
    // are placed here for synthesis. Simulation and other depths use the inferred model.
`ifdef SYNTHESIS
    localparam BLOCK = (ADDR_WIDTH >= 9) && (ADDR_WIDTH <= 14);
`else
    localparam BLOCK = 0;
`endif

    generate
        if (BLOCK) begin : g_dp
            // 1,024 x 18 down to 16,384 x 1 per EBR, port A writes and port B reads. A 512-word
            // FIFO takes the 1,024 x 18 mode with the top address bit low, because it is not known
            // whether OCEB also holds the DOA half of the 36-bit mode.
            localparam DEPTH = (ADDR_WIDTH == 9) ? 10 : ADDR_WIDTH;
            localparam LOW   = 14 - DEPTH;                   // address pins below the word
            localparam SLICE = (LOW == 4) ? 18 : (LOW == 3) ? 9 : (1 << LOW);
            localparam TILES = (WIDTH + SLICE - 1) / SLICE;

            wire [TILES*SLICE-1:0] wr_wide = wr_data;
            wire [TILES*SLICE-1:0] rd_wide;
            // In the 18-bit mode the two lowest port A pins are byte enables.
            wire [13:0]            addr_a  = (LOW == 4) ? ((wr_addr << 4) | 14'd3) : (wr_addr << LOW);
            wire [13:0]            addr_b  = rd_addr << LOW;

            genvar t;
            for (t = 0; t < TILES; t = t + 1) begin : g_tile
                wire [17:0] di = wr_wide[SLICE*t +: SLICE];
                wire [17:0] dq;

                DP16KD #(
                    .DATA_WIDTH_A(SLICE),
                    .DATA_WIDTH_B(SLICE),
                    .REGMODE_A("NOREG"),
                    .REGMODE_B("OUTREG"),
                    .RESETMODE("SYNC"),
                    .WRITEMODE_A("NORMAL"),
                    .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) u_ebr (
                    .CLKA(wr_clk), .CEA(wr_en), .WEA(wr_en), .OCEA(1'b0), .RSTA(1'b0),
                    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                    .ADA0(addr_a[0]),   .ADA1(addr_a[1]),   .ADA2(addr_a[2]),   .ADA3(addr_a[3]),
                    .ADA4(addr_a[4]),   .ADA5(addr_a[5]),   .ADA6(addr_a[6]),   .ADA7(addr_a[7]),
                    .ADA8(addr_a[8]),   .ADA9(addr_a[9]),   .ADA10(addr_a[10]), .ADA11(addr_a[11]),
                    .ADA12(addr_a[12]), .ADA13(addr_a[13]),
                    .DIA0(di[0]),   .DIA1(di[1]),   .DIA2(di[2]),   .DIA3(di[3]),   .DIA4(di[4]),   .DIA5(di[5]),
                    .DIA6(di[6]),   .DIA7(di[7]),   .DIA8(di[8]),   .DIA9(di[9]),   .DIA10(di[10]), .DIA11(di[11]),
                    .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]), .DIA17(di[17]),

                    .CLKB(rd_clk), .CEB(rd_en), .WEB(1'b0), .OCEB(out_en), .RSTB(1'b0),
                    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                    .ADB0(addr_b[0]),   .ADB1(addr_b[1]),   .ADB2(addr_b[2]),   .ADB3(addr_b[3]),
                    .ADB4(addr_b[4]),   .ADB5(addr_b[5]),   .ADB6(addr_b[6]),   .ADB7(addr_b[7]),
                    .ADB8(addr_b[8]),   .ADB9(addr_b[9]),   .ADB10(addr_b[10]), .ADB11(addr_b[11]),
                    .ADB12(addr_b[12]), .ADB13(addr_b[13]),
                    .DIB0(1'b0),  .DIB1(1'b0),  .DIB2(1'b0),  .DIB3(1'b0),  .DIB4(1'b0),  .DIB5(1'b0),
                    .DIB6(1'b0),  .DIB7(1'b0),  .DIB8(1'b0),  .DIB9(1'b0),  .DIB10(1'b0), .DIB11(1'b0),
                    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
                    .DOB0(dq[0]),   .DOB1(dq[1]),   .DOB2(dq[2]),   .DOB3(dq[3]),   .DOB4(dq[4]),   .DOB5(dq[5]),
                    .DOB6(dq[6]),   .DOB7(dq[7]),   .DOB8(dq[8]),   .DOB9(dq[9]),   .DOB10(dq[10]), .DOB11(dq[11]),
                    .DOB12(dq[12]), .DOB13(dq[13]), .DOB14(dq[14]), .DOB15(dq[15]), .DOB16(dq[16]), .DOB17(dq[17]));

                assign rd_wide[SLICE*t +: SLICE] = dq[SLICE-1:0];
            end

            assign rd_data = rd_wide[WIDTH-1:0];

        end

        if (!BLOCK) begin : g_model
            reg [WIDTH-1:0] mem [0:(1<<ADDR_WIDTH)-1];
            reg [WIDTH-1:0] latch;
            reg [WIDTH-1:0] out;

            always @(posedge wr_clk) begin
                if (wr_en)
                    mem[wr_addr] <= wr_data;
            end

            always @(posedge rd_clk) begin
                if (rd_en)
                    latch <= mem[rd_addr];
                if (out_en)
                    out <= latch;
            end

            assign rd_data = out;
        end
    endgenerate

endmodule
