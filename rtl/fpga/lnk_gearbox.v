// Nine-lane 1:4 input gearing on the forwarded link clock.
module lnk_gearbox #(
    parameter [6:0] RESET_TAP = 7'd11          // DELAYF DEL_VALUE, reloaded by LOADN
) (
    input         lnk_clk,       // PCLKT6_0 pad, LVDS from the LPF
    input  [8:0]  lnk_data,
    input         eclk_stop,     // from clk_loss
    input         clkdiv_rst,    // from clk_loss
    input  [8:0]  dly_move,      // one tap per rising edge, lane l in bit l
    input  [8:0]  dly_dir,       // 1 = down
    input         dly_loadn,     // low reloads RESET_TAP on every lane
    output        clk_link,
    output [35:0] rx_beat        // lane l at [4l+3:4l], first bit in 4l+3
);

    // EDGE AND DIVIDED CLOCKS
    // The pad feeds ECLKSYNCB directly. A fabric or PLL hop here would
    // break the restart sequence timing and the 1 ms relock.
    wire eclk;

    ECLKSYNCB u_eclksync (.ECLKI(lnk_clk), .STOP(eclk_stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(clkdiv_rst), .ALIGNWD(1'b0), .CDIVX(clk_link));

    // LANES
    wire [35:0] gear_q;
    reg  [35:0] beat;

    genvar l;
    generate
        for (l = 0; l < 9; l = l + 1) begin : lane
            wire data_delayed;
            /* verilator lint_off UNUSEDSIGNAL */
            wire at_end;       // CFLAG, lnk_train keeps its own tap count
            /* verilator lint_on UNUSEDSIGNAL */

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RESET_TAP)) u_delay (
                .A(lnk_data[l]), .LOADN(dly_loadn), .MOVE(dly_move[l]), .DIRECTION(dly_dir[l]),
                .Z(data_delayed), .CFLAG(at_end));

            IDDRX2F u_iddr (
                .D(data_delayed), .SCLK(clk_link), .ECLK(eclk), .RST(clkdiv_rst), .ALIGNWD(1'b0),
                .Q0(gear_q[4*l + 3]), .Q1(gear_q[4*l + 2]), .Q2(gear_q[4*l + 1]), .Q3(gear_q[4*l]));
        end
    endgenerate

    always @(posedge clk_link)
        beat <= gear_q;

    assign rx_beat = beat;

endmodule
