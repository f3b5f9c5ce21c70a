Interfaces
==========

This document fixes what is seen at the device pins, at the host registers and at the boundaries
between units. The specification derives the sizes behind it. Where two requests can meet on one
address or resource, the outcome is given here, or the order is stated to be free.

Top-level ports
---------------

The ports of ``prach_top`` are listed below. Directions are seen from the FPGA and widths are in
bits. Balls, banks and I/O standards are given in the pin plan ("Pin and bank plan"), and each
clock's frequency and source under "Clocks and resets".

Board pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk_osc``
     - input
     - 1
     - 30.72 MHz oscillator, reference of the system PLL
   * - ``rst_btn_n``
     - input
     - 1
     - reset button, low resets every domain
   * - ``led``
     - output
     - 4
     - high while: [0] system PLL locked, [1] Ethernet PLL locked, [2] link locked (seen in
       ``clk_mem``), [3] link clock present

Link pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lnk_clk_p``
     - input
     - 1
     - forwarded 245.76 MHz clock, LVDS with the complement ball implied
   * - ``lnk_d_p``
     - input
     - 9
     - lanes 0 to 8, LVDS, data on both clock edges

SDRAM pins
~~~~~~~~~~

The two chips have the same ports, ``sda_*`` for SDRAM A (antennas 0 and 1) and ``sdb_*`` for
SDRAM B (antennas 2 and 3). Commands, addresses and write data leave on the rising edge of
``clk_mem``, and read data is sampled on its falling edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``sda_clk``, ``sdb_clk``
     - output
     - 1
     - ``clk_mem`` inverted, through a fixed output delay
   * - ``sda_cke``, ``sdb_cke``
     - output
     - 1
     - clock enable
   * - ``sda_cs_n``, ``sdb_cs_n``
     - output
     - 1
     - chip select
   * - ``sda_ras_n``, ``sdb_ras_n``
     - output
     - 1
     - row strobe
   * - ``sda_cas_n``, ``sdb_cas_n``
     - output
     - 1
     - column strobe
   * - ``sda_we_n``, ``sdb_we_n``
     - output
     - 1
     - write enable
   * - ``sda_ba``, ``sdb_ba``
     - output
     - 2
     - bank
   * - ``sda_a``, ``sdb_a``
     - output
     - 13
     - row or column address
   * - ``sda_dq``, ``sdb_dq``
     - inout
     - 32
     - data, ``{I[15:0], Q[15:0]}`` of one sample word
   * - ``sda_dqm``, ``sdb_dqm``
     - output
     - 4
     - byte masks

USB FIFO pins
~~~~~~~~~~~~~

The FIFO chip runs in 245 synchronous FIFO mode, and every pin is registered on the rising edge of
``clk_host``, which is in phase with ``usb_clkout``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``usb_clkout``
     - input
     - 1
     - 60 MHz clock of the FIFO chip, reference of the host PLL
   * - ``usb_d``
     - inout
     - 8
     - data, driven by the FPGA only while it writes
   * - ``usb_rxf_n``
     - input
     - 1
     - low while a byte can be read
   * - ``usb_txe_n``
     - input
     - 1
     - low while a byte can be written
   * - ``usb_rd_n``
     - output
     - 1
     - read strobe
   * - ``usb_wr_n``
     - output
     - 1
     - write strobe
   * - ``usb_oe_n``
     - output
     - 1
     - output enable of the FIFO chip, low a cycle before ``usb_rd_n``
   * - ``usb_siwu_n``
     - output
     - 1
     - always high

Ethernet PHY pins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``eth_refclk``
     - input
     - 1
     - 125 MHz PHY reference, input of the Ethernet PLL
   * - ``eth_txc``
     - output
     - 1
     - RGMII transmit clock, ``clk_eth_tx90``
   * - ``eth_tx_ctl``
     - output
     - 1
     - RGMII transmit control
   * - ``eth_txd``
     - output
     - 4
     - RGMII transmit data
   * - ``eth_rxc``
     - input
     - 1
     - RGMII receive clock, 125 MHz, delayed by the PHY
   * - ``eth_rx_ctl``
     - input
     - 1
     - RGMII receive control, centred on both edges of ``eth_rxc``
   * - ``eth_rxd``
     - input
     - 4
     - RGMII receive data, centred on both edges of ``eth_rxc``
   * - ``eth_mdc``
     - output
     - 1
     - MDIO clock, ``clk_eth_tx`` / 64 while a command runs, otherwise low
   * - ``eth_mdio``
     - inout
     - 1
     - MDIO data, released outside a command and for the turnaround and data of a read
   * - ``eth_rst_n``
     - output
     - 1
     - PHY reset, from a flip-flop in ``clk_mem``. It is low while the button is pressed, until the
       system PLL locks and while ``TOP_RESET`` bit 3 or 11 is set, and rises two ``clk_mem`` edges
       later. The PHY may stop ``eth_refclk`` while it is low and start it at any time after it
       rises, and the Ethernet TX domain stays in reset until the Ethernet PLL has locked again

The PHY must run in RGMII-RXID mode, with its receive clock delay on and its transmit clock delay
off. A PHY with its receive delay off is not captured, and one that adds a transmit delay samples
TXD on the next change. The timing budget is given in the specification, "Interface budgets".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Reset
   * - ``clk_link_edge``
     - 245.76 MHz
     - ``lnk_clk_p`` (PCLKT6_0) through ECLKSYNCB
     - none (gearing only)
   * - ``clk_link``
     - 122.88 MHz
     - CLKDIVF /2 of the edge clock
     - ``rst_link_n``
   * - ``clk_mem``
     - 122.88 MHz
     - system PLL, 30.72 MHz x 24 / 6
     - ``rst_mem_n``
   * - ``clk_core``
     - 49.152 MHz
     - system PLL, 30.72 MHz x 24 / 15 (the core clock divider's mapping)
     - ``rst_core_n``
   * - ``clk_host``
     - 60 MHz
     - ``usb_clkout`` through the LRC PLL
     - ``rst_host_n``
   * - ``clk_eth_tx``, ``clk_eth_tx90``
     - 125 MHz, 0 and 90 degrees
     - ``eth_refclk`` through the ULC PLL
     - ``rst_eth_n``
   * - ``clk_eth_rx``
     - 125 MHz
     - ``eth_rxc``
     - ``rst_ethrx_n``

Every reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. The sources are the reset button for every domain, the lock of the PLL feeding the domain
(no PLL feeds ``clk_eth_rx``), the clock-loss detector for ``rst_link_n``, and the host soft-reset
register (``TOP_RESET``, under "Host registers (target 0)") for each domain alone except the host
domain, which has none. The Ethernet TX domain takes the button, the system PLL lock and its
``TOP_RESET`` bits through ``eth_rst_n`` and is released after that pin and the Ethernet PLL lock.
A crossing whose either side is in reset is reset as a whole, and both of its sides report not
ready until both releases have been seen.

Three resets leave sources out, so that some state survives:

* the link registers (``rst_regs_n``) see only the button and the link bits of ``TOP_RESET``, so
  their counters survive a lost link clock and a loss of the system PLL lock;
* the link's lane taps, offsets, trained flag and eye maps (``rst_link_keep_n``) see only
  configuration and a button press before the link clock first runs, so they survive every later
  press, ``TOP_RESET``, a lost link clock and a relock;
* the clock-loss detector and the SDRAM ``chip_ready`` flags (``rst_watch_n``) see the button and
  the system PLL lock but not ``TOP_RESET``;
* the correction shifts and window list counts of the core (``rst_core_tables_n``) see the button
  and the system PLL lock but not ``TOP_RESET``.

Sample link
-----------

Lanes and bit order
~~~~~~~~~~~~~~~~~~~

Each link frame lasts one 30.72 MHz sample period and carries 16 bits on each of the nine lanes,
most significant bit first. The forwarded clock runs at 245.76 MHz and data is sampled on both
edges (491.52 Mb/s per lane).

.. list-table::
   :header-rows: 1

   * - Lane
     - Contents
   * - 2a (a = 0 to 3)
     - in-phase sample of antenna a, 16 bits two's complement, scrambled
   * - 2a + 1
     - quadrature sample of antenna a, 16 bits two's complement, scrambled
   * - 8
     - header, not scrambled

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:13
     - ``sync``
     - ``3'b110`` in a normal frame, ``3'b111`` in a training frame
   * - 12:6
     - ``seq``
     - frame position in the radio frame, modulo 128
   * - 5
     - ``marker``
     - 1 on the frame that holds sample 0 of a 10 ms radio frame
   * - 4
     - ``pos``
     - one bit of the position word, see below
   * - 3:0
     - ``check``
     - CRC-4, polynomial x^4 + x + 1, initial value 0, over bits 15:4 most significant first

A radio frame holds 307,200 link frames, a multiple of 128, so ``seq`` is the low seven bits of the
frame position ``fpos`` and ``marker`` is set exactly when ``fpos`` is 0.

Position word
~~~~~~~~~~~~~

The frames of each group of 32 (``seq[4:0]`` from 0 to 31) carry one 32-bit position word in their
``pos`` bits, most significant bit in the frame with ``seq[4:0] = 0``. The word is
``{sfn[9:0], group[13:0], crc8[7:0]}``, where ``group`` is ``fpos / 32`` of the group's first frame
(0 to 9,599), ``sfn`` is the system frame number and ``crc8`` is the CRC-8 with polynomial
x^8 + x^2 + x + 1, initial value 0, over the 24 bits before it. A receiver therefore knows the
absolute frame position 32 frames (about 1 us) after lock, without waiting for a marker.

Scrambler
~~~~~~~~~

The payload of a frame with sequence count ``seq`` is XORed with 128 bits of PRBS15
(x^15 + x^14 + 1). The generator is a Fibonacci register ``s[14:0]`` loaded with
``{seq[6:0], 8'hA5}`` at the start of each frame. Each step outputs ``s[14]`` and shifts in
``s[14] ^ s[13]`` at bit 0. Output bit ``16 l + i`` scrambles bit ``i`` in time order (bit 15 first)
of lane ``l``. The descrambler needs only the frame's own ``seq``, so it is locked whenever the
header is.

Training frames
~~~~~~~~~~~~~~~

A training frame differs from a normal frame only in ``sync`` (``3'b111``) and in its payload.
``seq``, ``marker``, ``pos`` and ``check`` follow the frame position as in a normal frame, so the
frame count and the position word run on through training frames. Each payload lane carries the
scrambled zero sample, that is bits ``16 l`` to ``16 l + 15`` of the frame's scrambler output on
lane ``l``. The descrambled payload is therefore zero, and every 1 bit of it is a bit error.

The front-end board sends a run of ``TRAIN_RUN`` training frames from the first frame after every
start of its forwarded clock, and another whenever its own controller asks for one. Normal frames
follow each run. ``TRAIN_RUN`` is a front-end setting, 8,192 frames (267 us) on the board. A
shorter run may be used in simulation together with a smaller frame count per tap
(``LNK_TRAIN_CTRL[15:8]``). Every link pin is an input, so the receiver cannot ask for a run.

Training frames carry no samples and are never written to the capture FIFOs as samples (see
"Capture stream (link to memory)").

Frame judgement and lock
~~~~~~~~~~~~~~~~~~~~~~~~

Lane 8 frames every lane with one bit slip (0 to 3) and one beat phase (0 to 3). Each payload lane
``l`` has an offset of -1, 0 or +1 bit from lane 8 (+1 when its bits arrive one bit after lane 8's),
set by training or by the host in ``LNK_LANE_l``, and each lane has its own input delay tap. A frame
is emitted a fixed number of link cycles after lane 8 delivers its fourth beat. The count includes
the beat after it, in which a lane one bit late delivers its last bit.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - good header
     - ``sync`` ``3'b110`` or ``3'b111``, ``check`` correct and ``seq`` equal to the expected count
   * - lock
     - 4 consecutive good headers at one slip and phase (``LOCK_GOOD``), of either kind
   * - loss of lock
     - 4 consecutive bad headers (``LOSS_BAD``). While a scan holds lock (its second phase), bad
       frames count neither toward ``LOSS_BAD`` nor in ``LNK_BAD_HDR``
   * - hunt step
     - after 64 frame periods (512 link cycles) of hunting without lock, every lane's tap moves by
       41 taps, up if it stays at most 127, else down. Counted in ``LNK_HUNT_STEPS``, and the
       trained flag is cleared
   * - bad frame in lock
     - written with zero samples and ``err`` set, at its own position
   * - training frame in lock
     - never written as samples. It cuts an open window, and it counts in ``LNK_TRAIN_FRAMES``
   * - frames missed while hunting
     - zero-filled on relock if at most 32 (``ZF_MAX``) and inside the window, else the window is
       aborted. A hunt of 40 frames also aborts it

The frame position counter ``fpos`` runs on through bad headers while locked. A good position word
whose value differs from the counter reloads the counter and increments ``LNK_POS_ERR``. After a
relock the counter is invalid until the next good position word, and no window opens while it is
invalid.

Training
~~~~~~~~

In lock, with ``LNK_TRAIN_CTRL[0]`` set, 16 consecutive training frames start a scan. The scan
measures an eye map of every lane at every tap (and of lanes 0 to 7 at their three offsets) from the
bit errors of the training frames, then sets each lane to the centre of the error-free run nearest
lane 8's position. The algorithm and its limits are given in the specification ("Link training").
The host sees the scan through these registers:

* ``LNK_STATUS[11]`` is set while the scan runs, and ``LNK_STATUS[10]`` (trained) is set when it
  completes, which also counts ``LNK_TRAINS``;
* a scan that meets a normal frame, loses lock outside its second phase, or finds a lane with no
  run ends as failed. Every lane returns to the tap and offset it had before, the trained flag is
  unchanged, ``LNK_TRAIN_FAILS`` counts it, ``LNK_STATUS[12]`` is set and ``LNK_STATUS[21:13]``
  shows the lanes without a run. A normal frame that arrives while the second phase holds lock
  ends the scan only once lane 8 is back at the centre of its eye and lock is released;
* the eye maps are read in ``LNK_EYE``, and each lane's chosen run of the last completed scan in
  ``LNK_LANE_l[23:10]``;
* bit errors of training frames received outside a scan, at each lane's own tap and offset, are
  counted in ``LNK_LANE_ERR_l``.

The trained flag, the taps, the offsets and the eye maps are kept through the button, a link
reset, a lost clock and a relock, so the pin-to-FIFO latency stays at its calibrated value.
Configuration loads the reset taps, sets every offset to 0 and clears the flag.

Capture window and grant
~~~~~~~~~~~~~~~~~~~~~~~~

The memory domain arms the link ahead of time with the level ``arm_req``. While ``arm_req`` is high
its schedule fields are stable (start frame position, radio frame period and offset, window length
in frames, occasion number). The link answers with a two-bit code ``{seen, ack}`` that changes one
bit at a time: idle ``00``, seen ``10`` (``arm_req`` taken), ack ``11`` (a window opened), done
``01`` (``arm_req`` fell after the window opened, held for four link cycles, then idle). The link
opens a window by itself at the first frame whose ``fpos`` and ``sfn`` match the armed schedule,
provided it is in seen with ``arm_req`` still high. Frame n of the occasion is therefore always the
first frame of the window, whatever the phase of the two clocks. An occasion start that finds the
link not armed is counted as dropped with cause busy.

These rules keep the two sides in step:

* one arm opens one window, because the link leaves seen when it opens;
* the link takes an arm and opens a window only while the capture crossing is up on both sides;
* a capture crossing reset closes the link's open window with no abort entry, because the memory
  side sees the same reset;
* the memory side lowers ``arm_req`` when it sees ack, and captures that window;
* the memory side withdraws an arm by lowering ``arm_req``. An ack seen before the withdrawal ends
  belongs to a window that is captured. The withdrawal ends when the code is idle after a hold-off
  of 16 memory cycles, longer than the round trip of ``arm_req`` and the code;
* the memory side arms only while the capture crossing is up and the code is idle.

Radio timing (link to memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link sends its frame position to ``clk_mem`` as a snapshot through a ``handshake``, a new one
as soon as the last has been taken (about every twelve link cycles). A snapshot is presented for
one ``clk_mem`` cycle on ``lnk_time`` and its fields hold until the next.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``lnk_fpos``
     - 19
     - frame position of the next frame when the snapshot was taken
   * - ``lnk_sfn``
     - 10
     - ``sfn`` of that frame
   * - ``lnk_time_valid``
     - 1
     - the link is locked and its position has been set from a good position word
   * - ``lnk_marker``
     - 1
     - pulses with the first snapshot taken after frame 0 was emitted

The bridge keeps its own copy of the timing, read as ``TIMING`` (``BR_STATUS[5]`` when valid). An
invalid copy becomes valid four ``clk_mem`` cycles after the first snapshot with
``lnk_time_valid``, at frame ``lnk_fpos`` of ``lnk_sfn``. A valid copy returns to frame 0 on each
``lnk_marker`` and otherwise counts one frame per four ``clk_mem`` cycles. Right after either load
the copy enters each frame 5 to 18 link cycles after the link emits it. Between markers it drifts
with the two oscillators.

Capture stream (link to memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two asynchronous FIFOs with Gray-coded pointers, one per SDRAM, 512 entries each, written by the
link and read in ``clk_mem``.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``data``
     - 64
     - ``{I(a), Q(a), I(a+1), Q(a+1)}``, antennas 0 and 1 for FIFO A, 2 and 3 for FIFO B
   * - ``sow``
     - 1
     - first frame of the window (frame n)
   * - ``eow``
     - 1
     - last frame of the window
   * - ``err``
     - 1
     - frame failed its header check and carries zero samples
   * - ``gap``
     - 6
     - zero frames to insert before this frame (short loss of lock)
   * - ``abort``
     - 1
     - window aborted (long loss or lost clock), no data, ends the window
   * - ``train``
     - 1
     - with ``abort``: the window was cut by a training frame. The bridge counts such a window in
       ``DROP_TRAIN`` instead of ``DROP_LINK``

Pin-to-FIFO latency is a fixed number of link cycles plus the bit slip, so it varies by less than
one link cycle across resets and relocks. The zero frames of a ``gap`` are written to SDRAM by the
memory side, so the link never delays a frame.

A training frame that arrives while a window is open is not written. The window ends with one
abort entry that has ``train`` set, written in the next cycle without a frame. A window whose
first frame would be a training frame still opens (``ack`` rises and the arm is used), and it
consists of one abort entry with ``sow`` and ``train`` set. The link counts these entries in
``LNK_TRAIN_CUT`` and, like every abort entry, in ``LNK_ABORTS``.

SDRAM
-----

Each SDRAM holds one window. Sample word ``w`` of a window is at word address
``2 f + s`` for frame ``f`` and antenna ``s`` of the chip (0 or 1). A word is
``{I[15:0], Q[15:0]}``. The word address maps to column ``A[8:0]``, bank ``A[10:9]`` and row
``A[23:11]``. A format 1 window fills 184,320 words of the 16M. Host-loaded sample files use the
same layout and region.

Replay stream (memory to core)
------------------------------

One asynchronous FIFO per FFT lane, read in ``clk_core``, one word per sample, the two antennas of
the lane interleaved (antenna 0 of the lane first).

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``data``
     - 32
     - ``{I[15:0], Q[15:0]}``
   * - ``ant``
     - 1
     - antenna within the lane
   * - ``sow``
     - 1
     - first word of a replay pass
   * - ``eow``
     - 1
     - last word of a replay pass
   * - ``pass``
     - 1
     - 0 for the whole window, 1 for the second pass over ``[p2_start, p2_start + p2_len)`` frames

Each lane also receives ``cut``, a one-cycle pulse in ``clk_core`` when the replay crossing is
reset from the memory side. The core then pads the window in progress with zeros, so its grid
closes, and drops the occasion.

Window descriptor
~~~~~~~~~~~~~~~~~

Sent from the memory to the core domain with a request and acknowledge handshake before the first
replay word of each occasion. It is the schedule latched at arm plus what the capture found. A
window with ``M`` occasions is replayed ``M`` times, once per occasion, and only ``band_start`` and
``occ_index`` differ between its descriptors. ``drops`` and ``drop_count`` are latched once, at
the window's first descriptor.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``occasion``
     - 32
     - occasion number
   * - ``sfn``
     - 10
     - system frame number of frame n
   * - ``subframe``
     - 4
     - subframe of frame n
   * - ``format``
     - 2
     - 0, 1 or 3 (format 2 is never captured)
   * - ``band_start``
     - 13
     - first bin of this occasion's band, ``SCHED_BAND + n B`` with ``B`` = 72 bins in formats 0
       and 1 and 288 in format 3, two's complement and never wrapped. The core takes bits 10:0
       (bins 1,024 to 2,047 are negative) and checks format 3 on all 13 bits
   * - ``occ_index``
     - 3
     - occasion ``n`` of the window, 0 to ``M - 1``
   * - ``occ_log2``
     - 2
     - log2 of the occasion count ``M``
   * - ``h_bank``
     - 1
     - correction coefficient bank for this window
   * - ``win_len``
     - 17
     - window length in frames
   * - ``p2_start``, ``p2_len``
     - 17, 17
     - second pass range in frames (``p2_len`` 0 for none)
   * - ``link_err``
     - 16
     - frames zero-filled or with bad headers in this window
   * - ``source``
     - 1
     - 0 live capture, 1 host-loaded file
   * - ``zero_filled``
     - 1
     - the window holds zero-filled frames
   * - ``drops``
     - 1
     - occasions were dropped since the previous window
   * - ``drop_count``
     - 16
     - running drop count, modulo 2^16
   * - ``trained``
     - 1
     - link trained flag (synchronized in ``clk_mem``) when the window was armed or the load started
   * - ``offset``
     - 4 x 13
     - frequency offset of antennas 0 to 3 (``FREQ_OFS01``, ``FREQ_OFS23``), antenna 0 lowest

Core numeric formats
--------------------

FFT lane
~~~~~~~~

Decimation in frequency, radix-2^2, 2,048 points, natural-order input, bit-reversed output. Input
samples are 16-bit, sign-extended to the 18-bit datapath. The first stage is radix-2 on halves of
1,024 and is followed by a general multiply by ``W_2048^j`` on the lower half (``j`` the position
in the half). Then five radix-2^2 stage pairs work on blocks of ``L`` = 1,024, 256, 64, 16 and 4
(quarter ``Q = L/4``):

* stage A, on ``x[n]`` and ``x[n + 2Q]`` (``n`` in the first half of the block): top ``a + b``,
  bottom ``a - b``, and the bottom is multiplied by ``-j`` when ``n`` lies in the block's second
  quarter;
* stage B, on ``x[n]`` and ``x[n + Q]`` within each half: top ``a + b``, bottom ``a - b``;
* then element ``qQ + j0`` of the block (``q`` 0 to 3) is multiplied by ``W_L^(j0 r(q))`` with
  ``r = (0, 2, 1, 3)``. There is no multiply after the pair with ``L = 4``.

Stages are numbered 0 (the radix-2 stage) to 10. Inside every stage the order is: the sum and
difference at full width, then on stages 3 to 10 the halving with rounding half up,
``(v + 1) >>> 1``, then the ``-j`` turn on the A stages, then saturation to 18 bits. Note that a
bottom output of ``-2^17`` turned by ``-j`` saturates to ``2^17 - 1``. The
overall gain is therefore 1/256. Twiddles are 18-bit, ``round(2^16 cos)`` and
``round(-2^16 sin)`` (half away from zero). A complex multiply forms both 36-bit sums of two
products exactly, then rounds with ``(p + 2^15) >>> 16`` and saturates to 18 bits. Output bin ``b``
appears at position ``bitrev11(b)``.

The lane saturation flag of an antenna and window is set when any stage or twiddle multiplier
changes a component of that antenna's window by saturating it to 18 bits.

The lane transforms 2,048-sample windows taken from the replay stream at offsets given by the
window list. Samples outside the window's mask ``[lo, hi)`` are replaced by zero at the input.

Bins, tones and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bin ``b`` (0 to 2,047) is frequency ``b`` x 15 kHz for ``b < 1024`` and ``(b - 2048)`` x 15 kHz
otherwise. Preamble tone ``k`` (0 to 838) has an absolute tone number ``k_abs`` in steps of
1.25 kHz, and accumulator tone ``u`` (0 to ``KA - 1``) has one too:

.. list-table::
   :header-rows: 1

   * - Formats
     - Tone spacing
     - Preamble tone ``k``
     - Accumulator tone ``u``
   * - 0 and 1
     - 1.25 kHz
     - ``k_abs = 12 band_start + 7 + k``
     - ``k_abs = 12 band_start + 7 - UM + u``
   * - 3
     - 5 kHz
     - ``k_abs = 12 band_start + 48 + 4 k``
     - ``k_abs = 12 band_start + 48 + 4 (u - UM)``

The format 3 band is 24 resource blocks with its first tone 12 tones of 5 kHz above the lower
edge (TS 38.211, Table 6.3.3.2-1). Its taps read bins ``band_start - 8`` to ``band_start + 295``,
so ``band_start`` must lie from -1,016 to 728, which keeps every bin read between -1,024 and
1,023. The check is made on the occasion's 13-bit band from the descriptor, and ``band_start`` in
the formulas is its bits 10:0. Formats 0 and 1 take any band start, and their bins wrap modulo
2,048. The bin buffer keeps
``NB`` bins from ``band_start - BM`` upwards. ``NB``, ``BM``, ``KA``, ``UM``, ``J`` and ``W`` are set by
the chosen combine and correction structure and given in the specification.

Combine
~~~~~~~

For every transformed window ``w`` of the window list, every accumulator tone ``u`` and every tap
``j`` from 0 to ``J - 1``:

* tap bin ``b = floor(k_abs / 12) - floor(J/2) + 1 + j``, or ``floor(k_abs / 12)`` when ``J = 1``;
* phasor ``P`` = ``round(2^16 exp(-j 2 pi p / 24576))`` with ``p = (k_abs t_w + theta0) mod 24576``,
  where ``t_w`` is the window's start relative to the sequence start in samples, modulo 24,576;
* weight ``C[class(w)][k_abs mod 12][j]``, 18-bit complex, value ``C / 2^16``, where ``class(w)`` is
  the class of the list entry in formats 0 and 1 and that class plus 8 (modulo 16) in format 3;
* coefficient of the lane's first antenna ``c0 = sat18((P C + 2^15) >>> 16)``, complex;
* coefficient of the lane's second antenna ``c1 = c0`` turned by ``R = phasor(d)``, with
  ``c1.re = sat18((c0.re R.re >>> 16) - (c0.im R.im >>> 16))`` and
  ``c1.im = sat18((c0.re R.im >>> 16) + (c0.im R.re >>> 16))``;
* product ``((c X[b]) + 2^11) >>> 12`` for each component, with the antenna's own ``c``;
* ``acc[u] += product``, 32-bit two's complement per component.

The frequency offset enters through ``theta0`` and ``d``, which are constant over a window. Lane
``l`` serves antennas ``2 l`` and ``2 l + 1``, whose offset register values (13 bits, two's
complement, in units of 2^-12 tone) are ``f0`` and ``f1``. With the window centre
``T = t_w + 24576 turn + 1024`` (``turn`` from the window list entry, so ``T`` counts from the
sequence start):

* ``q0 = floor(f0 T / 4096)`` and ``q1 = floor(f1 T / 4096)``, exact;
* ``theta0 = q0 mod 24576`` and ``d = (q1 - q0) mod 24576``.

With both offsets zero, ``theta0 = d = 0``, ``R = (65536, 0)`` and ``c1 = c0``, which is the
combine of the release without the offset. The bins of one window, and the updates of one tone,
are issued in increasing order. The accumulators of a grid start at zero.

The offset register of an antenna names the frequency ``f`` (in Hz, ``f = 1250 x value / 4096``)
of its received samples. The grid of samples ``x[n] exp(j 2 pi f n / 30.72 MHz)``, with ``n``
counted from the first sample of the sequence, approximates the grid of ``x[n]`` alone.

Block exponent and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last window of a grid, ``e`` is the smallest value from 0 to 14 for which every
component of every ``acc >>> e`` of that antenna fits 18 bits signed, and the mantissa is
``m = acc >>> e``. The correction forms, for each preamble tone ``k``,
``s[k] = sum over t < W of H[bank][rowclass(k)][t] m[k + UM - W/2 + t]`` exactly, then
``grid[k] = sat16((s + 2^(SH - 1)) >>> SH)`` per component. ``H`` is 18-bit complex. In formats 0
and 1 ``rowclass(k)`` is the row-class map of the bank and ``SH`` is ``SH0`` or ``SH1``. In format 3
``rowclass(k) = 12 + (k mod 3)`` and ``SH`` is ``SH0_F3`` or ``SH1_F3``.

The grid header's exponent is ``E = e + SH - 12``, so a grid value times ``2^E`` is the direct
24,576-point DFT of the input samples, in input LSBs.

Grid output
-----------

Each antenna's grid leaves in three UDP/IPv4 frames of 280, 280 and 279 tones. Ethernet II,
IPv4 without options (DF set, TTL 64, header checksum computed), UDP checksum 0. Addresses and
ports come from the Ethernet registers. All multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic ``0x5047``
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - part (0 to 2)
   * - 4
     - 4
     - occasion number
   * - 8
     - 2
     - system frame number
   * - 10
     - 1
     - subframe
   * - 11
     - 1
     - format
   * - 12
     - 1
     - antenna
   * - 13
     - 1
     - exponent ``E``, signed
   * - 14
     - 2
     - flags: bit 0 link errors in window, bit 1 zero-filled frames, bit 2 drops since last grid,
       bit 3 grid saturated, bit 4 host-loaded source, bit 5 lane saturated (the lane saturation
       flag of this antenna in any window of the grid), bit 6 link trained when the window was
       armed or loaded
   * - 16
     - 2
     - first tone
   * - 18
     - 2
     - tone count
   * - 20
     - 2
     - band start bin of the occasion, signed (bits 10:0 of the descriptor's ``band_start``)
   * - 22
     - 2
     - drop count (running, modulo 2^16)
   * - 24
     - 2
     - link error count of the window
   * - 26
     - 2
     - frequency offset of the antenna as applied, the 13-bit register value sign-extended (0
       when the register is not set, as in grids without the offset)
   * - 28
     - 1
     - occasion ``n`` of the window
   * - 29
     - 1
     - log2 of the occasion count ``M``
   * - 30
     - 2
     - zero
   * - 32
     - 4 per tone
     - I then Q, 16-bit signed

Host protocol
-------------

The host talks over the 8-bit USB FIFO. Every command gets exactly one response. Fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - Command
     - Host sends
     - Device answers
   * - write
     - ``0x01``, address (4), data (4)
     - ``0x81``, status
   * - read
     - ``0x02``, address (4)
     - ``0x82``, status, data (4)
   * - block write
     - ``0x03``, address (4), count (2), count words of 4 bytes
     - ``0x83``, status
   * - block read
     - ``0x04``, address (4), count (2)
     - ``0x84``, status, count words of 4 bytes

Status 0 is success, 1 a time-out or a target domain in reset, 2 an unmapped address, 3 an unknown
command. An unknown command is answered ``0x80, 3``, and bytes are then discarded until none has
arrived for 32 host cycles. An address is unmapped when bits 31:28 are above 5 or bits 27:16 or 1:0
are not zero. Unmapped accesses are not counted in the host registers.

A block access to a data port repeats the address, and to any other address increments it by 4.
The data ports are ``0x2000_F000`` (sample file load), ``0x3000_0044``, ``0x3000_004C``,
``0x3000_0054``, ``0x3000_005C`` (core table ports) and ``0x5000_0024`` (``TRC_DATA``).

* A block read sends its status with the first word. When a later word fails, that word and every
  word after it are sent as zero without an access, and the failure is counted in
  ``HOST_TIMEOUTS`` or ``HOST_REFUSED`` with its address in ``HOST_FAIL_ADDR``. The host therefore
  reads those registers after a long block read.
* A block write that fails goes on reading its words from the FIFO but writes none of the rest,
  and its status is that of the failed word.
* A block read of zero words is answered with status 2 for an unmapped address and 0 otherwise. A
  block write of zero words is answered with status 0 whatever the address.

An access to a target whose domain is in reset waits for it. Its request leaves in the first host
cycle in which the target's crossing is up, and it is answered normally. The access ends with
status 1 if the crossing is still down 200 host cycles after the access began, or if it goes down
after the request has left. Either way the status byte leaves within 256 host cycles of the
command's last byte, and later commands are served normally. An access meant for the first cycle
after a reset is sent straight behind a ``TOP_RESET`` pulse write. For target 4 that access is
answered only if the Ethernet PLL is locked within about 2.3 us of ``eth_rst_n`` rising, because a
PHY that stops ``eth_refclk`` in reset holds the domain until the relock (specification, "Host
bridge"). Otherwise the access ends with status 1 and the host waits for ``HOST_CLOCKS`` bit 11.

Register map
------------

Bits 31:28 of a byte address select the target and bits 15:2 the word, so word 0x011 of target 3
is byte address ``0x3000_0044``. The tables give word addresses. A word that no table lists reads
zero and ignores writes, and a write to a
read-only register or field has no effect. The width of a
register counts the bits up to its highest implemented bit, and the bits above read zero.

.. list-table::
   :header-rows: 1

   * - Target
     - Domain
     - Contents
   * - 0
     - host
     - identity, soft resets, clock and lock status, drop counter copy, access failures
   * - 1
     - link
     - lock state, slip and phase, error counters, latency probe
   * - 2
     - memory
     - schedule shadow, bridge state, occasion and drop counters, sample load
   * - 3
     - core
     - window list, combine weights, correction coefficients, exponent and grid status
   * - 4
     - Ethernet TX
     - MAC and IP addresses, ports, frame counters, MDIO
   * - 5
     - core
     - trace control and trace store

The access column uses these terms:

* RO, read only;
* RW, read and write;
* WO, write only, and a read returns zero;
* RW1C, a 1 written to a bit clears it;
* RO, write clears, where a write of any value clears the counter.

A read returns the register as it stood in one cycle of the target clock, the cycle of ``rb_req``
for targets 0 and 5 and the cycle after it for targets 1 to 4. The counters are 32 bits and wrap.

Host registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are in ``clk_host`` and every access is acknowledged in the cycle after ``rb_req``,
except a read of ``TEST_RAM`` or ``TEST_ROM``, which is acknowledged two cycles after it. They are
reset by the button and the host PLL lock only.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``HOST_ID``
     - 32
     - RO
     - 0x50524143
     - identity ("PRAC")
   * - 0x001
     - ``HOST_VERSION``
     - 32
     - RO
     - 0x00010002
     - version 1.2
   * - 0x002
     - ``TOP_RESET``
     - 13
     - RW
     - 0
     - [4:0] held resets, [12:8] pulsed resets, both in the order link, memory, core, Ethernet
       TX, Ethernet RX. A held bit keeps its domain in reset until it is written 0. A pulse bit
       written 1 keeps its domain in reset for 64 host cycles, reads 1 until then and clears by
       itself. A 0 written to a pulse bit has no effect
   * - 0x003
     - ``HOST_CLOCKS``
     - 13
     - RO
     - 0
     - [0] system PLL locked, [1] Ethernet PLL locked, [2] link clock present, [12:8] crossings of
       targets 1 to 5 up. Bits 2:0 pass a two-flop synchronizer
   * - 0x004
     - ``HOST_SCRATCH``
     - 32
     - RW
     - 0
     - scratch word
   * - 0x005
     - ``HOST_TIMEOUTS``
     - 32
     - RO
     - 0
     - accesses ended by the time-out with the target's crossing up
   * - 0x006
     - ``HOST_REFUSED``
     - 32
     - RO
     - 0
     - accesses ended because the target's crossing was down
   * - 0x007
     - ``HOST_FAIL_ADDR``
     - 32
     - RO
     - 0
     - byte address of the last access counted in ``HOST_TIMEOUTS`` or ``HOST_REFUSED``
   * - 0x008
     - ``HOST_DROPS``
     - 32
     - RO
     - 0
     - running count of occasions dropped in the bridge, all causes, carried across in Gray code.
       It restarts at zero on a memory reset
   * - 0x009
     - ``HOST_TEST_HIGH``
     - 4
     - RW
     - 0
     - [3:0] bits 35:32 of a self-test word. A write to ``TEST_RAM`` stores them as bits 35:32 of
       the word, and every read of ``TEST_RAM`` or ``TEST_ROM`` loads them from the word read
   * - 0x200 to 0x3FF
     - ``TEST_RAM0`` to ``TEST_RAM511``
     - 32
     - RW
     - none
     - [31:0] bits 31:0 of word n of a 512 x 36 block RAM in the 36-bit mode, word n at 0x200 + n.
       The contents are not reset and are undefined until written
   * - 0x400 to 0x5FF
     - ``TEST_ROM0`` to ``TEST_ROM511``
     - 32
     - RO
     - see text
     - [31:0] bits 31:0 of word n of a 512 x 36 initialised block ROM in the 36-bit mode, word n
       at 0x400 + n. A write is acknowledged and has no effect

The self-test memories serve the first board test of the 36-bit block RAM mode. A 36-bit word is
written as ``HOST_TEST_HIGH`` and then ``TEST_RAM``, and read as ``TEST_RAM`` or ``TEST_ROM`` and
then ``HOST_TEST_HIGH``. Host commands run one at a time, so no other access comes between the two.
Each 18-bit half of a ``TEST_ROM`` word is the code of the INITVAL row that Yosys places it in,
row 2n for bits 17:0 and row 2n + 1 for bits 35:18 of word n. ``scripts/test_rom.py`` writes the
codes to ``rtl/host/test_rom.hex`` and names the rows of any reading (``--decode HIGH WORD``). Word
0x000 reads 0x3DDDE4BB with ``HOST_TEST_HIGH`` 0x9. The specification's "Self-test memories" gives
the readings of other row orders.

Link registers (target 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are in ``clk_link`` and every access is acknowledged five cycles after ``rb_req``.
While the link clock is lost no access is acknowledged, and a host access ends at its time-out. The
counters and ``LNK_RELOCK`` are reset by ``rst_regs_n`` only. ``LNK_LANE_0`` to
``LNK_LANE_8``, ``LNK_EYE_0`` to ``LNK_EYE_255`` and ``LNK_STATUS`` bits 10 (trained), 12 and
21:13 (last scan failed, lanes without a run) are reset by configuration only. The other fields
come from the link itself and return to their reset values while a lost clock holds it in reset.
Words 0x00F to 0x014, 0x020 to 0x038 and 0x100 to 0x1FF belong to the tap controller
``lnk_train``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``LNK_STATUS``
     - 22
     - RO
     - 0
     - [0] locked, [1] ``pos_valid``, [3:2] slip, [5:4] beat phase, [6] window open, [8:7] arm
       state ``{seen, ack}``, [9] both capture FIFO write sides up, [10] trained, [11] scan
       running, [12] last scan failed, [21:13] lanes without a run in the last failed scan (lane
       ``l`` in bit ``13 + l``)
   * - 0x001
     - ``LNK_CTRL``
     - 1
     - WO
     - 0
     - [0] a 1 clears the counters 0x004 to 0x00C, 0x010 to 0x014 and 0x030 to 0x038.
       ``LNK_OCCASION`` and ``LNK_RELOCK`` are not cleared
   * - 0x002
     - ``LNK_TIME``
     - 29
     - RO
     - 0
     - [28:19] ``sfn``, [18:0] ``fpos`` of the next frame
   * - 0x003
     - ``LNK_PROBE``
     - 10
     - RO
     - [9:8] 0, [7:0] none
     - [7:0] link cycles from E1 to E6 of the last frame written (5), [9:8] slip. Bits 7:0 have
       no reset and are undefined until the first frame is written
   * - 0x004
     - ``LNK_LOCKS``
     - 32
     - RO
     - 0
     - locks gained
   * - 0x005
     - ``LNK_UNLOCKS``
     - 32
     - RO
     - 0
     - locks lost on bad headers
   * - 0x006
     - ``LNK_BAD_HDR``
     - 32
     - RO
     - 0
     - bad frames in lock
   * - 0x007
     - ``LNK_POS_ERR``
     - 32
     - RO
     - 0
     - position words that changed a valid counter
   * - 0x008
     - ``LNK_OCC_BUSY``
     - 32
     - RO
     - 0
     - occasions that found the link unarmed or a window open
   * - 0x009
     - ``LNK_WINDOWS``
     - 32
     - RO
     - 0
     - windows opened
   * - 0x00A
     - ``LNK_ABORTS``
     - 32
     - RO
     - 0
     - abort entries written
   * - 0x00B
     - ``LNK_OVF``
     - 32
     - RO
     - 0
     - frames lost to a full capture FIFO
   * - 0x00C
     - ``LNK_ZF``
     - 32
     - RO
     - 0
     - frames zero-filled through ``gap``, counted by the frame
   * - 0x00D
     - ``LNK_OCCASION``
     - 32
     - RO
     - none
     - occasion number of the last window opened, undefined until the first window opens
   * - 0x00E
     - ``LNK_RELOCK``
     - 24
     - RO
     - 0
     - link cycles spent hunting before the last lock, saturating at 2^24 - 1
   * - 0x00F
     - ``LNK_TRAIN_CTRL``
     - 16
     - RW
     - 0x1001
     - [0] start a scan on 16 consecutive training frames, [15:8] frames counted per tap (0 is
       taken as 1)
   * - 0x010
     - ``LNK_TRAINS``
     - 32
     - RO
     - 0
     - scans completed
   * - 0x011
     - ``LNK_TRAIN_FAILS``
     - 32
     - RO
     - 0
     - scans ended as failed
   * - 0x012
     - ``LNK_TRAIN_CUT``
     - 32
     - RO
     - 0
     - windows cut by a training frame
   * - 0x013
     - ``LNK_HUNT_STEPS``
     - 32
     - RO
     - 0
     - hunt steps
   * - 0x014
     - ``LNK_TRAIN_FRAMES``
     - 32
     - RO
     - 0
     - training frames received in lock
   * - 0x020 to 0x028
     - ``LNK_LANE_0`` to ``LNK_LANE_8``
     - 24
     - RW
     - 0x00B
     - [6:0] tap, [9:8] offset (0, 1 = +1, 3 = -1, lane 8 always 0). A write sets both at once and
       clears the trained flag, and is ignored while a scan runs. Reads also give [16:10] the low
       and [23:17] the high tap of the run chosen in the last completed scan
   * - 0x030 to 0x038
     - ``LNK_LANE_ERR_0`` to ``LNK_LANE_ERR_8``
     - 32
     - RO
     - 0
     - bit errors in training frames received outside a scan, at the lane's own tap and offset.
       Lane 8 counts the bits of ``sync`` and ``seq`` that differ from a training header with the
       expected count, plus one for a failed check
   * - 0x100 to 0x1FF
     - ``LNK_EYE_0`` to ``LNK_EYE_255``
     - 32
     - RO
     - 0
     - eye map word ``16 l + 4 o + w`` of lane ``l`` (0 to 8) at offset index ``o`` (0 = -1,
       1 = 0, 2 = +1, lane 8 only 1): bit ``b`` is 1 when tap ``32 w + b`` showed no error. Other
       words read 0

Bridge registers (target 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are in ``clk_mem`` and every access is acknowledged three cycles after ``rb_req``.
Any write to words 0x001 to 0x00A other than ``FREQ_OFS01`` and ``FREQ_OFS23`` is a schedule
write. The checks that make a schedule valid are given in the specification ("Occasions and
drops"). The second pass lengths reset to 0, so the host writes
``P2_START`` and ``P2_LEN`` of the chosen window lists before it sets ``SCHED_CTRL.enable``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``BR_STATUS``
     - 12
     - RO
     - 0
     - [3:0] sequencer state (numbered as in the specification, "Sequencer"), [4] both SDRAMs
       initialized, [5] timing copy valid, [6] link locked, [7] ``arm_req``, [8] replay crossings
       up, [9] load crossing up, [10] link trained (through a two-flop synchronizer), [11] sweep,
       memory test or chip clock tap move in progress (``maint_busy``), so the bridge is not ready
       (no arm, no load, occasions dropped as busy)
   * - 0x001
     - ``SCHED_CTRL``
     - 18
     - RW
     - 0
     - [0] enable, [2:1] format, [3] H bank, [7:4] start subframe, [10:8] log2 of the SFN period
       (0 to 4), [11] require training, [15:12] SFN offset, [17:16] log2 of the occasion count
       ``M`` (occasions side by side in frequency in one window, 1, 2, 4 or 8)
   * - 0x002
     - ``SCHED_BAND``
     - 11
     - RW
     - 0
     - band start bin, two's complement
   * - 0x003, 0x007
     - ``FREQ_OFS01``, ``FREQ_OFS23``
     - 29
     - RW
     - 0
     - frequency offset of antennas 0 and 2 in [12:0] and of antennas 1 and 3 in [28:16], two's
       complement, 1,250 / 4,096 Hz (0.305 Hz) per LSB, -1,250 to +1,249.7 Hz. The accuracy target
       of the specification holds from -625 to +625 Hz
   * - 0x004, 0x008
     - ``WIN_LEN_F0``, ``WIN_LEN_F1``
     - 17
     - RW
     - 30,720, 92,160
     - window length in frames, ``WIN_LEN_F0`` for formats 0 and 3 and ``WIN_LEN_F1`` for
       format 1
   * - 0x005, 0x009
     - ``P2_START_F0``, ``P2_START_F1``
     - 17
     - RW
     - 0
     - first frame of the second pass, ``_F0`` for formats 0 and 3. The window, or ``LOAD_LEN``
       for a load, must hold ``P2_START + P2_LEN``, also when ``P2_LEN`` is 0
   * - 0x006, 0x00A
     - ``P2_LEN_F0``, ``P2_LEN_F1``
     - 17
     - RW
     - 0
     - frames in the second pass, 0 for none, ``_F0`` for formats 0 and 3
   * - 0x010
     - ``OCC_COUNT``
     - 32
     - RO
     - 0
     - PRACH occasions, ``M`` per tick, as defined in the specification ("Occasions and drops")
   * - 0x011
     - ``WIN_COUNT``
     - 32
     - RO, write clears
     - 0
     - occasions replayed to the end of their last pass
   * - 0x012 to 0x015
     - ``DROP_BUSY``, ``DROP_LINK``, ``DROP_FORMAT``, ``DROP_RESET``
     - 32
     - RO, write clears
     - 0
     - occasions dropped, per cause
   * - 0x016
     - ``DROP_TRAIN``
     - 32
     - RO, write clears
     - 0
     - occasions of windows cut by a training frame
   * - 0x017
     - ``DROP_UNTRAINED``
     - 32
     - RO, write clears
     - 0
     - occasions not armed because training is required and the link is not trained
   * - 0x018
     - ``LOAD_CTRL``
     - 2
     - RW
     - 0
     - [0] request, written 1 to start a load and 0 to cancel it, cleared by the sequencer at the
       end of the load, on a refusal and on a cut. [1] refused (RO), set when a load is refused and
       cleared by the next write
   * - 0x019
     - ``LOAD_LEN``
     - 17
     - RW
     - 0
     - file length in frames
   * - 0x01C
     - ``TIMING``
     - 29
     - RO
     - 0
     - [28:19] ``copy_sfn``, [18:0] ``copy_fpos``
   * - 0x01D
     - ``ARM_OCC``
     - 32
     - RO
     - 0
     - occasion number of the current or last arm
   * - 0x020, 0x021
     - ``CHIP_TAP_A``, ``CHIP_TAP_B``
     - 9
     - RW
     - 12
     - [6:0] delay tap of the chip's clock output, 25 ps per tap assumed. A write moves the cell
       to the value written, one tap every four cycles, and [6:0] reads the tap the cell is at. [8] refused (RO), set when a write is
       refused and cleared by the next write. A memory reset reloads tap 12
   * - 0x022
     - ``SWEEP_CTRL``
     - 3
     - RW
     - 0
     - [0] running, written 1 to start a sweep, cleared when it ends. A 0 written has no effect
       on a running sweep. [1] refused (RO), cleared by the next write. [2] done (RO), set at the
       end of a sweep and cleared when the next one starts
   * - 0x023, 0x024
     - ``SWEEP_A``, ``SWEEP_B``
     - 19
     - RO
     - 0
     - passing window of the last sweep: [6:0] low edge, [7] low edge found, [14:8] high edge,
       [15] high edge found, [16] a tap passed, [17] the window holds the working tap, [18] more
       than one run of passing taps
   * - 0x028
     - ``MEMTEST_CTRL``
     - 6
     - RW
     - 0
     - [0] running, written 1 to start a memory test, cleared when it ends. A 0 written has no
       effect on a running test. [1] refused (RO), cleared by the next write. [2] inverted
       pattern, taken at the start. [3] done (RO), [4] failed (RO), [5] chip of the first failure
       (RO, 0 for A), all three cleared when the next test starts
   * - 0x029
     - ``MEMTEST_FIRST``
     - 24
     - RW
     - 0
     - first word address of the test
   * - 0x02A
     - ``MEMTEST_LAST``
     - 24
     - RW
     - 0xFFFFFF
     - last word address of the test
   * - 0x02B
     - ``MEMTEST_FAIL``
     - 29
     - RO
     - 0
     - first failure: [23:0] word address, [28:24] lowest bit that differs
   * - 0x02C
     - ``MEMTEST_DIFF``
     - 32
     - RO
     - 0
     - bits of the first failing word that differ from the pattern
   * - 0x3C00
     - ``LOAD_DATA``
     - 32
     - WO
     - 0
     - sample file port (``0x2000_F000``), four words per frame, antennas 0 to 3

``LOAD_DATA`` is served by the host bridge, which passes each word into the load FIFO without the
register crossing. A word is answered with status 0 when the FIFO takes it, and with status 1 if the
FIFO is not ready within the time-out (memory domain in reset). Words that arrive while no load is
requested are discarded. A read of the port goes to the bridge registers and returns zero.

Core registers (target 3)
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are in ``clk_core`` and every access is acknowledged three cycles after ``rb_req``.
Table ports take a word address and move on by one word with every access, read or written. A
36-bit or 64-bit table word is written low word first and stored when its high word arrives. The
high word carries the bits above 31 in its low bits (bits 35:32 of a 36-bit word in its bits 3:0).
The weight and ``H`` ports count over the rows of their table, so a linear stream from a row start fills
whole rows although a row (``12 J`` = 48 or ``W`` = 64 words) need not be a power of two. Only the
window list reads back through its port, and a read of the other data ports returns zero. A table
word, shift or list count written to a bank in use is refused as described in the specification
("Table banks"), and ``CORE_ERRORS[0]`` is set.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CORE_STATUS``
     - 6
     - RO
     - 0
     - [1:0] banks in use, [3:2] sequencers busy, [5:4] corrections busy
   * - 0x001
     - ``ACTIVE_BANK``
     - 1
     - RW
     - 0
     - [0] bank offered to the schedule, not used inside the core
   * - 0x002
     - ``CORE_ERRORS``
     - 6
     - RW1C
     - 0
     - sticky: [0] write refused, [1], [2] list error lane 0, 1, [3], [4] combine error lane 0, 1,
       [5] bin buffer error
   * - 0x003
     - ``WINDOWS_DONE``
     - 32
     - RO
     - 0
     - windows fed, both lanes, the zero window that closes a dropped grid included
   * - 0x004
     - ``GRIDS_DONE``
     - 32
     - RO
     - 0
     - lane grids sent, one per lane and occasion
   * - 0x005
     - ``OCC_DROPPED``
     - 32
     - RO
     - 0
     - occasions dropped in the core, one per lane
   * - 0x006
     - ``EXPONENTS``
     - 16
     - RO
     - 0
     - ``e`` of the last grid, 4 bits per antenna, antenna 0 in [3:0]
   * - 0x007
     - ``SAT_GRIDS``
     - 32
     - RO
     - 0
     - antenna grids sent with flag bit 5 (lane saturated), both lanes
   * - 0x008
     - ``NO_ROWS``
     - 32
     - RO
     - 0
     - occasions walked as an empty list because their format has no rows loaded in their bank
       (format 2 never has rows)
   * - 0x009
     - ``BAND_REFUSED``
     - 32
     - RO
     - 0
     - format 3 occasions with rows loaded whose 13-bit band (``band_start`` of the descriptor) lies
       outside -1,016 to 728, walked as an empty list
   * - 0x010
     - ``WL_ADDR``
     - 9
     - RW
     - 0
     - [8:0] ``{bank, format, entry[5:0], half}``
   * - 0x011
     - ``WL_DATA``
     - 32
     - RW
     - 0
     - window list port: [62:61] ``turn``, [60] pass, [59:43] start, [42:31] ``lo``,
       [30:19] ``hi``, [18:15] class, [14:0] ``t_w``. The window starts
       ``t_w + 24576 turn`` samples after the sequence start, and ``turn`` (-2 to 1, two's
       complement, -1 to 1 in the chosen lists) enters only the frequency offset
   * - 0x012
     - ``WT_ADDR``
     - 13
     - RW
     - 0
     - [12:0] ``{bank, 0, class[3:0], residue x J + tap [5:0], half}``
   * - 0x013
     - ``WT_DATA``
     - 32
     - WO
     - 0
     - combine weight port, ``{re[17:0], im[17:0]}``
   * - 0x014
     - ``H_ADDR``
     - 13
     - RW
     - 0
     - [12:0] ``{bank, row[4:0], tap[5:0], half}``
   * - 0x015
     - ``H_DATA``
     - 32
     - WO
     - 0
     - correction coefficient port, ``{re[17:0], im[17:0]}``
   * - 0x016
     - ``RC_ADDR``
     - 11
     - RW
     - 0
     - [10:0] ``{bank, tone[9:0]}``
   * - 0x017
     - ``RC_DATA``
     - 5
     - WO
     - 0
     - [4:0] row class of a tone
   * - 0x018, 0x019
     - ``SH0``, ``SH1``
     - 6
     - RW
     - 18, kept
     - [5:0] correction shift of formats 0 and 1 in bank 0 and 1, used from 1 to 44. Above 44
       the grid is free
   * - 0x01A, 0x01B
     - ``SH0_F3``, ``SH1_F3``
     - 6
     - RW
     - 18, kept
     - [5:0] correction shift of format 3 in bank 0 and 1, used from 1 to 44. Above 44 the grid
       is free
   * - 0x01C
     - ``ROWS_LOADED``
     - 4
     - RO
     - 0, kept
     - [0] bank 0 has rows of formats 0 and 1, [1] bank 0 has rows of format 3, [2] and [3] the same
       for bank 1. A row counts as written when its last word (tap 63) is stored, and a bit is set
       when every row of its formats is written (rows 0 to 11 for formats 0 and 1, rows 12 to 14
       for format 3). The host writes each row's words in order from its start, as the port's
       linear stream does, so a row written in part is not counted
   * - 0x020 to 0x023
     - ``WL_COUNT0`` to ``WL_COUNT3``
     - 7
     - RW
     - 0, kept
     - [6:0] entries of the list ``{bank, format}``, 0x020 for bank 0 format 0. Format 3 walks
       the format 0 list of its bank

The shifts, list counts and rows-loaded flags belong to the loaded tables. Like the table memories,
they keep their values through a core reset alone (``TOP_RESET[2]``), and only the reset button or a loss of lock of
the system PLL returns them to their reset values. Every other register of the target returns
to its reset value on a core reset. After a power-on the host loads the tables, including
``WL_COUNT``, before it enables the schedule. The reset value of ``SH`` is that of the chosen
structure, so a host that loads the chosen tables need not write it.

Settings and tables of each format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each format takes these registers and tables. A bank can hold formats 0 and 3 together, or formats
1 and 3, because format 3 has classes and rows of its own. Formats 0 and 1 share the weight classes
0 to 7 and the rows 0 to 11, so a bank serves one of them at a time.

.. list-table::
   :header-rows: 1

   * - Setting or table
     - Format 0
     - Format 1
     - Format 3
   * - window length and second pass (target 2)
     - ``WIN_LEN_F0``, ``P2_START_F0``, ``P2_LEN_F0``
     - ``WIN_LEN_F1``, ``P2_START_F1``, ``P2_LEN_F1``
     - as format 0
   * - window list and count
     - ``{bank, 0}``, ``WL_COUNT0`` or ``WL_COUNT2``
     - ``{bank, 1}``, ``WL_COUNT1`` or ``WL_COUNT3``
     - as format 0
   * - combine weight classes
     - 0 to 7, the list's class
     - 0 to 7, the list's class
     - 8 to 15, the list's class plus 8
   * - ``H`` rows and row of tone ``k``
     - 0 to 11, row-class map
     - 0 to 11, row-class map
     - 12 to 14, ``12 + (k mod 3)``
   * - correction shift
     - ``SH0``, ``SH1``
     - ``SH0``, ``SH1``
     - ``SH0_F3``, ``SH1_F3``
   * - band start of the occasion
     - any, modulo 2,048
     - any, modulo 2,048
     - -1,016 to 728, on 13 bits

Format 2 is refused by the schedule and load checks of target 2 and counted in ``DROP_FORMAT``.
A descriptor whose format has no rows loaded in its bank (``ROWS_LOADED``), or a format 3 descriptor
whose band start is out of range, is taken by the core and walked as an empty list. The replay
passes are consumed, no grid leaves, ``OCC_DROPPED`` counts it once per lane as for any occasion
without windows, and ``NO_ROWS`` or ``BAND_REFUSED`` counts it once.

Ethernet registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are in ``clk_eth_tx`` and every access is acknowledged three cycles after
``rb_req``. The receive counters are counted in ``clk_eth_rx`` and cross in Gray code.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ETH_CTRL``
     - 1
     - RW
     - 0
     - [0] enable. While it is 0 every grid is read and discarded
   * - 0x001
     - ``ETH_STATUS``
     - 4
     - RO
     - 0
     - [0] grid in progress, [1] grid crossing up, [2] receive crossing up, [3] MDIO busy
   * - 0x002
     - ``ETH_DST_MAC_HI``
     - 16
     - RW
     - 0x0200
     - destination address bytes 0 and 1
   * - 0x003
     - ``ETH_DST_MAC_LO``
     - 32
     - RW
     - 0x00000002
     - destination address bytes 2 to 5
   * - 0x004
     - ``ETH_SRC_MAC_HI``
     - 16
     - RW
     - 0x0200
     - source address bytes 0 and 1
   * - 0x005
     - ``ETH_SRC_MAC_LO``
     - 32
     - RW
     - 0x00000001
     - source address bytes 2 to 5
   * - 0x006
     - ``ETH_SRC_IP``
     - 32
     - RW
     - 0xC0A8010A
     - source IPv4 address (192.168.1.10)
   * - 0x007
     - ``ETH_DST_IP``
     - 32
     - RW
     - 0xC0A80101
     - destination IPv4 address (192.168.1.1)
   * - 0x008
     - ``ETH_PORTS``
     - 32
     - RW
     - 0xC350C350
     - [31:16] source port, [15:0] destination port (50,000 each)
   * - 0x009
     - ``ETH_TX_FRAMES``
     - 32
     - RO
     - 0
     - frames sent
   * - 0x00A
     - ``ETH_TX_GRIDS``
     - 32
     - RO
     - 0
     - grids sent whole
   * - 0x00B
     - ``ETH_TX_DROPPED``
     - 32
     - RO
     - 0
     - grids discarded while disabled
   * - 0x00C
     - ``ETH_TX_CUT``
     - 32
     - RO
     - 0
     - grids abandoned by a reset of the grid crossing
   * - 0x00D
     - ``ETH_RX_GOOD``
     - 32
     - RO
     - 0
     - frames received good
   * - 0x00E
     - ``ETH_RX_BAD``
     - 32
     - RO
     - 0
     - frames received with a bad FCS, RX_ER, no SFD or under 64 bytes
   * - 0x010
     - ``ETH_MDIO_CMD``
     - 32
     - RW
     - 0
     - [29:28] operation (1 write, 2 read), [25:21] PHY, [20:16] register, [15:0] write data. A
       write starts the transaction. Operations 0 and 3 are stored and start nothing, and the
       other bits are stored and ignored
   * - 0x011
     - ``ETH_MDIO_STATUS``
     - 32
     - RO
     - 0
     - [31] busy, [15:0] data of the last read, valid while busy is 0
   * - 0x012
     - ``ETH_RX_DELAY``
     - 15
     - RW
     - 0x2727
     - [6:0] receive delay setting, the absolute tap (0 to 127) of the USER_DEFINED DELAYF on
       ``eth_rxd[3:0]`` and ``eth_rx_ctl``. [14:8] the tap the five cells are at, read only. While
       the two differ the cells step one tap toward the setting every four cycles, so a write
       takes effect within 4 x 127 cycles (4.1 us). An Ethernet TX reset returns both fields to 39
       and reloads 39 taps into the cells

Trace (target 5)
~~~~~~~~~~~~~~~~

The trace unit runs in ``clk_core`` and stores every valid sample of the bus chosen in ``TRC_CTRL``.
An access is acknowledged one cycle after ``rb_req``, or two cycles for a ``TRC_DATA`` word that
fetches an entry, and one cycle later again when that fetch meets a write of the same entry.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``TRC_CTRL``
     - 11
     - RW
     - 0
     - [0] arm, [1] stop, [6:4] bus, [8] part of bus 7 (0 real, 1 imaginary), [10:9] antenna of
       bus 7. Arm and stop act when written 1 and read 0
   * - 0x001
     - ``TRC_STATUS``
     - 3
     - RO
     - 0
     - [0] capturing (armed, before or after the trigger), [1] triggered, [2] done. Arming
       clears bits 1 and 2
   * - 0x002
     - ``TRC_PRE``
     - 12
     - RW
     - 0
     - [11:0] entries kept before the trigger
   * - 0x003
     - ``TRC_MASK0``
     - 32
     - RW
     - 0
     - mask bits 31:0
   * - 0x004
     - ``TRC_MASK1``
     - 32
     - RW
     - 0
     - mask bits 63:32
   * - 0x005
     - ``TRC_MASK2``
     - 8
     - RW
     - 0
     - mask bits 71:64
   * - 0x006
     - ``TRC_MATCH0``
     - 32
     - RW
     - 0
     - match bits 31:0
   * - 0x007
     - ``TRC_MATCH1``
     - 32
     - RW
     - 0
     - match bits 63:32
   * - 0x008
     - ``TRC_MATCH2``
     - 8
     - RW
     - 0
     - match bits 71:64
   * - 0x009
     - ``TRC_DATA``
     - 32
     - RO
     - 0
     - data port, three words per entry, see below
   * - 0x00A
     - ``TRC_ADDR``
     - 14
     - RW
     - 0
     - [11:0] entry to read, [13:12] word within it (RO, a write sets it to 0)
   * - 0x00B
     - ``TRC_START``
     - 12
     - RO
     - 0
     - [11:0] oldest valid entry
   * - 0x00C
     - ``TRC_COUNT``
     - 13
     - RO
     - 0
     - [12:0] valid entries
   * - 0x00D
     - ``TRC_TRIG_ADDR``
     - 12
     - RO
     - 0
     - [11:0] entry of the trigger sample

Arming clears the store pointers two cycles after the write, so the first sample stored already
comes from the new bus and view. Writing arm while capturing restarts the capture, and arm and stop
written together arm. A stop written while nothing is captured has no effect. A sample in the cycle
of an arm or stop write is not stored. Changes to the
bus, mask or match while armed apply from the next sample, and a change of the bus 7 view from the
sample after it.

When the capture is done (``TRC_STATUS[2]``), ``TRC_START`` is the oldest entry and ``TRC_COUNT``
the number of entries. The host writes ``TRC_START`` to ``TRC_ADDR`` and block-reads
``3 x TRC_COUNT`` words from ``TRC_DATA``, giving bits 31:0, 63:32 and 71:64 of each entry and
wrapping from entry 4,095 to 0.

The store may also be read during a capture. Word 0 of an entry fetches all 72 bits, and words 1
and 2 come from that copy, so the three words of an entry always belong together. The entry is read
as the store holds it when word 0 is fetched. A fetch that meets the write of the same entry in one
cycle waits one cycle and returns the entry just written. ``TRC_START``, ``TRC_COUNT`` and
``TRC_STATUS`` read during a capture give their values at the time of the read, and while the store
wraps before a trigger, entries from ``TRC_START`` on are overwritten as the read proceeds. A record
whose entries all belong to one capture therefore needs done or a stop first.

Trace probe buses
~~~~~~~~~~~~~~~~~

Every bus is registered in the core top and once more in the trace unit before the store. Each bus
is packed from bit 0 upward and its unused high bits are 0. ``tag`` is 6 bits and ``pos`` 11.

.. list-table::
   :header-rows: 1

   * - Bus
     - Valid when
     - Data
   * - 0, 1
     - replay word taken, lane 0 or 1
     - ``{pass, eow, sow, ant, data[31:0]}``
   * - 2, 3
     - FFT output, lane 0 or 1
     - ``{tag, pos, ant, re[17:0], im[17:0]}``
   * - 4
     - window info to either combine
     - ``{valid1, first1, last1, class1, t_w1, tag1, valid0, first0, last0, class0, t_w0, tag0}``,
       one 28-bit field per lane, so two windows that start together are both kept
   * - 5
     - grid word sent
     - ``{first, last, antenna, E, flags[3:0], occasion[7:0], data[31:0]}``
   * - 6
     - any status pulse
     - ``{list_error, occasion_dropped, grid_sent, window_done, window_started}``, two bits each
   * - 7
     - accumulator write of the chosen antenna, one per update
     - see below

Bus 7 shows every write of one accumulator engine. ``TRC_CTRL[10:9]`` chooses the antenna (the
combine of lane ``antenna / 2``) and ``TRC_CTRL[8]`` the real or imaginary part of the word. A
sample is valid in each cycle in which that engine writes its accumulator word, in issue order, so
a running combine gives one sample per cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 71
     - 0
     -
   * - 70:69
     - ``base``
     - source of the value that the product is added to: 0 the accumulator memory, 1 and 2 the
       write of the update issued one and two cycles before, 3 zero
   * - 68
     - ``last``
     - the window is the last of its grid
   * - 67
     - ``bank``
     - accumulator bank
   * - 66:57
     - ``tone``
     - accumulator tone ``u``, the word address
   * - 56:32
     - ``product``
     - product added by the update, 25-bit two's complement
   * - 31:0
     - ``value``
     - value written, 32-bit two's complement

For every sample, ``value = base + product`` modulo 2^32 with ``product`` sign-extended. The base is
zero for code 3, and otherwise the value last written to the same ``bank`` and ``tone``. Code 3 is
given to tap 0 of the first window of a grid, and the tap itself is not on the bus, because the
product takes its bits. Code 1 is given when the update one cycle before wrote
the same word, and code 2 when only the update two cycles before did. Updates of one tone are issued
in consecutive cycles unless a weight write holds the issue, so codes 1 and 2 are the common case.
A window of ``KA`` = 902 tones and ``J`` = 4 taps gives 3,608 samples, so a full store holds one
window and part of the next.

Where requests meet
-------------------

The table gives the outcome wherever two requests seen at the ports or registers can meet. The
trace unit's cases (an arm during a capture, arm and stop together, a sample in the cycle of a
control write, a change of settings while armed, a fetch against a write of one entry, a read
during a capture) are given under "Trace (target 5)". Meetings inside the design that the host
does not see are listed in the specification ("Where requests meet").

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two host commands
     - They are served one at a time in the order received. The bytes of the second wait in the
       FIFO chip and the receive buffer, and its response follows that of the first.
   * - a byte to send and a byte to receive on ``usb_d``
     - The send goes first. A read burst ends as soon as a response byte is waiting.
   * - an access and a reset of its target domain that is already asserted
     - The access waits and its request leaves in the first host cycle in which the crossing is
       up. If the crossing is still down 200 host cycles after the access began, the access ends
       with status 1 and is counted in ``HOST_REFUSED``.
   * - an access and a reset of its target domain that starts after the request has left
     - The access ends at once with status 1 and is counted in ``HOST_REFUSED``. A write may or may
       not have been performed. Only the settings that a core reset keeps (``SH0``, ``SH1``,
       ``WL_COUNT0`` to ``WL_COUNT3`` and the table words) can hold such a write afterwards, so the
       host reads them back or writes them again.
   * - an access to target 1 and a lost link clock
     - The link register crossing stays up, so the access ends at its time-out with status 1 and
       is counted in ``HOST_TIMEOUTS``. The crossing keeps the request until the clock returns,
       and later accesses to target 1 wait for it and end at their own time-out until then. A
       ``TOP_RESET`` of the link domain clears the crossing.
   * - a late acknowledge and a newer access to the same target
     - The newer access waits until the crossing is idle, so the late acknowledge is never taken
       for it.
   * - a host reset and a command in progress
     - The command gets no response. A target that already has ``rb_req`` finishes the access and
       its acknowledge is dropped. ``TOP_RESET`` returns to 0, which releases every held domain.
   * - a host reset and a sample load
     - A running load is cut, and its occasions are counted once in ``DROP_RESET``. A request not
       yet started waits until the load FIFO is up again. The words sent before the reset are
       lost, so the host writes 0 to ``LOAD_CTRL.request`` and starts the load again.
   * - a ``TOP_RESET`` pulse bit and its pulse still running
     - The count restarts at 64 host cycles.
   * - a held bit and a pulse bit of one domain
     - The domain is held while either is set.
   * - a ``LOAD_DATA`` word and a memory reset
     - The word waits until the load FIFO is ready and is taken one host cycle after its ready
       rises. It ends with status 1 at the time-out if the FIFO is not ready by then.
   * - a counter read and an increment of that counter
     - The read returns the count of the sampling cycle given under "Register map", and an
       increment in that cycle is seen by the next read. ``HOST_DROPS``, ``ETH_RX_GOOD`` and
       ``ETH_RX_BAD`` cross in Gray code, so a read returns the count before or after a change,
       never a mix of the two.
   * - events of both lanes in one core cycle
     - Both are counted in ``WINDOWS_DONE``, ``GRIDS_DONE``, ``OCC_DROPPED`` and ``SAT_GRIDS``.
   * - drops of several causes in one memory cycle
     - Each drop counter takes its own. ``HOST_DROPS`` counts them out one per memory cycle, so it
       catches up a few cycles later.
   * - a write of ``LNK_CTRL[0]`` and a link event in one cycle
     - The clear wins and the event is not counted.
   * - a write of ``LNK_LANE_0`` to ``LNK_LANE_8`` while a scan runs
     - The write is ignored. A host that forces lanes clears ``LNK_TRAIN_CTRL[0]`` first and
       writes once ``LNK_STATUS[11]`` reads clear.
   * - a training frame and an occasion on the same frame
     - The window opens and ends on that frame as one abort entry with ``sow`` and ``train``, and
       the arm is used.
   * - a training frame and an abort entry still owed to the window
     - The abort keeps its own cause and ``train`` stays clear.
   * - a write to a bridge counter and an event of that counter in one cycle
     - The counter is left at the number of events of that cycle, so at 1 for one event.
   * - a 1 written to a ``CORE_ERRORS`` bit and the setting of that bit in one cycle
     - The bit stays set.
   * - a host write to ``LOAD_CTRL`` and the sequencer clearing the request in one cycle
     - The host write decides the request bit. A refusal in the same cycle still sets the refused
       bit.
   * - a load request and an arm or an occasion
     - The load wins if it is pending while the sequencer is in ``IDLE`` or ``ARMED``. An arm is
       withdrawn first, and an ``ack`` that rises during the withdrawal is captured before the
       load starts. Occasions during the load are busy drops.
   * - a schedule write, or ``SCHED_CTRL.enable`` cleared, while armed
     - The arm is withdrawn and the new schedule is latched at the next arm. An ``ack`` that
       rises during the withdrawal belongs to a window that is captured with the schedule of its
       own arm.
   * - a schedule or ``LOAD_LEN`` write and the next arm, load start or load refusal
     - The sequencer takes none of the three while a schedule write settles, from the cycle of the
       write until four memory cycles after it, and starts or refuses no load in the cycle of a
       ``LOAD_LEN`` write and the one after. An arm or a load therefore starts with exactly the schedule and length that passed
       its check, and a write that meets a pending load is judged either by the refusal or by the
       load, never by neither. A window already captured keeps the descriptor of its own arm.
   * - a ``FREQ_OFS01`` or ``FREQ_OFS23`` write and an occasion
     - The offsets are latched at arm, or when a load starts, and travel in the descriptor, so a
       write while armed, during capture or during either replay pass changes nothing in that
       occasion, whose windows and both passes all use the offsets of its arm. The next arm takes
       the new value. The write is not a schedule write, so it neither withdraws an arm nor holds
       the next one back. A write in the cycle of the arm applies from the next arm.
   * - a schedule write during the capture or the replays of a window with several occasions
     - Nothing changes in that window. Every occasion is replayed with the occasion count, band
       start and format latched at its arm, and a tick that arrives meanwhile is a busy drop of the
       new schedule's ``M`` occasions.
   * - a sweep or memory test start, or a ``CHIP_TAP_A`` or ``CHIP_TAP_B`` write, while the bridge
       is busy
     - The request is refused and its refused bit is set, and nothing moves. The bridge is busy
       outside ``IDLE``, while a channel is still working, and while a sweep, a memory test or a
       tap move runs, so the host clears ``SCHED_CTRL.enable`` and waits for ``IDLE`` first. A
       request taken in ``IDLE`` holds the sequencer and is judged again eight cycles later, so an
       arm raised in the cycle of the write refuses the request and is not disturbed.
   * - a ``CHIP_TAP_A`` or ``CHIP_TAP_B`` write during a sweep
     - The write is refused and sets bit 8 of its register. The sweep goes on and returns both
       taps to the values they had at its start.
   * - a sweep, memory test or tap move and an arm, a load request or an occasion
     - ``BR_STATUS[11]`` is set throughout, the sequencer neither arms nor starts a load, and an
       occasion is counted in ``DROP_BUSY``. A load request stays set and starts when the bridge is
       free again.
   * - a memory reset and a sweep or memory test
     - The sweep or test ends with no result (``SWEEP_*`` and ``MEMTEST_*`` return to their reset
       values), both taps reload 12, and the channels own the pins again and start both chips
       with PRECHARGE ALL.
   * - a core table write and an occasion that holds the bank
     - The write is refused as given in the specification ("Table banks"). A write in the cycle
       in which a descriptor for that bank is taken is refused too.
   * - an Ethernet address or port write and a grid being sent
     - The addresses and ports are taken at the start of every frame, so a write applies from the
       next frame. A MAC address written as two words can straddle a frame start, and one frame
       then carries half of each, so the addresses are written while ``ETH_CTRL.enable`` is 0 and
       ``ETH_STATUS[0]`` is clear.
   * - a change of ``ETH_CTRL.enable`` and a grid in progress
     - Enable is taken at the start of each grid, so the grid in progress is sent or discarded
       whole.
   * - an MDIO command written while one runs
     - The command is ignored and not stored, and ``ETH_MDIO_CMD`` keeps the one that runs.
   * - a ``TEST_RAM`` write and the ``HOST_TEST_HIGH`` write for it, with a self-test read between
     - The read loads ``HOST_TEST_HIGH`` with bits 35:32 of its own word, so the RAM write stores
       those. The host writes ``HOST_TEST_HIGH`` again after any self-test read.
   * - an ``ETH_RX_DELAY`` write and steps still running
     - The setting is replaced at once, and the cells turn toward it from the tap they are at.
       ``ETH_RX_DELAY[14:8]`` always shows the tap of the cells.
   * - a frame received and a step of the receive delay cells
     - The frame can be received wrong and counted in ``ETH_RX_BAD``.

Checks
------

``scripts/check_interface.py`` runs in ``make lint``. It reads the port tables and compares them
with the port list of ``prach_top``, and reads the register tables and compares them with the
address constants and read decodes of the six register files. It fails on a port or register that
is missing on either side, on a different name at one word, on a different direction or width, and
on any table, declaration or decode it cannot parse. The RTL width of a register is worked out from
its read decode, so the widths of ``LNK_CTRL``, ``LOAD_DATA``, ``WL_DATA``, ``WT_DATA``,
``H_DATA``, ``RC_DATA`` and ``TRC_DATA`` are not checked. Nor are those of the link words that
``lnk_regs`` passes to ``lnk_train`` (0x00F to 0x014, 0x020 to 0x038 and 0x100 to 0x1FF), whose
names and words are checked against the constants of the decode that passes them. The access, reset and meaning columns and
the outcomes above are not checked by the script.
