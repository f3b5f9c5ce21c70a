// PDPW16KD wired the way Lattice's generator wires a 512 x 36 pseudo dual port RAM.
module pdp36 (
  input         wr_clk,
  input         we,
  input  [8:0]  waddr,
  input  [35:0] wdata,
  input         rd_clk,
  input         re,
  input  [8:0]  raddr,
  output [35:0] rdata
);

  // The low half of the word is read on DO18 to DO35. NAIVE_ORDER reads bit n on DOn instead.
`ifdef NAIVE_ORDER
  localparam SHIFT = 0;
`else
  localparam SHIFT = 18;
`endif

  PDPW16KD #(
    .DATA_WIDTH_W(36),
    .DATA_WIDTH_R(36),
    .REGMODE("NOREG"),
    .GSR("DISABLED")
  ) u_ebr (
    .DI0(wdata[0]), .DI1(wdata[1]), .DI2(wdata[2]), .DI3(wdata[3]), .DI4(wdata[4]), .DI5(wdata[5]),
    .DI6(wdata[6]), .DI7(wdata[7]), .DI8(wdata[8]), .DI9(wdata[9]), .DI10(wdata[10]), .DI11(wdata[11]),
    .DI12(wdata[12]), .DI13(wdata[13]), .DI14(wdata[14]), .DI15(wdata[15]), .DI16(wdata[16]), .DI17(wdata[17]),
    .DI18(wdata[18]), .DI19(wdata[19]), .DI20(wdata[20]), .DI21(wdata[21]), .DI22(wdata[22]), .DI23(wdata[23]),
    .DI24(wdata[24]), .DI25(wdata[25]), .DI26(wdata[26]), .DI27(wdata[27]), .DI28(wdata[28]), .DI29(wdata[29]),
    .DI30(wdata[30]), .DI31(wdata[31]), .DI32(wdata[32]), .DI33(wdata[33]), .DI34(wdata[34]), .DI35(wdata[35]),
    .ADW0(waddr[0]), .ADW1(waddr[1]), .ADW2(waddr[2]), .ADW3(waddr[3]), .ADW4(waddr[4]),
    .ADW5(waddr[5]), .ADW6(waddr[6]), .ADW7(waddr[7]), .ADW8(waddr[8]),
    .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
    .CEW(we), .CLKW(wr_clk), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
    .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
    .ADR5(raddr[0]), .ADR6(raddr[1]), .ADR7(raddr[2]), .ADR8(raddr[3]), .ADR9(raddr[4]),
    .ADR10(raddr[5]), .ADR11(raddr[6]), .ADR12(raddr[7]), .ADR13(raddr[8]),
    .CER(re), .OCER(1'b1), .CLKR(rd_clk), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0),
    .DO0(rdata[(0 + SHIFT) % 36]), .DO1(rdata[(1 + SHIFT) % 36]), .DO2(rdata[(2 + SHIFT) % 36]),
    .DO3(rdata[(3 + SHIFT) % 36]), .DO4(rdata[(4 + SHIFT) % 36]), .DO5(rdata[(5 + SHIFT) % 36]),
    .DO6(rdata[(6 + SHIFT) % 36]), .DO7(rdata[(7 + SHIFT) % 36]), .DO8(rdata[(8 + SHIFT) % 36]),
    .DO9(rdata[(9 + SHIFT) % 36]), .DO10(rdata[(10 + SHIFT) % 36]), .DO11(rdata[(11 + SHIFT) % 36]),
    .DO12(rdata[(12 + SHIFT) % 36]), .DO13(rdata[(13 + SHIFT) % 36]), .DO14(rdata[(14 + SHIFT) % 36]),
    .DO15(rdata[(15 + SHIFT) % 36]), .DO16(rdata[(16 + SHIFT) % 36]), .DO17(rdata[(17 + SHIFT) % 36]),
    .DO18(rdata[(18 + SHIFT) % 36]), .DO19(rdata[(19 + SHIFT) % 36]), .DO20(rdata[(20 + SHIFT) % 36]),
    .DO21(rdata[(21 + SHIFT) % 36]), .DO22(rdata[(22 + SHIFT) % 36]), .DO23(rdata[(23 + SHIFT) % 36]),
    .DO24(rdata[(24 + SHIFT) % 36]), .DO25(rdata[(25 + SHIFT) % 36]), .DO26(rdata[(26 + SHIFT) % 36]),
    .DO27(rdata[(27 + SHIFT) % 36]), .DO28(rdata[(28 + SHIFT) % 36]), .DO29(rdata[(29 + SHIFT) % 36]),
    .DO30(rdata[(30 + SHIFT) % 36]), .DO31(rdata[(31 + SHIFT) % 36]), .DO32(rdata[(32 + SHIFT) % 36]),
    .DO33(rdata[(33 + SHIFT) % 36]), .DO34(rdata[(34 + SHIFT) % 36]), .DO35(rdata[(35 + SHIFT) % 36]));

endmodule
