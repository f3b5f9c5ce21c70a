// Behavioural models of the ECP5 netlist cells that Yosys's library lacks or Verilator refuses.
`timescale 1ns/1ps

// I/O BUFFER
// Stands in for the installed TRELLIS_IO, whose test of T against z Verilator takes as a tristate
// port and refuses. T high releases the pad.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);
    generate
        if (DIR == "INPUT") begin : g_input
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : g_unknown
            initial
                $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
        end
    endgenerate
endmodule

// BLOCK RAM
// The array is 1,024 rows of 18 bits, the layout of INITVAL (a row in the low 18 bits of every 20).
// A 9- or 18-bit port takes a half or a whole row. A 1-, 2- or 4-bit port takes the 16 data bits of
// a row and skips bits 8 and 17. At 36 bits, port A writes and port B reads two rows at once, low
// row on DIA and DOA, the order of Yosys's own 36-bit mapping. Port B only reads, which is all that
// synth_ecp5 and fifo_ram ask of it, so a write there stops the run. A read of a word that port A
// writes at the same edge returns the old word, as the RTL does, although the device leaves it
// undefined.
// With REGMODE OUTREG the word passes one more register, clocked by the port's clock and loaded
// whenever OCE is high, whatever CE is. RST clears both stages, at the clock edge with RESETMODE
// SYNC and at once with ASYNC. GSR is not modelled.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0, parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0, parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0, parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0, parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0, parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0, parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0, parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0, parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0, parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0, parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0, parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0, parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0, parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0, parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0, parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0, parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0, parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0, parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0, parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0, parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0, parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
           DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
           DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
           DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
           DOB2, DOB1, DOB0
);

    // PORT BUSES
    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                        DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                        DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // chip selects match the last three characters of CSDECODE ("0b" then bit 2, 1, 0)
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire clk_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clk_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    // ARRAY
    localparam [20479:0] INITVALS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] rows [0:1023];
    integer    r;

    initial begin
        for (r = 0; r < 1024; r = r + 1)
            rows[r] = INITVALS[20 * r +: 18];
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: data width %0d/%0d is not a DP16KD mode", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: REGMODE %s/%s is not modelled", REGMODE_A, REGMODE_B);
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD %m: a 36-bit port B needs a 36-bit port A");
    end

    function legal_width;
        input integer width;
        legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    // ADDRESS DECODE
    function [9:0] row_of;
        input integer    width;
        input [13:0]     address;
        reg   [13:0]     bit_offset;
        begin
            if (width >= 9) begin
                row_of = address[13:4];
                if (width == 36)
                    row_of[0] = 1'b0;
            end else begin
                bit_offset = (address >> log2(width)) * width;
                row_of = bit_offset[13:4];
            end
        end
    endfunction

    // first bit of the word inside its row
    function [4:0] first_bit;
        input integer width;
        input [13:0]  address;
        reg   [13:0]  bit_offset;
        begin
            if (width == 9)
                first_bit = address[3] ? 5'd9 : 5'd0;
            else if (width > 9)
                first_bit = 5'd0;
            else begin
                bit_offset = (address >> log2(width)) * width;
                first_bit = {1'b0, bit_offset[3:0]} + (bit_offset[3:0] >= 4'd8 ? 5'd1 : 5'd0);
            end
        end
    endfunction

    function integer log2;
        input integer width;
        log2 = (width == 1) ? 0 : (width == 2) ? 1 : 2;
    endfunction

    function [35:0] read_word;
        input integer width;
        input [13:0]  address;
        reg   [9:0]   row;
        begin
            row = row_of(width, address);
            if (width == 36)
                read_word = {rows[row + 10'd1], rows[row]};
            else
                read_word = {18'd0, rows[row] >> first_bit(width, address)} & ((36'd1 << width) - 36'd1);
        end
    endfunction

    // The lowest address bits of a port of 18 or 36 bits are its byte enables.
    task write_word;
        input integer width;
        input [13:0]  address;
        input [35:0]  data;
        reg   [9:0]   row;
        reg   [17:0]  mask;
        begin
            row = row_of(width, address);
            if (width == 36) begin
                mask = {{9{address[1]}}, {9{address[0]}}};
                rows[row] <= (rows[row] & ~mask) | (data[17:0] & mask);
                mask = {{9{address[3]}}, {9{address[2]}}};
                rows[row + 10'd1] <= (rows[row + 10'd1] & ~mask) | (data[35:18] & mask);
            end else begin
                if (width == 18)
                    mask = {{9{address[1]}}, {9{address[0]}}};
                else
                    mask = ((18'd1 << width) - 18'd1) << first_bit(width, address);
                rows[row] <= (rows[row] & ~mask) | ((data[17:0] << first_bit(width, address)) & mask);
            end
        end
    endtask

    // PORT A
    // At 36 bits port A only writes, and both output buses belong to port B.
    reg [35:0] latch_a = 36'd0;
    reg [35:0] out_a = 36'd0;
    wire       clear_a = RESETMODE == "ASYNC" && RSTA;

    always @(posedge clk_a or posedge clear_a) begin
        if (clear_a || RSTA) begin
            latch_a <= 36'd0;
            out_a <= 36'd0;
        end else begin
            if (CEA && select_a) begin
                if (WEA) begin
                    write_word(DATA_WIDTH_A, ad_a, {di_b, di_a});
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= (DATA_WIDTH_A == 36) ? {di_b, di_a} : {18'd0, di_a};
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= read_word(DATA_WIDTH_A, ad_a);
                end else
                    latch_a <= read_word(DATA_WIDTH_A, ad_a);
            end
            if (OCEA)
                out_a <= latch_a;
        end
    end

    // PORT B
    reg [35:0] latch_b = 36'd0;
    reg [35:0] out_b = 36'd0;
    wire       clear_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clk_b or posedge clear_b) begin
        if (clear_b || RSTB) begin
            latch_b <= 36'd0;
            out_b <= 36'd0;
        end else begin
            if (CEB && select_b) begin
                if (WEB)
                    $fatal(1, "DP16KD %m: a write through port B");
                latch_b <= read_word(DATA_WIDTH_B, ad_b);
            end
            if (OCEB)
                out_b <= latch_b;
        end
    end

    // OUTPUTS
    wire [35:0] data_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
    wire [35:0] data_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
    wire [17:0] do_a = (DATA_WIDTH_B == 36) ? data_b[17:0] : data_a[17:0];
    wire [17:0] do_b = (DATA_WIDTH_B == 36) ? data_b[35:18] : data_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
            DOA2, DOA1, DOA0} = do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
            DOB2, DOB1, DOB0} = do_b;

endmodule

// MULTIPLIER
// Only the combinational form that synth_ecp5 maps a multiply to is modelled. A netlist with any
// input, pipeline or output register, or with the shift inputs selected, stops the run.
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
            REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D %m: registers or bypass are not modelled");

    // A tied input gives no event, so the shift selects are also checked once after time zero.
    initial
        #1 if (SOURCEA || SOURCEB)
            $fatal(1, "MULT18X18D %m: shift inputs are not modelled");

    always @(posedge SOURCEA or posedge SOURCEB)
        if (SOURCEA || SOURCEB)
            $fatal(1, "MULT18X18D %m: shift inputs are not modelled");

    // each operand widened by its sign bit when SIGNEDA or SIGNEDB is high
    wire signed [18:0] a_wide = {SIGNEDA & a[17], a};
    wire signed [18:0] b_wide = {SIGNEDB & b[17], b};
    wire signed [37:0] product = a_wide * b_wide;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];

endmodule
