// Block RAM models for the FIFO storage test, covering only the modes that fifo_ram sets.
`timescale 1ns/1ps

// PSEUDO DUAL PORT, 512 X 36
module PDPW16KD #(
    parameter DATA_WIDTH_W = 36,
    parameter DATA_WIDTH_R = 36,
    parameter REGMODE      = "NOREG",
    parameter RESETMODE    = "SYNC",
    parameter GSR          = "ENABLED"
) (
    input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
    input  DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
    input  DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  BE3, BE2, BE1, BE0,
    input  CEW, CLKW, CSW2, CSW1, CSW0,
    input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
    input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
    output DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
    output DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

    wire [35:0] di = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                      DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                      DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    wire [8:0]  adw = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    wire [3:0]  be  = {BE3, BE2, BE1, BE0};
    wire [8:0]  adr = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
    wire [4:0]  adr_low = {ADR4, ADR3, ADR2, ADR1, ADR0};

    reg [35:0] mem [0:511];
    reg [35:0] latch;
    reg [35:0] out;
    integer    b;

    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) begin
            $display("FAIL PDPW16KD model: widths %0d and %0d not modelled", DATA_WIDTH_W, DATA_WIDTH_R);
            $finish;
        end
    end

    always @(posedge CLKW) begin
        if (CEW && {CSW2, CSW1, CSW0} == 3'b000)
            for (b = 0; b < 4; b = b + 1)
                if (be[b])
                    mem[adw][9*b +: 9] <= di[9*b +: 9];
    end

    always @(posedge CLKR) begin
        if (CER && {CSR2, CSR1, CSR0} == 3'b000) begin
            latch <= mem[adr];
            if (adr_low != 5'd0)
                $display("FAIL PDPW16KD model: ADR4 to ADR0 must be low in the x36 mode");
        end
        if (OCER)
            out <= latch;
        if (RST)
            $display("FAIL PDPW16KD model: RST is not modelled");
    end

    wire [35:0] dq = (REGMODE == "OUTREG") ? out : latch;

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
            DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
            DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = dq;

endmodule

// TRUE DUAL PORT, PORT A WRITES AND PORT B READS AT ONE WIDTH
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A    = "NOREG",
    parameter REGMODE_B    = "NOREG",
    parameter RESETMODE    = "SYNC",
    parameter WRITEMODE_A  = "NORMAL",
    parameter WRITEMODE_B  = "NORMAL",
    parameter GSR          = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam W   = DATA_WIDTH_A;
    localparam LOW = (W == 18) ? 4 : (W == 9) ? 3 : (W == 4) ? 2 : (W == 2) ? 1 : 0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    reg [17:0] mem [0:(1 << (14 - LOW)) - 1];
    reg [17:0] latch;
    reg [17:0] out;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(W == 18 || W == 9 || W == 4 || W == 2 || W == 1)) begin
            $display("FAIL DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end
    end

    // In the x18 mode ADA1 and ADA0 enable the upper and lower 9 bits.
    always @(posedge CLKA) begin
        if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000) begin
            if (W == 18) begin
                if (ada[0])
                    mem[ada[13:LOW]][8:0] <= dia[8:0];
                if (ada[1])
                    mem[ada[13:LOW]][17:9] <= dia[17:9];
            end else begin
                mem[ada[13:LOW]] <= dia & ((18'd1 << W) - 18'd1);
            end
        end
        if (RSTA || OCEA)
            $display("FAIL DP16KD model: port A output side is not modelled");
    end

    always @(posedge CLKB) begin
        if (CEB && {CSB2, CSB1, CSB0} == 3'b000)
            latch <= mem[adb[13:LOW]];
        if (OCEB)
            out <= latch;
        if (WEB || RSTB)
            $display("FAIL DP16KD model: port B writes and resets are not modelled");
    end

    wire [17:0] dq = (REGMODE_B == "OUTREG") ? out : latch;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dq;

endmodule
