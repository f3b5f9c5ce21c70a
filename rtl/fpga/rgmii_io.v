// RGMII pins: DDR output and input cells, GMII bytes on the fabric side.
module rgmii_io #(
    parameter RX_DELAY_RESET = 39       // taps, reloaded while rx_delay_loadn is low
) (
    // transmit
    input        clk_eth_tx,
    input        clk_eth_tx90,
    input  [7:0] tx_d,
    input        tx_en,
    input        tx_er,
    output       eth_txc,
    output       eth_tx_ctl,
    output [3:0] eth_txd,

    // receive
    input        eth_rxc,
    input        eth_rx_ctl,
    input  [3:0] eth_rxd,
    output       clk_eth_rx,
    output [7:0] rx_d,
    output       rx_dv,
    output       rx_er,

    // receive delay steps, clk_eth_tx
    input        rx_delay_loadn,
    input        rx_delay_move,
    input        rx_delay_direction
);

    // TRANSMIT
    // The low nibble goes out in the first half of the cycle. TXC comes from
    // the 90 degree clock, so each TXC edge sits 2 ns into its nibble. The PHY
    // must therefore add no transmit delay of its own (RGMII-RXID or RGMII),
    // or its TXC edge lands on the next data change.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_txd
            ODDRX1F u_txd (.SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_d[i]), .D1(tx_d[i + 4]), .Q(eth_txd[i]));
        end
    endgenerate

    ODDRX1F u_tx_ctl (.SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(eth_tx_ctl));
    ODDRX1F u_txc (.SCLK(clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

    // RECEIVE
    // Q0 is the rising-edge nibble and Q1 the falling-edge nibble of the same
    // RXC cycle. The PHY is assumed to delay RXC internally (RGMII-RXID), so the
    // data arrives centred on RXC. RXC reaches the cells through the primary
    // clock network, and the input delay puts the data back in the middle of
    // the window that this late clock samples. The delay starts at the 39 taps
    // that nextpnr writes for SCLK_CENTERED and moves with ETH_RX_DELAY.
    wire [3:0] rx_rise;
    wire [3:0] rx_fall;
    wire       ctl_rise;
    wire       ctl_fall;
    wire [3:0] rxd_delayed;
    wire       rx_ctl_delayed;

    assign clk_eth_rx = eth_rxc;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_rxd
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_RESET)) u_delay (
                .A(eth_rxd[i]), .LOADN(rx_delay_loadn), .MOVE(rx_delay_move),
                .DIRECTION(rx_delay_direction), .Z(rxd_delayed[i]), .CFLAG());
            IDDRX1F u_rxd (.D(rxd_delayed[i]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
        end
    endgenerate

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_RESET)) u_ctl_delay (
        .A(eth_rx_ctl), .LOADN(rx_delay_loadn), .MOVE(rx_delay_move),
        .DIRECTION(rx_delay_direction), .Z(rx_ctl_delayed), .CFLAG());
    IDDRX1F u_rx_ctl (.D(rx_ctl_delayed), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

    assign rx_d  = {rx_fall, rx_rise};
    assign rx_dv = ctl_rise;
    assign rx_er = ctl_rise ^ ctl_fall;

endmodule
