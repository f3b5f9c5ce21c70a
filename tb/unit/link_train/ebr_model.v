// Block RAM model for the eye map memory, covering only the mode that lnk_train sets.
`timescale 1ns/1ps

// 1,024 X 18 ON BOTH PORTS, PORT A READS AND WRITES THROUGH OUTREG, PORT B READS WITHOUT IT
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
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    reg [17:0] mem [0:1023];
    reg [17:0] latch_a;
    reg [17:0] out_a;
    reg [17:0] latch_b;
    reg [17:0] out_b;

    initial begin
        if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || REGMODE_A != "OUTREG" || REGMODE_B != "OUTREG") begin
            $display("FAIL DP16KD model: mode not modelled");
            $finish;
        end
    end

    // ADA1 and ADA0 enable the upper and lower 9 bits. The output latch is not updated by a
    // write in the NORMAL mode, and the model leaves it unknown to catch a use.
    always @(posedge CLKA) begin
        if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
            if (WEA) begin
                if (ada[0])
                    mem[ada[13:4]][8:0] <= dia[8:0];
                if (ada[1])
                    mem[ada[13:4]][17:9] <= dia[17:9];
                latch_a <= 18'bx;
            end else
                latch_a <= mem[ada[13:4]];
        end
        if (OCEA)
            out_a <= latch_a;
        if (RSTA)
            $display("FAIL DP16KD model: port A reset is not modelled");
    end

    always @(posedge CLKB) begin
        if (CEB && {CSB2, CSB1, CSB0} == 3'b000)
            latch_b <= mem[adb[13:4]];
        if (OCEB)
            out_b <= latch_b;
        if (WEB || RSTB)
            $display("FAIL DP16KD model: port B writes and resets are not modelled");
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
