// Ethernet output: grid crossing, packetizer, receive counters, MDIO and registers.
module eth_top (
    // grid stream, clk_core
    input          clk_core,
    input          rst_core_n,
    input          grid_valid,
    output         grid_ready,
    input  [31:0]  grid_data,
    input          grid_first,
    input          grid_last,
    input  [31:0]  grid_occasion,
    input  [9:0]   grid_sfn,
    input  [3:0]   grid_subframe,
    input  [1:0]   grid_format,
    input  [1:0]   grid_antenna,
    input  [7:0]   grid_exponent,
    input  [15:0]  grid_flags,
    input  [10:0]  grid_band_start,
    input  [2:0]   grid_occ_index,
    input  [1:0]   grid_occ_log2,
    input  [15:0]  grid_link_err,
    input  [15:0]  grid_drops,
    input  [12:0]  grid_freq,

    // transmit, registers and MDIO, clk_eth_tx
    input          clk_eth,
    input          rst_eth_n,
    output [7:0]   gmii_tx_d,
    output         gmii_tx_en,
    output         gmii_tx_er,

    input          rb_req,
    input          rb_we,
    input  [13:0]  rb_addr,
    input  [31:0]  rb_wdata,
    output         rb_ack,
    output [31:0]  rb_rdata,

    output         mdc,
    output         mdio_o,
    output         mdio_oe,
    input          mdio_i,

    // receive, clk_eth_rx
    input          clk_eth_rx,
    input          rst_ethrx_n,
    input  [7:0]   gmii_rx_d,
    input          gmii_rx_dv,
    input          gmii_rx_er,

    // receive delay steps to the RGMII input cells, clk_eth_tx
    output         rx_delay_loadn,
    output         rx_delay_move,
    output         rx_delay_direction
);

    // GRID CROSSING
    wire         tone_valid;
    wire         tone_ready;
    wire [31:0]  tone_data;
    wire         head_valid;
    wire         head_ready;
    wire [134:0] head_data;
    wire         grid_up;

    eth_grid_in u_grid (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .grid_valid(grid_valid), .grid_ready(grid_ready), .grid_data(grid_data),
        .grid_first(grid_first), .grid_last(grid_last), .grid_occasion(grid_occasion),
        .grid_sfn(grid_sfn), .grid_subframe(grid_subframe), .grid_format(grid_format),
        .grid_antenna(grid_antenna), .grid_exponent(grid_exponent), .grid_flags(grid_flags),
        .grid_band_start(grid_band_start), .grid_occ_index(grid_occ_index),
        .grid_occ_log2(grid_occ_log2), .grid_link_err(grid_link_err), .grid_drops(grid_drops),
        .grid_freq(grid_freq),
        .clk_eth(clk_eth), .rst_eth_n(rst_eth_n),
        .tone_valid(tone_valid), .tone_ready(tone_ready), .tone_data(tone_data),
        .head_valid(head_valid), .head_ready(head_ready), .head_data(head_data), .eth_up(grid_up));

    // REGISTERS
    wire        enable;
    wire [47:0] dst_mac;
    wire [47:0] src_mac;
    wire [31:0] src_ip;
    wire [31:0] dst_ip;
    wire [15:0] src_port;
    wire [15:0] dst_port;
    wire        tx_busy;
    wire        ev_frame;
    wire        ev_grid;
    wire        ev_drop;
    wire        ev_cut;
    wire [31:0] rx_good;
    wire [31:0] rx_bad;
    wire        rx_up;
    wire        mdio_start;
    wire [1:0]  mdio_op;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_wdata;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;

    eth_regs u_regs (
        .clk(clk_eth), .rst_n(rst_eth_n),
        .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
        .rb_ack(rb_ack), .rb_rdata(rb_rdata),
        .enable(enable), .dst_mac(dst_mac), .src_mac(src_mac), .src_ip(src_ip), .dst_ip(dst_ip),
        .src_port(src_port), .dst_port(dst_port),
        .tx_busy(tx_busy), .grid_up(grid_up), .rx_up(rx_up),
        .ev_frame(ev_frame), .ev_grid(ev_grid), .ev_drop(ev_drop), .ev_cut(ev_cut),
        .rx_good(rx_good), .rx_bad(rx_bad),
        .mdio_start(mdio_start), .mdio_op(mdio_op), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_wdata(mdio_wdata),
        .mdio_busy(mdio_busy), .mdio_rdata(mdio_rdata),
        .rx_delay_loadn(rx_delay_loadn), .rx_delay_move(rx_delay_move),
        .rx_delay_direction(rx_delay_direction));

    // PACKETIZER
    eth_tx u_tx (
        .clk(clk_eth), .rst_n(rst_eth_n),
        .enable(enable), .dst_mac(dst_mac), .src_mac(src_mac), .src_ip(src_ip), .dst_ip(dst_ip),
        .src_port(src_port), .dst_port(dst_port),
        .eth_up(grid_up), .tone_valid(tone_valid), .tone_ready(tone_ready), .tone_data(tone_data),
        .head_valid(head_valid), .head_ready(head_ready), .head_data(head_data),
        .gmii_d(gmii_tx_d), .gmii_en(gmii_tx_en), .gmii_er(gmii_tx_er),
        .ev_frame(ev_frame), .ev_grid(ev_grid), .ev_drop(ev_drop), .ev_cut(ev_cut), .busy(tx_busy));

    // RECEIVE COUNTERS
    eth_rx u_rx (
        .clk_rx(clk_eth_rx), .rst_rx_n(rst_ethrx_n),
        .gmii_d(gmii_rx_d), .gmii_dv(gmii_rx_dv), .gmii_er(gmii_rx_er),
        .clk_tx(clk_eth), .rst_tx_n(rst_eth_n),
        .good(rx_good), .bad(rx_bad), .rx_up(rx_up));

    // MDIO
    eth_mdio u_mdio (
        .clk(clk_eth), .rst_n(rst_eth_n),
        .start(mdio_start), .op(mdio_op), .phy(mdio_phy), .register(mdio_register),
        .wdata(mdio_wdata), .busy(mdio_busy), .rdata(mdio_rdata),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i));

endmodule
