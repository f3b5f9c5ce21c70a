PRACH extraction prototype
==========================

The prototype receives four antennas of 30.72 Msps complex samples from the front-end board over a
nine-lane LVDS link. The link receiver judges and descrambles every frame and writes each PRACH
occasion window into two capture FIFOs. The speed bridge stores the window in two SDR SDRAMs and
replays it at 80 % of real time into the core, once for the whole window and once more for the
windows centred on the cyclic prefixes. The core runs at 49.152 MHz in ASIC style. Each of its two
lanes transforms 2,048-sample windows of two antennas, keeps the PRACH band bins, rotates and
weights them onto the preamble tone grid (1.25 kHz in long preamble formats 0 and 1, 5 kHz in
format 3) and removes the remaining leakage with a banded correction. The grids leave as UDP frames on RGMII. A USB FIFO bridge carries registers, tables,
trace and sample files.

The device is an LFE5U-85F, speed grade 7, CABGA554 (83,640 LUTs, 208 EBR, 156 MULT18X18D). Bit and
field formats at the pins, at the registers and between units are fixed in Interfaces.
This document derives the sizes behind them and describes what the units do.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Copies
   * - Sample link receiver
     - ``lnk_gearbox``, ``link_rx`` (``lnk_frame``, ``lnk_window``, ``lnk_regs``), ``clk_loss``
     - edge, ``clk_link``, ``clk_mem``
     - 1
   * - Speed bridge
     - ``bridge`` (``bridge_seq``, ``bridge_regs``, ``capture_expand``, ``bridge_channel``,
       ``sdram_ctrl``), ``sdram_io``
     - ``clk_mem``, ``clk_core``, ``clk_host``
     - 1, two SDRAM channels
   * - FFT lane
     - ``fft_lane``, ``fft_stage``, ``fft_twiddle``
     - ``clk_core``
     - 2
   * - Bin buffer
     - ``bin_buffer``
     - ``clk_core``
     - 4
   * - Rotate and combine
     - ``combine``, ``phasor_rom``
     - ``clk_core``
     - 2
   * - ICI correction
     - ``ici``
     - ``clk_core``
     - 2
   * - Occasion control and core registers
     - ``window_seq`` (one per lane), ``core_regs``, ``prach_core``
     - ``clk_core``
     - 1
   * - Ethernet output
     - ``eth_top`` and its modules, ``rgmii_io``
     - ``clk_core``, ``clk_eth_tx``, ``clk_eth_rx``
     - 1
   * - Host bridge
     - ``host_top`` (``host_usb``, ``host_cmd``, ``host_regs``, five ``host_xing``)
     - ``clk_host`` and each target's clock
     - 1
   * - Trace
     - ``trace``
     - ``clk_core``
     - 1

Lane ``l`` of the core serves antennas ``2l`` and ``2l + 1``, and SDRAM A holds antennas 0 and 1,
SDRAM B antennas 2 and 3. Each chip therefore feeds exactly one FFT lane.

Clocks
~~~~~~

Every clock of the design is listed below. A clock that enters on a pin is constrained by a
``FREQUENCY`` line in ``constraints/prach_top.lpf``. nextpnr derives the others from the PLL and
divider settings, so the LPF must not constrain them again. ``scripts/check_clocks.py`` compares
this table with the LPF in ``make lint``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port or net
     - Frequency
     - Source
     - Constraint
     - Used by
   * - ``clk_osc``
     - port ``clk_osc``
     - 30.72 MHz
     - board oscillator on A24 (URC_GPLL1T_IN)
     - LPF
     - system PLL reference
   * - ``clk_link_edge``
     - port ``lnk_clk_p``
     - 245.76 MHz
     - forwarded clock on PCLKT6_0 (H2), ECLKSYNCB (net ``u_gearbox.eclk``)
     - LPF
     - IDDRX2F gearing only
   * - ``clk_link``
     - net ``clk_link``
     - 122.88 MHz
     - CLKDIVF /2 of the edge clock
     - derived from ``clk_link_edge``
     - link receiver, capture FIFO write side
   * - ``clk_mem``
     - net ``clk_mem``
     - 122.88 MHz
     - system PLL CLKOP, VCO 737.28 MHz (30.72 MHz x 24), /6
     - derived from ``clk_osc``
     - bridge, SDRAM controllers and every SDRAM pin register, clock-loss detector
   * - ``clk_core``
     - net ``clk_core``
     - 49.152 MHz
     - system PLL CLKOS2, /15
     - derived from ``clk_osc``
     - core, trace, grid crossing write side
   * - ``usb_clkout``
     - port ``usb_clkout``
     - 60 MHz
     - USB FIFO chip on W25 (LRC_GPLL0T_IN)
     - LPF
     - host PLL reference
   * - ``clk_host``
     - net ``clk_host``
     - 60 MHz
     - LRC PLL from ``usb_clkout``, in phase
     - derived from ``usb_clkout``
     - host bridge
   * - ``eth_refclk``
     - port ``eth_refclk``
     - 125 MHz
     - PHY reference on C2 (ULC_GPLL0T_IN)
     - LPF
     - Ethernet PLL reference
   * - ``clk_eth_tx``
     - net ``clk_eth_tx``
     - 125 MHz
     - ULC PLL CLKOP from ``eth_refclk``
     - derived from ``eth_refclk``
     - MAC, MDIO, Ethernet registers, RGMII transmit
   * - ``clk_eth_tx90``
     - net ``clk_eth_tx90``
     - 125 MHz, 90 degrees
     - ULC PLL CLKOS
     - derived from ``eth_refclk``
     - RGMII transmit clock output
   * - ``clk_eth_rx``
     - port ``eth_rxc``
     - 125 MHz
     - PHY receive clock on K4 (PCLKT7_1)
     - LPF
     - RGMII receive counters

The forwarded clock reaches the edge clock over the dedicated route with no PLL, because a PLL
would have to relock after every lost clock and its lock time does not fit the 1 ms budget. The
core clock is the FPGA mapping of the core's clock divider. The system PLL outputs CLKOS and CLKOS3
stay free.
The core and memory clocks come from one PLL but are treated as unrelated. Every path between
them goes through a crossing cell.

Crossings
~~~~~~~~~

Every path between two clocks enters the destination through the first stage of one of the cells
below. A ``sync2`` first stage must be fed straight from a flip-flop of the source clock. Words held
stable by a protocol, and FIFO words read from RAM, may pass through logic. The bound applies to the
routed arrival at the first stage, which nextpnr gives from the source clock edge. Skew is the
spread among the bits of one synchronized word, and delay is the latest arrival. Each bound is the
shorter of the two periods. A row is launched on the rising edge of its source clock unless the
clock is followed by "falling". The SDRAM pins cross no clock, because every SDRAM register runs on
``clk_mem`` ("SDRAM I/O").

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Cell
     - Method
     - Bound
   * - ``clk_link``
     - ``clk_mem``
     - capture entries, two FIFOs of 512 x 72
     - ``async_fifo`` ``u_link.u_fifo_a``, ``u_link.u_fifo_b``
     - Gray pointers through two flops each way, entries read from block RAM
     - skew under 8.14 ns
   * - ``clk_link``
     - ``clk_mem``
     - arm state ``{seen, ack}``
     - ``sync2`` ``u_link.u_arm_state``
     - 2-bit Gray sequence
     - skew under 8.14 ns
   * - ``clk_link``
     - ``clk_mem``
     - ``locked``, read as ``mem_locked``
     - ``sync2`` ``u_link.u_locked``
     - level
     - none, one bit
   * - ``clk_link``
     - ``clk_mem``
     - trained flag, read as ``BR_STATUS[10]`` and latched into the descriptor
     - ``sync2`` ``u_bridge.u_trained_sync``
     - level
     - none, one bit
   * - ``clk_link``
     - ``clk_mem``
     - radio timing snapshot ``{marker, pos_valid, sfn, fpos}``
     - ``handshake`` ``u_link.u_snapshot``
     - four-phase handshake, word held from request to acknowledge
     - delay under 8.14 ns
   * - ``clk_link``
     - ``clk_mem``
     - heartbeat (``clk_link`` / 8) to the clock-loss detector
     - ``sync2`` ``u_clk_loss.u_beat``
     - toggle, edges counted in ``clk_mem``. The link side has no reset
     - none, one bit
   * - ``clk_mem``
     - ``clk_link``
     - ``arm_req``
     - ``sync2`` ``u_link.u_arm_req``
     - level
     - none, one bit
   * - ``clk_mem``
     - ``clk_link``
     - schedule fields of the arm
     - ``register`` ``u_link.u_window.s_*``, ``u_link.u_window.win_occasion``
     - held stable while ``arm_req`` is high and latched when the synchronized request rises
     - delay under 8.14 ns
   * - ``clk_mem``
     - ``clk_link``
     - ``clkdiv_rst`` to the IDDRX2F resets
     - ``register`` ``u_gearbox.lane[*].u_iddr``
     - restart sequence, each step held for 8 ``clk_mem`` cycles while the edge clock is stopped
     - none, one bit
   * - ``clk_mem``
     - ``clk_link_edge``
     - ``eclk_stop`` and ``clkdiv_rst``
     - ``register`` ``u_gearbox.u_eclksync``, ``u_gearbox.u_clkdiv``
     - restart sequence, as above
     - none, one bit each
   * - ``clk_mem``
     - ``clk_core``
     - replay words, one FIFO of 512 x 36 per lane
     - ``async_fifo`` ``u_bridge.u_replay_a``, ``u_bridge.u_replay_b``
     - Gray pointers through two flops each way
     - skew under 8.14 ns
   * - ``clk_mem``
     - ``clk_core``
     - window descriptor, 146 bits
     - ``handshake`` ``u_bridge.u_desc``
     - four-phase handshake, word held from request to acknowledge
     - delay under 8.14 ns
   * - ``clk_core``
     - ``clk_mem``
     - ``desc_taken``
     - ``pulse_sync`` ``u_bridge.u_desc_taken``
     - toggle through two flops
     - none, one bit
   * - ``clk_host``
     - ``clk_mem``
     - sample file words, 512 x 32
     - ``async_fifo`` ``u_bridge.u_load``
     - Gray pointers through two flops each way
     - skew under 8.14 ns
   * - ``clk_host``
     - ``clk_link``
     - register bus of target 1 and its read word
     - ``host_xing`` ``u_host.u_link``
     - request and acknowledge through two flops, words held stable
     - delay under 8.14 ns
   * - ``clk_host``
     - ``clk_mem``
     - register bus of target 2 and its read word
     - ``host_xing`` ``u_host.u_mem``
     - as above
     - delay under 8.14 ns
   * - ``clk_host``
     - ``clk_core``
     - register bus of targets 3 and 5 and their read words
     - ``host_xing`` ``u_host.u_core``, ``u_host.u_trace``
     - as above
     - delay under 16.66 ns
   * - ``clk_host``
     - ``clk_eth_tx``
     - register bus of target 4 and its read word
     - ``host_xing`` ``u_host.u_eth``
     - as above
     - delay under 8.00 ns
   * - ``clk_mem``
     - ``clk_host``
     - drop count
     - ``sync2`` ``u_host.u_regs.u_drops``
     - 32-bit Gray word
     - skew under 8.14 ns
   * - ``clk_mem``
     - ``clk_host``
     - ``link_hold_n`` of the clock-loss detector, read as ``HOST_CLOCKS[2]``
     - ``sync2`` ``u_host.u_regs.u_status``
     - level
     - none, one bit
   * - ``async``
     - ``clk_host``
     - ``sys_locked``, ``eth_locked``
     - ``sync2`` ``u_host.u_regs.u_status``
     - level from a PLL lock output
     - none, one bit each
   * - ``clk_core``
     - ``clk_eth_tx``
     - grid tones (1,024 x 32) and headers (4 x 117)
     - ``async_fifo`` ``u_eth.u_grid.u_tones``, ``u_eth.u_grid.u_heads``
     - Gray pointers through two flops each way, headers read from distributed RAM
     - skew under 8.00 ns
   * - ``clk_eth_rx``
     - ``clk_eth_tx``
     - good and bad frame counters
     - ``sync2`` ``u_eth.u_rx.u_good``, ``u_eth.u_rx.u_bad``
     - 32-bit Gray counters
     - skew under 8.00 ns
   * - any
     - any
     - domain resets and the reset of every two-sided cell
     - ``reset_sync``
     - asserted asynchronously, released through two flops in the destination clock
     - none

Every cell with two sides takes both resets. The AND of the two is asserted asynchronously on both
sides and released through a ``reset_sync`` in each clock, so a reset on either side clears the
crossing as a whole. Neither side accepts or presents a transfer until both releases have been
seen in its own clock. A handshake transfer or pulse in flight at a reset is lost. The words that
``handshake`` and ``host_xing`` hold cross without synchronizers, because they are stable for two
destination cycles before they are sampled. The ``cut`` of each replay lane is no crossing of its
own. It is the edge of the replay FIFO's read-side ``reset_sync``, which a memory reset asserts
asynchronously, taken through a ``sync2`` in ``clk_core``.

The PLL lock outputs are listed as ``async`` because they belong to no clock.

``scripts/check_crossings.py`` reads this table and the synthesized netlist after every
``make synth``. It traces the clock of every flip-flop, RAM port, I/O register and edge clock
control back to a clock of the clock table and follows the logic cone of each data, enable and
synchronous reset input back to its source registers. Every input fed from another clock must be
a first stage of a listed cell, in the listed direction: ``meta`` of a ``sync2``, the request and
acknowledge synchronizers and held words of ``handshake`` and ``host_xing``, the pointer
synchronizers and RAM read port of ``async_fifo``, or a listed register. Its source registers must
launch on the row's edge, and a flip-flop or RAM port with an inverted clock in the netlist counts
as falling. A DELAYF carries the clock of its data input to ``Z``, and its tap controls reach only
``CFLAG``. A row that matches nothing also fails. Every asynchronous reset fed from another clock
must end in a ``reset_sync``.

After place and route, ``flow/pnr.sh`` passes nextpnr's report with its detailed net timing to the
same script, which takes the arrival of every bit at its first stage and judges it against the row's
bound. Each arrival keeps the clock edge that launched it in the report, and a bit launched on an
edge other than the row's fails whatever its delay. A flip-flop packed into an I/O cell is found
under the IOLOGIC cell that nextpnr names after its pad (``TXDATA0`` for the output register,
``TSDATA0`` for the enable). nextpnr-ecp5 0.11.1 does not time the ``clkdiv_rst`` inputs of the
IDDRX2F cells or the PLL lock paths, so those rows carry no bound and are listed as not timed.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-flop
synchronizer in its own clock. The reset button reaches every domain. The lock of the PLL that
feeds a domain is ANDed in (``clk_eth_rx`` has none), the clock-loss detector holds
``rst_link_n``, and ``TOP_RESET`` resets the link, memory, core, Ethernet TX and Ethernet RX
domains alone. Its bits 4:0 hold a domain until they are written back to 0, and its bits 12:8
hold it for 64 host cycles and then release it by themselves. The host domain has no soft reset.
The button, the Ethernet TX bits of ``TOP_RESET`` and the system PLL lock reach the Ethernet TX
domain through the PHY reset pin ``eth_rst_n``, which is released in ``clk_mem``, and the domain
is released after that pin and the Ethernet PLL lock (see "Host bridge").
The link registers have their own reset (``rst_regs_n``) without the clock-loss hold. The link's
lane taps, offsets, trained flag and eye maps have one (``rst_link_keep_n``) that is asserted from
configuration until the link clock first runs and that the button reaches only in that time,
because a board that trained once must keep its taps, and with them its pin-to-FIFO latency,
through every later reset and relock that brings no training frames. The
clock-loss detector has one without the memory soft reset (``rst_watch_n``), which it shares with
the SDRAM controllers' ``chip_ready`` flags. A memory reset therefore leaves the link running. In the core, the correction
shifts and list counts have their own reset (``rst_core_tables_n``) from the button and the system
PLL lock only.

The table gives what a reset of one domain alone does. The last column gives, for each port of the
domain, the cycle in which its first transfer after the release is taken and what it sees. For a
register port that cycle is the first host cycle in which the target's crossing is up
(``HOST_CLOCKS`` bits 12:8). An access sent while the domain is in reset waits there and starts in
that cycle (see "Host bridge").

.. list-table::
   :header-rows: 1

   * - Domain
     - Stops and is lost
     - Counted
     - Survives
     - Crossings and first access
   * - link (lost clock or ``TOP_RESET[0]``)
     - lock, position and any open window. Capture FIFO contents
     - the bridge sees ``cap_up`` fall in an open window and counts a link drop. Occasions while
       the link is down are link drops (the memory copy of the radio timing keeps counting)
     - link counters across a lost clock (a soft reset clears them). Lane taps, offsets, the
       trained flag and the eye maps in every case. An arm that is still requested is taken again
       after the release
     - both capture FIFOs reset as a whole and ``cap_up`` stays low until both releases are seen.
       Lanes: the first ``clk_link`` edge takes frame beats but writes no capture entry, because
       the FIFO write side is not ready. No window opens before lock and a good position word (at
       most 70 frames). Registers (target 1): the first host cycle with the crossing up. The access
       is answered normally, three link cycles after ``rb_req``
   * - memory (``TOP_RESET[1]``)
     - sequencer, both SDRAM controllers (re-initialized without the power-up wait, 0.63 us),
       SDRAM contents, the radio timing copy (invalid until the first snapshot after the release,
       about 0.2 us while the link is locked), a window in capture, replay or load
     - each replay lane gets one ``cut`` pulse and the core drops the grid (``OCC_DROPPED``, flag
       bit 2 on the next grid). The bridge counters restart at zero, so the cut window is not
       counted there. The link closes an open window without an abort entry and counts nothing
     - link lock and position, everything in the core, the controllers' ``chip_ready`` flags
     - capture, replay, load and descriptor crossings reset as a whole and ``arm_req`` falls. The
       link takes no arm until the FIFO is back on both sides. Capture, replay and
       descriptor ports are not ready in the first ``clk_mem`` cycle. Registers (target 2): the
       first host cycle with the crossing up. The access is answered normally from the reset values
       (``SCHED_CTRL.enable`` cleared), so the schedule must be written again. Load port
       (``0x2000_F000``): a waiting word is taken one host cycle later, when the load FIFO's
       registered ready rises
   * - core (``TOP_RESET[2]``)
     - sequencers, FFT lanes, bin buffers, combines, corrections, trace settings, the other
       registers of targets 3 and 5
     - a window between descriptor and end of replay is a reset drop in the bridge
       (``DROP_RESET``). A grid not yet whole in the Ethernet FIFO is lost, and a frame being sent
       ends with zero tones and an inverted FCS (``ETH_TX_CUT``)
     - the loaded tables with ``WL_COUNT``, ``SH0`` and ``SH1``, so the next occasion is served
       without a reload. The counts are kept rather than given a reset value, because their right
       value comes from the list that was loaded (a short capture loads a short list). The trace
       store keeps its words, no longer indexed
     - replay FIFOs, descriptor, grid and register crossings reset. The descriptor and replay ports
       are not ready during reset and in the first ``clk_core`` cycle after it. Registers (targets 3
       and 5): the first host cycle with each crossing up. The access is answered normally. The next
       window starts with its descriptor and ``sow``
   * - host (button or host PLL lock only)
     - USB port, parser, host registers (``TOP_RESET`` returns to 0, which releases any held
       domain), a command in progress (no response)
     - a running sample load is cut and counted as a reset drop
     - every other domain
     - all five register crossings and the load FIFO reset. A slave that already has ``rb_req``
       finishes and its acknowledge is dropped. USB port: a byte waiting at the release is not
       taken in the first ``clk_host`` cycle, because ``usb_oe_n`` must be low a cycle before
       ``usb_rd_n``. The host resynchronizes by reading ``HOST_ID``
   * - Ethernet TX (``TOP_RESET[3]``)
     - MAC, packetizer, MDIO, target 4 registers (output disabled), the frame on the wire. The PHY
       is held in reset through ``eth_rst_n``
     - the core side drops the rest of a grid that the reset cut
     - the core
     - grid crossing and receive counters reset. Grid port: the crossing is down and nothing is
       sent in the first ``clk_eth_tx`` cycle. Registers (target 4): the first host cycle with the
       crossing up, which waits for the Ethernet PLL to relock if the PHY stops its reference in
       reset. The access is answered normally from the reset values. Until
       ``ETH_CTRL.enable`` is set again every grid is read and discarded, and the core does not
       stall
   * - Ethernet RX (``TOP_RESET[4]``)
     - receive frame check
     - a frame under way at the release is counted bad
     - transmission
     - receive counters restart from zero on both sides together. RGMII receive pins: a frame
       under way in the first ``clk_eth_rx`` cycle is counted bad

A window that a reset cuts does not reach the grid output as data. The next window starts clean on
its ``sow``.

Sample link
-----------

Framing
~~~~~~~

Each link frame lasts one 30.72 MHz sample period and carries 16 bits on each of nine lanes at
491.52 Mb/s, most significant bit first, sampled on both edges of the 245.76 MHz forwarded clock.
Lanes 0 to 7 carry I and Q of the four antennas, scrambled, and lane 8 carries the header. The lane
map, the header (``sync``, ``seq``, ``marker``, ``pos``, CRC-4), the 32-bit position word and the
PRBS15 scrambler are defined in Interfaces, "Sample link". The scrambler is reloaded
from the frame's ``seq`` at every frame. The descrambler is locked whenever the header is, and a
bit error stays inside its frame. A training frame has ``sync`` ``3'b111`` and the scrambled zero
sample on every payload lane, so its descrambled payload is its bit errors.

Alignment and judgement
~~~~~~~~~~~~~~~~~~~~~~~

IDDRX2F cells give 4 bits per lane per link cycle, and a frame spans four link cycles. All lanes share
one edge clock. Lane 8 frames every lane with one bit slip (0 to 3) and one beat phase (0 to 3), and
each payload lane has its own DELAYF tap and an offset ``d`` of -1, 0 or +1 bit from lane 8, both
set by training (see "Link training").

* Every lane keeps its last six beats. Every cycle the header candidates at the four slips are
  checked for sync (``3'b110`` or ``3'b111``) and CRC-4, and sixteen hunt trackers (one per slip
  and phase) count consecutive good headers with incrementing ``seq``.
* The first tracker to reach ``LOCK_GOOD`` = 4 sets slip, phase and the expected count. The
  trackers keep running in lock. A new slip that has already shown four good headers is taken as
  soon as lock is lost.
* Lane ``l`` takes its word from a history one beat longer than lane 8 needs, at bit
  ``slip + 4 - d``. With ``d`` = +1 and slip 0 the lane's last bit is the first bit of the next
  beat, so every frame leaves one cycle later than in release 1.1, in every lock. The offset (one
  of three positions) is applied to the history in the cycle after each beat arrives and the slip
  (one of four) in the next, so neither stage selects among more positions than the slip
  selection of release 1.1.
* In lock a frame is judged on its header alone (sync, CRC and ``seq`` equal to the expected
  count) and emitted at E4 (see "Latency"). A bad frame is written with zero samples
  and ``err`` at its own position. A good frame with ``sync`` ``3'b111`` is a training frame and
  is never written as samples.
* ``LOSS_BAD`` = 4 consecutive bad frames drop lock. The frames between a slip and the loss of
  lock are therefore zero and flagged instead of descrambled noise. While ``hold_lock`` is high
  (the second phase of a scan) bad frames neither count toward ``LOSS_BAD`` nor in
  ``LNK_BAD_HDR``, and every frame is passed on as a training frame.
* The descrambling mask is built from the expected count three cycles ahead and does not
  depend on the frame being judged.
* For the tap controller every frame also gets its bit errors: the 1 bits of each payload lane's
  descrambled word at its three offsets (0 to 16 each), and for lane 8 the bits of ``sync`` and
  ``seq`` that differ from ``{3'b111, expected seq}`` plus one for a failed check (0 to 11). They
  are counted in pairs, nibbles, halves and words, one adder level per cycle, and reach
  ``lnk_train`` with ``t_valid`` three cycles after the frame.

Link training
~~~~~~~~~~~~~

``lnk_train`` in ``clk_link`` owns the nine DELAYF cells of the gearbox. It keeps a shadow of every
cell's tap and a goal tap per lane, and a mover brings each lane to its goal one tap at a time. The
hunt step, the scan, a host write and the return after a failed scan all act by setting goals,
so nothing else drives the cells after configuration.

The mover works in slots of four link cycles, one tap per lane per slot, all lanes together. The
shadow and DIRECTION change at the end of the first cycle of a slot, and MOVE is high in the third
and fourth.
DIRECTION is therefore steady from a cycle before the rising edge of MOVE until a cycle after its
fall, and a lane never has more than one pulse in flight. We assume that the cell takes one tap on
the rising edge of MOVE, with DIRECTION sampled at that edge, and that 16.3 ns high and 16.3 ns low
are long enough. The cell model of the testbench behaves this way, but we had no device data for
the pulse widths. LOADN is low while ``rst_keep_n`` is asserted and for four cycles after it, which
loads DEL_VALUE (the ``RESET_TAP`` parameter) into every cell. ``rst_keep_n`` is asserted only
from configuration until the link clock first runs (see "Resets"), when the cells hold DEL_VALUE
already. A later button press leaves LOADN high, so the cells and the shadows keep the same taps
through it. A move across the whole range takes
127 slots (4.1 us).

Hunt step
^^^^^^^^^

A timer counts link cycles while the link is unlocked, no scan runs and no lane moves. After 512
cycles (``HUNT_FRAMES`` = 64 frame periods) every lane moves by 41 taps, up if its tap plus 41 is at
most 127 and down otherwise. The step clears the trained flag and is counted in
``LNK_HUNT_STEPS``. The timer starts again when the lanes have arrived.

With the budget's figures a bit is 81 taps and the bad zone about 24, so a step taken from
anywhere in the bad zone lands at least 16 taps inside the neighbouring eye, and one step is
enough. A link whose lane 8 sits half a bit off is then locked about 39 us after its clock returns
(33.6 us of qualification and restart, 4.2 us of hunt, 1.3 us for the step, 0.2 us to lock).

Scan
^^^^

In lock, with ``LNK_TRAIN_CTRL.auto`` set, the 16th consecutive training frame (``TRAIN_START``)
starts a scan, or the first moment after it at which no lane is moving. A training run starts one
scan at most, and a new run begins after a frame that is not a training frame or after a loss of
lock. The taps at the start are saved, and the eye maps are cleared while lanes 0 to 7 go to tap 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Lanes 0 to 7
     - Lane 8
     - Lock
   * - phase 1
     - taps 0 to 127 side by side, three offsets counted at each
     - holds its tap
     - normal
   * - phase 2
     - back to the saved taps
     - tap 0, then taps 0 to 127 at its lock slip
     - held (``hold_lock``)
   * - lane 8 choice
     - saved taps
     - search, move to the centre, two frames
     - held
   * - phase 3
     - search, then every lane to its centre and offset
     - centre
     - normal
   * - end
     - trained flag set, ``LNK_TRAINS`` counted
     -
     -

At every tap the sequencer waits for the mover, lets ``SETTLE`` = 2 frames pass and then counts F
frames (``LNK_TRAIN_CTRL[15:8]``, 0 taken as 1). A map bit is 1 when none of the F frames had an
error at that lane, offset and tap. In phase 2 the bit is 1 when every one had a good header at
the lock slip, of either kind. Every frame in lock counts except a good normal header judged
without ``hold_lock``, which ends the scan. The two settle frames also cover a frame that reports
up to 3 cycles after a move.

The maps sit in a 256 x 32 memory of two DP16KD in the 1,024 x 18 mode, at word
16 l + 4 o + w as in ``LNK_EYE``. Port A belongs to the sequencer and reads through the EBR output
register. A writer merges the results of a tap into the words by reading and writing each word,
three cycles per word, while the sequencer moves on. Phase 1 writes 24 words per tap (72 cycles),
so below about F = 15 the next tap waits for the writer. Port B serves the host.

Choice
^^^^^^

A search reads one map word at a time and shifts it through one bit per cycle, 140 cycles per map.
Lane 8 has one map and each other lane three, searched at offset 0 first and then at -1 and +1,
about 3,500 cycles in all. A run is a stretch of consecutive 1 bits, and a run that touches tap 0
or 127 is still a run, with the centre of its clipped length. Centres are floor((lo + hi) / 2).

* Lane 8 takes the run that holds its saved tap or, failing that, the run whose nearer end is
  closest to it (the lower run on a tie). Runs of any length count.
* Each lane 0 to 7 takes, among its runs of at least ``MIN_EYE`` = 8 taps at any offset, the one
  whose centre is nearest lane 8's centre. A tie goes to offset 0, then to the lower centre, and
  between offsets -1 and +1 with one centre to -1.

When every lane has a run, the offsets change and all lanes move to their centres. The flag is
set once the cells have arrived. ``LNK_LANE_l`` then shows the chosen run's low and high taps.

Failure
^^^^^^^

A scan fails on a good normal header judged without ``hold_lock``, on loss of lock (including a
link reset, a lost clock or the button), when lane 8's map has no run, or when a lane 0 to 7 has
no run of 8 taps. Every goal goes back to the saved tap, the offsets are untouched (they change
only at the end), the flag keeps its value, ``LNK_TRAIN_FAILS`` counts the scan and
``LNK_STATUS`` shows the failure. The lanes without a run are lane 8 alone if its choice failed,
otherwise those of lanes 0 to 7 without a run, and none for the other causes. A scan that fails with lock held keeps it until lane 8 is back at its saved tap,
so the return does not drop lock. The maps keep what the scan had written, and taps it did not
reach read 0.

While lock is held, from phase 2 until lane 8 has been at its centre for two frames, every frame
is reported as a training frame and no frame ends the scan. Lane 8 crosses its bad zone in that
time, and a training header sampled there can pass the CRC-4 and the count with its last sync
bit flipped, so a normal header seen then proves nothing. Normal frames follow every training
run. A run that ends in phase 2 therefore ends the scan on the first normal frame after lock is
released, with lane 8 at its centre and inside its eye. The delay is at most the rest of phase 2
(128 taps of about 85 cycles at F = 16), the lane 8 search (140 cycles) and two moves of lane 8
of up to 127 slots each, about 12,000 cycles (98 us) at F = 16. Lane 8's map stays whole, because
a good normal header in its eye counts as clean.

Scan length
^^^^^^^^^^^

The unit testbench measured 25,174 cycles (205 us) for a scan at F = 16 with the lanes starting at
tap 20. Lanes that start or end near the range ends add at most 1,100 cycles of moves, and every
further frame per tap adds 1,024 cycles. A default training run of 8,192 frames that starts with
the forwarded clock leaves 28,280 cycles after a full relock (36 us) and the 16 start frames, so
F = 16 has about 2,000 cycles in hand and F = 17 still fits in every case. A shorter run in a
scenario needs a smaller F.

Registers and resets
^^^^^^^^^^^^^^^^^^^^

The registers are defined in Interfaces, "Link registers (target 1)". Their behaviour in the unit:

* ``LNK_LANE_l`` reads the shadow tap, which follows a write at one tap per slot. A write sets the
  goal and the offset at once and clears the flag. It is ignored while a scan runs, including the
  return after a failure. An offset field of 2 is taken as 0, and lane 8's offset is always 0.
* ``LNK_LANE_ERR_l`` adds the lane's errors at its current offset for every training frame outside
  a scan. A frame with a bad header also counts when the last good header in this lock was a
  training header, so that lane 8's own header errors are seen.
* ``LNK_TRAIN_FRAMES`` counts every frame reported as a training frame, including every frame
  while lock is held.
* The eye maps read 0 after configuration until a scan starts. A word that a scan writes in the cycle
  of the host read may read wrong, so the maps are meant to be read after a scan.
* A register read takes three cycles from the address: the lane is decoded, the nine-to-one
  selects are made, and the group is picked. A map word comes from EBR port B through its output
  register and waits a cycle to stay in step. ``lnk_regs`` therefore acknowledges every access
  five cycles after ``rb_req``. With the map read straight from the block (5.05 ns clock to
  output) and the selects in one cycle, the link reached 139 MHz and then 131 MHz out of context
  against 163.8 MHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - Taps, offsets, flag, maps, chosen runs
     - Scan
     - Counters, ``LNK_TRAIN_CTRL``
   * - ``rst_n`` (link reset, lost clock, button)
     - kept
     - a running scan fails and its taps return once the clock runs
     - kept
   * - ``rst_regs_n`` (button, ``TOP_RESET`` link bits)
     - kept
     - not affected
     - cleared, control back to 0x1001
   * - ``rst_keep_n`` (configuration)
     - reset taps through LOADN, offsets 0, flag clear, maps and runs read 0
     - none runs yet
     - not affected (``rst_regs_n`` is asserted too)

``rst_regs_n`` acts synchronously in this unit, together with the counter clear, so that both use
the flip-flop reset pin. Its ``reset_sync`` holds it until the second clock edge after its source
is released, so it always spans clock edges.

Out of context at 163.8 MHz (seed 1, ``runs/ooc/link_train.md``) the unit reaches 165.4 MHz with
1,811 LUT4, 450 CCU2C (3,017 TRELLIS_COMB), 1,602 flip-flops and 2 DP16KD. The 14 counters and the
register read take about a third of the logic.
Inside ``link_rx`` the receiver's ``clk_link`` reaches 148.5 MHz on seed 1 and 164.7 MHz on seed 2
against 163.8 MHz, and ``clk_mem`` passes on both. The seed 1 path runs from the lane shadow
compare into ``moving_q`` (``runs/ooc/link_train.md``).

Position and occasion timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fpos`` and ``sfn`` advance on every frame emitted in lock, good or bad. The 32 ``pos`` bits of a
group are collected while every frame of the group is good, checked (CRC-8, group below 9,600,
``group[1:0]`` equal to ``seq[6:5]``) and loaded two cycles before the next frame. A load that
changes a valid counter increments ``LNK_POS_ERR``. Loss of lock clears ``pos_valid``, and no
window opens until the next good word, which comes within 64 frames of lock. Occasion timing
therefore does not wait for the 10 ms marker.

The memory domain keeps a copy of the radio timing (``copy_fpos``, ``copy_sfn``), counted at
four ``clk_mem`` cycles per frame. It drives the occasion ticks that the bridge counts, so an
occasion that falls while the link is down is still counted. The copy is loaded from the link's
radio timing snapshot, which crosses in a ``handshake`` about every twelve link cycles and carries
the next frame's ``fpos`` and ``sfn``:

* A copy that is not valid (after a memory reset or at power-up) is loaded from the first
  snapshot with ``pos_valid`` set. The load waits four ``clk_mem`` cycles after the snapshot
  arrives and then takes the snapshot's ``fpos`` and ``sfn`` at phase 0. That is the state a copy
  would reach had it been loaded on arrival with the frame before, the way a marker loads frame 0.
  While the link stays locked, the copy is valid about 0.2 us after a memory reset is released.
* A valid copy is reloaded at every marker, to frame 0 at phase 0 with the marker's ``sfn``.

We keep the marker reload for the drift between the front-end and board oscillators, which can
reach 31 frames per radio frame at 100 ppm. It moves the copy only at frame 0, so it never jumps
over an occasion's start frame (a multiple of 30,720), and frame 0 itself is tested straight after
it. A second tick from a copy moved back is ignored through the 1.07 ms hold-off. A reload at every
position word would correct the drift sooner, but it could jump over a start frame and lose the
tick. A marker that met a memory reset waits in the link and arrives with the first snapshot after
the release, up to the length of the reset late, so only a valid copy takes a marker.

The snapshot crossing fixes how far the copy trails the link. Counted from the link cycle in which
the link emits a frame to the ``clk_mem`` cycle in which the copy enters the same frame, the copy
trails by:

.. list-table::
   :header-rows: 1

   * - Load
     - Snapshot taken after the frame
     - Copy trails the link
   * - marker
     - 1 to 13 link cycles (the marker waits for a free snapshot)
     - 5 to 18 cycles (1.25 to 4.5 frames)
   * - position
     - 1 to 4 link cycles (the snapshot's ``fpos`` is the next frame)
     - 5 to 9 cycles (1.25 to 2.25 frames)

Each adds 4 to 5 ``clk_mem`` cycles of crossing, register and load. A position load therefore
lands inside the range of a marker reload. The bridge unit testbench checks every load against
these bounds (seen at the commit of this change: 5.2 to 15.7 and 6.2 to 8.7 cycles) and the copy
against the marker bound plus one frame of drift between loads.

Zero fill and abort
~~~~~~~~~~~~~~~~~~~

While hunting inside a window nothing is written and a timer counts frames. At relock the first
frame carries ``gap``, the number of frames missed, from ``seq`` minus the last written ``seq``.
The window is aborted when:

* the gap exceeds ``ZF_MAX`` = 32 frames (1.04 us),
* the gap would run past the last frame of the window,
* the hunt lasts 40 frames, or
* the capture FIFO is full when a frame must be written (also counted in ``LNK_OVF``).

An abort is an entry with no samples that ends the window. Both limits lie far inside the 128-frame
range of ``seq``, so the gap is exact. The memory side writes the zero frames of a gap, and the
link does not delay a frame for them. A lost clock resets the link domain instead, and the memory
side treats the fall of ``cap_up`` in an open window as an abort.

Each FIFO entry is 72 bits. An ``err`` or ``abort`` entry carries no samples, so its flags and gap
move into the data field behind the escape code ``6'h3F`` in the gap field, with ``train`` in bit
16. The read ports decode this into the fields of the interface.

A training frame in an open window sets the pending abort with ``train``, and the frame is not
written. A training frame on which a window would open opens it and sets the pending abort with
``train`` and ``sow``, so the window still begins with a ``sow`` entry. Either abort is written in
the next cycle without a frame, like every other abort, and pulses ``train_cut_event`` to
``lnk_train`` (``LNK_TRAIN_CUT``). An abort already pending for another cause keeps that cause.

Latency
~~~~~~~

The aligner emits a frame a fixed number of cycles after its fourth beat arrives and does not wait
on a free-running strobe. The pin-to-FIFO latency is therefore fixed apart from the bit slip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - pin to E0
     - DELAYF, IDDRX2F and the gearbox output register (``beat`` holds the fourth beat)
   * - E1
     - lane history in ``lnk_frame``
   * - E2
     - header candidates at the locked slip, payload lanes moved by their offsets with the next beat
   * - E3
     - judged header, lane words at the locked slip
   * - E4
     - descrambled frame
   * - E5
     - FIFO entry in ``lnk_window``
   * - E6
     - FIFO RAM write and write pointer

E1 to E6 is 5 link cycles in every lock, one more than in release 1.1, where the lane words were
taken at E2 and the frame left at E3. The extra cycle is the beat that a lane one bit behind lane 8
needs. The last bit of a frame sits at one of four places in its beat, so the time from that bit to
E6 takes one of four consecutive values, a spread of 3 bit periods (6.1 ns), inside one link cycle
(8.14 ns). ``LNK_PROBE`` reads the E1 to E6 count of the last frame written, measured with a
timestamp carried with the frame.

Lane 8's DELAYF delay adds directly to the pin-to-FIFO latency, 25 ps per tap. The taps are kept
through every reset after configuration, the button's included, and through every relock, so
there the spread stays at 3 bit periods. A scan, a hunt step or a host write moves lane 8, and the
spread then grows by the change of its delay. It stays inside one link cycle only while lane 8 moves by less than 8.14 - 6.1 = 2.0 ns (81 taps) from
the tap at which the latency was calibrated.

Clock loss and relock
~~~~~~~~~~~~~~~~~~~~~

``link_rx`` divides ``clk_link`` by 8 into a heartbeat that runs without reset. ``clk_loss`` in
``clk_mem`` declares the clock lost after 16 cycles without a heartbeat edge and holds the link
domain in reset. It then waits for 1,024 edges with no gap and runs the restart sequence.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_mem`` cycles
     - ``eclk_stop``
     - ``clkdiv_rst``
     - ``link_hold_n``
   * - qualify the returned clock
     - 4,096 (1,024 edges)
     - 0
     - 0
     - 0
   * - stop edge clock
     - 8
     - 1
     - 0
     - 0
   * - reset divider and gearing
     - 8
     - 1
     - 1
     - 0
   * - release divider
     - 8
     - 1
     - 0
     - 0
   * - start edge clock
     - 16
     - 0
     - 0
     - 0
   * - run
     - until the heartbeat stops
     - 0
     - 0
     - 1

The relock time from the clock's return to valid timing in the memory domain is the sum of
qualification (33.3 us), the restart (0.33 us), hunt and lock (at most 6 frames, 0.2 us), the first
position word (at most 64 frames, 2.1 us) and the snapshot crossing (under 0.1 us). That is at most
36 us against the 1 ms of the requirements. The same sequence runs at power-up.

Taps, offsets and the trained flag are in ``rst_link_keep_n`` and survive the lost clock, so a
relock without training frames finds every lane where training left it. If lane 8 sits in its bad
zone at every slip, no tracker locks and a hunt step moves every tap by 41 taps (half a bit) after
64 frames. The bad zone is 24 taps wide and repeats every 81 taps (see "LVDS link"), so two taps
41 apart never both fall in it, and one step brings lane 8 into its eye. A relock with a hunt
step therefore takes at most 36 + 2.1 = 38.1 us.

Registers (target 1, ``clk_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map of the link, with the reset and clear rules of its counters, is defined in
Interfaces, "Link registers (target 1)".

Speed bridge
------------

A sequencer in ``clk_mem`` owns both SDRAMs. It arms the link ahead of each occasion, writes the two
capture streams, sends the window descriptor to the core, replays both passes into the two FFT
lanes under their back-pressure and re-arms. It also writes host sample files into the same region
and replays them the same way. Each chip has a channel of its own: an SDRAM controller, a burst
buffer of two 512-word page slots, a fill side and a drain side.

SDRAM layout and bursts
~~~~~~~~~~~~~~~~~~~~~~~

Word ``2 f + s`` holds frame ``f`` and antenna ``s`` of the chip as ``{I, Q}``. The word address
maps to column ``A[8:0]``, bank ``A[10:9]`` and row ``A[23:11]``. Every window starts at word 0, so
a 512-word page holds 256 frames and consecutive pages fall in consecutive banks. A 3 ms window of
92,160 frames takes 360 pages per chip. Capture, load and replay share the region, which is safe
because they do not overlap in time.

The mode register sets full-page sequential bursts at CAS latency 3 (``0x037``). Every request is
one burst inside one page: ACTIVE, READ or WRITE at the first column, one word per cycle, then a
stop. A write ends with BURST TERMINATE and a PRECHARGE one cycle later, which meets tWR. A read
ends with its PRECHARGE on the cycle after the last READ cycle. No bank is kept open between
requests, and a refresh does not wait for a precharge.

A refresh falls due every 900 cycles (7.32 us) and is issued before the next request, so it waits
at most one page burst. The longest gap between refreshes is about 11.6 us (11.1 us seen in
simulation) and the average stays at 7.32 us, against 8,192 rows in 64 ms. Up to seven due
refreshes are counted.

The controller timing uses the worse of the -6 and -7 grades of a 16M x 32 part. All figures are
assumed until a part is chosen.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed
     - Cycles at 8.138 ns
   * - tRCD, tRP
     - 21 ns
     - 3
   * - tRC, also tRFC
     - 70 ns
     - 9
   * - tRAS min
     - 45 ns
     - 6
   * - tRAS max
     - 100 us
     -
   * - tWR
     - 15 ns
     - 2
   * - tMRD
     - 2 tCK
     - 2
   * - tAC (CL 3), tOH
     - 6.0 ns, 2.5 ns
     -
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     -
   * - power-up wait
     - 200 us
     - 25,000 (203 us)

Power-up holds NOP with CKE and DQM high for 203 us, then issues PRECHARGE ALL, eight AUTO REFRESH
and LOAD MODE REGISTER.

A memory soft reset leaves both chips powered and programmed, but it can cut a page burst. A
full-page burst does not end by itself. The chip runs on through the page under NOP with the row
open, writing nothing and driving nothing while DQM is high, and that row must be precharged
within tRAS max of its ACTIVE. The 203 us wait would close it too late. Each controller therefore
keeps a flag (``chip_ready``) on the reset of the clock-loss detector, which a memory soft reset
does not clear. The flag is set when the mode register is loaded. While it is set, a restart
issues PRECHARGE ALL in its first cycle and goes straight on to the eight AUTO REFRESH commands and
LOAD MODE REGISTER. Initialization then ends 77 cycles (0.63 us) after the release.

After a cut burst the chips need only the PRECHARGE ALL and tRP before the next command. The mode
register keeps its value while the chip is powered, and no refresh is owed, because the contents
are lost with the reset. We repeat the refreshes and the mode register load anyway, since they cost
0.6 us and leave the chips as they are after power-up. The PRECHARGE ALL cannot fall inside tRAS
min, tWR or tRC of the last command before the reset, because the shortest memory reset (the
``TOP_RESET`` pulse of 64 host cycles, 1.07 us) is longer than each. The row stays open for as long
as the reset is held, so a reset held through ``TOP_RESET[1]`` must be released within 95 us
(tRAS max less one page burst). The reset button and a loss of system PLL lock clear the flag, and
the full power-up sequence runs.

Capture and the arm handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer raises ``arm_req`` ahead of the occasion with the schedule fields held stable (start
frame position ``start_subframe x 30,720``, SFN period and offset, window length, occasion number).
The link latches the fields when its synchronized request rises and opens the window by itself on
the first frame whose ``fpos`` and ``sfn`` match, with ``pos_valid`` set. Frame n of the occasion is
therefore the first frame of the window whatever the phase of the two clocks. Every frame emitted
while the window is open is written to both FIFOs in the same cycle, ``sow`` on frame n and
``eow`` on the last. An arm takes ``OCC_COUNT`` as the occasion number, as a load start does.

The link reports its arm state as a 2-bit Gray code ``{seen, ack}``, synchronized into ``clk_mem``
and registered once more beside the sequencer's decode:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered when
   * - idle
     - ``00``
     - reset, or four link cycles after done, or ``arm_req`` falls while seen
   * - seen
     - ``10``
     - ``arm_req`` is high in idle (schedule latched)
   * - ack
     - ``11``
     - the window opens on its occasion frame while seen and ``arm_req`` is high
   * - done
     - ``01``
     - ``arm_req`` falls while ack, held for four link cycles

The sequencer arms from ``IDLE`` only when both bits read low and both capture crossings are up.
In ``ARMED`` an ``ack`` lowers ``arm_req`` and starts the capture. A load request, a schedule write,
a cleared enable or an armed tick without ``ack`` for 2,048 cycles lowers ``arm_req`` and enters
``WITHDRAW``. There an ``ack`` still starts the capture, and the idle code ends the withdrawal once
16 cycles have passed. The round trip of ``arm_req`` to the link and of the code back takes at
most eight (three link cycles through the synchronizer and one in the link's arm register, three
memory cycles back and the sequencer's own register). Without the hold-off the sequencer could leave on the idle code of a link that has not
yet shown ``seen``, and that link could then open a window nobody captures. Because one bit changes
per step, the memory side never sees ``seen`` fall ahead of an ``ack`` that rose before it, and a
window opened just before a withdrawal is always captured with the schedule it was armed with.
The sequencer's register delays both bits together, so it keeps this order and moves every
decision on the code one cycle later. The link waits in ack and in seen for ``arm_req`` without a
time limit, and the done code still shows ``ack`` for four link cycles after ``arm_req`` falls.
The timing assumptions of the window model therefore hold with the extra cycle, and the capture
expanders, which take nothing from the capture FIFO before their start, lose no entry to it.

The link leaves ``ack`` only when ``arm_req`` falls and re-arms only from idle, so one arm opens
exactly one window. It takes an arm, and opens a window, only while the capture crossing is up on
both sides. A capture crossing reset closes an open window with no abort entry, because the memory
side sees the same reset, so no abort is owed across a memory reset into the next window. ``ack``
stays high for at least five link cycles. An occasion that finds the link not in ``seen``, a window
open or an abort pending is counted in ``LNK_OCC_BUSY`` and writes nothing to the FIFO.

These rules come from the protocol model ``murphi/bridge_window.m``, which follows this handshake
with one-side resets and whose counterexamples are kept in ``runs/murphi/record.md``.

Each capture expander takes at most one FIFO entry in two cycles, twice the frame rate. An entry
with ``gap = g`` first writes ``2 g`` zero words, then its two sample words. Entries before the
``sow`` of an armed window are discarded. The window is dropped with cause link, and no descriptor
is sent, when either expander sees an ``abort`` entry, ``cap_up`` falling, more frames than the
armed length or a second ``sow`` (up to two words of the excess frame reach SDRAM past the window),
or an ``eow`` after a frame count other than the window length. ``link_err`` in the descriptor is
the larger count of gap and ``err`` frames of the two chips, saturating at 65,535. When both
windows have ended correctly the partial last pages are flushed, and the descriptor is sent once
both channels have written every page.

An abort entry with ``train`` set means that a training frame cut the window. The capture fails in
the same way, but the drop is counted with cause train instead of link.

Replay
~~~~~~

The descriptor crosses with a four-phase handshake, and the first replay word is written only after
the core has taken it. Pass 0 covers frames ``0`` to ``win_len - 1``. Pass 1 covers ``p2_start`` to
``p2_start + p2_len - 1`` and is skipped when ``p2_len`` is 0. Both lanes run a pass on their own,
and the next pass starts when both have finished. Every word carries ``ant`` (bit 0 of its word
address), ``sow``, ``eow`` and the pass. A page is read into a free slot, and the drain moves words
into the replay FIFO while it holds fewer than 500. When the last word of the last pass is in both
FIFOs the window is counted in ``WIN_COUNT`` and the sequencer may arm again. The core may still be
reading the last 512 words when the next capture starts.

Host sample load
~~~~~~~~~~~~~~~~

The host writes ``LOAD_LEN`` in frames, sets ``LOAD_CTRL.request`` and block-writes ``4 x LOAD_LEN``
words to ``0x2000_F000``, four words per frame (antennas 0 to 3). The host bridge passes them into
the load FIFO without the register crossing. The sequencer takes a load from ``IDLE`` only, so an
arm is withdrawn first. Words 0 and 1 of a frame go to chip A and words 2 and 3 to chip B. When
the last word is written the request clears and the file is replayed as a window with
``source = 1``. Its descriptor takes format, start subframe, band start, H bank, the frequency offsets and second
pass from the shadow registers when the load starts, as an arm latches them, the occasion number from the occasion counter at load start, and ``sfn = 0``,
``link_err = 0``. It takes the trained flag at load start too.

* Words that arrive while no load is requested are discarded. Words sent after the request but
  before the load starts wait in the FIFO.
* A ``LOAD_LEN`` of 0 or above 92,160, a format of 2, or a second pass outside the file is
  refused. The request clears and ``LOAD_CTRL.refused`` is set. ``LOAD_LEN`` must hold
  ``P2_START + P2_LEN``, also when ``P2_LEN`` is 0, so a stale ``P2_START`` past the file refuses
  the load.
* Writing 0 to ``LOAD_CTRL.request`` during the load cancels it without a descriptor.

Occasions and drops
~~~~~~~~~~~~~~~~~~~

An occasion tick is raised on the frame edge where the memory copy reaches the start frame in an
SFN that matches period and offset, while ``SCHED_CTRL.enable`` is set. The copy is valid from the
first snapshot of a valid link position (see "Position and occasion timing"), and the bridge does
not arm before then. A marker may move the copy back by a few frames, onto the start frame of the
tick just raised, so a second tick on the same start frame within 1.07 ms is ignored. A tick on
another start frame is a new occasion, however close, and its window may be captured. The
hold-off never suppresses an arm, and a window captured 1 ms after the last one is counted like any
other (the ``relock`` scenario has four such windows). A tick and the ``ack`` of its window may
come in either order, and they are matched when at most 2,048 cycles (16.7 us) apart.

Every counter counts PRACH occasions. A window holds ``M`` occasions side by side in frequency
(``SCHED_CTRL[17:16]``, see "Frequency-multiplexed occasions"), and every tick adds ``M`` to
``OCC_COUNT``. Each of those occasions ends in ``WIN_COUNT``, which adds one when the last pass of
an occasion has been replayed, or in exactly one drop counter. The ``M`` of a tick is the one
latched at the arm of its window, or the schedule's ``M`` for a tick that is dropped. A dropped
tick adds its ``M`` to its cause, a failed capture adds the window's ``M``, and a window cut after
``n`` of its occasions were replayed adds ``M - n`` (a reset in the third of four occasions adds
2). A window can also be captured with no tick of its own, when the link opens it during a
withdrawal after a schedule write or a cleared enable. Such a window adds its ``M`` to
``OCC_COUNT`` when its 2,048 cycles have passed, so every captured window ends in the counters
too. If the tick of such a window was already counted (a busy drop during the withdrawal, or a
link drop when the armed tick timed out), its occasions are counted twice, once as the drop and
once with its window.

.. list-table::
   :header-rows: 1

   * - Cause
     - Counted when
   * - busy
     - a tick finds the sequencer outside ``ARMED`` with a valid schedule and the link locked
       (capture, close, descriptor, replay, load, withdrawal, or idle waiting for the arm state to
       clear), or with the bridge not ready
   * - link
     - a tick finds the link unlocked outside ``ARMED``, an armed tick gets no ``ack`` within 2,048
       cycles, or a captured window fails as listed under "Capture and the arm handshake"
   * - format
     - a tick while the schedule is invalid: format 2, window length 0 or above 92,160
       frames, or a second pass outside the window. The window must hold ``P2_START + P2_LEN``,
       also when ``P2_LEN`` is 0, so a stale ``P2_START`` past the window makes every tick a
       format drop. A start subframe above 9 gives no tick. A period code of 5 to 7 ticks in
       every SFN whose low four bits equal the offset, each tick a format drop
   * - reset
     - the core crossing goes down between descriptor and end of replay, or the host domain resets
       during a load
   * - train
     - a captured window fails on an abort entry with ``train`` (a training frame met the window)
   * - untrained
     - a tick finds the sequencer outside ``ARMED`` while ``SCHED_CTRL[11]`` requires training and
       the synchronized trained flag is low

A tick outside ``ARMED`` takes the first cause that applies, in the order format, untrained, busy
and link. While a sweep or memory test runs the bridge is not ready: it neither arms nor starts a
load, it withdraws an arm it holds, and its ticks are busy drops even with the link unlocked. With
training required the sequencer holds back the arm until the flag is set, so the occasions in
between are untrained drops. A window armed before the flag fell is captured as usual. The flag
comes from the link through a two-flop synchronizer, and every arm and every load start latches
its value in the cycle of the decision into the descriptor as ``trained``, which the core copies
into bit 6 of the flags of each grid.
A scan that completes between the arm and the first frame of the window leaves the flag clear in
that window's grids (the ``link_reacquire`` scenario).

Two link drops can fall in one cycle, and both are counted, up to 16 occasions. The running total
of all six causes (modulo 2^16) travels in every descriptor as ``drop_count``, and ``drops`` is
set when any occasion was dropped since the previous window. Both are latched at the first
descriptor of a window. The host's ``HOST_DROPS`` counts the same total out one occasion per
cycle, and the count still owed is wide enough for any cycle's drops on top of what is owed.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Accepted inputs and next state
   * - ``INIT`` (0)
     - both controllers initialized: ``IDLE``
   * - ``IDLE`` (1)
     - valid load request, host crossing up, channels idle and bridge ready: ``LOAD``. Invalid
       load: refuse. Schedule enabled and valid, copy valid, channels idle, arm state ``00``,
       bridge ready, and the link trained if training is required: latch the schedule, raise
       ``arm_req``, ``ARMED``. None of the three while a schedule write settles, and no load start
       or refusal while a ``LOAD_LEN`` write settles
   * - ``ARMED`` (2)
     - ``ack``: lower ``arm_req``, ``CAPTURE``. Load request, schedule write, enable cleared, bridge
       not ready or armed tick timed out: lower ``arm_req``, ``WITHDRAW``
   * - ``WITHDRAW`` (3)
     - ``ack``: ``CAPTURE``. ``seen`` low: ``IDLE``
   * - ``CAPTURE`` (4)
     - both expanders ended: flush, ``CLOSE``. Either failed: link drop (train drop after an abort
       entry with ``train``), ``IDLE``
   * - ``CLOSE`` (5)
     - both fill sides idle: ``DESC``
   * - ``DESC`` (6)
     - descriptor accepted: ``DESC_WAIT``. Core crossing down: reset drop, ``IDLE``
   * - ``DESC_WAIT`` (7)
     - ``desc_taken``: pass 0, ``REPLAY``. Core crossing down: reset drop, ``IDLE``
   * - ``REPLAY`` (8)
     - both lanes done: pass 1 if pass 0 and ``p2_len`` is not 0, else ``WIN_COUNT`` and, for
       occasion ``n`` below ``M - 1``, the descriptor of occasion ``n + 1`` and ``DESC``, otherwise
       ``IDLE``. Core crossing down: reset drop of ``M - n``, ``IDLE``
   * - ``LOAD`` (9)
     - all words routed: flush, clear the request, ``LOAD_CLOSE``. Request cleared: ``IDLE``. Host
       crossing down: reset drop, ``IDLE``
   * - ``LOAD_CLOSE`` (10)
     - both fill sides idle: ``DESC``

The occasion tick is accepted in every state and counted as in the table of drops. Inputs that a
state does not list are ignored.

Chip clock sweep and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep, the memory test and the host's writes of a chip clock tap are run by one engine
(``mem_check``) beside the sequencer. It has one SDRAM controller of its own, the same
``sdram_ctrl`` with the same timing, which drives both chips in step through a multiplexer in front
of each chip's pins, and it compares the read data of each chip on its own. While it runs, the
engine owns the pins, and the channel controllers go on behind the multiplexers and refresh into
nothing. We chose this over a request port into the channels because a channel reaches only the
first 256 K words of its chip, and the test covers all 16 M.

The engine takes a request only while the bridge is idle: the sequencer in ``IDLE`` and both
channels idle and initialized. It then raises ``maint_busy``, which holds the sequencer
(no arm, no load, occasions counted as busy drops) and shows in ``BR_STATUS[11]``, and judges the
bridge again eight cycles later, because the sequencer decides an arm two cycles ahead of its state.
A request that fails either check is refused. The host therefore clears ``SCHED_CTRL.enable`` and
waits for ``IDLE`` first. The registers are defined in Interfaces, "Bridge registers (target 2)".

**Pin hand-over.** The engine's controller is held in reset, where it issues NOP, for 12 cycles on
each side of a change of owner, and chip B changes a cycle after chip A. The channel controller
refreshes on its own timer, so its last command can fall just before the change, and the 12
cycles cover tRC, tRP and tMRD whichever controller sent it. On release the engine's controller
finds ``chip_ready`` set and issues PRECHARGE ALL, eight refreshes and the mode register, so both
chips are initialized again at the start of every sweep and test. Every decision of the hand-over
is registered, and the controller's outputs are registered once more beside each chip's
multiplexer. The gap between two refreshes across a change is at most two refresh intervals and
one page burst (18.9 us), and the count over 64 ms stays above 8,192.

**Taps.** Each chip clock leaves through a DELAYF whose tap the engine follows in a shadow register.
The cell moves one tap every four ``clk_mem`` cycles, with the direction set a cycle ahead of the
move pulse. A memory reset holds ``LOADN`` low, which reloads the budget tap 12, and resets the
shadow to 12. A tap write moves the cell to any value from 0 to 127, so the host can force a tap
outside the sweep range, where command setup or hold fails.

**Sweep.** Both chips are swept together over taps 0 to 98 (parameters ``SWEEP_FIRST`` and
``SWEEP_LAST``, the taps where command setup and hold stay positive). At each tap the cells move,
16 cycles pass, a burst of 64 words is written at word 0 of each chip and read back, and a tap
passes if every word matches. The words alternate between 0x55555555 and 0xAAAAAAAA, each XORed
with the tap number in every byte, so every DQ line toggles on every word and a word left from
another tap never matches.

* A run of passing taps ends at a failing tap or at the last tap. The first run is the window, and a
  later run replaces it only if it holds the working tap (the tap in use when the sweep started).
* The low and high edges are the first and last taps of the window. An edge at the end of the
  range is reported as not found, since the chip's own edge lies beyond it.
* After the last tap both cells return to their working taps, never to the window centre, because a
  centre taken on a clipped window or at another temperature can be worse than the budget's point.
* The engine's controller is then reset again and initializes both chips, since a command taken
  at a failing tap can leave a row open or change the mode register. The channels get the pins
  back after that.

A sweep takes 18,801 to 18,872 cycles (153 us) in the bridge testbench and overwrites words 0 to 63.

**Memory test.** Both chips are tested in step from ``MEMTEST_FIRST`` to ``MEMTEST_LAST`` (the
whole chip by default): a write pass, then a read pass, in bursts that end at a page end or at the
last address. Word ``a`` holds ``{~a[7:0], a[23:0]}``, inverted when ``MEMTEST_CTRL[2]`` is set.
With the address in the data, an address line stuck or shorted shows as a word holding another
address, and a stuck or shorted DQ line shows in the first word whose address bit drives it the
other way. A cell stuck at the value it holds is found only by a second, inverted run.

The first word that differs is recorded with its chip, word address, lowest differing bit and
difference, and the test stops after that burst. The lowest bit is found by a scan of one bit per
cycle after the record, which the end of the test waits for. Both chips read the same address in
the same cycle, so the first failure in time is the first in address order, and chip A is taken
when both fail in one cycle. A start with ``MEMTEST_FIRST`` above
``MEMTEST_LAST`` is refused. The test overwrites the range.

Each pass of the full range is 32,768 page bursts. A write burst takes 521 cycles and a read burst
529 (ACTIVE, tRCD, 512 words and, for a read, the return pipeline before the controller reports
it done). One refresh of 10 cycles every 900 adds 1.1 %.

.. list-table::
   :header-rows: 1

   * - Range
     - Cycles
     - Time
   * - 10,256 words (bridge testbench, run)
     - 21,137
     - 172 us
   * - 16,777,216 words per chip (derived)
     - 32,768 x (521 + 529) x 1.011 = 34.8 M
     - 0.28 s

The derivation gives 21,290 cycles for the testbench's range, 0.7 % above the run.

The engine adds about 1,370 LUTs and 1,150 flip-flops to the bridge in the hierarchical synthesis
of ``make utilization`` (5,826 and 5,224 against 4,459 and 4,075, one change earlier) and no EBR.
Out of context the bridge has 5,875 cells against 4,457 (TRELLIS_COMB).

**Hazard.** A DELAYF step while the chip clock runs can shorten one chip clock period. The engine
moves the cells only between bursts, when its controller issues NOP or a refresh, and rewrites the
pattern at every tap. A refresh that meets a shortened period is not checked by any model.

Registers (target 2, ``clk_mem``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule shadow, counters and load control are defined in Interfaces, "Bridge registers
(target 2)", and the outcome of a register write that meets the sequencer in Interfaces, "Where
requests meet".

SDRAM I/O
~~~~~~~~~

Every SDRAM pin is registered in its I/O cell on ``clk_mem``, which ``scripts/check_io_cells.py``
confirms on the packed netlist in ``make pack``. No SDRAM path crosses a clock.

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O cell
     - Clock
   * - SDRAM clock
     - ODDRX1F with ``D0 = 0``, ``D1 = 1``, then an output DELAYF (``CLK_TAPS`` = 12 after
       configuration and after LOADN)
     - ``clk_mem``
   * - CKE, command, bank, address, DQM
     - OFS1P3BX
     - ``clk_mem``
   * - DQ out, DQ enable
     - OFS1P3DX, OFS1P3BX, one enable register per pin
     - ``clk_mem``
   * - DQ in
     - input DELAYG of ``DQ_TAPS`` = 42 taps, then IDDRX1F, of which only the falling-edge sample
       (``Q1``) is used
     - ``clk_mem``

The command, the write data and the DQ enable leave on the same rising edge, so the write data
has the margins of the commands at the chip. The chip clock leaves inverted, half a cycle after
them, and its DELAYF moves it later by one tap (25 ps assumed) per step. The read word is taken
by the falling ``clk_mem`` edge 4.5 cycles after the READ leaves its I/O cell, and the fixed input
delay places that edge inside the read window ("Interface budgets"). The IDDRX1F presents the
falling-edge sample on ``Q1`` at the next rising edge, from where it reaches the controller's
``rd_data_q`` as an ordinary ``clk_mem`` path that nextpnr times.

The controller sees the read word ``RD_LAT`` = 7 cycles after the edge that registers READ in
``cmd_code``. In ``clk_mem`` cycles from that edge:

* 1: the I/O cell launches the READ, and the chip takes it on its clock edge 9.37 ns later.
* 5.5: the falling edge takes the word, CAS latency 3 after the chip's edge.
* 6: the IDDRX1F presents the word on ``dq_in``.
* 7: ``rd_data_q`` takes it.

This is one cycle more than the capture on a separate read clock took, and it costs one cycle per
read burst.

Each chip's clock delay is moved from ``clk_mem`` through three ports of ``sdram_io``.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk_tap_move``
     - a pulse moves the delay by one tap
   * - ``clk_tap_dir``
     - direction of a move, 0 adds a tap and 1 removes one
   * - ``clk_tap_loadn``
     - low sets the delay back to ``CLK_TAPS``

The DELAYF spans 0 to 127 taps, but the setting must stay inside 0 to 98, where the command setup
and hold at the chip stay positive ("Interface budgets"). A step while commands run lengthens or
shortens one chip clock cycle by 25 ps, which the 0.64 ns between the 8.14 ns cycle and the
chip's tCK of 7.5 ns covers.

Occasions and windows
---------------------

Schedule
~~~~~~~~

The host writes the schedule into the shadow registers of target 2: enable, format, H bank, start
subframe, SFN period (1 to 16 radio frames) and offset, band start, and per format the window length
and the second pass range. The sequencer latches it at arm, and the window carries it in its
descriptor through replay, combine, correction and the grid header. A write therefore does not change
a window in flight. The core takes the window lists, weights, ``H``, row classes and ``SH`` from the
table bank named by the descriptor's ``h_bank``.

The capture starts at frame position ``start_subframe x 30,720``. Long preamble formats 0 and 1 are
served, and format 3, the long preamble of high-speed cells, has the sequence and prefix of format 0,
so it takes the window, second pass and window list of format 0. Format 2 is counted as a format
drop, because its four repetitions of 24,576 samples and prefix of 4,688 (102,992 samples, 3.35 ms)
exceed the 3 ms window that the SDRAM holds and the rates allow.

.. list-table::
   :header-rows: 1

   * - Format
     - Window
     - Sequence in the capture (samples)
     - Windows, pass 0 + pass 1
     - Second pass (frames)
   * - 0
     - 30,720 frames, 1 ms
     - ``[3168, 27744)``, one sequence of 24,576
     - 12 + 11
     - ``p2_start`` 3,448, ``p2_len`` 23,984
   * - 1
     - 92,160 frames, 3 ms
     - ``[21024, 70176)``, two sequences
     - 23 + 23
     - ``p2_start`` 21,000, ``p2_len`` 50,320
   * - 3
     - as format 0
     - ``[3168, 27744)``, four repetitions of 6,144
     - 12 + 11
     - as format 0

Frequency-multiplexed occasions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell can place ``M`` = 1, 2, 4 or 8 occasions side by side in frequency in one time window
(msg1-FDM, TS 38.331, RACH-ConfigGeneric). Occasion ``n`` starts ``n B`` bins above the first, with
``B`` = 72 bins in formats 0 and 1 (6 resource blocks of 1.25 kHz preambles) and 288 in format 3
(24 resource blocks), as in TS 38.211, clause 5.3.2. The capture already holds the whole carrier,
so every occasion is in the window. The combine spends 3,609 of the 4,384 cycles of a symbol on one
band, and a second combine and correction would cost about 14,000 LUTs and 66 EBR, more than the
48 EBR left. The bridge therefore replays the captured window once per occasion, both passes each
time, with a descriptor of its own, and the core's loop and tables are the same for every
occasion.

``SCHED_CTRL[17:16]`` holds ``log2 M``, so reset gives one occasion and no code is invalid. The
band of occasion ``n`` is ``SCHED_BAND + n B``, formed on 13 bits, which never wraps (the largest
is 1,023 + 7 x 288 = 3,039). Formats 0 and 1 take it modulo 2,048, which leaves the phase
``k_abs t_w`` modulo 24,576 unchanged. Format 3 checks the whole sum against -1,016 to 728, and an
occasion outside is walked as an empty list and counted in ``BAND_REFUSED`` while the window's other
occasions are served. An 11-bit sum would wrap a band above bin 1,023 back into the range and serve
bins of no configured occasion. Eight format 3 bands (2,304 bins) cannot all lie in the range, so
at ``M`` = 8 at least one is refused, and from band start 0 occasions 3 to 7 are.

The accumulator banks alternate between grids, and the correction of one occasion (0.64 ms) runs on
its bank while the next occasion's combine fills the other, so the next replay follows the last
pass of the previous one. The grid header carries ``n`` and ``log2 M`` in bytes 28 and 29, which
stay zero at ``M`` = 1. A host-loaded file is replayed ``M`` times in the same way. The Ethernet
load grows to ``4 M`` grids per window, at most 32 grids (110,464 bytes) in 20 ms.

With ``M`` occasions active, gain control holds their sum at the top of the input range, so each
preamble runs from -55 dBFS up to ``-12 - 10 log10 M`` dBFS (-21 dBFS at ``M`` = 8). Eight
preambles at -12 dBFS each would sum to -3 dBFS, past the lane's saturation point.

Symbol timing
~~~~~~~~~~~~~

A PUSCH slot is 15,360 samples: a 160-sample prefix and six 144-sample prefixes, each followed by
2,048 useful samples. The useful part of symbol ``s`` of a slot starts at 160 for ``s = 0`` and at
``2352 + 2192 (s - 1)`` otherwise, and the second slot adds 15,360. The core transforms every
symbol that overlaps the sequence, starting at those offsets in the capture. ``t_w`` of a window is
its start minus the sequence start, modulo 24,576.

The boundary symbols are those that straddle an end of the sequence.

* Format 0: symbol 1 starts 816 samples before the sequence and symbol 12 ends 784 samples after
  it. Their masks ``[lo, hi)`` cut the samples outside the sequence.
* Format 1: the sequence starts 1,120 samples into the first symbol (start 19,904) and ends
  48 samples before the end of the last (start 68,176). An extra second-pass window at 69,272 takes
  the fall of the crossfade into the masked region, because a 48-sample fall would raise the error
  from -46.4 to -36.8 dB.

Window lists and replay passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window sequencer keeps no sample store, so a replayed sample can be fed to one window only. The
prefix windows overlap the symbol windows, so they are taken from the second replay pass. Each list
entry gives pass, start frame, mask ``[lo, hi)``, window class and ``t_w`` (the interface and the
core registers give the packing). Every list must obey these rules:

* entries of pass 0 come first, then those of pass 1,
* within a pass, starts increase and windows do not overlap (``start[i+1] >= start[i] + 2048``),
* windows that overlap a pass 0 window are in pass 1, inside ``[p2_start, p2_start + p2_len)``.

A window whose start has already passed when it falls due sets ``list_error`` and drops the
occasion. A pass 0 entry read during pass 1 sets ``list_error`` as it is read, and its occasion is
dropped when pass 1 ends. Pass 1 windows start ``cp/2 + 1024`` samples before the useful part of
the symbol after the prefix, which centres them on the prefix.

.. list-table::
   :header-rows: 1

   * - Format
     - Pass 0 starts (class)
     - Pass 1 starts (class)
   * - 0
     - 2352 (0), 4544 to 11120 every 2192 (1), 13312 (2), 15520 (4), 17712 to 24288 every 2192 (1),
       26480 (5)
     - 3448 to 12216 every 2192 (1), 14416 (3), 16616 to 25384 every 2192 (1)
   * - 1
     - 19904 (6), 22096 to 26480 (1), 28672 (2), 30880 (4), 33072 to 41840 (1), 44032 (2), 46240 (4),
       48432 to 57200 (1), 59392 (2), 61600 (4), 63792 to 68176 (1), all every 2192
     - 21000 to 27576 (1), 29776 (3), 31976 to 42936 (1), 45136 (3), 47336 to 58296 (1),
       60496 (3), 62696 to 67080 (1), all every 2192, then 69272 (7)

The generator ``python3 -m model.algorithm.generate`` writes the lists into
``rtl/core/tables/windows_format0.hex`` and ``windows_format1.hex``.

Core
----

Window sequencer
~~~~~~~~~~~~~~~~

A descriptor is taken only when both lane sequencers are idle, and both take it on the same cycle.
Each selects the list of ``{h_bank, format == 1}`` with its count from ``WL_COUNT`` and walks it
while it consumes the replay passes, so format 3 walks the format 0 list. A descriptor whose format
has no rows loaded in its bank, or a format 3 descriptor whose 13-bit band lies outside -1,016 to
728, is walked with a count of zero and counted in ``NO_ROWS`` or ``BAND_REFUSED``. Taking no
descriptor would hang the bridge's handshake, and discarding its words would hold the pass 0
``sow``, so the empty list is the path of a grid record without a grid. A window whose start frame arrives is fed to the FFT lane as 4,096
words (antenna 0 first), with samples outside ``[lo, hi)`` replaced by zero. A window starts only
when both bin buffers of the lane have a free slot, and the replay stream is held until then. A
window keeps a copy of its entry while it is fed, and the next entry is fetched from the start of
the window, so ``rp_ready`` stays high from one window to the next and a pass runs at one word per
cycle. The window info goes to the combine on the cycle after the last input word, with
``first_of_grid`` and ``last_of_grid`` marking the ends of the grid. The occasion ends at ``eow`` of its last pass, and a
grid record goes to the correction.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - list done at the last ``eow``
     - grid record, the grid leaves
   * - ``eow`` inside a window
     - the window is completed with zero words and closes the grid, which is dropped
   * - ``eow`` with a window of that pass still due, or the last ``eow`` with windows left
     - one empty window (4,096 zero words) closes the grid, which is dropped
   * - ``sow`` inside a pass, or a pass 0 ``sow`` while pass 1 is awaited
     - as above, and the ``sow`` word waits for the next descriptor
   * - ``cut`` of the lane
     - as above
   * - a word whose ``ant`` breaks the alternation
     - ``list_error``, the occasion is dropped and the word discarded
   * - no window fed before the occasion ends
     - grid record without grid, nothing reaches the combine
   * - words while idle
     - discarded, except a pass 0 ``sow``, which waits for a descriptor

``list_error`` pulses once per lane and occasion. A dropped grid is still handed over by the combine. The correction frees the bank without output,
counts ``OCC_DROPPED`` and sets flag bit 2 in the next grid of that lane. Closing a grid costs at
most 4,096 cycles, so the combine needs no abort path.

FFT lane
~~~~~~~~

Each lane is a radix-2^2 single-path delay feedback pipeline of eleven butterfly stages and five
twiddle multipliers, bit-exact with ``prach_model.fft.fft_lane``. The two antennas are
interleaved one word per cycle, so every delay line holds both and is twice the single-antenna
length. The lines add up to 4,094 words, 4,032 in six ``prach_sram_dp`` rings and 62 in registers.
A ring reads the head and writes the new tail into the same word three cycles later, and that word
is read again only ``D`` (at least 64) shifts later, so the memories run with ``READ_OLD = 0``. A
twiddle multiplier has latency 5 with every step registered.

With continuous input a word leaves 4,149 cycles after it enters. A stage whose input stops at a
period boundary shifts its bottoms out by itself, so the last window of a pass leaves in full with
no further input. The stages frame windows by counting words, so the sequencer must deliver every
window in full. A window of another length misaligns the lane until the next core reset. The tag
queue holds four tags and at most three windows are in flight.

Every stage and twiddle multiplier flags the words it saturates. The flags travel beside the data,
and the lane ORs them per antenna over the window and presents the result as ``fft_out_sat`` on
the antenna's last word. The SRAM lines have no spare bit, so an SRAM stage gathers the flags of a
period per antenna and sends them on that period's bottoms. A period never spans two windows, so a
flag never reaches a neighbouring window. The flag is bit-exact with the one that
``prach_model.fft.fft_lane`` returns.

Bin buffer
~~~~~~~~~~

One bin buffer per antenna keeps ``NB`` = 320 bins from ``band_start - BM`` (``BM`` = 16) of every
transformed window, written in bit-reversed order at their offset in a slot and read in bin order.
Format 3's taps read 304 bins (``band_start - 8`` to ``band_start + 295``) and format 0's and 1's
read 80, with 8 spare bins each side in format 3. The buffer is a ring of four slots of 320 words
based at ``320 x slot``, 1,280 words in three 512 x 36 blocks, and each slot also keeps the
window's lane saturation flag. Slots of 512 words would take a fourth block per antenna.
A slot is claimed when the sequencer starts a window,
filled by the FFT output, started by the combine and released once the combine's last bin read has
returned. It is owned by the FFT output from claim to fill and by the combine from start to release,
not by both. The last bin is written one cycle after the slot closes and the combine reads five
cycles after its start at the earliest. A read does not meet that write.

Rotate and combine
~~~~~~~~~~~~~~~~~~

For every window the combine issues ``KA`` = 902 accumulator tones, each with ``J`` = 4 taps on
consecutive cycles, 3,608 cycles in every format. Tone 0 has ``k_abs = 12 band_start + 7 - UM``
in formats 0 and 1 and ``k_abs = 12 band_start + 48 - 4 UM`` in format 3, with ``UM`` = 32.
Counters step the residue ``k_abs mod 12``, the tap bin, the weight address and the phase. In
formats 0 and 1 the residue steps by one, the tap bin every twelve tones and the phase by ``t_w``
modulo 24,576. In format 3 the residue steps by 4 modulo 12 (4, 8, 0), the tap bin every three
tones and the phase by ``4 t_w`` modulo 24,576, and the weight class is the list's class plus 8. The start phase ``k_abs t_w mod 24576`` is formed one bit per cycle in 15
cycles while the previous window runs, and the first antenna's offset phase ``q0`` is added to it
(see "Frequency offset pre-rotation"). The coefficient ``c0 = P C`` of the lane's first antenna is
formed once (4 MULT18X18D), the second antenna's ``c1`` is ``c0`` turned by ``phasor(q1 - q0)`` (4),
the two offset phases take 2, and each antenna has a product of its own (4 each), 18 per combine.

The updates pass through twelve stages with no stall after S0. The recurrence is the accumulator
read-modify-write:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - issue counters
   * - S1, S2
     - weight and phasor reads
   * - S3
     - ``P`` and ``C`` registered
   * - S4, S5
     - ``P C`` products, then ``c0`` rounded and saturated, bin read in both bin buffers
   * - S6, S7
     - ``c0 R`` products, then ``c1`` saturated, bins registered
   * - S8
     - ``c X`` products, accumulator read, key compare with S9 and S10
   * - S9
     - product rounded, addend chosen, add
   * - S10
     - sum registered and written back
   * - S11
     - sum held one more cycle, grid hand-over on the last update

The addend at S9 is chosen in this order: zero for tap 0 of every tone in the first window of a
grid (no clear pass), the S10 sum when the update one ahead has the same key ``{bank, tone}``, the
S11 sum when the update two ahead has it, else the SRAM word. An update three or more cycles behind
reads the written word from the SRAM. Where a forward applies the S8 read is not made, because a
block RAM read of the word being written returns no defined data. In normal traffic the taps of a
tone use the S10 forward, and a weight write (which holds the issue for one cycle) spreads them onto
the S11 forward and the SRAM path. The read, write and forward distances are those of the
ten-stage pipeline before the frequency offset, which the protocol model
``murphi/combine_pipeline.m`` follows, so the model still applies with its stages renumbered.

Each antenna has two accumulator banks of ``KA`` words ``{re[31:0], im[31:0]}`` that alternate
between grids. A ``first_of_grid`` window starts only if the other bank is free. The last window of a
grid hands its bank to the correction with ``grid_ready``, and the correction frees it when done.
The lane saturation flags of both slots are ORed per antenna at every window start and handed over
with ``grid_ready``. They are copied when the last window issues its last update, because the next
grid can start before the hand-over.
The correction reads the bank port in any cycle the combine does not. The core registers the
accumulator words on their way to the correction, so its read latency is two cycles, because the
accumulator block RAM output crossing the device to the correction's shift was the core's worst
path (15.2 ns) once the bin buffers grew. The combine reads a bin at word ``320 x slot`` plus its
offset in the slot.

The phasor ROM holds entries 0 to 3,071 of ``round(2^16 exp(-j 2 pi p / 24576))`` in two ROMs of
2,048 and 1,024 words. Entry 3,072 (45 degrees) is a constant, because a 3,073rd word would cost a
further block. Every other phase is rebuilt by folding and turning by ``-j``.

ICI correction
~~~~~~~~~~~~~~

The correction takes the grid records in order and works on the held bank in three steps:

#. Exponent pass. The ``KA`` words of both antennas are read once and ``e`` of each antenna is
   found from the redundant sign bits.
#. Tone loop, antenna 0 then 1. Tone ``k`` takes ``G = W/4`` = 16 cycles of four complex MACs
   (16 MULT18X18D). The ``W`` = 64 mantissas of a tone sit in a ring that turns by four taps per
   cycle and by five on the last cycle of a tone, when the next mantissa enters. ``W`` extra tones
   fill the ring before tone 0.
#. Output. The 839 tones go into a grid buffer, so the exponent and the saturation flag are in the
   header before the first tone leaves.

The lane saturation flags wait with their bank in the correction's two-entry queue. An antenna
grid whose flag is set leaves with header flag bit 5 and is counted in ``SAT_GRIDS``. A dropped
grid discards its flags with its bank.

``H`` is held in four memories (one per tap modulo 4) of two banks of 16 row classes, so one read
gives four taps. Formats 0 and 1 take the row of a tone from the row-class map of the bank. A
format 3 tone ``k`` takes row ``12 + (k mod 3)``, formed from a counter, because one map per bank
cannot serve formats 0 and 3 from the same bank (a format 3 grid through format 0's map is
-28.4 dB against -61.6 dB with its own rows). A bank holds the 12 rows of format 0 or 1 and the 3
rows of format 3. The shift is ``SH0`` or ``SH1`` in formats 0 and 1 and ``SH0_F3`` or ``SH1_F3``
in format 3. The two lanes share the grid stream. A lane keeps it for a whole antenna grid, the
order of the lanes is free and each lane sends antenna ``2l`` before ``2l + 1``.

Table banks
~~~~~~~~~~~

The window lists, combine weights, ``H``, row classes, shifts, list counts and rows-loaded flags are
held in two banks. Each bank keeps one bit per ``H`` row, set when the row's last word (tap 63) is
stored. The bank's flag of formats 0 and 1 is set when rows 0 to 11 are all written, and its flag
of format 3 when rows 12 to 14 are. Only the table reset clears them. The rule relies on the host
writing each row's words in order from its start, as the port's linear stream does, and a row
written in part without its last word is not counted.
An occasion holds the bank of its descriptor from the cycle the descriptor is taken until both
corrections have finished, and the combine reports the weight banks that a window still reads. A
table word, ``SH`` or count written to a bank in use is refused: the table keeps its contents, the
port address still moves on and ``CORE_ERRORS[0]`` is set. A write in the cycle a descriptor for
that bank is taken is refused too. An ``H`` row or a row class from 16 to 31 is refused in every
bank, because the correction holds only 16 rows per bank and an aliased write would overwrite a row
in use.

Registers (target 3, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map, the table ports and the settings that a core reset keeps are defined in
Interfaces, "Core registers (target 3)".

Generic memories
~~~~~~~~~~~~~~~~

The core instantiates only ``prach_sram_dp`` (simple dual port, read registered one cycle after
``re``, old data on a read of the word being written unless ``READ_OLD`` = 0), ``prach_sram_sp``,
``prach_rom`` (loaded with ``$readmemh``) and ``prach_clock_gate``. ``rtl/core/lib`` holds their
behavioural models and ``rtl/fpga/lib`` the FPGA versions, which Yosys maps to DP16KD.
The FPGA clock gate passes the clock open, so every register behind a gate also uses its enable. A
block RAM gives no defined word when one port reads the address the other writes, so Yosys adds a
write delay and bypass for ``READ_OLD`` = 1. A user that never reads the word it writes sets
``READ_OLD`` = 0, and the simulation model then prints an ``ERROR`` line for such a read.

36-bit block RAM mode
~~~~~~~~~~~~~~~~~~~~~

Yosys maps a ``prach_sram_dp`` of at most 512 words and 19 to 36 bits, or each 36-bit column of a
wider one, to a DP16KD with ``DATA_WIDTH_A`` and ``DATA_WIDTH_B`` of 36, written through port A and
read through port B. The design holds 22 such blocks, all in the core: the line memories of FFT
stages 2 to 5, the bin buffers, the ICI history and the list memory. The word is split as follows.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Write pins
     - Read pins
   * - 17:0
     - DIA0 to DIA17
     - DOA0 to DOA17
   * - 35:18
     - DIB0 to DIB17
     - DOB0 to DOB17

nextpnr-ecp5 keeps this cell as it is, and for a one-block design it writes ``MODE`` ``PDPW16KD``
with ``PDPW16KD.DATA_WIDTH_R`` 36, the only 36-bit setting that the Trellis database has for an
EBR. The packer turns a PDPW16KD instance into the same DP16KD form, with DI0 to DI17 on DIA, DI18
to DI35 on DIB, DO0 to DO17 on DOB and DO18 to DO35 on DOA.

The two tools agree, because PDPW16KD does not return on DO\ *n* the bit written on DI\ *n*.
Lattice's IPexpress generator (SCUBA) wires the low half of the word to DI0 to DI17 and reads it
on DO18 to DO35, and the PDPW16KD mapping of Yosys before ``memory_libmap`` did the same. Through
the packer both put the low half on DIA and DOA, as the current mapping does. A PDPW16KD wired bit
for bit reads its halves swapped, which ``fifo_ram`` did while it placed PDPW16KD. We read these
sources:

* Yosys 0.69, ``techlibs/lattice/brams_16kd.txt`` and ``techlibs/lattice/brams_map_16kd.v``
  (``$__DP16KD_`` and ``$__PDPW16KD_``). ``techlibs/lattice/cells_sim_ecp5.v`` declares DP16KD as
  a black box, so Yosys itself models no order.
* Yosys, ``techlibs/ecp5/brams_connect.py`` at commit 7a1538c, which wrote ``bram_conn_36.vh``
  with DO0 to DO17 on bits 35:18 of the read word and DO18 to DO35 on bits 17:0.
* nextpnr, ``ecp5/pack.cc``, ``pack_ebr``. The installed nextpnr-ecp5 0.11.1 packs the same way.
* Project Trellis 1.4-12-ge821bcb, ``database/ECP5/tiledata/MIB_EBR0/bits.db`` and
  ``MIB_EBR1/bits.db`` (``EBR0.MODE``, ``EBR0.DP16KD.DATA_WIDTH_A``,
  ``EBR0.PDPW16KD.DATA_WIDTH_R``).
* The SCUBA netlist of Lattice Diamond 3.11.2 for a 512 x 32 ECP5 FIFO in the public repository
  Infineon/sx3_testpattern (``remote_files/sources/IP/gpif_fifo/gpif_fifo_ip/gpif_fifo_ip.v``),
  which connects ``Data[n]`` to DI\ *n* and ``Q[17:0]`` to DO18 to DO35.

The order on the device therefore rests on the generator's wiring and on nextpnr's pin names for
the EBR, which every block RAM connection of the flow also relies on. No board test has been made.

A word of the 36-bit mode fills two INITVAL rows, and Yosys puts its low half in the even row.
Which of the two rows the mode reads on DOA is in none of these sources, and a RAM written at 36
bits never depends on it. ROMs therefore stay out of the 36-bit mode. ``prach_rom`` marks its
memory ``narrow_ebr``, and ``flow/narrow_rom.ys`` maps the marked memories to DP16KD at 18 bits or
less before ``synth_ecp5`` maps the rest. It doubles the logic cost of a ROM bit, so that a ROM of
19 to 36 bits stays in block RAM or in logic as it did in the 36-bit mode. The twiddle tables of
FFT stages 2 and 3 (256 and 64 words) now take two blocks each.

.. list-table::
   :header-rows: 1

   * - ``make synth``
     - 36-bit ROMs
     - ROMs at 18 bits
   * - EBR of 208
     - 144
     - 148
   * - blocks at 36 bits, with INITVAL
     - 26, 4
     - 22, 0
   * - EBR per FFT lane (``make utilization``)
     - 18
     - 20
   * - LUT4
     - 25,732
     - 25,759

``scripts/check_ebr_modes.py`` runs in ``make synth`` and fails a netlist that sets INITVAL on a
block at 36 bits. It failed on the four twiddle blocks of the earlier synthesis.
``tests/test_check_ebr_modes.py`` synthesizes and packs the cases in ``tests/cases/ebr`` and fails
if Yosys moves a half to other pins or if nextpnr packs the generator's wiring of PDPW16KD onto
other pins than the inferred memory.

Self-test memories
~~~~~~~~~~~~~~~~~~

The host registers hold a 512 x 36 RAM and an initialised 512 x 36 ROM (``host_test_mem`` in
``rtl/host``, in ``clk_host``), one DP16KD each, both in the 36-bit mode. The host reaches them as
``TEST_RAM`` and ``TEST_ROM`` with bits 35:32 in ``HOST_TEST_HIGH`` (Interfaces, "Host registers
(target 0)"). Their readings on the first board settle what the tools cannot: whether a word
written at 36 bits returns with its halves in place, and which INITVAL row the mode reads on each
half.

The RAM is inferred like ``prach_sram_dp``, with one write and one read port, and ``synth_ecp5``
maps it to the 36-bit mode as it does the core's RAMs. A ROM has no write port, so ``synth_ecp5``
would read its 36 bits through both ports of a block at 18 bits. The ROM is therefore marked
``wide_ebr``, and ``flow/narrow_rom.ys`` maps it with ``flow/wide_ebr.txt``, which offers only
Yosys's ``$__PDPW16KD_`` with 36 bits on both ports. The block is
``u_host.u_regs.u_test_mem.rom.0.0``. ``make synth`` passes that name to
``scripts/check_ebr_modes.py --self-test-rom``, which fails if the block is missing, is not at
36/36 bits or has no INITVAL, and still fails on any other initialised block at 36 bits.

INITVAL row ``r`` (0 to 1,023) holds an 18-bit code of ``r``: a bijection of the row number in bits
17:8 and eight check bits. Word ``n`` is rows 2n (bits 17:0) and 2n + 1 (bits 35:18), the order in
which Yosys fills INITVAL. ``scripts/test_rom.py`` writes the words to ``rtl/host/test_rom.hex``,
checks that the file is current (``--check``, in pytest), prints the readings below
(``--readings``) and names the rows of any reading (``--decode``). A first ROM with the row number
in plain binary lost all its constant and address-equal columns to logic in synthesis (18 LUTs and
a flip-flop beside the block), so no column of the code is constant or equal to an address bit.

.. list-table::
   :header-rows: 1

   * - Rows read on bits 17:0 and 35:18 of word n
     - ``TEST_ROM`` 0x400
     - 0x401
     - 0x5FF
   * - 2n and 2n + 1 (the tools' order)
     - 9 3DDDE4BB
     - 3 6FBC8433
     - E F0DA727A
   * - 2n + 1 and 2n
     - 7 92EE4F77
     - 2 10CCDBEF
     - 9 C9EBBC36
   * - n and n + 512
     - 8 C159E4BB
     - B EC4A4F77
     - E F0DB409B
   * - n + 512 and n
     - 7 92EE3056
     - 9 3DDEFB12
     - D 026FBC36

Each entry is ``HOST_TEST_HIGH`` read after the word, then the word. For the RAM, the host writes
``HOST_TEST_HIGH`` 0xF and ``TEST_RAM`` word 0 as 0xFFFC0000, then 0x0 and word 1 as 0x0003FFFF,
and reads both back. Read as written, word 0 gives 0xF FFFC0000. With the halves crossed between
the write and read pins it gives 0x0 0003FFFF, and word 1 the other. The two results together say
what to change.

.. list-table::
   :header-rows: 1

   * - RAM
     - ROM rows
     - Meaning
     - Change
   * - as written
     - 2n, 2n + 1
     - the tools' order holds for written words and for INITVAL
     - none. ROMs may then take the 36-bit mode: ``prach_rom`` in ``rtl/fpga/lib`` drops
       ``narrow_ebr``, which gives back the 4 EBR of the twiddle tables
   * - as written
     - 2n + 1, 2n
     - the mode reads the odd row on DOA
     - ROMs stay out of the mode (``narrow_ebr``, ``flow/narrow_ebr.txt``). To let them in, the Yosys
       mapping must swap the two rows of every word in the INITVAL of a block at 36 bits
   * - as written
     - n and n + 512, either order
     - the mode splits a word across the two halves of the array
     - as above, with the rows of word n placed at n and n + 512 in the mapping
   * - halves crossed
     - 2n, 2n + 1
     - DIA is read on DOB, and the read side follows INITVAL
     - the 22 RAMs of the core fail. ``rtl/fpga/lib`` instantiates DP16KD for 19 to 36 bits with DIA
       and DIB crossed, and the DP16KD model of ``tb/models/netlist`` takes the board's order
   * - halves crossed
     - 2n + 1, 2n
     - DOA and DOB are crossed against nextpnr's names
     - as above with DOA and DOB crossed, which also puts the ROM right
   * - any other
     - any other, or rows not decoded
     - the mode does not behave as the tools assume
     - the core's RAMs must leave the mode (``narrow_ebr`` on ``prach_sram_dp``, 22 more EBR, over the
       150 of the requirements), and the reading is recorded

The host unit testbench runs ``host_test_mem`` twice: as RTL, and as the netlist that the synthesis
flow maps from it (two DP16KD at 36/36 bits and nothing else), on the DP16KD model of
``tb/models/netlist``, which reads the even row of a 36-bit word on DOA. Both read all 512 ROM words
as ``rtl/host/test_rom.hex`` holds them and return 512 written RAM words with all 36 bits, so the
mapped cells give the first row of the table in the tools' own order. With the model's rows swapped
the netlist run fails on all 1,024 words.

Combine and correction algorithm
--------------------------------

The grid target for absolute tone ``k`` is the direct transform
``D[k] = sum over n < R N of x[n] exp(-j 2 pi k n / N)`` with ``N`` = 24,576 and ``R`` sequence
repeats (format 1 gives one grid, the sum of its two sequences). The plan's structure (two nearest
bins per tone and a 64-tap band) reaches only -9.6 dB in format 0 and -17.0 dB in format 1. Two
effects cause this. The rectangular symbol windows leak with ``1/d`` tails, and the 2,192-sample
symbol spacing couples tones about 11.2 apart. In format 0 the prefixes also leave 1,600 of the
24,576 sequence samples outside every symbol window, and 44 directions of the 839-tone signal then
keep under a tenth of their energy inside the windows, so no banded correction recovers them.

We therefore cover the sequence with overlapping windows whose weights form a partition of unity.
Window ``w`` starts at ``t_w`` with weight ``q_w(m)``. If the weights sum to one over the sequence
and ``X_w`` is the FFT of the masked window input,

``D[k] = sum over w of exp(-j 2 pi k t_w / N) sum over b of X_w[b] Q_w(k/12 - b)``,
``Q_w(v) = (1/L) sum over m < L of q_w(m) exp(-j 2 pi v m / L)``, ``L`` = 2,048.

The sum over ``b`` is exact over all 2,048 bins. For a smooth ``q`` the kernel ``Q`` falls off fast,
so the combine keeps the 4 bins ``b = floor(k/12) - 1 + j`` with weights
``C[class][r][j] = Q_class(r/12 + 1 - j)``, ``r = k mod 12``. Neighbouring windows cross over
``T`` samples with ``f(t) = sin^2(pi t / 2)`` rising and ``1 - f`` falling. Between a symbol and its
prefix window ``T = 1024 - cp/2`` (952 or 944). The sequence edges are applied by the mask, never
by ``q``, so a weight may take any value where its input is masked. The eight window classes differ
only in rise and fall length:

.. list-table::
   :header-rows: 1

   * - Class
     - Rise, fall
     - Used for
   * - 0
     - 816, 952
     - format 0, symbol 1
   * - 1
     - 952, 952
     - symbols and prefix windows between 144-sample prefixes
   * - 2
     - 952, 944
     - last symbol of a slot
   * - 3
     - 944, 944
     - prefix window on a 160-sample prefix
   * - 4
     - 944, 952
     - first symbol of a slot
   * - 5
     - 952, 784
     - format 0, symbol 12
   * - 6
     - 1096, 952
     - format 1, first symbol
   * - 7
     - 952, 1096
     - format 1, end window

Four taps leave about -28 dB (format 0) and -37 dB (format 1). The remainder couples tones about
22.4 apart, because the windows repeat every 1,096 samples (24,576 / 1,096 = 22.4). A 64-tap band
covers that first order. ``H`` is fitted by least squares per row class ``(7 + k) mod 12`` over white
input on the 839 tones, one table per format (one shared table reaches only -32 dB).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``J``
     - 4
     - ``KA J`` must stay below the 4,384 cycles of a symbol
   * - ``W``
     - 64
     - the largest band the correction unit holds
   * - ``UM``
     - 32
     - ``W/2``, so the first tone has all its taps
   * - ``KA``
     - 902
     - ``839 + W - 1``, so the last tone has all its taps
   * - ``NB``, ``BM``
     - 96, 12
     - the taps read bins ``band_start - 4`` to ``band_start + 75``, 8 spare each side
   * - row classes
     - 12 of the 16 held
     - ``(7 + k) mod 12``
   * - ``C``
     - 8 classes x 12 x 4, value ``C / 2^16``
     - one class list for both formats
   * - ``H``
     - 12 x 64 per format, value ``H / 2^16``
     - largest component 65,535
   * - ``SH``
     - 18
     - the grid is ``m/4``, so an 18-bit mantissa fits 16 bits

We measured three structures on 24 test preambles per format (ZC roots 1, 22, 129, 300, 500 and
837 with cyclic shifts, band starts 100, -36, 1000 and -600, delays 0, 1, 37, 1111, CP/2 and CP),
in ideal arithmetic and in the interface arithmetic at both ends of the input level range (-12 and
-55 dBFS, see "Input levels"). The table gives the worst preamble.

.. list-table::
   :header-rows: 1

   * - Structure
     - Format 0
     - Format 1
     - Fits
   * - symbol windows, ``J`` = 2, ``W`` = 64 (plan)
     - -9.6 dB
     - -17.0 dB
     - yes
   * - masked symbol windows, ``J`` = 4 joint fit, ``W`` = 256
     - -11.4 dB
     - -28.3 dB
     - no, 12 EBR
   * - crossfade windows, ``J`` = 4, ``W`` = 64 (chosen)
     - -38.5 dB
     - -42.0 dB
     - yes
   * - crossfade windows, ``W`` = 96
     - -40.3 dB
     - -43.4 dB
     - no, the correction holds 64 taps

In ideal arithmetic the chosen structure reaches -41.5 dB in format 0 and -46.3 dB in format 1, and
the worst figures above are those at -55 dBFS. Because the mask removes the samples outside the
sequence, the error changes by under 0.3 dB with the delay. The tones halfway between bins
(``k mod 12`` near 6) are the worst, at -40.9 dB in format 0 and -44.3 dB in format 1. Through the
bit-exact model the full cases give -41.67 to -41.96 dB (``f0_full``) and -46.35 to -46.45 dB
(``f1_full``) on the four antennas.

``H`` is fitted to input that is the same in both sequences of format 1. The part of the input
that alternates in sign between the two sequences cancels in the direct transform but not in the
corrected grid, so noise and frequency offsets raise the format 1 error. The probes below show the
effect.

Probes
~~~~~~

``python3 -m model.algorithm.probes`` runs the chosen structure through the bit-exact model on the
preamble of the level sweep (root 129, shift 13, band start -36, delay 37) with one impairment at a
time. The error is always measured against the direct transform of the same 16-bit samples, noise
and neighbours included. For a frequency offset it is divided by the power of the preamble's
transform without the offset, because in format 1 the transform of a preamble offset by half a
tone is zero. The worst fixed-point figures are:

.. list-table::
   :header-rows: 1

   * - Probe
     - Format 0
     - Format 1
   * - white noise across 30.72 MHz, -55 dBFS in the band, preamble 15 dB below to 20 dB above it
     - -38.5 dB
     - -29.4 dB, missed at 0 dB SNR and below
   * - white noise at -26.7 dBFS in the band (-12 dBFS in all), SNR -15 to +10 dB
     - -41.4 dB
     - -29.8 dB, missed at 0 dB SNR and below
   * - frequency offset 0 to +-625 Hz and 1,250 Hz at -30 dBFS, 625 Hz at -55 dBFS
     - -38.8 dB
     - -29.5 dB, missed from 312.5 Hz
   * - QPSK PUSCH symbols on 24 bins each side of the band or on the rest of the 106-block carrier,
       at the preamble's spectral density and 10 dB above it
     - -39.8 dB
     - -39.0 dB

SNR is the preamble power over the noise power in the 839-tone band. The per-antenna pre-rotation
of the later change must cover offsets of +-625 Hz, half the tone spacing. An offset of a whole
number of tones moves the preamble onto other tones of the grid, which the grid already holds
(1,250 Hz gives -41.8 and -46.4 dB), so only the remainder has to be turned back. Format 0 is
unaffected by an offset in that range. In format 1 the error rises from -46.4 dB at no offset to
-40.4 dB at 100 Hz, -35.5 dB at 200 Hz and -29.5 dB at 625 Hz. Noise repeated in the second
sequence gives -46.3 dB, and noise negated there -29.3 dB. The ideal figures agree with the fixed
point to 0.4 dB, so the cause is the correction and not the arithmetic.
The records of every row and their limits are in ``runs/algorithm/probes.json``.

Frequency offset pre-rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has a frequency offset register. The combine turns that antenna's contribution back by
the offset, so that a preamble received ``f`` Hz off gives the grid of the same preamble without
the offset. For samples ``x[n] exp(j 2 pi delta n / N)``, with ``delta = f / 1250`` in tones and
``n`` counted from the first sample of the sequence, the target is the direct transform of
``x[n]`` alone, which is ``D`` taken at ``k + delta``. Put into the window sum above,

``D[k + delta] = sum over w of exp(-j 2 pi (k + delta) t_w / N) sum over b of X_w[b] Q_w((k + delta)/12 - b)``.

The offset therefore has two parts. The phase of each window moves by ``2 pi delta t_w / N``, which
is a constant per window and antenna. Inside each window the spectrum moves by ``delta / 12`` of a
bin, which would change every weight. We turn only the phase, and take it at the window centre
``T = t_w + 1024`` instead of its start. The shift inside the window is then a phase ramp of at most
+-7.5 degrees about the centre, and the ramps of two overlapping windows largely cancel, because
their weights cross over where their ramps have opposite signs. A table of shifted weights per
antenna would need a second coefficient product per antenna and would cost more than the tenth of
the combine's logic that the change may take. ``python3 -m model.algorithm.offset`` measures each
part in float on the sweep preamble, against the transform of the preamble without the offset:

.. list-table::
   :header-rows: 1

   * - Offset
     - No pre-rotation
     - Window phase from its start
     - Window phase from its centre (built)
     - Centre phase and the shift inside the window
   * - format 0, 100 Hz
     - -10.8 dB
     - -32.9 dB
     - -41.5 dB
     - -41.8 dB
   * - format 0, 625 Hz
     - +3.0 dB
     - -17.6 dB
     - -36.8 dB
     - -40.9 dB
   * - format 1, 100 Hz
     - -5.9 dB
     - -33.3 dB
     - -46.3 dB
     - -46.4 dB
   * - format 1, 625 Hz
     - 0.0 dB
     - -17.7 dB
     - -44.1 dB
     - -46.0 dB

At 625 Hz the shift inside the window leaves about -38.5 dB of error of its own in format 0, which
adds to the structure's -41.8 dB, and about -48 dB in format 1. The window phase is what made format
1 miss the target before, because its two sequences are 24,576 samples apart.

The bit-exact core then runs the 24 test preambles of the study at -12 and -55 dBFS with four
different offsets on the four antennas of one occasion (+625, -625, +312.5 and -312.5 Hz, and
-625, +625, +100, -100 Hz, each antenna of a lane taking both signs), against the direct transform
of the same 16-bit samples with the offset removed. The worst figures over the preambles are:

.. list-table::
   :header-rows: 1

   * - Offset
     - Format 0, -12 dBFS
     - Format 0, -55 dBFS
     - Format 1, -12 dBFS
     - Format 1, -55 dBFS
   * - 0 Hz
     - -41.54 dB
     - -38.45 dB
     - -46.34 dB
     - -41.97 dB
   * - +-100 Hz
     - -41.31 dB
     - -38.09 dB
     - -46.25 dB
     - -41.93 dB
   * - +-312.5 Hz
     - -39.71 dB
     - -37.33 dB
     - -45.60 dB
     - -41.69 dB
   * - +-625 Hz
     - -36.66 dB
     - -35.32 dB
     - -43.87 dB
     - -41.03 dB

Every figure meets -35 dB. The corner of the range, format 0 at 625 Hz and -55 dBFS, keeps 0.32 dB
in hand. With every register at zero the grids are those of the release without the offset, bit
for bit. A register that misses the true offset leaves a residual offset over the whole sequence,
and the error then grows fast. The worst figures over the same preambles are:

.. list-table::
   :header-rows: 1

   * - Setting error
     - Format 0, -12 dBFS
     - Format 0, -55 dBFS
     - Format 1, -12 dBFS
     - Format 1, -55 dBFS
   * - 10 Hz
     - -29.67 dB
     - -29.31 dB
     - -25.49 dB
     - -25.40 dB
   * - 50 Hz
     - -16.72 dB
     - -16.72 dB
     - -11.69 dB
     - -11.68 dB
   * - 100 Hz
     - -10.77 dB
     - -10.77 dB
     - -5.85 dB
     - -5.85 dB

These figures, at offsets of +-312.5 and +-625 Hz, are what an estimator upstream must reach. To
hold -35 dB, scaling these figures with the square of the setting error, the setting must be within
about 3 Hz, and within about 1.6 Hz at the corner of format 0 at 625 Hz and -55 dBFS.

Offset register
~~~~~~~~~~~~~~~

The register holds ``delta`` in units of 2^-12 tone (1,250 / 4,096 Hz, 0.305 Hz), 13 bits in two's
complement, so +-625 Hz is +-2,048 and the register reaches -1,250 to +1,249.7 Hz. Its rounding
leaves a residual offset of at most half an LSB, ``e`` = 1.2 x 10^-4 tone. The residual phase starts
at zero at the first sample of the sequence and grows to ``phi = 2 pi e R`` over its ``R N``
samples. Its error power relative to the signal is ``phi^2 / 3`` in format 0, -67.1 dB, and
``13 phi^2 / 48`` in format 1 (``R`` = 2), where the two sequences are summed, -62.0 dB. The same
formulas give the setting-error rows above within 0.1 dB. The window phase
``q = floor(f T / 4096)`` is truncated to a whole step of 2 pi / 24,576, which adds phase noise of
2.6 x 10^-4 radians at most, below -75 dB. Twelve bits would reach only +624.7 Hz, and an LSB of
2^-10 tone would already leave -49.9 dB in format 1, so 13 bits at 2^-12 tone is the smallest
format that holds the whole range with the rounding 27 dB below the target. At the corner of format
0 at 625 Hz and -55 dBFS the rounding moves -35.32 dB by 0.003 dB.

``FREQ_OFS01`` and ``FREQ_OFS23`` are words of the bridge's schedule shadow (Interfaces, "Bridge
registers"). They are latched at arm like the band start and travel in the descriptor, so both
replay passes and every window of an occasion use the offsets of its arm. A host-loaded file takes
them when its load starts. Unlike the other schedule words, a write to them neither withdraws an arm
nor holds the next one back, because no check of the schedule depends on them. An offset written
while armed therefore applies from the next arm, and the armed occasion is served with the old one. Lane ``l`` serves
antennas ``2 l`` and ``2 l + 1``. The combine takes the window centre from the list entry
(``t_w + 24576 turn + 1024``), forms ``q0`` and ``q1`` with two multipliers while the window's start
phase is formed, adds ``q0`` to the start phase of the lane's first antenna and reads
``phasor(q1 - q0)`` from the phasor table in the start cycle, when no update reads it. The turn
``R`` enters the product registers together with ``c0`` at the edge from S5 to S6. It changes at
the end of the fifth cycle after the start, after the last update of the previous window has left
S5 and before the first update of the new one reaches it.

``turn`` is written by the list generator as ``floor((start - s0) / 24576)`` for a window that
starts at ``start`` in a capture whose sequence starts at ``s0``, next to
``t_w = (start - s0) mod 24576``. The chosen lists have ``turn`` -1 on the first window of format 0
and on the first two of format 1, 1 from 46,240 (pass 0) and 47,336 (pass 1) of format 1 on, and 0
elsewhere, so ``T`` runs from 208 to 24,336 in format 0 and from -96 to 49,272 in format 1. The
field is two bits in two's complement and every value is taken as written, -2 included. The core
does not check it against the start and ``t_w``. A wrong ``turn`` is harmless with the offsets at
zero and turns every window it touches by a whole ``2 pi f / 1250`` otherwise. The second
antenna's coefficient is the first one's turned by that phasor (Interfaces, "Combine").

The registers are in the memory domain, so a core reset alone keeps them, and the next armed
occasion uses them. A memory reset, the reset button and a loss of lock of the system PLL (which
clocks the memory domain) return them to zero together with the rest of the schedule, which the host
must then write again. A window cut by any of these resets is lost with its grid, as before.

Input levels
------------

0 dBFS is the power of a full-scale complex tone on the 16-bit link samples, an rms of 32,768. The
core has to reproduce the direct transform for the whole range of band contents that a radio
delivers. We derive that range from three assumptions, which must be checked against the radio:

* A1. The front end's gain control holds the received signal 12 dB below full scale, the usual
  crest-factor back-off for OFDM, so its rms is -12 dBFS.
* A2. PUSCH fills a 20 MHz carrier of 106 resource blocks, 1,272 subcarriers or 19.08 MHz.
* A3. Uplink power control keeps PUSCH at most 30 dB above the thermal noise.

The preamble occupies 839 tones of 1.25 kHz, 1.049 MHz or 1/18.2 of the carrier (12.6 dB). A
preamble alone in an empty carrier takes the whole back-off and arrives at -12 dBFS, the top of the
range. A preamble at the spectral density of PUSCH arrives at -12 - 12.6 = -24.6 dBFS. The band
also holds the thermal noise, which by A3 lies at least -24.6 - 30 = -54.6 dBFS in the band. A
weaker preamble can still be detected under that noise, but its grid is then compared with the
transform of the noisy samples, and the band holds at least -55 dBFS.

The 35 dB target therefore applies to the test preambles from -55 to -12 dBFS. A preamble below
-55 dBFS is covered by the noise probe, where it arrives with the noise floor. Each dB of PUSCH
signal-to-noise ratio above A3 lowers the floor by one dB.

Legal 16-bit input above the range can saturate the FFT lane (see "Numeric formats"). The grid
then carries header flag bit 5 and is counted in ``SAT_GRIDS``. The flag is set by a single
saturated lane word, before the error shows (root 581 at -7.5 dBFS still gives -41.8 dB, and
-31.8 dB at -5 dBFS). Host-loaded sample files never pass the gain control of A1, so the flag is
the only sign that such a file was too loud.

Numeric formats
---------------

The bit-level arithmetic is in Interfaces, "Core numeric formats". The scale follows
from it:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample
     - 16-bit two's complement I and Q, sign-extended to 18 bits
   * - FFT lane
     - 18-bit datapath, full sums on stages 0 to 2, halving with rounding on stages 3 to 10, gain
       1/256. Twiddles 18 bits, ``round(2^16 cos)``
   * - bin width, tone spacing
     - 15 kHz, 1.25 kHz (12 tones per bin)
   * - phasor, weight ``C``, coefficient ``c``, ``H``
     - 18-bit complex, value ``/ 2^16``
   * - product into the accumulator
     - ``(c X + 2^11) >>> 12`` per component
   * - accumulator
     - 32-bit two's complement per component, the direct transform divided by 16
   * - block exponent ``e``
     - 0 to 14 per antenna and grid, mantissa ``acc >>> e`` in 18 bits
   * - tone sum
     - 44 bits
   * - grid
     - ``sat16((s + 2^(SH-1)) >>> SH)`` per component
   * - grid scale
     - grid value x ``2^E`` is the direct 24,576-point transform in input LSBs, ``E = e + SH - 12``

The lane scaling is set by the input range. Every halving rounds once, and the signal power at a
stage falls by half with each halving before it, so the last stages dominate the rounding error
and every halving left out raises the signal by 6 dB against the roundings after it. Stages 0 to 2
keep their full sums. Keeping the full sum on stage 3 as well would gain another 3.7 dB at
-60 dBFS, but the test preambles at -12 dBFS would then come within 0.4 dB of full scale at
stage 3.

The margin at the top of the range is about 4 dB, as measured on the headroom cases of
``python3 -m model.algorithm.budget --headroom``. The 24 test preambles alone show 5.8 dB. The
design review (row N2) swept 4,000 format 0 and 1,500 format 1 preambles of random root, cyclic
shift, band start and delay, and its two worst cases, a single preamble and a mixture of four, are
kept as the headroom cases. The sweep itself is not in the repository. The largest lane words at
-12 dBFS in format 0 are:

.. list-table::
   :header-rows: 1

   * - Input at -12 dBFS
     - Largest word
     - Step
     - Margin
   * - 24 test preambles
     - 67,198
     - stage 2
     - 5.8 dB
   * - white noise
     - 74,648
     - twiddle 1
     - 4.9 dB
   * - root 581, shift 724, band start 580, delay 1,649
     - 79,059
     - stage 2
     - 4.4 dB
   * - four preambles of root 760, shifts 524, 625, 747 and 257, delays 2,092, 1,017, 50 and 479,
       band start 100, equal power
     - 82,141
     - twiddle 1
     - 4.1 dB

A tone saturates the lane above -6 dBFS, and root 581 from -7.6 dBFS. Halving stage 2 would give
back 6 dB at the top of the range but lose them at -55 dBFS, so the scaling stays, and saturation
is reported in the grid header instead (see "Input levels").

The accumulator scale is the lane gain 1/256 times the product scale ``2^16 / 2^12``, that is 1/16.
A product component is at most ``2^35 / 2^12 = 2^23``, and an accumulator takes ``J`` products
from each of at most 46 windows, 184 in all, so it stays below ``1.6 x 10^9``, inside 32 bits,
even with a saturated lane. A preamble at -12 dBFS fills about 20 bits. An exponent range of
0 to 14 with an 18-bit mantissa spans all 32 bits. In the tone sum a mantissa and a coefficient are
at most ``2^17``, a complex product component stays below ``2^35`` and 64 taps below ``2^41``. With
``SH`` = 18 and a main tap near ``2^16`` the grid is about a quarter of the mantissa, so
``E = e + 6``.

``python3 -m model.algorithm.budget`` splits the error of the level sweep preamble into the share
of every rounding point, each carried through the rest of the datapath in float. In format 0:

.. list-table::
   :header-rows: 1

   * - Share
     - -12 dBFS
     - -55 dBFS
     - -60 dBFS
   * - structure and tables (float datapath, integer tables)
     - -41.8 dB
     - -41.8 dB
     - -41.8 dB
   * - lane stages 10, 9 and 8
     - -88.4, -91.5, -94.2 dB
     - -45.5, -48.0, -51.0 dB
     - -40.9, -43.2, -45.8 dB
   * - combine products
     - -101.2 dB
     - -57.9 dB
     - -53.0 dB
   * - grid rounding
     - -96.5 dB
     - -65.5 dB
     - -60.6 dB
   * - total
     - -41.8 dB
     - -38.7 dB
     - -35.4 dB

The level sweep of the same preamble gives these totals (``runs/algorithm/table.md``):

.. list-table::
   :header-rows: 1

   * - Input (dBFS)
     - 0
     - -6
     - -12
     - -30
     - -50
     - -55
     - -60
     - -65
     - -70
   * - format 0 (dB)
     - -17.2, saturated
     - -41.8
     - -41.8
     - -41.8
     - -40.6
     - -38.7
     - -35.4
     - -31.2
     - -26.7
   * - format 1 (dB)
     - -17.3, saturated
     - -46.5
     - -46.5
     - -46.4
     - -44.8
     - -41.9
     - -38.5
     - -34.2
     - -29.6

Grid output
-----------

The grid stream enters ``eth_grid_in`` in ``clk_core``. Tones go into a 1,024-word ``async_fifo``
and the header fields into a four-entry header FIFO, written with the last tone. A header on the
Ethernet side therefore means the whole grid is already in the tone FIFO, and a frame never runs
dry. The FIFO holds one grid (839 tones) and 185 tones of the next, and the core waits on
``grid_ready`` beyond that.

Each antenna grid leaves as three UDP/IPv4 frames of 280, 280 and 279 tones, in the format of the
Interfaces, "Grid output". The header carries the block exponent ``E``, so the absolute
grid is rebuilt from the packets alone, and the frequency offset that the antenna's grid was turned
back by, from the record of its occasion, so the host can tell which setting a grid used. A frame of ``n`` tones is ``78 + 4 n`` bytes from the
destination address to the FCS. With preamble, SFD and a 12-byte gap a grid takes 3,650 byte times,
29.2 us at 1 Gb/s, and the four grids of an occasion take 117 us.

* The IPv4 checksum is summed under the preamble. Addresses and ports are taken at the start of
  each frame, so a write between two frames of a grid applies from the next frame.
* ``ETH_CTRL.enable`` is taken when a grid's header is read. While it is 0 every grid is read and
  discarded (``ETH_TX_DROPPED``).
* If the grid crossing is reset during a frame, the rest of the frame is sent as zero tones with the
  FCS inverted for receivers to drop it, and the rest of the grid is abandoned (``ETH_TX_CUT``).

RGMII transmit uses ODDRX1F cells on ``clk_eth_tx`` for TXD and TX_CTL and one on ``clk_eth_tx90``
for TXC, which places each TXC edge 2 ns into its nibble. The receive side takes RXD and RX_CTL
through DELAYF cells set by ``ETH_RX_DELAY`` into IDDRX1F cells on ``eth_rxc``, checks preamble, SFD
and the CRC residue, and counts a frame of at
least 64 bytes with a good FCS and no RX_ER as good, any other as bad. The MDIO master sends
Clause 22 frames at ``clk_eth_tx`` / 64 (1.95 MHz).

The five receive DELAYF cells share one setting. nextpnr-ecp5 writes only ``DELAY.DEL_VALUE`` for
a DELAYF or DELAYG and turns every named ``DEL_MODE`` into a fixed value of it (39 for
SCLK_CENTERED, in ``lookup_delay`` of ``ecp5/pack.cc``), so a USER_DEFINED cell with ``DEL_VALUE`` 39
configures the same delay as the former SCLK_CENTERED DELAYG. ``ETH_RX_DELAY`` is therefore an
absolute tap from 0 to 127, not a step from the named setting. ``eth_regs`` keeps the tap of the
cells, since they cannot be read, and while it differs from the setting it sets DIRECTION (1 for
down) and pulses MOVE for one cycle, one tap every four ``clk_eth_tx`` cycles. The Ethernet TX reset
holds LOADN low, which reloads 39 taps. The step controls come from ``clk_eth_tx`` and the cells
feed IDDRX1F cells on ``eth_rxc``, but no data bit crosses there, because the controls move the
delay and never reach Z. ``scripts/check_crossings.py`` therefore follows a DELAYF from A to Z
only.

Registers (target 4, ``clk_eth_tx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The addresses, counters and MDIO registers are defined in Interfaces, "Ethernet registers
(target 4)".

Host bridge
-----------

The host bridge runs in ``clk_host`` and serves the command protocol of Interfaces,
"Host protocol", one command at a time. It follows the FT232H 245 synchronous FIFO mode.
``clk_host`` is in phase with ``usb_clkout``, and every pin is registered on its rising edge.

* Reading takes a byte on every cycle. An eight-byte buffer keeps reading only while four entries
  are free, because two bytes can still arrive after ``usb_rd_n`` rises.
* Writing turns the bus round for one cycle and offers each byte for one cycle, again if
  ``usb_txe_n`` was high, so a byte leaves every two cycles (30 MB/s).
* Bytes to send win over bytes to receive, because a response must not wait behind a host that keeps
  sending.

An address is unmapped (status 2) when bits 31:28 are above 5 or bits 27:16 or 1:0 are not zero.
Unmapped words inside a target answer zero with status 0. A block access repeats the address of a
data port (``0x2000_F000``, the four core table ports and ``TRC_DATA``) and increments any other. A
block write that fails goes on reading its words but writes none, and its status is the first
failure. A block read sends its status with the first word, and a later failure sends that word and
the rest as zero and counts the failure, so the host reads ``HOST_TIMEOUTS``, ``HOST_REFUSED`` and
``HOST_FAIL_ADDR`` after a long block read.

Each of targets 1 to 5 has one ``host_xing``. The host side holds the request word and raises a
request level. The target side sees it through two flops, issues ``rb_req``, keeps ``rb_rdata`` at
``rb_ack`` and raises an acknowledge level, which the host side takes before lowering the request.

* An access waits until its target's crossing is up and idle, and its request leaves in the first
  host cycle in which both hold. An access sent while the domain is in reset therefore starts in
  the first host cycle in which the crossing is up after the release, and is answered normally.
* The time-out is 200 host cycles from the start of the access, waiting included. The access then
  ends with status 1 and is counted in ``HOST_REFUSED`` if the crossing is down, otherwise in
  ``HOST_TIMEOUTS``. A crossing that has sent the request finishes its handshake, and a later
  access to that target waits for it to be idle, so a late acknowledge is not taken for a newer
  request.
* A crossing that goes down after the request has left ends the access at once with status 1
  (``HOST_REFUSED``), because the request was lost with the crossing.
* The response is therefore bounded and formed in the host domain, also on a lost link clock. The
  status byte leaves at most 219 host cycles after the last command byte, against the 256 of the
  interface (unit testbench at the commit of this change, with the FIFO flags high on a sixth of
  the cycles).
* The slowest healthy access, to the core, takes about 28 host cycles.

A pulse bit of ``TOP_RESET`` holds its domain for 64 host cycles (1.07 us) and then releases it, so
the host can send the access that waits for the release straight behind the write. We set the
length as follows.

* Every reset is asserted asynchronously and each ``reset_sync`` holds it for two more edges of
  its clock after the pulse ends, so even one host cycle resets a whole domain. In 64 host cycles
  the slowest clock, ``clk_core`` at 49.152 MHz, has 52 edges.
* The crossing comes up two edges of the domain clock and two host edges after the pulse ends, at
  most 41 + 33 ns (5 host cycles) for the core. The Ethernet TX domain adds two ``clk_mem`` edges
  for the PHY pin in front (16 + 16 + 33 ns) and waits for the Ethernet PLL lock. The unit
  testbench, which has no PHY pin, sees 2 host cycles for the link, memory and Ethernet TX domains
  and 4 for the core.
* The access must already be waiting at the release. It begins 10 host cycles after the pulse
  when both commands are sent in one transfer, and 23 to 31 cycles after it when the host waits
  for the write's response (unit testbench). 64 is twice the longer figure.
* The access must start inside its own time-out. It waits at most 64 + 5 - 10 = 59 of its 200
  cycles, and its status byte left 62 to 90 host cycles after its last command byte.

The Ethernet TX pulse also drives ``eth_rst_n`` low for 1.07 us. The PHY part and its shortest
reset pulse are not fixed, so a PHY that needs longer must be reset with the held bit. ``eth_rst_n``
is released in ``clk_mem`` two edges after the pulse, whether or not the PHY's 125 MHz reference
runs. The Ethernet TX domain is released two ``clk_eth_tx`` edges after that and after the Ethernet
PLL has locked. A PHY may therefore stop its reference at any time while ``eth_rst_n`` is low and
start it again at any time after ``eth_rst_n`` rises, and the domain waits for the relock.

* An access sent behind the pulse is answered normally if the Ethernet PLL is locked within about
  140 host cycles (2.3 us) of ``eth_rst_n`` rising. Its 200-cycle time-out, begun 10 host cycles
  into the pulse, ends 146 host cycles after it, and the releases of the pin and of the crossing
  take about 5 of those. A PHY that keeps its reference running meets this. The testbench's PLL
  model locks 64 reference cycles (0.51 us) after the reference returns, so there the reference may
  return up to 1.8 us after ``eth_rst_n`` rises.
* Otherwise the access ends with status 1 at its time-out and is counted in ``HOST_REFUSED``, and
  the host waits for ``HOST_CLOCKS`` bit 11 before it addresses target 4 again. Target 4 then
  answers from its reset values.
* Once the reference has started again it must run without a gap, because every loss of the
  Ethernet PLL lock resets the domain again.

Registers (target 0, ``clk_host``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The identity, soft reset, status and failure registers are defined in Interfaces, "Host registers
(target 0)".

Trace
-----

The trace unit in ``clk_core`` stores every valid sample of one of eight 72-bit probe buses into a
4,096 x 72 store, which is exactly 16 EBR in the 2,048 x 9 shape. A sample matches when
``(sample xor TRC_MATCH) and TRC_MASK`` is zero, and the first match while armed is the trigger. Up
to ``TRC_PRE`` entries before the trigger are kept and ``4,095 - TRC_PRE`` follow it. Bus 7 carries
the accumulator writes of one combine engine, chosen by antenna and part, because a whole write of
both parts with its address does not fit 72 bits. The registers and the outcome of a read during a
capture are defined in Interfaces, "Trace (target 5)", and the buses in "Trace probe buses".

Where requests meet
-------------------

The outcome of every meeting that the host can see at the ports and registers is given in
Interfaces, "Where requests meet", which covers host commands, domain resets during an access,
counter reads and clears, register writes against the sequencer, loads against arms and the
trace unit. The meetings inside the design are these:

* Occasion and a falling ``arm_req``: the window opens if the synchronized request was still high at
  the occasion frame, and then ``ack`` rises before ``seen`` falls, so the window is captured.
* Occasion during an open window or a pending abort: counted busy in the link, the open window is
  unchanged.
* Frame and abort entry in one link cycle: the frame is written and the abort waits for a cycle
  with no frame.
* Training frame and an abort already pending: the abort keeps its cause and ``train`` stays clear.
* Lane offset or tap change and a frame in flight: the new offset applies from the next beat, and a
  tap moves the sampling point at once, so the frame that straddles the change can take a wrong
  word on that lane. Offsets and taps change only during a scan (whose frames carry no samples),
  at its end, on a host write (which clears the trained flag), on a hunt step (out of lock) and at
  configuration.
* Position word load and occasion: the load lands two cycles before the next frame, so the occasion
  is matched against the loaded position.
* Refresh, fill and replay on one SDRAM: a channel either fills or replays and changes between the
  two only while idle, so fill and replay never share a chip. Page requests reach the controller
  one at a time, and a refresh that is due goes before the next one ("SDRAM layout and bursts").
* A channel and the sweep or test engine on one SDRAM: the engine takes the pins only with the
  sequencer held in ``IDLE``, and the owner changes only after both controllers have been quiet for
  10 cycles ("Chip clock sweep and memory test").
* Weight write and combine issue: the issue waits one cycle and the write takes the freed read slot.
* Phasor table reads: an update reads it in every issue cycle, and the window's turn
  ``phasor(q1 - q0)`` in the start cycle, in which no update is issued. The turn in use changes
  between the last update of one window and the first of the next (see "Frequency offset
  pre-rotation").
* Window list reads: register read first, then lane 0, then lane 1.

Sizes and margins
-----------------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Rate
     - Share
   * - link, nine lanes at 491.52 Mb/s
     - 4.42 Gb/s, of which payload 128 x 30.72 MHz = 491.52 MB/s
     -
   * - capture per SDRAM, 64 bits per frame
     - 61.44 Mword/s, 245.76 MB/s
     - 50 % of the raw 491.52 MB/s, 71 % of 344 MB/s at 70 %
   * - replay per SDRAM, one word per core cycle
     - 49.152 Mword/s, 196.6 MB/s
     - 40 % of raw, 57 % of 344 MB/s
   * - host sample load
     - at most 15 Mword/s over the USB FIFO
     - load FIFO read at up to 61 Mword/s
   * - Ethernet, four grids per occasion
     - 117 us in 10 ms
     - 1.2 %

The controller reaches well above the 70 % that the requirements allow for. A 512-word write holds
the chip from one ACTIVE to the next for ``3 + 512 + 1 + 3 = 519`` cycles (a read 518), and a
refresh costs 9 cycles in 900, so the sustained efficiency is
``512 / 519 x (1 - 9 / 900) = 97.6 %``, 480 MB/s per chip. Capture then uses 51 % of the sustained
rate and replay 41 %.

The rate runs (``make rates``, ``runs/tb/rates.md``, at the commit of this change) measure each chip
over four back-to-back occasions of each format. Efficiency is data words over the cycles in which
the channel is held: a request waits, the controller is away from idle, or read words are still to
return. Every refresh of a phase is charged to it, also those that fall while the channel waits for
a page, which is why capture stays below 97.6 %.

.. list-table::
   :header-rows: 1

   * - Phase
     - Efficiency
     - Held share of the phase
   * - capture
     - 96.74 % (format 1), 96.75 % (format 0)
     - 51.6 %, 51.5 %
   * - replay pass 0
     - 96.00 %
     - 41.7 %, 41.8 %
   * - replay pass 1
     - 96.00 %, 95.96 %
     - 41.6 %, 41.7 %

At 96.0 % a chip sustains 472 MB/s, and both 944 MB/s against 688 MB/s at 70 %.

FIFO depths
~~~~~~~~~~~

* Capture FIFO, 512 x 72 per SDRAM (511 usable, because the registered write ready falls one word
  early). At one frame per 30.72 MHz period that is 16.6 us of memory-side stall. During capture
  one burst-buffer slot is written to SDRAM in 519 cycles plus at most one refresh (528 cycles) while
  the other fills at half a word per cycle in 1,024 cycles, and row changes and refresh do not reach
  the capture FIFO in steady state. It absorbs the start of a window, a refresh and the zero words
  of a gap (at most 64 per chip at ``ZF_MAX`` = 32). Even a stall of a whole page burst and a
  refresh, 4.3 us or 132 frames, would use a quarter of it.
* Replay FIFO, 512 x 36 per lane. The drain reads a write-side count that is two cycles old and
  stops at 500 words. The core drains 500 words in 10.2 us (1,250 memory cycles), more than the
  528 cycles of a page read and a refresh, and the lane is not starved.
* Load FIFO, 512 x 32, and the grid tone FIFO, 1,024 x 32 (one grid and 185 tones).
* Zero fill limit 32 frames and abort timer 40 frames, against the 128-frame range of ``seq``.
  Writing 30,720 zero frames after a 1 ms outage would take 0.71 ms of SDRAM time while live frames
  wait in a 512-frame FIFO, so longer losses abort.

Core cycles
~~~~~~~~~~~

A symbol of 2,048 samples and a 144 or 160-sample prefix per antenna takes 4,384 or 4,416 core
cycles on a lane, and every unit after the FFT must keep up with that on average.

.. list-table::
   :header-rows: 1

   * - Work per lane
     - Cycles
     - Against
   * - FFT input per window
     - 4,096
     - 4,384 per symbol
   * - combine per window (``KA J + 1``)
     - 3,609, plus one per weight write
     - 4,384 per symbol (82 %)
   * - combine per occasion, format 0 (23 windows)
     - 83,007
     - 491,520 per 10 ms
   * - combine per occasion, format 1 (46 windows)
     - 166,014
     - 491,520 per 10 ms
   * - correction per grid (``KA + 2 ((839 + W) G + 12 + 839)``)
     - 31,500 (0.64 ms)
     - 491,520 per 10 ms

The second pass windows are 2,192 samples apart like the symbols, so the combine keeps up with both
passes alike. ``J`` = 5 would take 4,510 cycles per window at ``KA`` = 902, more than a symbol.

Window timing
~~~~~~~~~~~~~

Replay runs at 80 % of real time, 24.576 Mframe/s.

.. list-table::
   :header-rows: 1

   * - Step
     - Format 0
     - Format 1
   * - capture
     - 1.00 ms
     - 3.00 ms
   * - pass 0
     - 1.25 ms
     - 3.75 ms
   * - pass 1
     - 23,984 frames, 0.98 ms
     - 50,320 frames, 2.05 ms
   * - bridge busy from frame n to the next arm
     - 3.23 ms
     - 8.80 ms
   * - correction and output after the last window
     - 0.64 ms and 0.12 ms
     - 0.64 ms and 0.12 ms

An occasion every 10 ms is served in both formats. In format 1 the bridge re-arms 1.2 ms before the
next occasion at the shortest period, while the core finishes the previous grid.

The rate runs (``runs/tb/rates.md``, at the commit of the list prefetch change) measure, at the
replay ports and from frame n at the capture FIFO:

.. list-table::
   :header-rows: 1

   * - Step
     - Format 0
     - Format 1
   * - capture, to the end of ``CLOSE``
     - 1.0042 ms
     - 3.0040 ms
   * - pass 0
     - 1.2500 ms
     - 3.7500 ms
   * - pass 1
     - 0.9759 ms
     - 2.0475 ms
   * - frame n to the next arm
     - 3.2245 ms
     - 8.7958 ms

Every pass takes one core cycle per word on both lanes, and no cycle is lost to the sequencer or to
an empty replay FIFO.

With ``M`` occasions the bridge is busy from frame n to the next arm for ``T1 + (M - 1) Tm``. ``T1``
is the single occasion's 3.2245 ms (8.7958 ms in format 1), and ``Tm`` is one more occasion: both
passes (2.2259 or 5.7975 ms), the descriptor handshake of 15 to 17 memory cycles (the bridge
testbench's ``fdm_handshake``), and the wait until the core has drained the replay FIFOs and takes
the next descriptor. The rate runs of this release (``runs/tb/rates.md``) measure ``Tm`` = 2.2304 ms
in format 0 (4.5 us above the passes, the same at ``M`` = 4 and 8) and 5.8022 ms in format 1. The
SFN period is a power of two of radio frames, so the shortest served period follows:

.. list-table::
   :header-rows: 1

   * - ``M``
     - Formats 0 and 3, busy
     - Served every
     - Format 1, busy
     - Served every
   * - 1
     - 3.2245 ms
     - 10 ms
     - 8.7958 ms
     - 10 ms
   * - 2
     - 5.4549 ms
     - 10 ms
     - 14.5980 ms (measured)
     - 20 ms
   * - 4
     - 9.9158 ms (measured)
     - 10 ms
     - 26.2024 ms
     - 40 ms
   * - 8
     - 18.8374 ms (measured)
     - 20 ms
     - 49.4112 ms
     - 80 ms

Four occasions of format 0 or 3 every 10 ms leave ``10 - 3.2245 - 3 x 2.2304 = 0.0843`` ms before
the next tick, and the run measures 83.9 us with the front end 50 ppm fast (a 9.9995 ms period).
That is less than the 96 us of an estimate from the passes and the handshake alone, because the
core's drain of about 4.5 us per occasion comes on top. A tick that arrives while the bridge still
replays is a busy drop of ``M`` occasions (``rate_f0_fdm8_busy``, eight occasions with a tick every
10 ms: every other tick dropped, ``OCC_COUNT`` 56 = ``WIN_COUNT`` 32 + ``DROP_BUSY`` 24).

Resources
~~~~~~~~~

Each unit was placed and routed alone with ``nextpnr-ecp5 --out-of-context --placer static`` at
about a third above its clock (65.5 MHz core, 163.8 MHz link and memory, 80 MHz host, 166 MHz
Ethernet). LUTs are TRELLIS_COMB cells. The figures are per copy and each names its run record.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - LUT (budget)
     - EBR (budget)
     - MULT18X18D (budget)
     - Fmax (target)
     - Record
   * - link receiver
     - 1
     - 2,816 (3,600)
     - 8 (4)
     - 0 (0)
     - 180.6 and 189.8 MHz (163.8)
     - ``runs/ooc/link.md``
   * - speed bridge, without ``sdram_io``
     - 1
     - 4,457 (6,000)
     - 10 (12)
     - 0 (0)
     - ``clk_mem`` 166.0 MHz (163.8), missed on seeds 2 and 3 (161.0 and 160.3 MHz)
     - ``runs/ooc/bridge.md``
   * - FFT lane
     - 2
     - 4,923 (5,400)
     - 20 (18)
     - 20 (20)
     - 105.8 MHz (65.5)
     - ``runs/ooc/summary.md``
   * - bin buffer, ``NB`` = 320
     - 4
     - 211 (400), 131 at ``NB`` = 96
     - 3 (8), 1 at ``NB`` = 96
     - 0 (0)
     - 169.4 MHz, heap placer
     - ``runs/ooc/summary.md``
   * - rotate and combine, with the frequency offset and format 3
     - 2
     - 2,278 (3,800), 2,211 before format 3, 2,052 before the offset
     - 26 (12)
     - 18 (8)
     - 87.9 MHz (65.5)
     - ``runs/ooc/summary.md``
   * - ICI correction, ``W`` = 32
     - 2
     - 3,915 (4,500)
     - 7 (8)
     - 16 (16)
     - 130.7 MHz (65.5)
     - ``runs/ooc/ici.md``
   * - ICI correction, ``W`` = 64 as built, with format 3
     - 2
     - 5,147 (4,500)
     - 7 (8)
     - 16 (16)
     - 126.3 MHz (65.5)
     - ``runs/ooc/summary.md``
   * - window sequencers and core registers, with format 3
     - 1
     - 1,655 (4,000)
     - 2 (2)
     - 0 (0)
     - 92.2 and 120.6 MHz (65.5)
     - ``runs/ooc/summary.md``
   * - Ethernet output
     - 1
     - 2,275
     - 2
     - 0
     - ``clk_eth`` 180.3 MHz (166)
     - ``runs/ooc/eth.md``
   * - host bridge
     - 1
     - 995 (with Ethernet 5,000)
     - 0 (with Ethernet 8)
     - 0 (0)
     - 96.2 MHz (80)
     - ``runs/ooc/host.md``
   * - trace
     - 1
     - 1,129 (3,400)
     - 16 (16)
     - 0 (0)
     - 127.4 MHz (65.5)
     - ``runs/ooc/trace.md``

The combine holds four 1,024 x 64 accumulator banks (16 EBR), the phasor ROM (6) and the weights
(4). Its 32-bit accumulators need more than 12 blocks alone, but a lane with its two bin buffers
used 28 EBR, the 28 that the requirements give the lane (12 + 2 x 8), until format 3. Format 3's
taps read 304 bins, so each bin buffer takes three blocks and a lane 32. The design then uses 160
EBR of 208 against the 150 of the requirements' estimate. Slots of 512 words would have taken 164,
and a window list of its own for format 3 would not fit the full list memory, so format 3 reuses
the list of format 0. With the units at the figures
above (``W`` = 64) and the 60 LUTs that ``SAT_GRIDS`` added to the core registers, the sum is about
36,900 LUTs, 148 EBR and 96 multipliers, against the estimates of 51,000, 150 and 88. The
frequency offset later added 12 multipliers, two phase products and a turn of ``c0`` in each
combine, so the device uses 108. The multipliers exceed the estimate because each combine forms
``c0`` once, turns it for the second antenna and then has one product per antenna. The sum leaves
out the top level, ``sdram_io``, the clock plan and
the core glue (grid arbiter, bank counters, probes), which were not measured alone.

Interface budgets
-----------------

Each external interface has a timing budget below. A figure marked "assumed" comes from no data
sheet of a chosen part and from no measurement, and must be checked when the parts and the board
are fixed. Board figures shared by all the 3.3 V interfaces are assumed as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock to pad of an I/O cell register or ODDRX1F (LVCMOS33, 8 mA, fast slew)
     - 4.5 ns, assumed
   * - flight time of one trace
     - 0.5 ns, assumed
   * - skew between output pins, between traces
     - 0.5 ns, 0.3 ns, assumed
   * - one DELAYG or DELAYF tap
     - 25 ps, assumed

Every pin register of the SDRAM, USB, RGMII and link pins sits in its I/O cell.
``scripts/check_io_cells.py`` reads the packed netlist in ``make pack`` (or a routed netlist) and
fails on a listed pin whose register is a fabric flip-flop, whose cell is missing or whose cell
takes another clock than the one named here. At the commit of this change it passes on all
147 pins (``runs/io/record.md``).

SDRAM
~~~~~

The SDRAM figures are those of the controller table in "SDRAM layout and bursts". tAC 6.0 ns and
tOH 2.5 ns are assumed for the -7 grade (7 ns at CL 3) of a 16M x 32 part. Times run from the
``clk_mem`` edge that launches a command (T = 8.138 ns), and setup and hold at the chip lose 0.8 ns
to pin and trace skew. The chip clock delay is ``n`` taps, 12 after reset, and the DQ input delay is
42 taps (1.05 ns). Both chips have the same budget, and SDRAM B differs only in its routes.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - command, address, DQM and write data at the chip
     - 4.5 + 0.5 = 5.0 ns
   * - chip clock edge that takes them (inverted ODDRX1F, ``n`` taps of DELAYF)
     - 4.07 + 4.5 + 0.025 ``n`` + 0.5 = 9.07 + 0.025 ``n`` ns, 9.37 ns at 12 taps
   * - setup and hold at the chip
     - 9.37 - 5.0 - 0.8 = 3.57 ns and 5.0 + 8.14 - 9.37 - 0.8 = 2.97 ns, against tIS 1.5 ns and
       tIH 0.8 ns
   * - read word valid at the FPGA pin
     - from 9.37 + 2 x 8.14 + 6.0 + 0.5 = 32.15 ns to 9.37 + 3 x 8.14 + 2.5 + 0.5 = 36.78 ns
   * - DQ input path to the IDDRX1F, speed grade 7 (Trellis timing data, setup and hold given for
       the rising edge and assumed for the falling one)
     - 0.956 to 1.055 ns plus the 1.05 ns input delay, setup 0.353 ns, hold 0.215 ns
   * - capture edge (falling ``clk_mem``)
     - 4.5 x 8.14 = 36.62 ns, so the word is needed at the pin from 36.62 - 1.05 - 1.055 - 0.353 =
       34.16 ns to 36.62 - 1.05 - 0.956 + 0.215 = 34.83 ns

Every margin is at least 1.0 ns on the assumed figures.

.. list-table::
   :header-rows: 1

   * - Margin
     - Setup, or before the read window
     - Hold, or after the read window
   * - command, CKE, address and DQM over tIS and tIH
     - 2.07 ns
     - 2.17 ns
   * - write data over tIS and tIH
     - 2.07 ns
     - 2.17 ns
   * - read capture
     - 34.16 - 32.15 = 2.02 ns
     - 36.78 - 34.83 = 1.95 ns

The read margins are left for trace skew and PLL jitter. The write data leaves with the commands,
so its margins are theirs and do not trade against the read capture. The input delay sits near the
middle of the read window. One tap more or less moves 25 ps from one read margin to the other.

Chip clock taps
^^^^^^^^^^^^^^^

In ``n`` taps, the command and write data margins are 1.77 + 0.025 ``n`` ns of setup and 2.47 -
0.025 ``n`` ns of hold. Setup stays positive at every tap and hold up to tap 98, so the sweep
covers taps 0 to 98. The read margins with the clock to pad ``tCO`` and the access time ``tAC`` are

* before the window: 2 T - 3.46 - ``tCO`` - ``tAC`` - 0.025 ``n`` = 12.82 - ``tCO`` - ``tAC`` -
  0.025 ``n`` ns,
* after the window: ``tCO`` + 0.025 ``n`` - 2.85 ns, with tOH 2.5 ns.

A later chip clock moves the read window later against the fixed capture edge, so only the
upper read edge can fall inside the range. The command and write data margins do not depend on
``tCO``, because the clock and the commands leave through the same kind of I/O cell.

Corners
^^^^^^^

The board corners are a clock to pad of 3.5, 4.5 and 5.5 ns on every SDRAM output and a tAC of 5.0
and 6.0 ns. At the budget's setting of 12 taps every corner is error-free. The command and write
data margins stay at 2.07 ns and 2.17 ns, and the read margins are below.

.. list-table::
   :header-rows: 1

   * - Clock to pad
     - tAC
     - Read margin before
     - Read margin after
   * - 3.5 ns
     - 5.0 ns
     - 4.02 ns
     - 0.95 ns
   * - 3.5 ns
     - 6.0 ns
     - 3.02 ns
     - 0.95 ns
   * - 4.5 ns
     - 5.0 ns
     - 3.02 ns
     - 1.95 ns
   * - 4.5 ns
     - 6.0 ns
     - 2.02 ns
     - 1.95 ns
   * - 5.5 ns
     - 5.0 ns
     - 2.02 ns
     - 2.95 ns
   * - 5.5 ns
     - 6.0 ns
     - 1.02 ns
     - 2.95 ns

The sweep reports for each chip the lowest and highest tap of 0 to 98 at which a written pattern
reads back, and an edge at tap 0 or 98 as not found. A tap passes when both read margins above are
positive, and the command and write data pass across the whole range.
The expected edges at each corner are below. The high read edge is the largest ``n`` with 12.82 -
``tCO`` - ``tAC`` - 0.025 ``n`` > 0, which lies 0.7 of a tap inside the next failing tap.

.. list-table::
   :header-rows: 1

   * - Clock to pad
     - tAC
     - Write low, high
     - Read low
     - Read high
   * - 3.5 ns
     - 5.0 ns
     - not found, not found
     - not found
     - not found (172)
   * - 3.5 ns
     - 6.0 ns
     - not found, not found
     - not found
     - not found (132)
   * - 4.5 ns
     - 5.0 ns
     - not found, not found
     - not found
     - not found (132)
   * - 4.5 ns
     - 6.0 ns
     - not found, not found
     - not found
     - 92
   * - 5.5 ns
     - 5.0 ns
     - not found, not found
     - not found
     - 92
   * - 5.5 ns
     - 6.0 ns
     - not found, not found
     - not found
     - 52

A figure in brackets is where the edge would lie on a longer range.

nextpnr times no pin path, so these budgets rest on the assumed figures alone. The routed
``clk_mem`` figure covers the paths from the controller into the output registers and from the
IDDRX1F to ``rd_data_q``, and ``scripts/timing_check.py`` fails a place and route in which one of
them is not timed in ``clk_mem`` (``runs/io/sdram_single_clock.md``). Both SDRAM models of the testbenches use tAC 6.0 ns and tOH 2.5 ns,
and their I/O cell models switch with no delay. The top-level testbench therefore puts the whole
round trip of the nominal corner on the read data (4.5 + 2 x 0.5 + 1.055 + 0.353 = 6.91 ns), so
that the word reaches the IDDRX1F model, behind its 1.05 ns input delay, when it would reach the
cell on the board at the setup-side limit. A corner changes that figure with the clock to pad
(5.91 ns at 3.5 ns, 7.91 ns at 5.5 ns). The bridge unit testbench puts 5.0 ns on every output and
0.5 + 1.408 ns on the read data. The top-level model checks tIS on every command and write
word.

USB FIFO
~~~~~~~~

The FT232H runs in its 245 synchronous FIFO mode at 60 MHz (T = 16.67 ns). Its figures, as the
testbench's ``usb_host`` model has them, are 1.0 to 7.15 ns from CLKOUT to RXF#, TXE# and data,
and 7.5 ns of setup for RD#, WR#, OE# and data. The model checks no hold, and 0 ns is assumed.
These figures are assumed until checked against the FT232H data sheet. ``clk_host`` is aligned by the LRC PLL to ``usb_clkout`` at the
FPGA pin, so every FPGA edge follows the chip's CLKOUT edge by the 0.5 ns flight. Times run from a
CLKOUT edge at the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - ``clk_host`` edge
     - 0.5 ns
   * - RXF#, TXE# and data at the FPGA pin
     - 1.0 + 0.5 = 1.5 ns to 7.15 + 0.5 = 7.65 ns
   * - input setup and hold at the FPGA
     - 16.67 + 0.5 - 7.65 - 0.3 = 9.22 ns and 1.5 - 0.5 - 0.3 = 0.7 ns, for input setup and hold
       and PLL phase error
   * - RD#, WR#, OE# and data at the chip
     - 0.5 + 4.5 + 0.5 = 5.5 ns
   * - setup and hold at the chip
     - 16.67 - 5.5 - 0.3 = 10.87 ns against 7.5 ns, and 0.7 ns plus the shortest clock to pad
       against 0 ns

The input hold of 0.7 ns is the small figure. It rests on the PLL alignment and on the input
register's hold with a PLL clock, which is a data sheet figure. Each of the eight data pins holds
its input, output and enable registers in one I/O cell. They share the cell's reset and take no
clock enable, so ``host_usb`` feeds them the next byte and the next enable in full on every edge.
SIWU# is tied high and has no register.

RGMII
~~~~~

The PHY must run in RGMII-RXID mode. It delays RXC itself and adds no delay of its own to TXC.
The transmit clock comes from ``clk_eth_tx90``, so every TXC edge lies 2.0 ns after the data edge
of its nibble at the FPGA pins. A PHY that also adds its transmit delay puts TXC about 4 ns after
the data, on the next change.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Assumed
   * - transmit setup and hold at the PHY
     - 2.0 - 0.5 - 0.1 = 1.4 ns each, against 1.0 ns
     - 0.5 ns between the ODDRX1F outputs on ``clk_eth_tx`` and ``clk_eth_tx90``, 0.1 ns trace
       mismatch, the PHY's 1.0 ns setup and hold without transmit delay

On the receive side the PHY's delay centres every nibble on its RXC edge at the pins. ``eth_rxc``
enters on K4, which the Trellis database gives as PCLKT7_1, and nextpnr-ecp5 promotes it to a
global clock. The route runs from the pad to a DCC in the middle of the left edge, east to the
centre clock multiplexers at column 67 and back west along the spines to the I/O cells of column 0.
Each data and control pin passes a DELAYF before its IDDRX1F. Its reset tap of 39 is the delay of
SCLK_CENTERED, as in the GDDRX1_RX.SCLK.Centered interface of the ECP5 high-speed I/O technical
note. That delay exists to balance the insertion delay of a clock on a primary clock pin, so that
the window at the pins reaches the cells still centred. ``ETH_RX_DELAY`` moves it on the board.
Times run from an RXC edge at the FPGA pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - data valid before and after each RXC edge at the PHY pins
     - 1.2 ns each
     - RGMII v2.0, TsetupT and TholdT with integrated delay (no PHY is chosen)
   * - trace mismatch between the data and RXC
     - 0.1 ns either way
     - assumed, about 15 mm of length difference, which a length-matched group of six traces meets
   * - data valid at the FPGA pins
     - 1.2 - 0.1 = 1.1 ns before and after each edge
     -
   * - input buffer from pad to I/O cell (LVCMOS25)
     - 0.857 to 0.940 ns on the clock and on every data pin, so the clock can lead or trail the
       data by 0.083 ns
     - Trellis timing data, speed grade 7
   * - data delay (DELAYF at the reset value of ``ETH_RX_DELAY``)
     - 39 x 25 ps = 0.975 ns
     - 39 taps, the value that nextpnr-ecp5 0.11.1 also writes for SCLK_CENTERED (``DEL_VALUE``
       0100111), the tap size assumed in the table above
   * - clock insertion delay from PCLKT7_1 through the primary clock network to the IDDRX1F
       clock pins, beyond the input buffer
     - 0.975 ns
     - assumed equal to the data delay, because SCLK_CENTERED is the vendor's setting for
       balancing this path. nextpnr-ecp5 0.11.1 puts 0.25 ns between the pad and the DCC and none
       after it, which is no device figure
   * - IDDRX1F setup and hold at D
     - 0.353 ns and 0.215 ns
     - Trellis timing data, speed grade 7
   * - setup margin
     - 1.1 + (0.975 - 0.975) - 0.083 - 0.353 = 0.66 ns
     -
   * - hold margin
     - 1.1 - (0.975 - 0.975) - 0.083 - 0.215 = 0.80 ns
     -
   * - setup and hold of the whole interface type at the pins, as a cross-check
     - 0.52 ns each, which leaves 1.1 - 0.52 = 0.58 ns either side
     - assumed as the ECP5 family data sheet's figure for GDDRX1_RX.SCLK.Centered with the clock
       on a PCLK pin (external switching characteristics), not checked against a copy

The receive capture closes in RGMII-RXID mode with 0.66 ns of setup and 0.80 ns of hold margin,
or 0.58 ns each by the interface figure. Both rest on the 39 taps balancing the insertion delay.
The margins allow the insertion delay to lie from 0.66 ns below to 0.80 ns above the data delay,
which is 0.31 to 1.78 ns with 25 ps taps. A longer insertion delay fails hold first. The route
crosses half the die and back, so the insertion delay, the tap size and the interface figure must
be checked against the data sheet before the PHY and the board are fixed. Duty-cycle distortion
of RXC in the global network moves the falling-edge capture and is not in the budget.

With ``ETH_RX_DELAY`` at tap ``d``, a data delay ``t`` = 0.025 d ns and an insertion delay ``I`` in
ns, the two margins become

* setup: 1.1 - (t - I) - 0.083 - 0.353 = 0.664 - t + I,
* hold: 1.1 + (t - I) - 0.083 - 0.215 = 0.802 + t - I.

Both are positive for ``I - 0.802 < t < I + 0.664``, a window of 1.466 ns or 58 taps. Taps 0 to
127 reach up to t = 3.175 ns, so a passing tap exists for any insertion delay up to 3.98 ns,
against 1.78 ns at the fixed setting. The margins are equal at ``d = 40 I - 2.76``, tap
36 and 0.74 ns each for the assumed 0.975 ns. The reset tap stays 39, the setting of the budget
above. On the board the passing taps show as a run of taps without ``ETH_RX_BAD`` counts. Its low
end ``d_lo`` gives the insertion delay as ``I = 0.025 d_lo + 0.802`` ns on the assumed data window
and setup time, and a run much shorter than 58 taps means less valid data than assumed.

With the PHY's receive delay off (RGMII mode), the data changes within 0.5 ns of each RXC edge
(RGMII v2.0, TskewT), or 0.6 ns with the trace mismatch. The same cells then clock the IDDRX1F
while the data changes. The nibble sent on an edge misses setup by 0.6 + 0.083 + 0.353 = 1.04 ns,
and the nibble before it misses hold by 0.6 + 0.083 + 0.215 = 0.90 ns, so the capture fails in
this mode. Centring with the FPGA's own delay cell would need a USER_DEFINED delay a quarter
period (2.0 ns) longer than the insertion delay, about 119 taps against the 127 at most that the
7-bit ``DEL_VALUE`` holds. Every edge would then take the nibble sent on the edge before, and
``rgmii_io`` would have to pair the falling-edge nibble of one cycle with the rising-edge nibble of
the next. ``ETH_RX_DELAY`` reaches those taps, but the pairing is not built, so the pin plan, the
reset tap and ``rgmii_io`` expect RGMII-RXID.

The RGMII pins are LVCMOS25 in bank 7. nextpnr-ecp5 0.11.1 sets DRIVE only on 3.3 V pins and
warns "DRIVE can only be set on 3V3 IO pins" for any other. The configuration it writes for an
LVCMOS25 output is the same with DRIVE 4, 8, 12 or 16 as with none, while DRIVE on a 3.3 V pin
adds its ``PIOB.DRIVE`` entry (``runs/io/rgmii.md``). The transmit pins therefore keep the cell's
default drive, which is not known.

LVDS link
~~~~~~~~~

Each lane carries 491.52 Mb/s, a bit period of 2.03 ns, sampled on both edges of the 245.76 MHz
forwarded clock. The front end sends every lane centred on the clock edges. The forwarded clock
goes from PCLKT6_0 straight into ECLKSYNCB, and each lane passes a DELAYF of its own in
USER_DEFINED mode before its IDDRX2F, as in the GDDRX2_RX.ECLK.Centered interface.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Assumed
   * - bit window at the pins
     - 2.03 ns, the clock edge 1.02 ns from either side
     -
   * - front end clock to data skew
     - 0.2 ns either side
     - front end output skew
   * - lane to lane skew
     - 0.1 ns either side
     - trace mismatch
   * - left for the IDDRX2F window and clock jitter
     - 2.03 - 0.4 - 0.2 = 1.43 ns
     - the device's setup and hold for this interface type

The table holds for the reset tap, at which every lane samples where release 1.1 sampled. Training
then trims each lane on its own, so the lane-to-lane row applies only until the first scan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - tap
     - 25 ps
     - assumed, as for every delay cell of the design
   * - tap range
     - 0 to 127, 3.2 ns or 1.58 bit periods
     - 7-bit ``DEL_VALUE``. An eye is 57 taps (1.43 ns), and the range always holds an
       error-free run of at least 52 taps, the worst case being a range that starts 5 taps into
       an eye
   * - reset tap ``LINK_RESET_TAP``
     - 11 (0.275 ns)
     - the delay that the ECLK_CENTERED mode of release 1.1 stands for
   * - bad zone around each bit edge
     - 24 taps (0.6 ns)
     - 2.03 - 1.43 ns, repeating every 81 taps (one bit)
   * - hunt step
     - 41 taps (1.025 ns)
     - half of the 81-tap bit, rounded up
   * - lane offset
     - -1, 0 or +1 bit
     - one bit either way covers the 1.58 bits of the tap range

nextpnr-ecp5 0.11.1 gives a named mode its tap count from a table, 11 taps for ECLK_CENTERED, and
writes it as the cell's ``DEL_VALUE``. We packed one lane both ways on H3: a DELAYG in
ECLK_CENTERED mode and a DELAYF in USER_DEFINED mode with ``DEL_VALUE`` 11 both give
``IOLOGICA.DELAY.DEL_VALUE 0001011`` and otherwise the same IOLOGIC settings. The reset tap is
therefore the setting of release 1.1 exactly, not a figure of the device. ``LOADN`` reloads it.

A hunt step moves every tap by 41 taps, up while the tap stays at most 127 and down otherwise, so
from the reset tap the hunt visits 11, 52, 93 and then alternates between 52 and 93. Two taps 41
apart never both fall in one 24-tap bad zone, and zones are 81 taps apart, so one of two
consecutive hunt positions always samples lane 8 inside its eye.

Lane 8 frames every lane, and a payload lane takes its word at an offset of -1, 0 or +1 bit from
lane 8. With its own tap a lane can sit anywhere in a window of 1.58 bits around lane 8, so
training chooses the eye nearest lane 8's position and stores whole bits as the offset. The
``slip`` scenario runs with 40 ps of skew per lane (320 ps across the link) at the reset taps,
and the front end model's test shows 1.4 ns of skew on one lane corrupting that lane until
training moves it. The link unit testbench runs its windows, ten relocks and all four slips with
six of the eight payload lanes one bit early or late and the offsets set to match.

Verification
------------

The model package ``prach_model`` is bit-exact to the core from the replay samples to the grid and
is the reference of every core testbench. The unit testbenches below compare their unit with the
model, or with a reference of their own where the unit is outside the core. The last column lists the
planted faults that each was seen to catch. The top-level testbench (``tb/tb_top.v``, scenarios in
``tb/scripts/scenarios.py``) drives the whole device from a front-end board model with its own
drifting clock, SDRAM models, a USB host and an RGMII peer.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Planted faults caught
   * - ``python3 -m pytest -q tests``
     - model arithmetic, link framing and impairments, packets, window lists, the chosen structure
       against the 35 dB target at -12 and -55 dBFS, the lane saturation flag (clear at -12 dBFS,
       set at -4 and 0 dBFS and by a full-scale tone), the headroom cases below full scale at
       -12 dBFS, the error budget against the model, the probes against their recorded limits,
       the frequency offset arithmetic (13-bit register, ``floor(f T / 4096)``, phases modulo
       24,576, the second antenna's turn, zero offsets equal to the release), preambles 625 and
       312.5 Hz off turned back by their registers, the window list ``turn`` field, the offset
       study at -55 dBFS (every preamble at +-625 Hz and a 10 Hz setting error) against its
       recorded limits, pin plan, LPF clocks against the clock table, the timing judgement of a
       place and route log, the crossing check on a two-clock case synthesized and routed, core
       primitive lint, testbench models and checkers, core register reset values against the RTL
     - perturbed ``H`` tap (target and probes), negated offset registers (offset study), bad pin
       plans, bad FREQUENCY lines, a planted hold
       violation placed and routed by nextpnr-ecp5, an unlisted synchronizer, a register across
       clocks, a word mixed with the destination clock, logic before a synchronizer, a stale row, a
       loose bound, a late Gray bit in a routed report, a register behind 24 LUTs placed and
       routed, a routed clock skew that closes the read budget, FPGA primitives in the core, faults
       in every peer model, a shift reset of 16 or on the core soft reset
   * - ``make synth``
     - every clock crossing of the synthesized design against the crossing table
       (``scripts/check_crossings.py``), and in ``flow/pnr.sh`` the routed bound of each. No block
       at 36 bits with INITVAL but the self-test ROM, which must be one
       (``scripts/check_ebr_modes.py``), and in pytest the half order of the 36-bit mode in Yosys
       and in nextpnr's packer (``tests/test_check_ebr_modes.py``)
     - the synthesis with 36-bit twiddle tables, a 36-bit ROM case, PDPW16KD wired bit for bit, a
       second initialised ROM at 36 bits, the self-test ROM at 18 bits, missing or without INITVAL,
       data of another clock through a DELAYF (``tests/test_check_crossings.py``)
   * - ``python3 tests/plant_model_fault.py``
     - the model tests on faulty copies of the model
     - FFT truncation, CRC-8 polynomial, product rounding, the second antenna's turn shifted once
       after the sum, the offset phase negated
   * - ``bash tb/unit/link/run.sh``
     - crossing cells with resets, the receiver on a drifting clock: bad header, slip, zero fill,
       abort, overflow, position jump, unarmed occasion, eleven relocks, link and memory resets
       alone, latency, lanes one bit early or late with their offsets, a training run with every
       frame's bit errors at the three offsets, windows cut by training frames, ``hold_lock``,
       the words passed to ``lnk_train``
     - planted once each by hand: offsets +1 and -1 swapped, training frames written, a cut at the
       window's first frame without ``sow``, ``hold_lock`` ignored, errors counted at the wrong
       offset, lane 8 compared with the normal ``sync``, ``LNK_TRAIN_CTRL`` not passed on,
       ``tr_rdata`` not read back
   * - ``bash tb/unit/link_train/run.sh``
     - tap controller against a nine-lane eye model and the DELAYF cell models: eye maps and
       chosen taps of nine scans against ``check_train.py`` (B1 and B5 cases), a lane without a
       run, normal frames in phases 1 and 2, loss of lock in phase 1, hunt steps up and down,
       forced taps, counters and clear, each reset alone, MOVE and DIRECTION timing, shadow
       against cell, on the memory model and on the DP16KD instances. In Verilator, 120 scans
       (three seeds of 40, ``tb_train_jitter.v``) from the reset tap 11 after one hunt step to 52,
       each over a run of 8,192 training frames at ``LNK_TRAIN_CTRL`` 0x1001, with the lanes'
       edges jittering by +-300 ps (the 24-tap bad zone at taps 5 to 28 and 86 to 109) and lane 8's
       header bits random inside it: every scan trained with lock held, ``LNK_TRAINS`` counting and
       ``LNK_TRAIN_FAILS`` 0, every lane inside its eye at its offset
     - the farthest run taken in place of the nearest
   * - ``bash tb/unit/fft_lane/run.sh``, ``plant.sh``
     - every output word and the saturation flag against the model with stalls, drains, pauses and
       a reset
     - turned-bottom rounding, no drain, truncated twiddle products, flags lost in an SRAM stage,
       early tag pop
   * - ``bash tb/unit/combine/run.sh``
     - phasor ROM, bin buffers and combine against the model, forwards counted, shadow accumulator
       assertions, resets in mid-window, frequency offsets of both signs and at the register
       extremes with turns -1 to 1
     - S9 forward removed, product rounding removed, ``d`` negated, turn signs swapped, turn
       staged a cycle early
   * - ``python3 tb/unit/ici/run_ici.py``
     - correction bit-exact, both banks, refused rows, output stalls, lane saturation flags through
       the bank queue (a dropped grid's flags not carried over)
     - one accumulator changed (``--plant``)
   * - ``python3 tb/unit/ici/run_core.py``
     - the whole core on model vectors with stalls, early ``eow``, ``cut``, refused ``H`` writes, a
       core reset in mid-replay and a register read in the first cycle after it, a list out of pass
       order (``list_error`` on both lanes), trace bus 7 against its own base and product
     - one replayed sample flipped (``--plant``)
   * - ``bash tb/unit/host/run.sh``
     - every target, errors, data ports, load stream, domains in reset, accesses and a load word
       waiting for a release and starting in the first host cycle with the crossing up (a
       testbench reset and every ``TOP_RESET`` pulse), pulse length, a held bit under a pulse,
       time-out with late acknowledge, lost link clock, host reset, trace triggers, a stop with a
       full store, trace reads that meet the write of their entry. ``HOST_VERSION``, and the
       self-test RAM and ROM through the USB FIFO: four RAM words that set and clear each of the 36
       bits, every ROM word in one block read, 512 RAM words written and read as blocks,
       ``HOST_TEST_HIGH`` after each read, a ROM write without effect. ``host_test_mem`` alone as
       RTL and as the mapped netlist of two DP16KD ("Self-test memories")
     - request one cycle after the crossing is up; RAM halves crossed on read and the DP16KD model's
       rows swapped (run by hand, 522 and 1,024 errors)
   * - ``bash tb/unit/eth/run.sh``
     - frames byte for byte against the model, grids rebuilt from packets alone, resets, MDIO.
       ``ETH_RX_DELAY`` moving all five DELAYF cells of ``tb/models/ecp5_cells.v`` to 100 taps, where
       the loop's frames count as bad, back to 39, where they count as good, and the Ethernet reset
       reloading 39
     - changed tone with a correct FCS; DIRECTION inverted (run by hand)
   * - ``make model``
     - window protocol and rotate-accumulate pipeline (rumur)
     - six faults, listed in ``runs/murphi/record.md``
   * - ``bash tb/unit/bridge/run.sh``, ``mutant.sh``
     - both SDRAM channels against timing-checking SDRAM models, capture with gaps and aborts,
       overrun, short and second-``sow`` windows, host load, load refusal and cancel, core reset in
       mid-replay, the window model's counterexamples as directed cases (withdrawal sweep, link and
       memory resets around the arm and inside a window), a memory reset across a marker, two
       link drops in one cycle and in consecutive cycles, a host reset during a load at ``M`` of
       1, 2, 4 and 8 (``DROP_RESET`` +``M``, one load start) and without a load, a ``SCHED_CTRL`` or
       ``LOAD_LEN`` write swept cycle by cycle across a load start and an arm decision (each try
       refused, or started with the fields its check read, both outcomes seen), the trained flag
       falling at the arm decision, ``HOST_DROPS`` against the drop counters in every case,
       handshake assertions on every arm and withdrawal, the timing copy's trail at every load and
       frame, burst buffer address clashes, no unknown control output
     - tRCD of 2, ``RD_LAT`` of 6 or 8, gaps not expanded, core reset not cutting the replay. Removed
       one at a time: the overrun and second-``sow`` checks, the withdrawal hold-off, the ``ack``
       during a withdrawal, the ``cap_up`` condition of the arm, each load refusal check, the load
       cancel, the wait for the last pages before the descriptor and ``host_up`` in the load
       start. In every run: the length
       check removed, the copy loaded from markers only, the position load
       taken on arrival, SDRAM write data read from the slot being filled, link drops added to
       ``HOST_DROPS`` bit by bit, the load start without the settled check, ``sched_changed``
       without the write strobe, the trained flag latched a cycle after the decision
   * - ``bash tb/unit/bridge/run.sh`` cases ``sweep``, ``maint_refused``, ``memtest``
     - three sweeps against a board model whose read fails outside set taps (two runs of passing
       taps on chip A, a forced tap in the second run, the working tap failing), each chip's tap
       measured at its clock pad before and after, ``BR_STATUS[11]`` during a sweep, sweep, test
       and tap write refused while armed, a tap write and a second start refused during a sweep,
       a clean inverted test, a DQ line of chip B stuck low (first failure 0x002000, bit 13) and
       row pins 0 and 1 of chip A shorted (first failure 0x000800, bit 12)
     - by hand with ``mutant.sh``: the window kept on the first run, the test pattern without the
       row address, the tap direction swapped
   * - ``bash tb/run_tb.sh ci``
     - scenarios ``normal``, ``header_errors``, ``slip``, ``relock`` (four relocks, a window and
       the latency in each lock), ``resets`` (each domain but memory alone in
       traffic, the first cycle after every release, the offsets kept by the core reset and used
       by the next occasion), ``mem_reset`` (the offsets read back as zero and the next occasion
       served with zero), ``trace_bus7``, and in the full set ``host_load`` and ``trace`` (buses 0
       to 6 captured and read back during and after the capture), results in ``runs/tb/record.md``
     - a flipped tone byte (``check_grids.py``), a lock without a FIFO write
       (``check_latency.py``), a flipped trace entry (``check_trace.py``), the checkers' planted
       inputs in pytest. Offsets kept by a memory reset (``mem_reset``), a model that expects the
       core reset to clear them (``resets``)
   * - ``bash tb/run_tb.sh ci sdram_sweep sdram_memtest_stuck sdram_memtest_short``
     - sweep refused while armed, ``BR_STATUS[11]`` and a busy drop while it runs, both chips'
       edges within 3 taps of ``tb/scripts/sdram_window.py``, taps back at 12, the next occasion
       bit-exact. Memory test of words 0x000100 to 0x000A7F refused while armed, a DQ line of chip
       B stuck low and address pins 0 and 4 of chip A shorted, each with its chip, address, bit and
       difference (``runs/sdram/record.md``)
     - the stuck bit moved to chip A, the short's expectation taken per word instead of per burst
   * - ``bash tb/run_tb.sh ci load_cancel``
     - refused loads (``LOAD_LEN`` of 0 and 92,161, formats 2 and 3, second pass past the file) read
       back in ``LOAD_CTRL``, a load cancelled after two blocks and a block sent after the cancel,
       then a live occasion bit-exact with no drop counted
     -
   * - ``bash tb/run_tb.sh ci clock_loss_host``
     - link register reads in flight at six lost clocks and inside them, each status 1 within 256
       host cycles, a 1.9 ms loss with the link drop, ``OCC_COUNT`` and ``HOST_CLOCKS`` read during
       it, lock and the next window after every return within 1 ms, the first occasion after the
       return bit-exact
     - reads queued too early to be in flight at a stop, a bound of 200 host cycles, a wrong
       state marker, a relock limit of 30 us
   * - ``bash tb/run_tb.sh ci outages``
     - lost clocks of 300 and 900 us 2,000 frames into two format 1 captures, each a link drop read
       during the loss, then 20 frames without lock zero-filled inside a window that is bit-exact
     -
   * - ``bash tb/run_tb.sh full link_latency_button``
     - lane 8 written to tap 124 and trained there, one window, then two presses of the button with
       the front end sending on, two windows after the first and one after the second. Idle bits
       ahead of the windows put the first at the longest of the four latencies of its slips, and
       one of the two after the first press at the shortest, whichever edge the restart takes.
       Every window is a reset drop with the core held. The reset values of the counters and
       settings after each press, lane 8 within 81 taps of its calibrated tap, and the pin-to-FIFO
       latency of all four windows inside one link cycle (``check_latency.py``)
     -
   * - ``make link-latency``
     - scenario ``link_latency``: lane 8 written to tap 124 and trained there, then 21 served
       windows with a lost clock after each but the last (training runs after even returns, idle
       bits, inverted and late restarts). After three of the windows the button is pressed instead,
       with the front end sending on, and the next window comes 4 ms later with the tables loaded
       again. The flag in every grid header, all four slips in lock, and the latency of every lock
       inside one link cycle
     -
   * - ``bash tb/run_tb.sh full config_in_flight``
     - every schedule register, the offsets included, written while armed, in capture and in both
       replay passes, decoy offset words written alone while armed (no withdrawal), tables of the
       bank in use written during replay and the next arm, three windows each bit-exact with the
       schedule and offsets it was armed with, every bank write refused
     - an offset write that withdraws the arm, a descriptor that takes the offsets at its own time
       instead of at the arm
   * - ``bash tb/run_tb.sh full freq_offset``
     - a short format 0 and a short format 1 occasion, four different offsets on the four antennas
       of each, +-625 Hz among them, windows with a negative centre and in both sequences,
       ``FREQ_OFS01`` and ``FREQ_OFS23`` read back, both bit-exact
     - antenna 3 written one LSB off the model's value (seen in the format 1 occasion)
   * - ``bash tb/run_tb.sh ci eth_rx``
     - twenty receive frames during the grid output: good frames of 64 and 1,518 bytes, frames with
       a bad FCS, RX_ER, no SFD or 63 bytes, and the counters ``ETH_RX_GOOD`` and ``ETH_RX_BAD``
     -
   * - ``bash tb/run_tb.sh full mem_reset_window``
     - a memory reset inside an open capture window, the occasion one radio frame later bit-exact
       from frame n, the SDRAM pins against the model's timing. Passes since the SDRAM warm
       re-initialization (``runs/tb/record.md``)
     -
   * - ``bash tb/run_tb.sh ci arm_withdraw``
     - schedule writes timed to land a few memory cycles after an arm, one arm withdrawn before
       ``seen``, one window opened, the occasion bit-exact
     - every timed write 300 ns later
   * - ``bash tb/run_tb.sh ci link_reset_armed``
     - the link domain reset by ``TOP_RESET`` in ``ARMED`` with the clock running. A pulse across
       frame n and a held bit from 11 us before frame n to 52 us after it, past the armed tick's
       time-out, are each a link drop with no window. A held bit released 41 us before frame n,
       with a schedule write inside it, and a pulse released 20 us before it leave the occasion
       bit-exact, and so does the occasion after the held drop. ``BR_STATUS`` is read in every
       reset and ``LNK_STATUS`` shows ``seen`` after every release. The testbench counts the
       resets asserted in ``ARMED`` and the ticks that find the link in reset
     - the pulse 2.25 us earlier, the held bit 40 us later
   * - ``bash tb/run_tb.sh ci self_test_mem``
     - after one occasion served bit-exact: ``HOST_VERSION``, the three ``TEST_ROM`` readings of the
       tools' order in "Self-test memories", all 512 ``TEST_RAM`` words written and read back with
       bits 35:32 through ``HOST_TEST_HIGH`` (words 0 and 1 as in the bring-up steps), a ROM write
       without effect, and a ROM read between ``HOST_TEST_HIGH`` and a RAM write. The RTL holds
       behavioural arrays, so the run checks the decode, ``HOST_TEST_HIGH`` and the ROM file. The
       pin and row order of the mapped DP16KD are checked only by the netlist run of
       ``tb/unit/host/run.sh``, on the project's cell model
     - both memories read with their halves exchanged, in a copy of the RTL (1,009 errors, the ROM
       reading the second row of the reading table)
   * - ``bash tb/run_tb.sh ci rgmii_rx_delay``
     - the PHY's data 3.2 ns ahead of RXC, as a board with 3.2 ns of RXC insertion delay would show
       it. At the reset tap of 39 four frames count in ``ETH_RX_BAD`` and none in
       ``ETH_RX_GOOD``. ``ETH_RX_DELAY`` set to 125 reads 125 in both fields 4.2 us later, and four
       more frames count good with ``ETH_RX_BAD`` unchanged. ``tb/scripts/rgmii_window.py`` takes
       both taps from the skew, 25 ps taps and the receive budget (125 has the most even margins,
       0.74 and 0.73 ns). The cell models have no setup or hold time, so in simulation a tap reads
       wrong only where the data is more than 2 ns off its edge
     - the source without skew, which the reset tap reads right. In pytest, a skew that leaves the
       reset tap readable, data too late for any tap, and a source model that does not delay RXC
   * - ``bash tb/run_tb.sh full``
     - ``relock_full`` (ten relocks), one full-size format 0 and one format 1 occasion end to end,
       grids against the direct transform. ``full_f0_offset`` and ``full_f1_offset``: the same
       with four offsets each (+-625 Hz with +-312.5 Hz, and with about +-100 Hz), each antenna
       within -35 dB of the direct transform of its samples with the offset removed. ``outages_full``: a full format 1 occasion with 20 frames zero-filled, lost clocks
       of 300 us 1.5 ms and of 900 us 2.5 ms into format 1 captures, then an occasion in bank 1.
       Also the two rate scenarios of ``make rates``, without their rate check
     -
   * - ``make rates``
     - ``rate_f0`` and ``rate_f1``: four full-size occasions of each format in consecutive radio
       frames, every grid bit-exact and no drop counted, then ``check_rates.py`` on the testbench's
       rate log: SDRAM efficiency of each chip in capture and in each replay pass against 70 %,
       every pass at 80 % of real time or faster, windows no more than 10 ms apart with the bridge
       armed again before the next, results in ``runs/tb/rates.md``
     - an efficiency of 69 %, a slow pass, a period of 10.001 ms, too few windows, a missing pass,
       an unparsed line and a missing closing line in pytest
   * - ``bash tb/run_fourstate.sh``
     - the whole RTL under Icarus from power-up to link lock (5 to 260 us of the ``normal``
       scenario), every output port and every valid, ready, enable, request, acknowledge and reset
       net free of unknown values
     - the host crossing's request without its reset
   * - ``make netlist-smoke`` (``tb/run_netlist.sh``, outside CI)
     - the ``normal`` scenario on the netlist of ``make synth``, written as Verilog by
       ``flow/netlist.ys`` and simulated in Verilator with Yosys's installed ECP5 cell models and
       the project's DP16KD and MULT18X18D, the register reads and ``check_grids.py`` as
       in the RTL run, results in ``runs/netlist/record.md``. The block RAM models first pass
       ``tb/unit/link/tb_cdc.v`` on the EBR instances of ``fifo_ram``
     - operand B of one multiplier taken as unsigned (``tb/run_netlist.sh planted``). The
       ``tb_cdc.v`` step fails on a DP16KD output register that ignores OCEB
   * - ``make pack`` (``scripts/check_io_cells.py``)
     - every SDRAM, USB, RGMII and link pin register in its I/O cell, on the clock named in
       "Interface budgets", read from the packed netlist
     - RD# in a fabric flip-flop (pytest case), the SDRAM DQ and USB pin stages of the previous
       commit (``runs/io/record.md``)
   * - ``make pnr-seeds`` (``scripts/judge_seeds.py``, outside CI)
     - seeds 1 to 4 placed and routed side by side, each judged by ``timing_check.py``,
       ``check_crossings.py`` and ``check_io_cells.py``, and the target failing unless the
       committed seed and one other pass
     - the committed seed failing, only the committed seed passing, a missing status file, clock
       line or crossing verdict (``tests/test_judge_seeds.py``)
   * - ``make release COMMIT=c`` (``scripts/release.sh``, outside CI)
     - a clean clone of ``c``, then synthesis, ``make test``, ``make sim-full``, ``make rates``,
       ``make pnr-seeds``, ``make coverage`` and ``make netlist-smoke``, failing unless all seven
       steps pass
     - a failing step (a stand-in ``make``, checked by hand)
   * - ``python3 scripts/mutants.py run``
     - the faults of ``tests/cases/mutants.csv`` in copies of the RTL, the LPF and the model, each
       check also run on an unchanged copy, all side by side; the run fails if a check fails on
       the unchanged copy
     - 15 drawn faults, three more listed as equivalent. A check failing on the unchanged copy
       (the CRC-8 polynomial changed in the tree, checked by hand)

The table in Design review gives the test behind each fault of the plan and
whether it has passed.

Known issues
------------

Misses
~~~~~~

* Out of context, the bridge's ``clk_mem`` misses the one-third margin on seeds 1 and 2 and meets
  it on seed 3 (153.61, 163.05 and 171.17 MHz against 163.8 at commit 34d1ffd,
  ``runs/ooc/bridge.md``), after three rounds of fixes (block RAM output registers, registered
  decodes, sequencer state flags). The worst paths are the capture expanders' entry and close
  flags into the sequencer and the descriptor handshake, five or six LUTs with about three
  quarters of their delay in routing. The whole design meets the 122.88 MHz it runs at with 8.9 %
  to 17.1 % in hand on four seeds (``runs/pnr/run8.md``).
* With the sweep and test engine, the bridge's ``clk_mem`` out of context reached 132.3, 153.7,
  134.6 and 155.0 MHz on seeds 1 to 4 before its pin hand-over was registered, against 166.0,
  161.0, 160.3 and 161.2 MHz without it, for a target of 163.8 MHz. Their worst paths ran from a
  capture expander's entry flags to an abort flag, six LUTs with up to 5.9 ns of routing. With the
  hand-over registered, seed 1 reaches 165.4 MHz, and seeds 2 to 4 have not been run again. In the
  whole design (``make pnr-seeds`` with the first failure staged) ``clk_mem`` reached 117.11,
  125.05, 117.80 and 118.79 MHz on seeds 1 to 4 against 122.88 MHz. On seeds 1, 2 and 4 the worst
  path runs from the memory check's owner flag, placed beside its state machine, to SDRAM B's pin
  multiplexers (5.2 to 6.8 ns of routing). With a copy of the flag per chip placed beside the
  chip's pins by the floorplan, seeds 1, 3 and 4 meet every clock (146.93, 137.87 and 137.85 MHz)
  and seed 2 misses ``clk_mem`` at 114.59 MHz (``runs/pnr/run10.md``). Its worst path, and seed 3's
  before the fix, is a link capture FIFO's read enable, five LUTs from the read counter to the
  block RAM's clock enable. Out of context at commit e2715eb the bridge's ``clk_mem`` reached
  155.38, 141.72 and 151.93 MHz on seeds 1 to 3 (``runs/ooc/summary.md``). The worst path at
  seed 1 runs from channel A's burst buffer write address through the sequencer's flush term into
  the slot length register, six LUTs with 4.73 ns of routing.
* Out of context, the link receiver's ``clk_link`` meets the one-third margin on seed 2 and misses
  it on seed 1 (164.74 and 148.50 MHz against 163.8), after ten rounds of fixes in the tap
  controller, the frame aligner and the register decode (``runs/ooc/link_train.md``). The
  remaining seed 1 paths are the shadow tap compare into the mover's busy flag and a host lane
  write into the trained flag's enable, five LUTs with most of their delay in routing. Release
  1.1's link reached 171.61 MHz on seed 1. The tap controller and the per-lane error counts take
  the unit from 2,780 to 7,183 LUTs (``make utilization``), against 3,600 estimated. At commit
  e2715eb it reached 148.08, 167.73 and 136.15 MHz on seeds 1 to 3 (``runs/ooc/summary.md``).
* The link receiver uses 8 EBR against 4, because its two 512 x 72 capture FIFOs take the 1,024 x
  18 mode. The 36-bit mode would halve that, but ``fifo_ram`` reads through the EBR output
  register, and whether OCEB also holds the DOA half of that mode is not known.
* The FFT lane uses 20 EBR against 18, because its twiddle tables of stages 2 and 3 stay out of
  the 36-bit mode ("36-bit block RAM mode"). The self-test RAM and ROM add two blocks and the link
  eye maps two more, so the design uses 152 EBR against the 150 estimated (of 208).
* The ICI correction uses 5,120 LUTs out of context at ``W`` = 64 against 4,500. The mantissa ring of 2,304 bits
  carries a two-way multiplexer on every bit. A ring in distributed RAM would remove most of them
  but has not been built.
* The combine uses 26 EBR against 12 and 18 multipliers against 8 (12 before the frequency offset).
  The lane total of EBR equals the estimate, but the device needs 108 multipliers against the 88
  estimated (of 156).
* Format 1 grids miss 35 dB for content that differs between the two sequences: white noise at an
  SNR of 0 dB and below (-33.6 to -29.4 dB) and, with the offset registers at zero, frequency
  offsets from 312.5 Hz (-32.4 dB, and -29.5 dB at 625 Hz). With each register set to its
  antenna's offset the same offsets meet the target ("Frequency offset pre-rotation"). ``H`` is
  fitted to input that repeats in both sequences, and the direct
  transform cancels the difference while the correction does not. A fit that also covers content
  negated in the second sequence, or a correction of each sequence alone, has not been tried.

* Format 3 misses 35 dB in two probes where the noise floor sits at -55 dBFS and the preamble
  below the input range: -34.6 dB at -10 dB SNR (preamble at -65 dBFS) and -33.2 dB at -15 dB SNR
  (-70 dBFS). The lane's rounding at -65 dBFS (-31.3 dB on a clean preamble) adds to the off-grid
  leak there, because the format 3 target holds only a quarter of the band's noise. With the noise
  at -20.6 dBFS in band the same SNRs give -38.5 and -37.4 dB (``runs/algorithm/record.md``).
* Format 3 serves frequency offsets within the register's -1,250 to +1,249.7 Hz, a quarter of its
  tone. A UE 1,875 Hz off cannot be set, and in float its window-centre phase would give -36.9 dB at
  1,875 Hz and -32.9 dB at 2,500 Hz. Offsets beyond the register are not served.
* Out of context at commit 8b0df30 the bridge's ``clk_mem`` reached 142.90 MHz at seed 1 (157.33 and
  145.84 MHz at seeds 2 and 3 on the same bridge RTL) and the link's ``clk_link`` 145.54 MHz, against
  163.8 MHz (``runs/ooc/summary.md``). The bridge's worst path at seed 1 runs from the memory
  check's ``judge_second`` through a carry chain and five LUTs into its own enable, and the link's
  from a register address through the training logic's lane write into the trained flag's enable.
* The design uses 160 EBR against the 150 estimated, because each bin buffer takes three blocks for
  the 304 bins of format 3 ("Resources").
* Format 0 misses 35 dB with the offset register at either end of its range (-1,250 or +1,249.7 Hz):
  -31.13 dB at worst with every occasion of the window active and -31.20 dB with the neighbours
  silent (``runs/algorithm/occasions.md``). The offset pre-rotation turns only the window phase,
  and the in-window shift of a whole 1,250 Hz is left, which the accuracy budget of the offset
  register covers only to +-625 Hz. Formats 1 and 3 meet the target at the register's ends
  (-38.12 and -37.11 dB). Within +-625 Hz format 0 meets it with every occasion active (-35.23 dB
  at worst, 0.23 dB inside the target at ``M`` = 8 and -55 dBFS).
* Out of context at commit 36a50cb the bridge's ``clk_mem`` reached 151.93 MHz at seed 1 against
  163.8 MHz, its worst path in a capture expander. The sequencer alone fell from 200.2 to
  190.1 MHz, its worst path now the six per-cycle drop counts into the registered drop sum.

Not built or not run
~~~~~~~~~~~~~~~~~~~~

* ``make link-latency`` has not run since it gained its three button presses (about 4.5 h of
  simulation). The latency across the button rests on ``link_latency_button`` alone, two presses
  with lane 8 at tap 124, so the requirement of one link cycle across every reset is not shown
  over the whole relock set.
* No vendor statement on how the ECP5 PLL behaves when its reference stops and returns has been
  checked. The Ethernet TX domain's release after a PHY reset rests on the cell model, in which
  ``LOCK`` falls after four missing input periods and rises 64 input cycles after the return
  (``doc/clock_reset.rst``).
* Hold is checked only by the min-delay analysis of nextpnr-ecp5 0.11.1 (``runs/pnr/hold.md``).
  It models the global clock network with no delay, so no clock skew enters the check, and the
  device's skew on the primary clocks is in no check. It also gets clocks related through fabric
  logic wrong, which is why ``scripts/timing_check.py`` fails a log that has any. The design has
  none. Hold on crossings between unrelated clocks is not analysed by the tool.
* At top level the link is reset in ``ARMED`` only through ``TOP_RESET`` (``link_reset_armed``)
  and by lost clocks. The withdrawals 0 and 4 cycles after the capture crossing returns run in the
  bridge testbench against a link model only, because a host write cannot be placed to the memory
  cycle. No scenario releases the link less than 70 frames before frame n. The time to lock and a
  good position word is bounded in "Resets" but not fixed, so there the occasion can be served or
  be a link drop.
* The interface budgets rest on assumed board, device and chip figures ("Interface budgets").
  No tool checks pin timing. The tools confirm only that every pin register sits in its I/O cell
  (``scripts/check_io_cells.py``) and that nextpnr times every SDRAM path into and out of the I/O
  cells in ``clk_mem`` (``scripts/timing_check.py``).
* The RGMII receive budget closes only on assumed device figures, with 0.66 ns of setup and 0.80 ns
  of hold margin for a PHY in RGMII-RXID mode at the reset tap of ``ETH_RX_DELAY``. It takes the 39
  taps to balance the insertion delay of RXC through the primary clock network, and at that tap
  hold fails if the insertion delay exceeds 1.78 ns. The register moves the window for insertion
  delays up to 3.98 ns, but no tool here reports the insertion delay, and the tap size and the data
  sheet's setup and hold for this interface type are not checked. A PHY without its receive delay
  is not captured.
* The RGMII transmit pins keep the default drive of an LVCMOS25 output, because nextpnr-ecp5
  0.11.1 sets DRIVE only on 3.3 V pins. Placed again with DRIVE 4, 8, 12 and 16 on a 2.5 V output,
  a small design gave configurations identical to the one without DRIVE (``runs/io/rgmii.md``).
* The USB input hold is 0.7 ns before the input register's own hold and the PLL phase error,
  neither of which any tool reports.
* The SDRAM models check tIS and tIH on commands and write data, and the top-level board model
  judges each read capture against the window the DQ input path needs. Both rest on the assumed
  figures of "Interface budgets", and the I/O cell models switch with no delay, so the corner's
  clock to pad is put on the read return only.
* The pin-to-FIFO latency follows lane 8's tap ("Latency"). Lane 8's tap stays put across every
  reset and relock, the button's included, but a hunt step or a scan that picks another eye can
  move it by up to 116 taps (2.9 ns), and the spread of 6.1 ns plus 2.9 ns would exceed one link cycle. The
  radio's latency calibration therefore holds for one trained setting of lane 8.
* Per-lane trim rests on the 25 ps tap, which is assumed, and on training frames that only the
  front-end board can send. Until a scan completes every lane sits at the reset tap with offset 0,
  and lane-to-lane skew must stay inside the link budget. The trained flag shows which case holds.
* The link unit testbench drives the lane offsets and ``hold_lock`` itself (forced), and compares
  the bit errors that ``lnk_frame`` passes on with its own count. It has no DELAYF model, so taps
  are not moved there.
* The frequency offset pre-rotation turns only the window phase. The shift of the spectrum inside
  each window is left, about -38.5 dB of error at 625 Hz in format 0, so the corner of format 0 at
  625 Hz and -55 dBFS meets -35 dB by 0.32 dB only. The probes and the offset study use the 24 test
  preambles or one preamble, and the level range rests on the assumptions A1 to A3 of "Input
  levels".
* The rate runs use nominal core and memory clocks. A slow board oscillator lengthens the replay
  in proportion, and no run measures it.
* The netlist runs only the ``normal`` scenario. Synthesis merges or removes 29 of the names that
  ``tb/tb_top.v`` reads inside the device (``rst_link_n``, ``rp0_valid``, ``u_trace.arm`` and the
  bridge sequencer's ``state`` among them), so the latency, reset, trace and rate scenarios and the
  bridge state markers cannot be checked on it.
* The 22 RAMs of the core in the 36-bit block RAM mode have had no board test, and the row order
  of INITVAL in that mode is not known, so no ROM of the core takes it ("36-bit block RAM mode").
  The self-test memories settle both on the first board ("Self-test memories").
* The crossing bounds are judged on the arrival times of nextpnr-ecp5 0.11.1, which take the global
  clock network without delay, so no clock skew between source and destination registers enters
  them. The IDDRX2F resets from ``clkdiv_rst`` and the PLL lock inputs of the host status are not
  timed at all (see "Crossings"). The bounds are judged on every place and route
  (``runs/pnr/crossings.md``, ``runs/pnr/run8.md``).
* The bridge testbench's read capture misses from tap 93 on, so no sweep there reaches a high
  edge at the end of the range. Only the low edge at tap 0 is seen reported as not found.
* The full-range memory test time (0.28 s) is derived from the burst timing and a run of 10,256
  words. The SDRAM models now store every row a test touches, and ``make sdram-memtest`` runs the
  whole range in eight parts side by side, but it has not been run. The memory tests of lines A10
  to A12 (``make sdram-lines``) passed on a tree with this release's SDRAM models, memory test and
  bridge but an earlier core and ``async_fifo``, not on the release commit.
* The SDRAM models' planted line faults move the row, bank and column of every access but leave
  the mode register load and A10's command role (precharge all, auto precharge) unfaulted, because
  a fault there changes the burst mode, which the expected results do not model. Under Icarus the
  models hold 1,024 pages and report a write beyond them. Under Verilator the store grows to all
  32,768 pages.
* A ``SCHED_CTRL`` write in the two cycles before a load starts can reach the load's descriptor, a
  format 2 among them, because a load does not wait for the change strobe. The core then walks it
  as an empty list and counts it in ``NO_ROWS``.
* Every ``async_fifo`` now reads its RAM while empty, so a read can meet a write of the same word.
  The stage drops that word, and the write is taken to be unharmed by the other port's read of its
  address in the ECP5 block RAM, which no data sheet at hand states. The testbench models return
  unknown data on such reads, and none reached a reader.
* No model shortens a chip clock period when a DELAYF steps, so the effect of a tap move on a
  refresh issued in that cycle is not known.

Weaknesses
~~~~~~~~~~

* In phase 2 a lane 8 tap counts as clean when every counted header was good, so at one frame per
  tap a training header that lane 8 reads in its bad zone with the last sync bit flipped marks that
  tap clean. Lane 8 keeps its saved tap whenever the run holds it, so one such tap should not move
  the choice, and no run has shown it to.
* A normal frame that arrives in phase 2 ends the scan only after lock is released, and lane 8 then
  returns from its centre to its saved tap without lock held. Its clean taps lie in the eye of the
  saved tap, so lock should hold. The unit testbench shows the scan failing with no lane named
  and the taps returned in 2,625 to 11,268 cycles.
* ``link_keep_done`` relies on its power-up value of 0 at configuration. It has no reset of its
  own, because an asynchronous clear from ``rst_link_keep_n`` would close a loop through
  ``u_rst_lkeep``.
* ``link_latency_button`` fails the old keep reset both on its tap reads and on the latency, but
  the latency part rests on the idle bits putting its first window at the longest of the four
  slips, which holds for the power-up edge of this testbench. It reads ``LNK_STATUS`` after a press
  with the lock bits only, and ``link_latency`` checks the trained flag.
* A refused load request raises the refusal on two cycles, because the request clears two cycles
  after the decision. The refused bit is set either way, so no register shows it.
* A tick that falls while a schedule write settles takes its drop cause from the old check and
  its size from the new ``M``, so a write to format 2 a cycle before a tick counts it as busy or
  link, not as a format drop. Nothing starts on it. Found by reading the RTL, not by a test.
* ``WIN_COUNT`` counts an occasion when its last word is in the replay FIFOs, not when the core has
  read it. A core reset in those last microseconds leaves that occasion counted as served with no
  grid, and the cut adds ``M - n`` for the occasions after it. A ``replay_over`` in the cycle the
  core crossing goes down counts the occasion both as served and as a reset drop, as in release
  1.3.
* The link drop count assumes that a timed-out tick and a failed capture never fall in one cycle,
  because a capture ends its tick's wait. If both did, the capture's occasions would be lost.
* A row counts as written when its last word is stored, so a row rewritten in part after a
  complete load keeps its bit, and a host that writes a row's words out of order can set it early.
* The static placer can stack twin block RAMs (29 pairs that share 76 % or more of their
  neighbour cells) and stall above its 15 % legalisation point (``runs/pnr/run12.md``). Placement
  is free. A seed that stalls is stopped at ``PLACE_TIMEOUT`` and placed again with the heap
  placer, which costs the 45 minutes of the limit. On the netlist of commit f746032 the heap placer
  left 577,330 of wire at seed 4 against 492,592 for the static placer at seed 1. The two
  floorplans that fix the RAMs were slower on ``clk_mem`` and were dropped.
* The bridge testbench's occasion cases read internal signals of the sequencer and registers for
  their balance, tick and handshake checks, and its core model takes each descriptor at once. The
  real core's drain before the next descriptor (about 4.5 us) is measured only in the rate runs.
  A window captured with no tick of its own is not tested at ``M`` above 1. The host-domain reset
  cases (``load_host_reset`` and ``fdm_load_host_reset``) pause the host before the reset, because a
  reset that lands on a page write leaves the channels busy, and a stale load request could not
  start then even in the old sequencer.
* ``fdm_cut`` expects no grid from its first window, which holds only while the core reset lands
  before occasion 0's correction sends anything (about 370 us to spare).
* The core testbench replays refused occasions after the first one only in part, so a refused band
  served by mistake shows in ``BAND_REFUSED`` and not as a grid.

* The trained flag of a grid is the link's flag at the arm. A window armed during a training run
  that completes before the window's first frame is captured trained but reported untrained
  (``link_reacquire``).

* The core does not check a list entry's ``turn`` against its start and ``t_w``, so a wrong turn in a
  host-written list turns its window by a whole ``2 pi f / 1250`` and is not reported.
* The short format 0 offset case ``ci_offset`` has window centres of 208 and 1,304 samples and
  cannot tell a register one LSB off. The format 1 case and the full cases do.
* In the bridge unit testbench the lowest trail of the timing copy after a marker load is 5.05 link
  cycles against its bound of 5, after the case ``double_link_drop`` added marker loads.

* The FFT lane saturates the worst preamble found from -7.6 dBFS, about 4 dB above the input range
  (the grid at 0 dBFS is 17 dB off the direct transform). Header flag bit 5 and ``SAT_GRIDS``
  report it, but the grid is not repaired.
* An FFT lane frames windows by counting words, so a window of the wrong length misaligns the lane
  until the next core reset. The sequencer pads every window it starts.
* A loss of lock of the system PLL clears ``WL_COUNT`` and sets ``SH`` back to 18 although the table
  memories keep their words, so the host must load the counts again after it.
* The bin buffer did not place with the static placer within 600 s, so its figure comes from the
  heap placer.
* A memory reset held through ``TOP_RESET[1]`` beyond the limit given in "SDRAM layout and
  bursts" leaves the row of a cut burst open past tRAS max, because the controllers issue their
  PRECHARGE ALL only at the release. The ``TOP_RESET`` pulse is far inside the limit, and no
  scenario holds the memory reset that long.
* The SDRAM margins and the sweep's expected edges rest on the assumed 25 ps tap, clock to pad and
  chip figures, and the IDDRX1F setup and hold are taken for its rising edge. Inside the chip clock
  tap range of 0 to 98 the sweep can find only the upper read edge, and at half of the corners not
  even that ("Interface budgets").
* A sample can be fed to one window per pass only. A list that breaks the ordering rules drops its
  occasions with ``list_error`` once the sequencer reads the entry that breaks them. An entry
  behind a window that is never served is not read, so that occasion is dropped without
  ``list_error``.
* The protocol models leave out the short-loss zero fill, SDRAM timing, drop counting, the bank
  hand-over and the correction's read port (see ``runs/murphi/record.md``), and stand for real
  durations with four stated assumptions.
* ``HOST_DROPS`` counted two link drops of one memory cycle as one until commit 354ffe4. The
  bridge unit testbench now places two link drops in one cycle and reads 2 from ``HOST_DROPS``
  (case ``double_link_drop``), but no top-level scenario drives that cycle.
* ``LNK_PROBE[7:0]`` and ``LNK_OCCASION`` have no reset and read undefined until the first frame
  is written or the first window opens ("Interfaces").
* The synthesis log has no warning of conflicting or constant drivers since each process of
  ``lnk_frame`` and ``eth_rx`` got its own loop index (``runs/synth/record.md``), and the netlist
  gives the same packets and register reads as the RTL (``runs/netlist/record.md``).
* An ``rp_cut`` in the same cycle as a taken replay word at a window start or end would send a
  stray first word or pad a window that has already ended. It needs the replay crossing to offer a
  word while it is being reset, which no testbench produces.
* In the front-end board model a clock that restarts from its other level (control bit 7) puts
  its extra edge half a bit before the first bit, where the lanes still hold the last bit. It once
  fell on the first bit's own transition at zero skew, so the sampled bit depended on the
  simulator's event order. ``test_sampled_bits_independent_of_event_order`` in
  ``tests/test_fe_link.py`` finds any clock edge in the time step of a lane change, and failed on
  that model. It needs different time steps only and sets no margin, and it checks the board's
  pins, not the delay cells behind them. The late
  return (control bit 10) acts only together with the gap bit, is not counted in the model's
  closing line, and lasts two bit periods of the board's own drifting clock, so 4.069 ns only at
  0 ppm (``test_late_return_restarts_two_bits_later`` runs at 0 ppm).
