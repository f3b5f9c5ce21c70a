// RGMII receive cells on the balls of the design, and one 2.5 V output.
module rx_probe (
    input        eth_rxc,
    input        eth_rx_ctl,
    input  [3:0] eth_rxd,
    output       eth_txc,
    output [3:0] led
);

    wire       delayed;
    wire       rise;
    wire       fall;
    reg  [3:0] held;

    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_delay (.A(eth_rxd[0]), .Z(delayed));
    IDDRX1F u_rxd (.D(delayed), .SCLK(eth_rxc), .RST(1'b0), .Q0(rise), .Q1(fall));

    always @(posedge eth_rxc)
        held <= {eth_rx_ctl, rise, fall, held[3]};

    assign led = held;
    assign eth_txc = held[0];

endmodule
