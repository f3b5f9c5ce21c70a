// SDRAM pins of one chip, registered in the ECP5 I/O cells.
module sdram_io (
    input  wire        clk_mem,
    input  wire        clk_mem_rd,

    // controller side
    input  wire        cke,
    input  wire [3:0]  cmd,             // {cs_n, ras_n, cas_n, we_n}
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output wire [31:0] dq_in,           // in clk_mem_rd, retimed by the controller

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
    // Forwarded inverted, so the chip samples commands in the middle of the clk_mem cycle.
    ODDRX1F u_clk (.SCLK(clk_mem), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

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

    // DATA
    // An ECP5 I/O cell has one clock, and the DQ input register takes clk_mem_rd, so the DQ output
    // and enable registers sit in the fabric next to the pad.
    reg  [31:0] dq_out_q;
    reg         dq_oe_q;
    wire [31:0] dq_pad;

    always @(posedge clk_mem) begin
        dq_out_q <= dq_out;
        dq_oe_q <= dq_oe;
    end

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            BB u_pad (.I(dq_out_q[i]), .T(!dq_oe_q), .O(dq_pad[i]), .B(sdram_dq[i]));
            IFS1P3BX u_in (.PD(1'b0), .D(dq_pad[i]), .SP(1'b1), .SCLK(clk_mem_rd), .Q(dq_in[i]));
        end
    endgenerate
endmodule
