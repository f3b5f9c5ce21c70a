// Board PLLs for the memory, core, host and Ethernet clocks.
module clock_plan (
    input  clk_osc,              // 30.72 MHz
    input  usb_clkout,           // 60 MHz
    input  eth_refclk,           // 125 MHz

    output clk_mem,
    output clk_core,
    output sys_locked,

    output clk_host,
    output host_locked,

    output clk_eth_tx,
    output clk_eth_tx90,
    output eth_locked
);

    // SYSTEM PLL
    // VCO 737.28 MHz: 122.88 MHz on CLKOP, 49.152 MHz on CLKOS2.
    // CLKOS and CLKOS3 stay free. A zero-degree output has CPHASE (DIV - 1) / 2.
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(6),   .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0)
    ) u_sys_pll (
        .CLKI(clk_osc), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_mem), .CLKOS(), .CLKOS2(clk_core), .CLKOS3(),
        .LOCK(sys_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // HOST PLL
    // VCO 600 MHz, 60 MHz out in phase with the USB FIFO clock.
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
    ) u_host_pll (
        .CLKI(usb_clkout), .CLKFB(clk_host), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_host), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(host_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ETHERNET PLL
    // VCO 625 MHz, 125 MHz at 0 and 90 degrees for the RGMII transmit clock.
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(3), .CLKOS_FPHASE(2)
    ) u_eth_pll (
        .CLKI(eth_refclk), .CLKFB(clk_eth_tx), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_eth_tx), .CLKOS(clk_eth_tx90), .CLKOS2(), .CLKOS3(),
        .LOCK(eth_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

endmodule
