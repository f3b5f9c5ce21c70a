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
        if (BLOCK && ADDR_WIDTH == 9) begin : g_pdp
            // 512 x 36 per EBR, pseudo dual port
            localparam TILES = (WIDTH + 35) / 36;

            wire [TILES*36-1:0] wr_wide = wr_data;
            wire [TILES*36-1:0] rd_wide;

            genvar t;
            for (t = 0; t < TILES; t = t + 1) begin : g_tile
                wire [35:0] di = wr_wide[36*t +: 36];
                wire [35:0] dq;

                PDPW16KD #(
                    .DATA_WIDTH_W(36),
                    .DATA_WIDTH_R(36),
                    .REGMODE("OUTREG"),
                    .RESETMODE("SYNC"),
                    .GSR("DISABLED")
                ) u_ebr (
                    .CLKW(wr_clk), .CEW(wr_en),
                    .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
                    .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
                    .ADW0(wr_addr[0]), .ADW1(wr_addr[1]), .ADW2(wr_addr[2]), .ADW3(wr_addr[3]),
                    .ADW4(wr_addr[4]), .ADW5(wr_addr[5]), .ADW6(wr_addr[6]), .ADW7(wr_addr[7]),
                    .ADW8(wr_addr[8]),
                    .DI0(di[0]),   .DI1(di[1]),   .DI2(di[2]),   .DI3(di[3]),   .DI4(di[4]),   .DI5(di[5]),
                    .DI6(di[6]),   .DI7(di[7]),   .DI8(di[8]),   .DI9(di[9]),   .DI10(di[10]), .DI11(di[11]),
                    .DI12(di[12]), .DI13(di[13]), .DI14(di[14]), .DI15(di[15]), .DI16(di[16]), .DI17(di[17]),
                    .DI18(di[18]), .DI19(di[19]), .DI20(di[20]), .DI21(di[21]), .DI22(di[22]), .DI23(di[23]),
                    .DI24(di[24]), .DI25(di[25]), .DI26(di[26]), .DI27(di[27]), .DI28(di[28]), .DI29(di[29]),
                    .DI30(di[30]), .DI31(di[31]), .DI32(di[32]), .DI33(di[33]), .DI34(di[34]), .DI35(di[35]),

                    .CLKR(rd_clk), .CER(rd_en), .OCER(out_en), .RST(1'b0),
                    .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
                    .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
                    .ADR5(rd_addr[0]), .ADR6(rd_addr[1]), .ADR7(rd_addr[2]), .ADR8(rd_addr[3]),
                    .ADR9(rd_addr[4]), .ADR10(rd_addr[5]), .ADR11(rd_addr[6]), .ADR12(rd_addr[7]),
                    .ADR13(rd_addr[8]),
                    .DO0(dq[0]),   .DO1(dq[1]),   .DO2(dq[2]),   .DO3(dq[3]),   .DO4(dq[4]),   .DO5(dq[5]),
                    .DO6(dq[6]),   .DO7(dq[7]),   .DO8(dq[8]),   .DO9(dq[9]),   .DO10(dq[10]), .DO11(dq[11]),
                    .DO12(dq[12]), .DO13(dq[13]), .DO14(dq[14]), .DO15(dq[15]), .DO16(dq[16]), .DO17(dq[17]),
                    .DO18(dq[18]), .DO19(dq[19]), .DO20(dq[20]), .DO21(dq[21]), .DO22(dq[22]), .DO23(dq[23]),
                    .DO24(dq[24]), .DO25(dq[25]), .DO26(dq[26]), .DO27(dq[27]), .DO28(dq[28]), .DO29(dq[29]),
                    .DO30(dq[30]), .DO31(dq[31]), .DO32(dq[32]), .DO33(dq[33]), .DO34(dq[34]), .DO35(dq[35]));

                assign rd_wide[36*t +: 36] = dq;
            end

            assign rd_data = rd_wide[WIDTH-1:0];

        end

        if (BLOCK && ADDR_WIDTH != 9) begin : g_dp
            // 1,024 x 18 down to 16,384 x 1 per EBR, port A writes and port B reads
            localparam LOW   = 14 - ADDR_WIDTH;              // address pins below the word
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
