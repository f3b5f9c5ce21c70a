Pin and bank plan
-----------------

The design uses 161 top-level ports on the LFE5U-85F in CABGA554. With the ten LVDS complement
balls they take 171 of the 259 I/O balls. Every ball, bank and ball function below comes from the
Trellis database for this device and package. The plan as data is ``constraints/pins.csv``, and
``constraints/prach_top.lpf`` carries the same placement for nextpnr-ecp5.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Balls used / bonded
   * - 0
     - top
     - 3.3 V
     - SDRAM A byte lanes 1 to 3
     - 27 / 32
   * - 1
     - top
     - 3.3 V
     - SDRAM A control, address and byte lane 0, board oscillator
     - 31 / 40
   * - 2
     - right
     - 3.3 V
     - SDRAM B control, address and byte lane 0
     - 30 / 32
   * - 3
     - right
     - 3.3 V
     - SDRAM B byte lanes 1 to 3, USB FIFO
     - 42 / 48
   * - 4
     - bottom
     - 3.3 V
     - reset button, status LEDs
     - 5 / 14
   * - 6
     - left
     - 2.5 V
     - link clock and nine link lanes (LVDS)
     - 20 / 48
   * - 7
     - left
     - 2.5 V
     - RGMII, PHY management and reset, PHY reference clock
     - 16 / 32

Bank 8 holds the configuration pins and is not used. Every pin in a bank shares the bank VCCIO, so
LVDS and LVCMOS25 never share a bank with LVCMOS33.

Clock inputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Ball function
     - Drives
   * - ``clk_osc``
     - A24
     - 1
     - URC_GPLL1T_IN
     - system PLL (upper right)
   * - ``lnk_clk_p``
     - H2
     - 6
     - PCLKT6_0
     - bank 6 ECLKSYNCB, then CLKDIVF
   * - ``usb_clkout``
     - W25
     - 3
     - LRC_GPLL0T_IN
     - host PLL (lower right)
   * - ``eth_refclk``
     - C2
     - 7
     - ULC_GPLL0T_IN
     - Ethernet PLL (upper left)
   * - ``eth_rxc``
     - K4
     - 7
     - PCLKT7_1
     - global clock network

We chose the clock balls as follows:

- The upper-right PLL has two input pairs. URC_GPLL0 sits in bank 2, so the oscillator goes on
  URC_GPLL1T_IN (A24) in bank 1 with the SDRAM A pins. Its complement A25 is left unused.
- LRC_GPLL0T_IN (W25) is the only lower-right PLL input in the package. It is PIO C of the last
  bank 3 row, and the USB FIFO pins are placed in the rows next to it.
- The upper-left PLL input in bank 7 is ULC_GPLL0T_IN (C2). ULC_GPLL1T_IN (A2) is in bank 0 at
  3.3 V and cannot take the 2.5 V PHY clock.
- Bank 7 has two primary clock balls, PCLKT7_0 (N6) and PCLKT7_1 (K4). We use K4, which is in the
  same row as the receive group, and keep N6 free.

A test top with every port, the three PLLs, ECLKSYNCB, CLKDIVF and nine IDDRX2F cells was placed
and routed with this LPF. nextpnr put the PLLs at ``EHXPLL_UR``, ``EHXPLL_LR`` and ``EHXPLL_UL``,
and promoted the edge clock to bank 6 ``ECLK0`` over the dedicated route
(``S1W2_ECLKI0 G_JPCLKT60`` in the bitstream).

Forwarded clock and link lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PCLKT6_0 is PIO C of the row 47 PIC, with PCLKC6_0 (H1) as its complement. On the left side the
database gives PIO A an LVDS input and an LVDS output, and PIO C an LVDS input only. Both have the
100 ohm differential resistor. The C/D pair is therefore a terminated differential input but not a
true LVDS pair, because it has no LVDS driver. The forwarded clock is an input and needs no driver,
so we keep it on H2 as the clock plan states. The bank 6 edge clock selector also accepts PCLKT6_1
(H3, PIO A), which is the fallback if the C pair ever has to be given up. H3 now carries lane 0.

The nine lanes are on A pins, the true LVDS pairs, each with ``DIFFRESISTOR=100``. They take the
nine A pins nearest the clock, in rows 47 to 83 (rows 59 to 68 are not bonded in this package). Every
left-side IOLOGIC offers IDDRX2, so the gearing puts no further limit on the choice.

nextpnr-ecp5 places the complement of an LVDS input itself, and it cannot place a complement as a
port of its own. An ``_n`` port left out of the LPF stops the run (``IO 'lnk_d_n[8]' is
unconstrained in LPF``), and a LOCATE on the B ball is refused (``cannot place differential IO at
location PIOB``). ``prach_top`` must therefore declare ``lnk_clk_p`` and ``lnk_d_p[8:0]`` only.
``lnk_clk_n`` and ``lnk_d_n[8:0]`` are board nets, and their balls are listed below.

I/O settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - IO_TYPE
     - Drive
     - Slew
     - Pull
   * - SDRAM A and B, all pins
     - LVCMOS33
     - 8 mA
     - fast
     - none
   * - ``usb_d``
     - LVCMOS33
     - 8 mA
     - fast
     - up
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - LVCMOS33
     - 8 mA
     - fast
     - none
   * - ``usb_rxf_n``, ``usb_txe_n``, ``rst_btn_n``
     - LVCMOS33
     - input
     - input
     - up
   * - ``clk_osc``, ``usb_clkout``
     - LVCMOS33
     - input
     - input
     - none
   * - ``led``
     - LVCMOS33
     - 8 mA
     - slow
     - none
   * - ``lnk_clk_p``, ``lnk_d_p``
     - LVDS, 100 ohm termination
     - input
     - input
     - none
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``
     - LVCMOS25
     - default
     - fast
     - none
   * - ``eth_mdc``, ``eth_rst_n``
     - LVCMOS25
     - default
     - slow
     - none
   * - ``eth_mdio``
     - LVCMOS25
     - default
     - slow
     - up
   * - ``eth_refclk``, ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd``
     - LVCMOS25
     - input
     - input
     - none

Each SDRAM line drives a single chip input at 122.88 MHz, and 8 mA with the fast edge covers it.
The USB data bus and the two FIFO flags are pulled up, so the bus does not float and the flags read
as not ready while the FIFO chip is not driving them.

Trellis can set DRIVE only on 3.3 V pins. nextpnr warns and drops it elsewhere, so the LPF gives no
DRIVE for the 2.5 V outputs, and they keep the bitstream default. The RGMII transmit drive is not
chosen until the tools can set it.

``eth_rst_n`` comes from a flip-flop on ``clk_mem`` (``u_rst_phy``) and never waits on a clock of
the PHY, because a PHY may stop its reference on ``eth_refclk`` while it is in reset.

Pin table
~~~~~~~~~

Balls are listed from the most significant bit down.

.. list-table::
   :header-rows: 1

   * - Port
     - Balls
     - Bank
   * - ``clk_osc``
     - A24
     - 1
   * - ``rst_btn_n``
     - AA22
     - 4
   * - ``led[3:0]``
     - AB25 AA24 AB24 AA23
     - 4
   * - ``lnk_clk_p``, ``lnk_clk_n``
     - H2, H1
     - 6
   * - ``lnk_d_p[8:0]``
     - T3 W4 V4 R4 P4 N1 L2 K2 H3
     - 6
   * - ``lnk_d_n[8:0]``
     - U3 V6 U5 T5 P5 N2 M1 J1 J3
     - 6
   * - ``sda_clk``, ``sda_cke``, ``sda_cs_n``, ``sda_ras_n``, ``sda_cas_n``, ``sda_we_n``
     - B23, A23, D22, C22, E21, D21
     - 1
   * - ``sda_ba[1:0]``
     - B21 C21
     - 1
   * - ``sda_a[12:0]``
     - C17 D17 E17 C18 D18 E19 D19 C19 B19 A18 A19 A21 A22
     - 1
   * - ``sda_dqm[3:0]``
     - A9 C10 A13 B17
     - 0 (3 to 1), 1 (0)
   * - ``sda_dq[31:8]``
     - C5 E6 D6 C6 B6 A5 A6 A8 B8 C8 E8 D8 D9 C9 E10 D10 B10 A10 A11 C11 B11 E11 D11 A12
     - 0
   * - ``sda_dq[7:0]``
     - A14 A15 D16 E16 B16 C16 A16 A17
     - 1
   * - ``sdb_clk``, ``sdb_cke``, ``sdb_cs_n``, ``sdb_ras_n``, ``sdb_cas_n``, ``sdb_we_n``
     - C25, C26, C23, C24, D23, D24
     - 2
   * - ``sdb_ba[1:0]``
     - B24 B26
     - 2
   * - ``sdb_a[12:0]``
     - J21 H21 H22 F23 F22 F24 E23 F26 F25 D26 E24 E26 D25
     - 2
   * - ``sdb_dqm[3:0]``
     - P21 M26 H24 K21
     - 3 (3 to 1), 2 (0)
   * - ``sdb_dq[31:8]``
     - U21 U22 V23 T23 R21 T22 R23 N23 P22 P23 M24 N24 N25 N26 L26 K26 L25 L24 K24 J26 K25 H26 H25 J24
     - 3
   * - ``sdb_dq[7:0]``
     - L23 K23 M23 M21 J23 K22 L22 H23
     - 2
   * - ``usb_clkout``
     - W25
     - 3
   * - ``usb_d[7:0]``
     - T25 R26 V26 U25 U26 T26 V24 W26
     - 3
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - P26, P25, P24, R24, U24, T24
     - 3
   * - ``eth_refclk``
     - C2
     - 7
   * - ``eth_rxc``, ``eth_rx_ctl``
     - K4, L4
     - 7
   * - ``eth_rxd[3:0]``
     - K5 J4 M4 N5
     - 7
   * - ``eth_txc``, ``eth_tx_ctl``
     - J6, K6
     - 7
   * - ``eth_txd[3:0]``
     - F4 F5 L5 H4
     - 7
   * - ``eth_mdc``, ``eth_mdio``, ``eth_rst_n``
     - D4, D3, B1
     - 7

Checks
~~~~~~

``scripts/check_pins.py`` reads the LPF, the plan and the Trellis database (``TRELLIS_DB``, by
default ``/usr/local/share/trellis/database``), and takes the ports from ``rtl/fpga/prach_top.v``
or a ``--ports`` list. It fails on any of the following:

- a port without exactly one LOCATE and one IOBUF with IO_TYPE, an LPF line it cannot parse, or a
  clock input without its FREQUENCY line
- a ball that is not in CABGA554, a ball used twice, or a plan row whose bank, side, PIO or
  function differs from the database
- a pin outside the banks in the bank table, or two VCCIO levels in one bank (LVDS and LVCMOS25 are
  2.5 V, LVCMOS33 is 3.3 V)
- a clock ball other than the one in the clock table
- an LVDS pin that is not a left-side input with ``DIFFRESISTOR=100``, or that is on a pin other
  than an A pin (the forwarded clock alone is on PCLKT6_0), or a complement that is declared as a port
- an SDRAM pin outside a 3.3 V bank, or DRIVE on a pin that is not 3.3 V
- an LPF entry that differs from the plan
