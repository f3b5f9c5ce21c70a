Clock and reset plan
====================

Five clocks enter the device. Three feed their own EHXPLLL in ``clock_plan``, the forwarded link
clock drives a bank 6 edge clock with no PLL, and the RGMII receive clock is used as it arrives.
Together they give the nine clocks that drive logic. The specification's clock table ("Units and
clocks", "Clocks") lists them with the three PLL references and names the units on each, and
``scripts/check_clocks.py`` compares that table with the LPF. This page adds the PLL settings, the sites and networks that nextpnr-ecp5 chose, and
the reset tree of ``rtl/fpga/prach_top.v``.

Clock inputs
------------

Only the pin clocks carry a ``FREQUENCY`` line. nextpnr derives every PLL and divider output from
them, so the LPF must not constrain those again.

.. list-table::
   :header-rows: 1

   * - Port
     - Ball (function)
     - I/O type
     - LPF line
     - Drives
   * - ``clk_osc``
     - A24 (URC_GPLL1T_IN)
     - LVCMOS33
     - ``FREQUENCY PORT "clk_osc" 30.72 MHZ;``
     - system PLL ``u_clocks.u_sys_pll``
   * - ``lnk_clk_p``
     - H2 (PCLKT6_0), complement H1
     - LVDS, 100 ohm
     - ``FREQUENCY PORT "lnk_clk_p" 245.76 MHZ;``
     - ECLKSYNCB ``u_gearbox.u_eclksync``
   * - ``usb_clkout``
     - W25 (LRC_GPLL0T_IN)
     - LVCMOS33
     - ``FREQUENCY PORT "usb_clkout" 60 MHZ;``
     - host PLL ``u_clocks.u_host_pll``
   * - ``eth_refclk``
     - C2 (ULC_GPLL0T_IN)
     - LVCMOS25
     - ``FREQUENCY PORT "eth_refclk" 125 MHZ;``
     - Ethernet PLL ``u_clocks.u_eth_pll``
   * - ``eth_rxc``
     - K4 (PCLKT7_1)
     - LVCMOS25
     - ``FREQUENCY PORT "eth_rxc" 125 MHZ;``
     - the global network as ``clk_eth_rx``

PLLs
----

Every PLL takes its feedback from CLKOP, so the VCO runs at the input frequency times
``CLKFB_DIV`` times ``CLKOP_DIV`` (``CLKI_DIV`` is 1 throughout). An output is at zero degrees with
``CPHASE`` = (``DIV`` - 1) / 2, rounded down. Each further ``CPHASE`` step delays it by one VCO
period and each ``FPHASE`` step by an eighth of one. No logic resets a PLL (``PLLRST_ENA`` is
disabled and ``RST`` is tied low).

The Ethernet PLL has the PHY's own 125 MHz output as its only reference, and a PHY may stop that
output while it is in reset. We take it that the PLL drops ``LOCK`` when its reference stops and
locks again by itself when the reference returns, without a pulse on ``RST``. The ECP5 cell model of
the testbench behaves so (``LOCK`` falls after four missing input periods and rises 64 input
cycles after the return), and the host PLL after a lost USB clock rests on the same behaviour. No
vendor statement of it has been checked, so the first board must confirm it with ``HOST_CLOCKS``
bit 1 after an Ethernet reset.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - ``CLKFB_DIV``
     - VCO
     - Output
     - ``DIV``
     - ``CPHASE``, ``FPHASE``
     - Phase
     - Clock
   * - ``u_sys_pll``
     - EHXPLL_UR (X125/Y4)
     - ``clk_osc``
     - 4
     - 737.28 MHz
     - CLKOP
     - 6
     - 2, 0
     - 0
     - ``clk_mem``, 122.88 MHz
   * -
     -
     -
     -
     -
     - CLKOS2
     - 15
     - 7, 0
     - 0
     - ``clk_core``, 49.152 MHz
   * - ``u_host_pll``
     - EHXPLL_LR (X124/Y94)
     - ``usb_clkout``
     - 1
     - 600 MHz
     - CLKOP
     - 10
     - 4, 0
     - 0
     - ``clk_host``, 60 MHz
   * - ``u_eth_pll``
     - EHXPLL_UL (X1/Y4)
     - ``eth_refclk``
     - 1
     - 625 MHz
     - CLKOP
     - 5
     - 2, 0
     - 0
     - ``clk_eth_tx``, 125 MHz
   * -
     -
     -
     -
     -
     - CLKOS
     - 5
     - 3, 2
     - 2.0 ns (90 degrees)
     - ``clk_eth_tx90``, 125 MHz

The SDRAM read capture takes the falling edge of ``clk_mem`` (see "SDRAM I/O" and "Interface
budgets" in the specification). CLKOS and CLKOS3 of the system PLL are free, and so is the lower
left PLL (EHXPLL_LL).

Each PLL input sits on a dedicated input ball of the PLL that uses it (URC, LRC and ULC). The sites are those of the place and route at the commit of this change
(``make pnr``, seed 1), where the log reads::

   Info: placed PLL 'u_clocks.u_sys_pll' at bel 'X125/Y4/EHXPLL_UR'
   Info: placed PLL 'u_clocks.u_host_pll' at bel 'X124/Y94/EHXPLL_LR'
   Info: placed PLL 'u_clocks.u_eth_pll' at bel 'X1/Y4/EHXPLL_UL'

Edge clock
----------

``lnk_clk_p`` enters on PCLKT6_0 and feeds ECLKSYNCB ``u_gearbox.u_eclksync`` over the dedicated
route, which nextpnr reports as ``Promoted 'u_gearbox.eclk' to bank 6 ECLK0``. The edge clock
(``clk_link_edge``, 245.76 MHz) clocks only the nine IDDRX2F cells of bank 6. CLKDIVF
``u_gearbox.u_clkdiv`` divides it by 2 into ``clk_link``, which leaves on the global network.

We put no PLL in this path, because a PLL would relock after every lost clock and its lock time
does not fit the 1 ms relock budget. The clock-loss detector ``clk_loss`` in ``clk_mem`` drives
``eclk_stop`` (ECLKSYNCB STOP) and ``clkdiv_rst`` (CLKDIVF and IDDRX2F RST) through the restart
sequence of the specification's "Clock loss and relock". Each step lasts 8 ``clk_mem`` cycles,
and the crossing table lists both signals without a bound.

Global networks
---------------

nextpnr promotes seven clock nets to the global network, one DCCA each (7 of 56):

- ``clk_mem`` and ``clk_core`` from the system PLL
- ``clk_host`` from the host PLL
- ``clk_eth_tx`` and ``clk_eth_tx90`` from the Ethernet PLL
- ``clk_link`` from CLKDIVF
- ``eth_rxc$TRELLIS_IO_IN``, the receive clock straight from its pad

The edge clock stays on its bank ECLK and takes no DCCA.

Resets
------

Every domain has an active-low reset made by a ``reset_sync``. It is asserted asynchronously and
released on the second edge of the domain clock. The sources are ANDed in front of it:

- the reset button ``rst_btn_n`` (AA22, pull-up), which reaches every domain
- the lock of the PLL that feeds the domain (``clk_eth_rx`` and the link register reset have none)
- ``link_hold_n`` from ``clk_loss``, for ``rst_link_n`` only
- the soft reset bits of ``TOP_RESET`` in the host domain, one per domain except the host domain

The Ethernet TX domain is the exception. Its button, soft reset bits and system PLL lock go to
``rst_phy_n`` in ``clk_mem``, which drives the PHY reset pin ``eth_rst_n``, and ``rst_eth_n`` is
released only after ``rst_phy_n`` and the Ethernet PLL lock. The pin is timed from a clock that does
not come from the PHY, because ``clk_eth_tx`` stops whenever the PHY stops ``eth_refclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Synchronizer
     - Asserted by
     - Holds
   * - ``rst_link_n``
     - ``clk_link``
     - ``u_rst_link``
     - button, ``sys_locked``, ``link_hold_n``, ``TOP_RESET`` bit 0 or 8
     - link framing, window and capture FIFO write side
   * - ``rst_link_regs_n``
     - ``clk_link``
     - ``u_rst_lregs``
     - button, ``TOP_RESET`` bit 0 or 8
     - link registers (target 1) and their host crossing
   * - ``rst_link_count_n``
     - ``clk_link``
     - ``u_rst_lcount``
     - button, ``TOP_RESET`` bit 0 or 8
     - counters of the tap controller, which clear synchronously and so need a net of their own
   * - ``rst_link_keep_n``
     - ``clk_link``
     - ``u_rst_lkeep``
     - configuration, and the button until the first release
     - lane taps and offsets, trained flag and eye maps
   * - ``rst_mem_n``
     - ``clk_mem``
     - ``u_rst_mem``
     - button, ``sys_locked``, ``TOP_RESET`` bit 1 or 9
     - bridge, SDRAM controllers, capture FIFO read side, load FIFO, target 2 crossing
   * - ``rst_watch_n``
     - ``clk_mem``
     - ``u_rst_watch``
     - button, ``sys_locked``
     - ``clk_loss`` and the controllers' ``chip_ready`` flags
   * - ``rst_core_n``
     - ``clk_core``
     - ``u_rst_core``
     - button, ``sys_locked``, ``TOP_RESET`` bit 2 or 10
     - core, trace, replay FIFO read side, grid FIFO write side, targets 3 and 5 crossings
   * - ``rst_core_tables_n``
     - ``clk_core``
     - ``u_rst_ctab``
     - button, ``sys_locked``
     - correction shifts and window list counts
   * - ``rst_host_n``
     - ``clk_host``
     - ``u_rst_host``
     - button, ``host_locked``
     - host bridge, including ``TOP_RESET``
   * - ``rst_phy_n``
     - ``clk_mem``
     - ``u_rst_phy``
     - button, ``sys_locked``, ``TOP_RESET`` bit 3 or 11
     - the PHY through ``eth_rst_n``
   * - ``rst_eth_n``
     - ``clk_eth_tx``
     - ``u_rst_eth``
     - ``rst_phy_n``, ``eth_locked``
     - MAC, packetizer, MDIO, Ethernet registers
   * - ``rst_ethrx_n``
     - ``clk_eth_rx``
     - ``u_rst_ethrx``
     - button, ``TOP_RESET`` bit 4 or 12
     - receive frame check and its counters

``rst_link_keep_n`` is asserted from configuration until the link clock first runs. Its release
sets ``link_keep_done`` (power-up value 0), which is ORed with the button in front of
``u_rst_lkeep``, so every later press leaves the lane taps where training put them, and with them
the pin-to-FIFO latency. The DELAYF cells agree with the tap controller's shadows, because they
load DEL_VALUE at configuration and change only on MOVE and LOADN, and a later press neither pulls
LOADN low nor cuts a MOVE pulse short (the mover sits in ``rst_link_keep_n``).

``TOP_RESET`` bits 4:0 hold their domain until they are written back to 0. Bits 12:8 hold it for
64 host cycles (1.07 us) and then clear themselves. Both come from one flip-flop per domain in
``clk_host``, so the asynchronous reset inputs never see a decode glitch. The button is not
debounced. A bounce only repeats the reset, because every release is synchronized again.

Release order
~~~~~~~~~~~~~

No order between domains is enforced. Each crossing cell takes the resets of both its sides and
comes up only after both releases have been seen (specification, "Crossings"), so a domain that
comes up early waits at its crossings. From power-up or the button, the releases follow the
clocks:

1. ``rst_mem_n``, ``rst_watch_n``, ``rst_core_n``, ``rst_core_tables_n`` and ``rst_phy_n`` two
   edges after the system PLL locks. ``eth_rst_n`` then takes the PHY out of reset.
2. ``rst_host_n`` two edges after the host PLL locks, and ``rst_eth_n`` two edges after the
   Ethernet PLL locks, which waits for the PHY's reference if the PHY holds it back in reset.
3. ``rst_link_regs_n``, and after configuration ``rst_link_keep_n``, two ``clk_link`` edges
   after the forwarded clock runs, since ``clk_loss`` leaves ECLKSYNCB and CLKDIVF running while
   it waits.
4. ``rst_link_n`` once ``clk_loss`` has counted 1,024 heartbeat edges (4,096 ``clk_mem`` cycles,
   33.3 us) and run the restart sequence (40 cycles), two ``clk_link`` edges after
   ``link_hold_n`` rises.
5. ``rst_ethrx_n`` two edges after ``eth_rxc`` starts. A ``reset_sync`` without clock edges stays
   asserted, so the receive domain waits for the PHY.

Effect on neighbouring domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's "Resets" table gives, for every domain reset alone, what is lost, what is
counted and when each port takes its first transfer. In short:

- A link reset (lost clock or bit 0) resets both capture FIFOs as a whole. The bridge sees
  ``cap_up`` fall and counts a link drop for an open window. The link registers keep their
  counters across a lost clock.
- A memory reset resets the capture, replay, load and descriptor crossings. The core gets one
  ``cut`` on each replay lane and drops the grid. ``rst_watch_n`` stays high, so the link stays
  locked and the SDRAMs restart without the power-up wait.
- A core reset resets the replay, descriptor and grid crossings. The bridge counts a reset drop,
  and a frame on the wire ends with an inverted FCS. The loaded tables survive on
  ``rst_core_tables_n``.
- A host reset resets all five register crossings and the load FIFO, and clears ``TOP_RESET``,
  which releases any held domain.
- An Ethernet TX reset pulls ``eth_rst_n`` low and resets the grid crossing and the receive
  counters. The domain is released two ``clk_eth_tx`` edges after ``eth_rst_n`` has risen and the
  Ethernet PLL is locked, so with a PHY that stops ``eth_refclk`` in reset it waits for the relock.
  A PHY that needs a pulse longer than 1.07 us must be reset with the held bit. A PHY that stops
  ``eth_rxc`` in reset leaves the receive domain without a clock, but not in reset.
- An Ethernet RX reset restarts the receive counters on both sides.

A loss of lock acts like the button on the domains behind that PLL. ``sys_locked`` falling resets
the link, memory and core domains together, including ``rst_watch_n`` and ``rst_core_tables_n``,
and also the PHY and with it the Ethernet TX domain, since ``rst_phy_n`` is timed in ``clk_mem``.
``eth_locked`` falling resets the Ethernet TX domain and leaves the PHY out of reset.

Lock indication
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - LED
     - ``HOST_CLOCKS`` bit
   * - ``sys_locked``
     - ``led[0]``
     - 0
   * - ``eth_locked``
     - ``led[1]``
     - 1
   * - ``mem_locked`` (link lock seen in ``clk_mem``)
     - ``led[2]``
     -
   * - ``link_hold_n`` (``clk_loss`` in its run state)
     - ``led[3]``
     - 2

``host_locked`` has no LED or register bit. Without it the host domain is in reset and cannot
answer.
