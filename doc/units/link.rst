Sample link receiver
====================

The receiver turns the nine gearbox lanes into judged, descrambled frames, keeps the radio frame
position, opens capture windows by itself when the memory domain has armed it, and writes each
window into the two capture FIFOs. It runs in ``clk_link``, and the memory-domain side of every
crossing is presented as ports in ``clk_mem``. A clock-loss detector in ``clk_mem`` holds the link
domain in reset while the forwarded clock is absent and restarts the edge clock when it returns.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``lnk_gearbox``
     - edge, ``clk_link``
     - DELAYF, IDDRX2F per lane, ECLKSYNCB and CLKDIVF on the PCLKT6_0 pad, one fabric register
   * - ``lnk_frame``
     - ``clk_link``
     - lane history, lane offsets, header candidates for the four slips, hunt trackers, lock state,
       descrambler, bit errors of every lane at its three offsets
   * - ``lnk_window``
     - ``clk_link``
     - position counter and position word, occasion match, arm handshake, window writer
   * - ``lnk_regs``
     - ``clk_link``
     - register target 1 and counters
   * - ``link_rx``
     - ``clk_link``, ``clk_mem``
     - the above, the capture FIFOs, the crossings and the heartbeat
   * - ``clk_loss``
     - ``clk_mem``
     - heartbeat watch and edge clock restart sequence

Frame path
----------

Lane 8 is held for the last five beats. Every cycle the header candidate ending at each of the
four bit slips is checked for sync and CRC-4, and sixteen hunt trackers (one per slip and beat
phase) count consecutive good headers with incrementing ``seq``. The first tracker to reach
``LOCK_GOOD`` (4) sets the slip, the beat phase and the expected count. In lock a frame is
emitted on the cycle after its fourth beat is captured, judged on its own header only (sync, CRC
and ``seq`` equal to the expected count). A bad frame is emitted with zero samples and ``err``,
and ``LOSS_BAD`` (4) consecutive bad frames drop lock. The trackers keep running in lock, so a
new slip that has already shown four good headers is taken as soon as lock is lost.

The descrambling mask is built from the expected count, which is settled three cycles before the
frame. A frame whose ``seq`` differs from the count is bad and zeroed anyway, so the mask never
depends on the frame being judged.

Each payload lane keeps one beat more than lane 8 needs. In the cycle after a beat arrives the lane's
history is moved by its offset (-1, 0 or +1 bit, from ``lnk_train``), and in the next the word is
taken at the locked slip, so a lane one bit behind lane 8 still delivers its whole word. A header
with ``sync`` ``3'b111`` is good and marks a training frame, which ``lnk_window`` never writes.
Three cycles after each frame ``lnk_frame`` hands ``lnk_train`` the bit errors of every payload lane
at its three offsets and of lane 8's header.

Latency
~~~~~~~

The frame is never re-timed onto a free-running strobe, so the latency from the pin to the FIFO
write is fixed apart from the bit slip. Edges are counted in ``clk_link``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Module
   * - E0
     - gearbox output ``beat`` holds the fourth beat (after the IDDRX2F)
     - ``lnk_gearbox``
   * - E1
     - lane history
     - ``lnk_frame``
   * - E2
     - header candidates, payload lanes moved by their offsets
     - ``lnk_frame``
   * - E3
     - judged header, lane words at the locked slip
     - ``lnk_frame``
   * - E4
     - descrambled frame
     - ``lnk_frame``
   * - E5
     - FIFO entry
     - ``lnk_window``
   * - E6
     - FIFO RAM and write pointer
     - ``async_fifo``

From E1 to E6 is 5 link cycles in every lock, one more than in release 1.1. ``LNK_PROBE`` measures
it in hardware with a timestamp carried with the frame. The last bit of a frame sits at one of four
places in its beat, so the time from that bit to E6 takes one of four consecutive values (20 to 23
bit periods in the unit testbench, plus the IDDRX2F and E0). The spread is 3 bit periods, less than
one link cycle. The unit testbench measured 5 link cycles on each of 1,907 frames across 11
relocks and all four slips, with six of the eight payload lanes one bit early or late from the
relocks on.

Position and timing
-------------------

``fpos`` and ``sfn`` advance on every frame emitted in lock, good or bad. The 32 ``pos`` bits of a
group are collected while every frame of the group is good. The word is checked (CRC-8, group
below 9,600, ``group[1:0]`` equal to ``seq[6:5]``) on the cycle after its last frame and loaded on
the next, two cycles before the following frame. A load that changes a valid counter increments
``LNK_POS_ERR``. Loss of lock clears ``pos_valid`` and no window opens until the next good word,
which comes within 64 frames of lock.

The memory domain gets a snapshot ``{marker, pos_valid, sfn, fpos}`` through a ``handshake`` cell
about every twelve link cycles. ``mem_marker`` pulses with the first snapshot taken after the
frame at position 0, and ``mem_fpos`` is the position of the next frame when the snapshot was
taken. A snapshot lands three to four ``clk_mem`` cycles after it is taken, under one frame.
``mem_time_valid`` is low whenever ``mem_locked`` is low.

Arming and windows
------------------

The memory side raises ``arm_req`` with the schedule fields held stable. The link latches the
fields when the synchronized request rises and keeps the last schedule after the request falls,
so it can count occasions that find it unarmed. ``arm_seen`` and ``arm_ack`` travel as one 2-bit
Gray code (``00``, ``10``, ``11``, ``01``, ``00``), so the memory side can never see ``arm_seen``
fall ahead of an ``arm_ack`` that rose before it. ``arm_ack`` stays high for at least three link
cycles.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``arm_start_fpos``
     - 19
     - frame position of frame n (start subframe x 30,720)
   * - ``arm_sfn_period``
     - 5
     - radio frame period, 1, 2, 4, 8 or 16
   * - ``arm_sfn_offset``
     - 4
     - ``sfn`` modulo the period at which the occasion falls
   * - ``arm_win_len``
     - 17
     - window length in frames, at least 1
   * - ``arm_occasion``
     - 32
     - occasion number, shown in ``LNK_OCCASION``

An occasion is the frame at which ``pos_valid`` is set, ``fpos`` equals the start and ``sfn``
matches the period and offset. If the link is armed (``arm_seen`` high, no window open, no abort
waiting) the window opens on that frame and ``arm_ack`` rises. Otherwise the occasion increments
``LNK_OCC_BUSY``. Every frame emitted while the window is open is written, ``sow`` on frame n and
``eow`` on the last. Both FIFOs are written in the same cycle or not at all.

The window writer takes ``locked``, the capture crossing state and the arm condition through
registers of its own, so their routes from the frame path and the crossings end in a flop. The copy
of ``locked`` is corrected on the frame that loses lock (``f_unlock``) and on the first locked
cycle (``lock_event``), so it equals ``locked`` on every cycle. The crossing state is one cycle
late, and its fall comes from an asynchronous reset, so the delay adds no case that the reset could
not already give. The arm condition is also a cycle old at the frame, and the synchronized request
is checked again on the frame itself.

Loss of lock in a window
~~~~~~~~~~~~~~~~~~~~~~~~

* The bad frames before lock is lost are written as ``err`` frames at their own positions.
* While hunting, nothing is written and a timer counts frames. At relock the first frame carries
  ``gap`` = ``seq`` minus the last written ``seq`` minus one (modulo 128), which is exact because
  the timer aborts long before 128 frames.
* The window is aborted if the gap exceeds ``ZF_MAX`` (32), if the gap would run past the last
  frame of the window, or if the timer reaches 40 frames without lock.
* An abort is an entry with ``abort`` set and no samples, written in a cycle with no frame. It
  ends the window and increments ``LNK_ABORTS``.

A training frame is never written. In an open window it sets the pending abort with ``train``,
and on the frame where a window would open it opens the window and sets the abort with ``train``
and ``sow``, so the memory side still sees the window start. The abort entry pulses
``train_cut_event`` to ``lnk_train``. An abort already pending for another cause keeps that cause.

A full FIFO loses the frame being written. The window is then aborted and the loss counted in
``LNK_OVF``. The abort entry waits for a free word.

Lost clock
~~~~~~~~~~

A lost clock resets the link domain, which resets both capture FIFOs as a whole. No abort entry
can be written, so the memory side must treat a fall of ``cap_up`` while a window is open (after
``sow``, before ``eow`` or ``abort``) as an abort with cause link. Words already in the FIFO are
lost with the reset. ``cap_up`` stays low until both ``rst_link_n`` and ``rst_mem_n`` are
released and have passed the FIFO synchronizers.

Capture stream encoding
-----------------------

Each FIFO entry is 72 bits, so a 512-entry FIFO takes four EBR in the 1,024 x 18 mode with the
top address bit low. The 36-bit pseudo dual port mode would halve that, but the FIFO reads through
the EBR output register, and whether OCEB also holds the DOA half of that mode is not known, so the
unit takes eight EBR against its budget of four. ``err`` and ``abort`` entries carry no samples, so their flags and gap move into the
data field, and the gap field holds the escape code ``6'h3F``. The read ports decode this and
present the fields of the interface.

The RAM of every ``async_fifo`` reads whenever its read stage is free, even while the FIFO is
empty, so the pointer compare stays off the block RAM enable. Only a popped word is marked held
and moves on, and a read that meets a write of the same word is dropped in the stage. A flop
(``stages_full``) marks both output stages full, so each RAM enable is one LUT of flops. Before
this, seed 2 of the release 1.2 run missed ``clk_mem`` at 114.59 MHz on five LUTs from the read
counter of ``u_fifo_b`` to its block RAM clock enable.

.. list-table::
   :header-rows: 1

   * - Bits
     - Normal entry
     - Escaped entry (bits 5:0 = ``6'h3F``)
   * - 71:8
     - ``data``
     - bit 16 ``train``, bits 15:14 ``{abort, err}``, bits 13:8 ``gap``, others zero
   * - 7
     - ``sow``
     - ``sow``
   * - 6
     - ``eow``
     - ``eow``
   * - 5:0
     - ``gap`` (0 to 32)
     - ``6'h3F``

Clock loss and relock
---------------------

``link_rx`` divides ``clk_link`` by 8 into a heartbeat (one edge every 4 link cycles) that runs
without reset, so it keeps going while ``rst_link_n`` is held. ``clk_loss`` declares the clock
lost after 16 ``clk_mem`` cycles without an edge. It then holds ``link_hold_n`` low and waits for
1,024 edges with no gap. When they have been seen it runs the restart sequence and releases the
link.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_mem`` cycles
     - ``eclk_stop``
     - ``clkdiv_rst``
     - ``link_hold_n``
   * - qualify returned clock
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

The relock time from the clock's return to ``mem_time_valid`` is the sum of these steps:

* qualification, 4,096 cycles, 33.3 us
* restart sequence, 40 cycles, 0.33 us
* reset release, hunt and lock, at most 6 frames, 0.2 us
* first complete position word, at most 64 frames, 2.1 us
* snapshot crossing, under 0.1 us

That is at most 36 us, against the 1 ms the requirements allow. The unit testbench measured
35.8 us for the worst of 11 relocks. The same sequence runs at power-up, because ``clk_loss``
starts in the qualify step.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``rx_beat[35:0]``
     - in
     - link
     - from ``lnk_gearbox``, lane l at bits 4l+3 to 4l, bit 4l+3 first on the wire
   * - ``rst_link_n``
     - in
     - link
     - domain reset including the clock-loss hold
   * - ``rst_regs_n``
     - in
     - link
     - domain reset without the clock-loss hold, for registers and counters
   * - ``link_beat``
     - out
     - link
     - heartbeat to ``clk_loss``
   * - ``lat_probe[1:0]``
     - out
     - link
     - FIFO write and frame emitted, for the top-level latency measurement
   * - ``rb_*``
     - in, out
     - link
     - register target 1
   * - ``arm_req``, ``arm_*`` fields
     - in
     - mem
     - arm request and schedule
   * - ``arm_ack``, ``arm_seen``
     - out
     - mem
     - arm handshake
   * - ``cap_up``
     - out
     - mem
     - both capture FIFOs out of the crossing reset
   * - ``cap_a_*``, ``cap_b_*``
     - in, out
     - mem
     - FIFO read ports, ``valid``, ``ready``, ``data``, ``sow``, ``eow``, ``err``, ``gap``,
       ``abort``, ``count`` (words readable)
   * - ``mem_locked``, ``mem_marker``, ``mem_time``, ``mem_sfn``, ``mem_fpos``,
       ``mem_time_valid``
     - out
     - mem
     - radio timing for the memory-domain copy, ``mem_time`` for one cycle with each snapshot

``clk_loss`` has ``clk`` and ``rst_n`` in ``clk_mem``, ``link_beat`` in, and ``link_hold_n``,
``eclk_stop``, ``clkdiv_rst``, ``link_up`` and ``lost_event`` out. Its ``rst_n`` must come from the
board reset and the system PLL lock only, not from the memory soft reset, to avoid restarting
the link on a memory reset. ``link_hold_n`` is ANDed into the source of ``rst_link_n`` but not of
``rst_regs_n``.

Registers (target 1)
--------------------

The registers, with their widths, access, reset values and what a clear leaves, are given in
``doc/interface.rst`` ("Link registers (target 1)").

Every access is acknowledged five cycles after ``rb_req``, including the first cycle after
``rst_regs_n`` is released.

Resets
------

* ``rst_link_n`` alone (clock loss or the link soft reset): lock, position and any open window are
  lost and both capture FIFOs are reset as a whole. The memory side sees ``cap_up`` fall. An arm
  that is still requested is seen again after the release and is not acknowledged before then.
  Counters survive a clock loss and are cleared by the link soft reset.
* ``rst_mem_n`` alone: both capture FIFOs are reset as a whole and ``arm_req`` falls with the
  memory side. The link keeps lock and position. A frame of an open window that finds the FIFO in
  reset is lost (``LNK_OVF``) and the window ends with an abort entry once the FIFO is back, which
  the memory side must discard up to the next ``sow``.

Where requests meet
-------------------

* Occasion and ``arm_req`` falling: the window opens if the synchronized request was still high at
  the occasion frame, and then ``arm_ack`` rises before ``arm_seen`` falls.
* Occasion during an open window or a pending abort: counted busy, the open window is unchanged.
* Frame and abort entry: the frame has the cycle and the abort waits for one with no frame.
* Counter clear and counter event in one cycle: the clear wins and the event is not counted.
* Position word load and occasion: the load lands two cycles before the next frame, so the
  occasion is matched against the loaded position.

Sizes and margins
-----------------

* Capture FIFO, 512 entries (511 usable, because the write side reports full one word early to
  keep its ready flag registered). At 30.72 MHz frames that is 16.6 us of memory-side stall.
* Zero-fill limit 32 frames (1.04 us), abort timer 40 frames, both far below the 128-frame range
  of ``seq``.
* Out of context at 163.8 MHz (seed 1): ``clk_link`` 180.6 MHz and ``clk_mem`` 189.8 MHz with the
  capture FIFOs in the 1,024 x 18 mode (``runs/ooc/link.md``). 2,816 LUTs (TRELLIS_COMB) and 8 EBR,
  against the requirements' 3,600 LUTs and 4 EBR. No multipliers.

Common crossing cells
---------------------

The cells in ``rtl/common`` are used by every unit that crosses a clock domain. Each cell that
has two sides takes the reset of both. The AND of the two resets is asserted asynchronously on
both sides and released through a ``reset_sync`` in each clock, so a reset on either side clears
the crossing as a whole, and neither side accepts or presents a transfer until both releases have
been seen in its own clock.

.. list-table::
   :header-rows: 1

   * - Cell
     - Parameters
     - Ports
     - Behaviour
   * - ``sync2``
     - ``WIDTH`` (1), ``RESET_VALUE`` (0)
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops. A bus is allowed only if it changes one bit at a time (Gray code)
   * - ``reset_sync``
     - none
     - ``clk``, ``rst_n``, ``rst_sync_n``
     - asserts with ``rst_n``, releases on the second rising edge after ``rst_n`` rises
   * - ``pulse_sync``
     - none
     - ``src_clk``, ``src_rst_n``, ``src_pulse``, ``dst_clk``, ``dst_rst_n``, ``dst_pulse``
     - a toggle crossing. Source pulses must be at least three destination cycles apart
   * - ``handshake``
     - ``WIDTH`` (32)
     - ``src_clk``, ``src_rst_n``, ``src_valid``, ``src_ready``, ``src_data``, ``dst_clk``,
       ``dst_rst_n``, ``dst_valid``, ``dst_data``
     - four-phase request and acknowledge. ``src_data`` is taken on ``src_valid && src_ready``.
       ``dst_valid`` is a one-cycle strobe and ``dst_data`` holds until the next one
   * - ``async_fifo``
     - ``WIDTH`` (32), ``ADDR_WIDTH`` (9), ``OUT_REG`` (1)
     - ``wr_clk``, ``wr_rst_n``, ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_count``, ``wr_up``,
       ``rd_clk``, ``rd_rst_n``, ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_count``, ``rd_up``
     - Gray pointers, ``2^ADDR_WIDTH - 1`` usable words in ``fifo_ram``, then a two-word skid
       buffer in fabric. Both ports are valid/ready streams
   * - ``fifo_ram``
     - ``WIDTH`` (32), ``ADDR_WIDTH`` (9)
     - ``wr_clk``, ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_clk``, ``rd_en``, ``rd_addr``,
       ``out_en``, ``rd_data``
     - storage of ``async_fifo``. ``rd_en`` loads the read latch and ``out_en`` moves the latch
       into the output register

Notes on ``async_fifo``:

* ``wr_ready`` is registered. It falls one word before the RAM is full, so the write side keeps
  one word spare.
* ``rd_data`` comes from a fabric register, which holds while ``rd_valid`` is high and
  ``rd_ready`` is low. A word is read from the RAM on the cycle its write pointer leaves the read
  side synchronizer, and ``rd_valid`` rises three read clocks later. The read latch, the RAM output
  register and the skid buffer move on registered conditions only, so ``rd_ready`` reaches no
  block RAM pin, and the read side keeps one word per cycle.
* For synthesis, ``fifo_ram`` places DP16KD for 512 to 16,384 words (port A writes, port B reads,
  512 words in the 1,024 x 18 mode with the top address bit low), with the EBR output register
  (``REGMODE`` ``OUTREG``, 0.86 ns clock to output against 5.05 ns without it). Yosys maps no EBR
  output register from inferred memory. Other depths, and every simulation, use the inferred
  model, which has the same two read stages.
* ``wr_count`` is the number of words in the RAM as the write side sees it (never below the truth).
  ``rd_count`` is the number of words that can be read now, including ``rd_data``.
* ``wr_up`` and ``rd_up`` are high when that side is out of the crossing reset. A fall of ``rd_up``
  tells the reader that the writer (or the reader itself) was reset and the contents are gone.
* A 512 x 72 instance maps to four DP16KD and a 1,024 x 32 instance to two.
* A handshake transfer or a pulse in flight when either side is reset is lost.

Verification
------------

``tb/unit/link/run.sh`` lints every file above with Verilator, runs the crossing-cell testbench in
Icarus and the receiver testbench in Verilator and Icarus. The crossing-cell testbench runs three
times: on the inferred FIFO model (16 x 16) and, with ``SYNTHESIS`` defined, on the EBR instances
of ``fifo_ram`` (512 x 72 and 1,024 x 32) against the block RAM models of
``tb/unit/link/ebr_models.v``. Those models follow our reading of the primitives and only the
modes that ``fifo_ram`` sets, so the mapping is checked against them and not against the device. The receiver testbench has its own
frame source and gearbox model, a memory side that arms, reads with random back-pressure and
checks every entry, and a front end that can slip a bit, corrupt headers, jump position and stop
its clock. It covers:

* a window with one bad header, a one-bit slip and a 20-frame header outage (9 ``err`` frames,
  zero-fill of the hunt),
* a position jump of a multiple of 128 frames (``LNK_POS_ERR``) and an unarmed occasion
  (``LNK_OCC_BUSY``),
* a 100-frame header outage in a window (abort) and a stalled reader (overflow, then abort),
* eleven relocks after lost clocks, each followed by a checked window, with the slip moved by one
  bit each time, and one clock loss inside a window (``cap_up`` falls),
* a link reset alone with a register read in the first cycle after release, and a memory reset
  alone in mid-window followed by a clean window,
* writes and reads of the tap controller's words (a write to 0x015 is not passed on, a forced
  ``tr_rdata`` reads back only at its own words),
* from the relocks on, lanes 0, 1, 3, 4, 6 and 7 one bit early or late against lane 8, with the
  receiver's offsets forced to match,
* a 100-frame training run with the bit errors of every lane at its three offsets and of lane 8
  compared with a count of its own on every frame, and lock and position kept,
* a window cut by a training frame, a window that would open on one (one abort entry with ``sow``
  and ``train``) and a complete window five frames after a training run,
* 12 bad headers under a forced ``hold_lock`` (no unlock, no ``LNK_BAD_HDR``, all passed on as
  training frames) and one bad header after it falls.

The offsets and ``hold_lock`` are forced in the testbench, so these checks hold whatever the tap
controller does. It does not model the IDDRX2F, the DELAYF or the CLKDIVF reset, and it does not
run the official front-end board model.
