// Block RAM models for the FIFO storage test, covering only the modes that fifo_ram sets.
`timescale 1ns/1ps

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
