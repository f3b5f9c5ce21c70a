Floorplan
=========

The LFE5U-85F fabric is a grid of 127 columns (X 0 to 126) by 96 rows (Y 0 to 95), with row 0 at
the top edge. The I/O banks line its edges, and the floorplan follows them. The link sits on the
left beside bank 6, the Ethernet transmit logic above it beside bank 7, the two SDRAM channels
along the top and right edges, and the core fills the middle and the right. Only the pins are
fixed in ``constraints/prach_top.lpf``. The LPF holds no UREGION or BEL constraint, and nextpnr
chooses the PLL and edge clock sites itself. Placement regions are set by ``flow/floorplan.py``,
which ``flow/pnr.sh`` passes to nextpnr-ecp5 with ``--pre-place``.

I/O banks
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Extent
     - Contents
   * - top
     - 0
     - X 4 to 65
     - SDRAM A byte lanes 1 to 3
   * - top
     - 1
     - X 69 to 121
     - SDRAM A control, address and byte lane 0, board oscillator
   * - right
     - 2
     - Y 11 to 44
     - SDRAM B control, address and byte lane 0
   * - right
     - 3
     - Y 47 to 92
     - SDRAM B byte lanes 1 to 3, USB FIFO (Y 83 to 92)
   * - bottom
     - 4
     - X 107 to 121
     - reset button, status LEDs
   * - bottom
     - 8
     - X 4 to 18
     - configuration, not used by the design
   * - left
     - 7
     - Y 11 to 44
     - RGMII, PHY management and reset, PHY reference clock
   * - left
     - 6
     - Y 47 to 92
     - forwarded link clock and the nine link lanes

The pin and bank plan (``doc/pin_plan.rst``) lists every pin. The only edge clock in use is ECLK0 of
bank 6, which ``lnk_clk_p`` drives from PCLKT6_0 through ECLKSYNCB. The RGMII cells are IDDRX1F
and ODDRX1F on global clocks and take no edge clock. The PLLs sit in three corners, the system PLL
at the upper right (EHXPLL_UR), the host PLL at the lower right (EHXPLL_LR) and the Ethernet PLL at
the upper left (EHXPLL_UL), each beside the input ball it uses (``doc/clock_reset.rst``).

Regions
-------

``flow/floorplan.py`` bounds the logic cells (TRELLIS_COMB, TRELLIS_FF, CCU2C, LUT4 and
TRELLIS_SLICE) whose names begin with the listed prefix. Other cell types and every other unit are
left to the placer.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells
   * - ``link_left``
     - X 2 to 40
     - Y 36 to 92
     - ``u_link.u_frame.``, ``u_link.u_window.``
   * - ``eth_upper_left``
     - X 2 to 44
     - Y 2 to 34
     - ``u_eth.u_tx.``, ``u_eth.u_regs.``, ``u_eth.u_mdio.``

The link and Ethernet regions keep that logic next to its pins. Run 3 (``runs/pnr/run3.md``)
placed the link region alone and raised ``clk_link`` on seed 1 from 135.21 to 151.17 MHz. The
Ethernet region followed in run 4, after the Ethernet register write decode had spread over the
left half of the device with 7.29 ns of routing on its worst path.

The SDRAM pins need no region. Every SDRAM register runs on ``clk_mem``, so nextpnr times each path
into and out of the I/O cells as part of that clock.

Placement of run 8
------------------

The committed seed is seed 1 of run 8 (``runs/pnr/run8.md``). ``scripts/placement_png.py`` draws the
routed netlist at 4 pixels per tile, and colours each tile by the unit with most cells in it.

.. image:: ../runs/pnr/run8_seed1_placement.png
   :alt: Placement of run 8, seed 1, one colour per unit

Run 8 keeps the layout of run 7 (``runs/pnr/run7_seed1_placement.png``). The table gives the tiles
of each colour in the picture of run 7, with the columns and rows that hold the
middle 80 % of them. Each lane colour also holds the lane's window sequencer, bin buffers, combine
and correction. The SDRAM pin cells (olive) and the other I/O cells and PLLs (grey) line the
edges and are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Colour
     - Tiles
     - Columns
     - Rows
   * - core lane 0 (``u_core.g_lane[0]``)
     - blue
     - 2,663
     - 37 to 106
     - 16 to 80
   * - core lane 1 (``u_core.g_lane[1]``)
     - cyan
     - 2,799
     - 48 to 115
     - 6 to 85
   * - rest of the core
     - purple
     - 180
     - 68 to 106
     - 28 to 43
   * - speed bridge
     - orange
     - 829
     - 30 to 65
     - 12 to 56
   * - link receiver
     - green
     - 602
     - 10 to 27
     - 41 to 67
   * - Ethernet output
     - pink
     - 521
     - 7 to 36
     - 19 to 36
   * - host bridge
     - red
     - 316
     - 37 to 62
     - 41 to 60
   * - trace
     - brown
     - 108
     - 36 to 63
     - 42 to 49

The link and Ethernet colours lie almost wholly inside their regions, although each also holds
cells that no region bounds, such as the link's capture FIFOs and the Ethernet grid crossing. The
bridge lies between the link and the core in the upper left quarter, nearer the SDRAM A pads on
the top edge than the SDRAM B pads on the right. Its pins are registered in their I/O cells, so
only the stage registers and the controller registers that feed them need to be near the pads. The host bridge sits in the middle, far from
the USB pins in the lower right corner. Its pins are registered in their I/O cells as well, and
run 8 leaves ``clk_host`` 26 to 35 MHz above its 60 MHz. The core lanes spread over the right two thirds
of the device and around the other units.

Utilization
-----------

The figures are those of run 8, seed 1 (commit 34d1ffd, ``runs/pnr/run8.md``).

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Available
     - Run
   * - LUT (TRELLIS_COMB)
     - 37,883 (45.3 %)
     - 83,640
     - run 8
   * - EBR (DP16KD)
     - 144 (69.2 %)
     - 208
     - run 8
   * - MULT18X18D
     - 96 (61.5 %)
     - 156
     - run 8
   * - TRELLIS_FF
     - 37,772
     - 83,640
     - run 8
   * - TRELLIS_IO
     - 161
     - 365
     - run 8
   * - IOLOGIC, SIOLOGIC
     - 90, 57
     - 224, 141
     - run 8
   * - EHXPLLL
     - 3
     - 4
     - run 8
   * - DCCA
     - 8
     - 56
     - run 8
   * - ECLKSYNCB, CLKDIVF
     - 1, 1
     - 10, 4
     - run 8
