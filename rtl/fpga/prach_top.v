// PRACH extraction prototype, LFE5U-85F top level.
module prach_top (
    // BOARD
    input         clk_osc,          // 30.72 MHz
    input         rst_btn_n,
    output [3:0]  led,

    // SAMPLE LINK
    input         lnk_clk_p,        // 245.76 MHz forwarded clock, LVDS
    input  [8:0]  lnk_d_p,          // LVDS, complement balls implied

    // SDRAM A
    output        sda_clk,
    output        sda_cke,
    output        sda_cs_n,
    output        sda_ras_n,
    output        sda_cas_n,
    output        sda_we_n,
    output [1:0]  sda_ba,
    output [12:0] sda_a,
    inout  [31:0] sda_dq,
    output [3:0]  sda_dqm,

    // SDRAM B
    output        sdb_clk,
    output        sdb_cke,
    output        sdb_cs_n,
    output        sdb_ras_n,
    output        sdb_cas_n,
    output        sdb_we_n,
    output [1:0]  sdb_ba,
    output [12:0] sdb_a,
    inout  [31:0] sdb_dq,
    output [3:0]  sdb_dqm,

    // USB FIFO
    input         usb_clkout,       // 60 MHz
    inout  [7:0]  usb_d,
    input         usb_rxf_n,
    input         usb_txe_n,
    output        usb_rd_n,
    output        usb_wr_n,
    output        usb_oe_n,
    output        usb_siwu_n,

    // ETHERNET PHY
    input         eth_refclk,       // 125 MHz
    output        eth_txc,
    output        eth_tx_ctl,
    output [3:0]  eth_txd,
    input         eth_rxc,
    input         eth_rx_ctl,
    input  [3:0]  eth_rxd,
    output        eth_mdc,
    inout         eth_mdio,
    output        eth_rst_n
);

endmodule
