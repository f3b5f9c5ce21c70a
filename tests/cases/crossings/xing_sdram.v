// One chip of SDRAM pins behind a thin top, with planted faults behind defines.
module xing_sdram (
    input  wire        clk_mem,
    input  wire        clk_other,
    input  wire        cke,
    input  wire [3:0]  cmd,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    input  wire [2:0]  tap,             // {loadn, dir, move}
    output reg  [31:0] rd_data,
    output reg         late,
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

    reg  [2:0]  tap_q;
    wire [31:0] dq_in;

    always @(posedge clk_mem)
        tap_q <= tap;

    sdram_io u_sda_io (
        .clk_mem(clk_mem),
        .cke(cke), .cmd(cmd), .ba(ba), .a(a), .dqm(dqm), .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in),
        .clk_tap_move(tap_q[0]), .clk_tap_dir(tap_q[1]), .clk_tap_loadn(tap_q[2]),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

`ifdef PLANT_READ_OTHER
    // read word taken in another clock
    always @(posedge clk_other)
        rd_data <= dq_in;
`else
    always @(posedge clk_mem)
        rd_data <= dq_in;
`endif

    // DELAY CELL
    // A DELAYF carries its data from A to Z. With PLANT_DELAY the data comes from clk_mem and is
    // taken in clk_other, and otherwise only the taps are moved from clk_other.
    reg  source_q;
    reg  move_other;
    wire delayed;

    always @(posedge clk_mem)
        source_q <= cke;

    always @(posedge clk_other)
        move_other <= tap[0];

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(4)) u_delay (
        .A(source_q), .LOADN(1'b1), .MOVE(move_other), .DIRECTION(1'b0), .Z(delayed), .CFLAG());

`ifdef PLANT_DELAY
    always @(posedge clk_other)
        late <= delayed;
`else
    always @(posedge clk_mem)
        late <= delayed;
`endif
endmodule
