// One chip of SDRAM pins with its falling-edge write stage, for the routed hand-over case.
module xing_sdram (
    input  wire        clk_mem,
    input  wire        clk_mem_rd,
    input  wire        cke,
    input  wire [3:0]  cmd,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output wire [31:0] dq_in,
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

    sdram_io u_sda_io (
        .clk_mem(clk_mem), .clk_mem_rd(clk_mem_rd),
        .cke(cke), .cmd(cmd), .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );
endmodule
