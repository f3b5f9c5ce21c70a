// SDRAM pins of one chip, registered in the ECP5 I/O cells on clk_mem.
module sdram_io #(
    parameter CLK_TAPS = 12,            // chip clock output delay after configuration or LOADN, 25 ps taps
    parameter DQ_TAPS = 42              // read data input delay
) (
    input  wire        clk_mem,

    // controller side
    input  wire        cke,
    input  wire [3:0]  cmd,             // {cs_n, ras_n, cas_n, we_n}
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output wire [31:0] dq_in,           // falling-edge sample, presented on the next rising edge

    // chip clock delay, clk_mem
    input  wire        clk_tap_move,    // one tap per rising edge
    input  wire        clk_tap_dir,     // 1 = fewer taps
    input  wire        clk_tap_loadn,   // low reloads CLK_TAPS

    // pins
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // CLOCK
    // Forwarded inverted, so the chip takes commands and write data half a cycle after they leave.
    wire clk_cell;

    ODDRX1F u_clk (.SCLK(clk_mem), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(clk_cell));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLK_TAPS)) u_clk_delay (
        .A(clk_cell), .LOADN(clk_tap_loadn), .MOVE(clk_tap_move), .DIRECTION(clk_tap_dir),
        .Z(sdram_clk), .CFLAG()
    );

    // COMMAND AND ADDRESS
    wire [23:0] out_d = {cke, cmd, ba, a, dqm};
    wire [23:0] out_q;

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_out
            OFS1P3BX u_reg (.PD(1'b0), .D(out_d[i]), .SP(1'b1), .SCLK(clk_mem), .Q(out_q[i]));
        end
    endgenerate

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
            sdram_dqm} = out_q;

    // DATA PINS
    // One enable register per pin, because an I/O cell register drives only its own pad. The
    // input takes only the IDDRX1F falling-edge sample (Q1), 4.5 cycles after the READ leaves.
    wire [31:0] dq_out_q;
    wire [31:0] dq_release;
    wire [31:0] dq_pad;
    wire [31:0] dq_delayed;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            OFS1P3DX u_out (.CD(1'b0), .D(dq_out[i]), .SP(1'b1), .SCLK(clk_mem), .Q(dq_out_q[i]));
            (* keep *)
            OFS1P3BX u_release (.PD(1'b0), .D(!dq_oe), .SP(1'b1), .SCLK(clk_mem), .Q(dq_release[i]));
            BB u_pad (.I(dq_out_q[i]), .T(dq_release[i]), .O(dq_pad[i]), .B(sdram_dq[i]));
            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_TAPS)) u_in_delay (.A(dq_pad[i]), .Z(dq_delayed[i]));
            IDDRX1F u_in (.D(dq_delayed[i]), .SCLK(clk_mem), .RST(1'b0), .Q0(), .Q1(dq_in[i]));
        end
    endgenerate
endmodule
