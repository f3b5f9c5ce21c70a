// SDRAM pins of one chip, registered in the ECP5 I/O cells.
module sdram_io #(
    parameter CLK_DELAY = 12            // output delay taps on the SDRAM clock, about 25 ps each
) (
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
    // Forwarded inverted, so the chip samples commands in the middle of the clk_mem cycle. The
    // fixed output delay moves that edge later to balance the write data, which leaves 1.70 ns
    // after the commands.
    wire clk_cell;

    ODDRX1F u_clk (.SCLK(clk_mem), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(clk_cell));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLK_DELAY)) u_clk_delay (.A(clk_cell), .Z(sdram_clk));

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

    // DATA HAND-OVER
    // A DQ cell has one clock, and its input register needs clk_mem_rd, so the output and enable
    // registers run on clk_mem_rd as well. A falling-edge stage gives the clk_mem to clk_mem_rd
    // step 5.77 ns of setup and 2.37 ns of hold, and the word still meets the chip edge it met
    // when it left on clk_mem. nextpnr does not time that step, so the floorplan holds each stage
    // register near the pads it feeds. The single enable register keeps the fanout to the 32 pads
    // on that slower step.
    reg [31:0] dq_out_fall;
    reg        dq_release_fall;

    always @(negedge clk_mem) begin
        dq_out_fall <= dq_out;
        dq_release_fall <= !dq_oe;
    end

    // DATA PINS
    // One enable register per pin, because an I/O cell register drives only its own pad.
    wire [31:0] dq_out_q;
    wire [31:0] dq_release;
    wire [31:0] dq_pad;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_dq
            OFS1P3DX u_out (.CD(1'b0), .D(dq_out_fall[i]), .SP(1'b1), .SCLK(clk_mem_rd), .Q(dq_out_q[i]));
            (* keep *)
            OFS1P3BX u_release (.PD(1'b0), .D(dq_release_fall), .SP(1'b1), .SCLK(clk_mem_rd),
                                .Q(dq_release[i]));
            BB u_pad (.I(dq_out_q[i]), .T(dq_release[i]), .O(dq_pad[i]), .B(sdram_dq[i]));
            IFS1P3BX u_in (.PD(1'b0), .D(dq_pad[i]), .SP(1'b1), .SCLK(clk_mem_rd), .Q(dq_in[i]));
        end
    endgenerate
endmodule
