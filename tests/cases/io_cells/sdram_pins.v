// SDRAM A pins alone, for the I/O cell check.
module sdram_pins (
    input         clk_mem,
    output        state,
    output        sda_clk,
    output        sda_cke,
    output        sda_cs_n,
    output        sda_ras_n,
    output        sda_cas_n,
    output        sda_we_n,
    output [1:0]  sda_ba,
    output [12:0] sda_a,
    inout  [31:0] sda_dq,
    output [3:0]  sda_dqm
);

    reg  [31:0] count = 32'd0;
    reg  [31:0] word;
    wire [31:0] dq_in;

    always @(posedge clk_mem) begin
        count <= count + 32'd1;
        word <= dq_in;
    end

    assign state = ^word;

    sdram_io u_sda_io (
        .clk_mem(clk_mem),
        .cke(count[0]), .cmd(count[4:1]), .ba(count[6:5]), .a(count[19:7]), .dqm(count[23:20]),
        .dq_out(count), .dq_oe(count[24]), .dq_in(dq_in),
        .clk_tap_move(count[25]), .clk_tap_dir(count[26]), .clk_tap_loadn(count[27]),
        .sdram_clk(sda_clk), .sdram_cke(sda_cke), .sdram_cs_n(sda_cs_n), .sdram_ras_n(sda_ras_n),
        .sdram_cas_n(sda_cas_n), .sdram_we_n(sda_we_n), .sdram_ba(sda_ba), .sdram_a(sda_a),
        .sdram_dqm(sda_dqm), .sdram_dq(sda_dq)
    );
endmodule
