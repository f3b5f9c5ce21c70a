Speed bridge
============

The bridge sits in ``clk_mem`` between the two capture FIFOs of the link and the two replay FIFOs
of the core. A sequencer owns both SDRAMs. It arms the link ahead of each occasion, writes the two
capture streams into SDRAM A (antennas 0 and 1) and SDRAM B (antennas 2 and 3), sends the window
descriptor to the core, and then replays each window into the FFT lane of its chip under the
lane's back-pressure. It also writes host sample files into the same region and replays them the
same way.

Each chip has its own channel (``bridge_channel``): one SDRAM controller (``sdram_ctrl``), a burst
buffer of two page slots, a fill side and a drain side. The controller works one page burst at a
time, so the buffer decouples the word-at-a-time streams from the bursts in both directions.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/bridge/bridge.v``
     - unit top, replay FIFOs, host load FIFO, descriptor crossing
   * - ``rtl/bridge/bridge_seq.v``
     - sequencer, radio timing copy, occasion and drop accounting, host load router
   * - ``rtl/bridge/bridge_regs.v``
     - register target 2
   * - ``rtl/bridge/bridge_channel.v``
     - one chip: burst buffer, fill, page requests, drain
   * - ``rtl/bridge/sdram_ctrl.v``
     - SDRAM controller, one instance per chip
   * - ``rtl/bridge/capture_expand.v``
     - capture entries to words, gap expansion, window checks
   * - ``rtl/fpga/sdram_io.v``
     - I/O registers and forwarded clock of one chip

SDRAM layout
------------

Both chips use the layout of the interface document (word ``2 f + s`` for frame ``f`` and antenna
``s`` of the chip, column ``A[8:0]``, bank ``A[10:9]``, row ``A[23:11]``). Every window starts at
word 0, so a page of 512 words holds 256 frames and consecutive pages fall in consecutive banks. A
window of 92,160 frames takes 360 pages per chip. Capture, host load and replay all use the same
region, which is safe because they never overlap in time.

Bursts and refresh
------------------

The mode register is set to full-page bursts, sequential, CAS latency 3 (``0x037``). Every request
is one burst inside one page: ACTIVE, READ or WRITE at the first column, one word per cycle, then a
stop.

* A write is stopped with BURST TERMINATE on the cycle after its last word and precharged one cycle
  later, which meets tWR.
* A read is stopped by its PRECHARGE on the cycle after its last READ cycle. The data already in the
  CAS pipeline still arrives.
* No bank is kept open between requests, so a refresh never waits for a precharge.

A refresh is due every 900 cycles (7.32 us). It is issued ahead of the next request, so it waits
at most one page burst (about 520 cycles). The longest gap between two refreshes is therefore
about 11.6 us (11.1 us seen in the testbench), while the average stays at 7.32 us, which meets
8,192 refreshes in 64 ms. Up to seven due refreshes are counted, although no more than one is ever
pending in normal operation.

We take the worse of the -6 and -7 grades of a 16M x 32 SDR SDRAM. These figures are assumed, not
taken from a chosen part:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed
     - Cycles at 8.138 ns
   * - tRCD, tRP
     - 21 ns
     - 3
   * - tRC, also used as tRFC
     - 70 ns
     - 9
   * - tRAS (min)
     - 45 ns
     - 6
   * - tRAS (max)
     - 100 us
     -
   * - tWR
     - 15 ns
     - 2
   * - tMRD
     - 2 tCK
     - 2
   * - tAC at CL 3, tOH
     - 6.0 ns, 2.5 ns
     -
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     -
   * - refresh
     - 8,192 rows in 64 ms (7.8 us)
     - 900 used
   * - power-up wait
     - 200 us
     - 25,000 used (203 us)

The power-up sequence holds NOP for 203 us with CKE high and DQM high, then issues PRECHARGE ALL,
eight AUTO REFRESH commands and LOAD MODE REGISTER.

A memory soft reset can cut a full-page burst, which the chip then continues under NOP with its
row open. Each controller keeps ``chip_ready`` on ``rst_chip_n`` (``rst_watch_n`` at the top
level, which a memory soft reset does not assert), set when the mode register is loaded. With the
flag set, the restart issues PRECHARGE ALL in its first cycle and runs the refreshes and the mode
register load without the 203 us wait. The row then closes a few microseconds after its ACTIVE
instead of past tRAS max, and initialization ends 77 cycles (0.63 us) after the release. The
reasons and the limit on a held reset are in the specification, "SDRAM layout and bursts".

Efficiency
~~~~~~~~~~

A 512-word write occupies the chip from its ACTIVE to the next ACTIVE for 3 + 512 + 1 + 3 = 519
cycles. A read holds the chip for 518 cycles, but the next read is only requested when the last
word has come back through the CAS and I/O pipeline, which makes about 525 cycles. A refresh costs
9 cycles every 900. The sustained efficiency of a read stream is therefore

    512 / 525 x (1 - 9 / 900) = 96.5 %

that is 475 MB/s per chip and 949 MB/s for both, against the 688 MB/s (70 %) the requirements
allow for. Writes do slightly better (97.6 %). Capture needs two words per 30.72 MHz frame per chip, 61.44 Mword/s or 50 % of the raw
122.88 Mword/s. Replay is set by the core at one word per 49.152 MHz cycle per lane (40 %), so a
3 ms window of 184,320 words per chip replays in 3.75 ms.

Buffer sizes
~~~~~~~~~~~~

* The burst buffer holds two page slots of 512 words per chip (2 EBR). During capture one slot is
  written to SDRAM in 519 cycles while the other fills at half a word per cycle, which takes 1,024
  cycles, so the fill side never waits in steady state. The capture FIFO only absorbs a refresh and
  the short burst of zero words from a gap record (at most 126 words).
* The replay FIFO holds 512 entries of 36 bits per lane (1 EBR). The drain reads a write-side count
  that is two cycles old and stops at 500 held words, which covers the words still in its
  pipeline. The core drains 500 words in 1,250 memory cycles, more than the 534 cycles a page read
  plus a refresh takes, so the lane is never starved.
* The host load FIFO holds 512 words (1 EBR), written at up to 15 Mword/s from the USB bridge.

SDRAM I/O and timing budget
---------------------------

``sdram_io`` registers CKE, the command, the bank and address and DQM in OFS1P3BX cells clocked by
``clk_mem``, and DQ in IFS1P3BX cells clocked by ``clk_mem_rd``. The SDRAM clock is forwarded
through an ODDRX1F with ``D0 = 0`` and ``D1 = 1``, so the chip sees the inverted ``clk_mem`` and
samples every command in the middle of its cycle. An ECP5 I/O cell has a single clock, and
nextpnr-ecp5 stops with "IOLOGIC has conflicting clocks" when one pin mixes ``clk_mem`` and
``clk_mem_rd``. The DQ output and output-enable registers are therefore fabric flip-flops, which
should be placed next to their pads. A placed and packed run of ``sdram_io`` on bank 0 and 1 pins
puts 57 cells in IOLOGIC (24 output registers, 32 input registers and the clock ODDRX1F).

The budget below uses the assumed figures of the table above and these board and device figures,
also assumed: 4.5 ns from a ``clk_mem`` edge to the pad for every I/O register and for the
ODDRX1F, 0.5 ns flight each way, 0.5 ns skew between any two output pins, and 0.3 ns skew between
board traces. Times are taken from the ``clk_mem`` edge that launches a command from the I/O
registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - command at the chip
     - 5.0 ns
   * - chip clock edge that takes it
     - 4.07 + 5.0 = 9.07 ns
   * - setup and hold of commands at the chip
     - 4.07 - 0.8 = 3.27 ns each, against tIS 1.5 and tIH 0.8
   * - read word 0 valid at the FPGA pin, from
     - 9.07 + 2 x 8.138 + 6.0 + 0.5 = 31.85 ns
   * - read word 0 valid at the FPGA pin, until
     - 9.07 + 3 x 8.138 + 2.5 + 0.5 = 36.48 ns
   * - centre of the 4.63 ns read window
     - 34.17 ns, that is 4 cycles plus 1.61 ns
   * - ``clk_mem_rd`` phase after ``clk_mem``
     - 1.6 ns (71 degrees), margin 2.3 ns either side before input setup, hold and jitter
   * - retiming into ``clk_mem``
     - 8.138 - 1.6 = 6.5 ns available

The controller therefore sees read data ``RD_LAT = 6`` cycles after it registers the READ command
(one cycle to the I/O register, four to the sample, one to retime). The nearest PLL setting to the
1.6 ns phase at a 737.28 MHz VCO is one VCO period plus two eighths (1.70 ns).

Write data leaves from fabric flip-flops, so it is later than the commands by the route to the
pad. With a route of up to 1.5 ns the setup at the chip is 4.07 - 0.8 - 1.5 = 1.77 ns against tIS
1.5 ns, and the hold grows by the same amount. This margin is small, and nextpnr-ecp5 does not time
the path from a fabric flip-flop to a pad, so it is not checked.

Capture
-------

The sequencer arms the link with the schedule it latched (start frame position, SFN period and
offset, window length, occasion number) and keeps ``arm_req`` high until ``arm_ack`` rises. It
then lowers ``arm_req`` and starts both capture expanders and both fill sides. The link returns
``arm_seen`` and ``arm_ack`` as one Gray-coded pair, so ``arm_seen`` never falls ahead of an
``arm_ack`` that rose before it. The sequencer registers the pair once more after the link's
synchronizer (``arm_ack_q``, ``arm_seen_q``) and decodes only the registered copy, which keeps the
long route from the synchronizer out of the state decode. The round trip of ``arm_req`` and the
code is then at most eight cycles, half the 16-cycle withdrawal hold-off. The sequencer ends a withdrawal on ``arm_seen`` and does not read
a ``disarm`` entry from capture FIFO A.

Each expander pops its capture FIFO into a stage register only when the stage is empty, so it
takes at most one entry in two cycles, twice the frame rate. An entry with ``gap = g`` first writes
``2 g`` zero words, then its two sample words (antenna ``a`` from ``data[63:32]``, ``a + 1`` from
``data[31:0]``). Entries with ``err`` already carry zero samples. The expander counts the frames it
writes, gap frames included, and ends the window on ``eow``. ``link_err`` in the descriptor is the
number of gap frames plus frames with ``err`` (the larger count of the two chips, saturating at
65,535).

A window is dropped with cause link, and no descriptor is sent, when either expander sees:

* an ``abort`` entry;
* its capture crossing going down (``cap_up`` low, a link-domain or memory-domain reset);
* more frames than the armed window length, or a second ``sow``, in which case it discards entries
  up to the ``eow`` (the length check runs one cycle behind, so up to two words of the excess
  frame reach SDRAM beyond the window);
* an ``eow`` after a frame count other than the window length.

Entries that arrive before the ``sow`` of an armed window are discarded. When both windows have
ended correctly, the partial last page of each chip is flushed, and the descriptor is sent once
both channels have written every page.

Replay
------

The descriptor goes to the core through a four-phase handshake. The sequencer waits until the
core has taken it (``desc_valid && desc_ready`` in ``clk_core``, returned through a pulse
synchronizer) before the first replay word of the window is written. Pass 0 then covers frames
``0`` to ``win_len - 1``. Pass 1 covers ``p2_start`` to ``p2_start + p2_len - 1`` and is skipped
when ``p2_len`` is 0. Both lanes run each pass on their own, and the next pass starts when both
have finished. Every word carries ``ant`` (bit 0 of its word address), ``sow`` on the first word
of a pass, ``eow`` on the last and the pass number.

The schedule fields of the descriptor, the four frequency offsets among them, are latched when the
sequencer arms or a load starts. The descriptor also carries ``zero_filled`` (a gap record was
expanded in either chip),
``drops`` (an occasion was dropped since the previous descriptor) and ``drop_count`` (the running
total of all four drop causes, modulo 2^16, cleared only by a memory reset). All three are latched
when the window closes.

A page is read into a free slot, and the drain moves words from a full slot into the replay FIFO
while it holds fewer than 500 words. When the last word of the last pass is in both FIFOs, the
window is counted in ``WIN_COUNT`` and the sequencer re-arms. The core may still be reading the
last 512 words when the next capture starts.

Host sample load
----------------

The host writes ``LOAD_LEN`` (frames), sets ``LOAD_CTRL.request`` and then sends ``4 x LOAD_LEN``
words to the sample-file load port, which the host bridge passes into the load FIFO in
``clk_host``, in frame order with four words per frame (antennas 0 to 3, each
``{I, Q}``). The sequencer takes the load from ``IDLE`` only, so an arm is first withdrawn. Words
0 and 1 of a frame go to chip A, words 2 and 3 to chip B. When the last word is written, the
request bit clears and the file is replayed as a window with ``source = 1``. Its descriptor takes
format, band start, H bank, the frequency offsets and second pass from the shadow at load start, the occasion number from the occasion
counter at load start, ``sfn = 0`` and ``link_err = 0``.

* Words that arrive while no load is requested are discarded. Words that arrive after the request
  but before the load starts wait in the FIFO.
* The load FIFO is read at most once in two cycles (61 Mword/s), four times the USB rate.
* A load with ``LOAD_LEN`` of 0, above 92,160 frames, a format of 2 or 3, or a second pass outside
  the file is refused. The request bit clears and ``LOAD_CTRL.refused`` is set.
* Writing 0 to ``LOAD_CTRL.request`` during the load cancels it without a descriptor.

Occasions and drops
-------------------

The memory domain keeps its own copy of the radio frame position, ``copy_fpos`` and ``copy_sfn``,
counted at four ``clk_mem`` cycles per frame. The link's timing snapshots (``lnk_time`` with
``lnk_time_valid``, ``lnk_fpos`` and ``lnk_sfn``) load it in two ways. An invalid copy takes the
first valid snapshot four cycles after it arrives (``position_load``), and a valid copy is reloaded
to frame 0 at every marker (``marker_load``). The copy is therefore valid about 0.2 us after a
memory reset while the link is locked, and the bridge does not arm before then. The reasons for
both loads and the bounds on how far the copy trails the link are derived in the specification,
"Position and occasion timing". An occasion tick is raised on the frame edge where the copy
reaches the start frame (``start_subframe x 30,720``) in an SFN that matches the period and
offset, while ``SCHED_CTRL.enable`` is set. A marker may move the copy back by a few frames onto
the start frame it has just passed, so a tick on the start frame of the last tick is ignored for
1.07 ms (``tick_start``, ``tick_repeat``). A tick on another start frame is always taken.

The two clocks drift, so a tick and the ``arm_ack`` of its window may come in either order. They
are matched when they are at most 2,048 cycles (16.7 us) apart. A window captured with no tick of
its own (opened during a withdrawal after a schedule write or a cleared enable) is counted in
``OCC_COUNT`` when its 2,048 cycles run out (``ack_alone``). Every tick and every captured window
therefore increments ``OCC_COUNT`` once and ends in exactly one of ``WIN_COUNT`` or a drop
counter:

.. list-table::
   :header-rows: 1

   * - Cause
     - Counted when
   * - busy
     - a tick finds the sequencer in any state but ``ARMED``, the schedule valid and the link
       locked (capture of another window, close, descriptor, replay, host load, withdrawing, or
       idle waiting for the last handshake to end)
   * - link
     - a tick finds the link unlocked outside ``ARMED``; an armed tick gets no ``arm_ack`` within
       2,048 cycles (the bridge then withdraws and re-arms with the next occasion number); a
       captured window fails as listed under Capture
   * - format
     - a tick while the schedule is invalid: format 2 or 3, window length 0 or above 92,160 frames
       (3 ms), second pass outside the window, start subframe above 9 or period above 16
   * - reset
     - the core domain resets between the descriptor and the end of replay (seen as the replay
       crossing going down), or the host domain resets during a load

Two link drops can fall in one cycle, and both are counted. A window cut by a memory-domain reset
cannot be counted in the memory domain, because the reset clears the counters. The core gets a
``cut`` pulse on each lane and counts it there.

Sequencer states and messages
-----------------------------

The sequencer has one state register, ``state``, which is also the status and trace value. A flag
per state is kept beside it for the decodes and equals its decode of ``state`` in every cycle.
Inputs that a state does not list are ignored by the RTL. An input marked as an error cannot occur
if the rest of the system keeps its rules, and a model should flag it.

.. list-table::
   :header-rows: 1

   * - State
     - Accepted inputs and next state
     - Errors
   * - ``INIT``
     - both controllers initialized: ``IDLE``
     - any ``arm_ack``, ``desc_taken``
   * - ``IDLE``
     - load requested and valid, channels idle: start fill, ``LOAD``.
       Load requested and invalid: refuse.
       Schedule enabled and valid, copy valid, channels idle, ``arm_ack`` and ``arm_seen`` both
       low: latch the schedule, raise ``arm_req``, ``ARMED``
     - ``arm_ack`` rising, ``desc_taken``
   * - ``ARMED``
     - ``arm_ack``: lower ``arm_req``, start capture, ``CAPTURE``.
       Load request, schedule write, enable cleared, or armed tick timed out: lower ``arm_req``,
       ``WITHDRAW``
     - ``desc_taken``
   * - ``WITHDRAW``
     - ``arm_ack``: start capture, ``CAPTURE``. ``arm_seen`` low: ``IDLE``
     - ``desc_taken``
   * - ``CAPTURE``
     - both expanders ended, neither failed: flush, ``CLOSE``. Either failed: drop (link),
       ``IDLE``
     - ``desc_taken``
   * - ``CLOSE``
     - both fill sides idle: ``DESC``
     - ``desc_taken``
   * - ``DESC``
     - handshake accepts the descriptor: ``DESC_WAIT``. Core crossing down: drop (reset),
       ``IDLE``
     - ``arm_ack`` rising
   * - ``DESC_WAIT``
     - ``desc_taken``: start pass 0, ``REPLAY``. Core crossing down: drop (reset), ``IDLE``
     - ``arm_ack`` rising
   * - ``REPLAY``
     - both lanes done, pass 0 and ``p2_len`` not 0: start pass 1. Both lanes done otherwise:
       ``WIN_COUNT``, ``IDLE``. Core crossing down: cancel, drop (reset), ``IDLE``
     - ``arm_ack`` rising, ``desc_taken``
   * - ``LOAD``
     - all words routed: flush, clear the request, ``LOAD_CLOSE``. Request cleared by the host:
       ``IDLE``. Host crossing down: drop (reset), clear the request, ``IDLE``
     - ``arm_ack`` rising, ``desc_taken``
   * - ``LOAD_CLOSE``
     - both fill sides idle: ``DESC``
     - ``arm_ack`` rising, ``desc_taken``

The occasion tick is accepted in every state and handled as in the table of drops. The outputs are
``arm_req`` (level), the start and flush strobes of the channels and expanders, the descriptor
(held while ``DESC``) and the counter strobes.

Where requests meet
-------------------

* Arm and withdraw: an ``arm_ack`` that rises before ``arm_seen`` falls wins, and its window is
  captured with the schedule it was armed with.
* A schedule write while ``ARMED`` withdraws the arm, and the new schedule is latched at the next
  arm. A write at any other time takes effect at the next arm. A window in flight keeps its
  descriptor.
* A load request and an occasion: the load wins if it is pending when the sequencer is in
  ``IDLE`` or ``ARMED``. Occasions during the load are busy drops. An ``arm_ack`` that rises while
  withdrawing for the load is captured first, then the load starts.
* A host write to ``LOAD_CTRL`` in the cycle where the sequencer clears the request wins.
* A counter write (clear) in the cycle of a counted event leaves the counter at 1.
* Within a channel, the SDRAM controller takes a due refresh before the next page request.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect on the bridge
   * - memory
     - Everything in the bridge restarts except ``chip_ready``: shadow registers to their reset
       values (enable cleared), counters to 0, both SDRAMs re-initialized without the power-up wait
       (0.63 us), the timing copy invalid until the next valid snapshot. The capture, replay, load
       and descriptor crossings reset as a whole. The SDRAM contents are lost. Each replay lane gets one ``cut`` pulse in ``clk_core``, taken from the
       read side of its FIFO through a synchronizer, about three core cycles after the reset.
   * - core
     - The replay FIFOs and the descriptor crossing reset, and no ``cut`` pulse is given. A window
       between descriptor and end of replay is cancelled and counted as a reset drop. A running
       SDRAM read finishes into the buffer and is discarded. The next window starts with its
       descriptor and a ``sow``.
   * - host
     - The load FIFO resets. A running load is cut, its request cleared and a reset drop counted.
       The register bus crossing belongs to the host bridge.
   * - link
     - The capture FIFOs reset. A window in capture ends as failed (link drop). The arm handshake
       restarts on the link side, and an armed sequencer stays armed.

Resources and timing
--------------------

Out of context the bridge takes 4,428 LUT4 (carry LUTs included), 10 EBR and no multiplier,
against 6,000 LUTs and 12 EBR in the requirements. At commit 34d1ffd ``clk_mem`` reaches 153.6 MHz
on seed 1, 163.1 MHz on seed 2 and 171.2 MHz on seed 3 (``runs/ooc/bridge.md``), so it misses the
163.8 MHz out-of-context target on two seeds, although the whole design meets the 122.88 MHz the
board runs with 8.9 % to 17.1 % in hand on four seeds (``runs/pnr/run8.md``). No block RAM read is
left on the worst paths. The host load FIFO, the replay FIFOs and both burst buffers read through
the EBR output register (``fifo_ram``), whose 0.86 ns clock to out replaces 5.05 ns. The sequencer
keeps a flag per state and registered terminal counts. What remains are decodes of five or six
LUTs across two units, mostly routing: the capture expanders' entry and close flags into the
sequencer and the descriptor handshake.

Flags that fan out across the bridge come from flops: the end of a drain (``drain_one``), the
last word of a burst (``remaining_one``), the second pass (``d_p2_used``), the capture close
(``capture_over``), the expander's take (a spare register behind its output), both controllers
initialized, and the arm code from the link. A burst buffer slot is never read and written on one
word in the same cycle, so the buffers need no read-during-write bypass.

Verification
------------

``tb/unit/bridge/run.sh`` runs the RTL in Icarus with ``sdram_io`` and behavioural models of its
ECP5 cells, two SDRAM models with the assumed figures above (protocol, bank and timing checks, CAS
latency 3, tAC and tOH, and the pad, board and ``clk_mem_rd`` delays of the budget), and a core
model with 30 % random stalls on both lanes. The link is a model on its own clock, about 100 ppm
fast. It follows the arm handshake of the interface, writes real capture FIFOs, and sends its timing
snapshots through a ``handshake`` cell as the link receiver does, so a marker waits for the next
free snapshot. Every replay word is checked for data, ``ant``, ``sow``, ``eow`` and pass, and every
live descriptor for its occasion, window length, band start and ``zero_filled``.

The cases cover clean windows, a bad header and a five-frame gap, an abort, windows that overrun,
end short or carry a second ``sow``, a host load spanning two occasions, a load cancel, five
refused loads, a core reset in mid replay, two occasions with the link down and an unsupported
format. The window model's counterexamples run as directed cases: a withdrawal swept across the
occasion frame, link resets while armed, inside a window and during a replay, an abort with a
quick relock, and memory resets while armed and inside a window. One more memory reset is held
across a marker, which then reaches the new copy stale. Each case checks the six counters and the
next window, and ``+cases=NAME,NAME`` runs the named cases alone after the first two windows.

The drop count reaches ``HOST_DROPS`` through ``drops_gray`` and ``host_regs``, as in the host
bridge, and in every case it must move by exactly the sum of the four drop counters. The case
``double_link_drop`` makes two link drops meet. The link goes down on the first frame of a window,
and the testbench holds the abort entry in the capture FIFOs, so the sequencer is still in
``CAPTURE`` when the next tick finds the link unlocked. The entry is then released so that the
capture fails one cycle after that tick and, on the next window, in the tick's own cycle
(``drop_link`` of 2). ``HOST_DROPS`` must rise by exactly 2 each time, and the testbench checks on
``drop_link`` that the drops fell in the planned cycles.

Throughout the run the testbench also checks:

* the rules of the handshake on every arm, withdrawal and capture;
* that after every memory reset the timing copy is valid before the link reaches its next marker,
  and the first window is served as occasion 0 with no drop;
* the trail of the timing copy behind the link at every load and every frame, against the bounds
  in the specification ("Position and occasion timing"), and one position load per reset;
* that no burst buffer read meets a write to its word, because the buffers have no read-during-write
  bypass;
* one ``cut`` pulse per lane from each memory reset, no SDRAM model error and no unknown control
  output after reset.

``tb/unit/bridge/mutant.sh`` plants a fault in a copy of ``rtl/bridge`` and passes only if the
testbench fails on it. ``run.sh`` plants these five in every run and fails if one is missed:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Case
     - Seen as
   * - end-of-window length check removed
     - ``short``
     - window closed with the wrong word count
   * - timing copy loaded from markers only
     - ``mem_reset_marker``
     - copy still invalid at the marker, first occasion not served, stale marker load
   * - position load taken on arrival instead of four cycles later
     - ``mem_reset_window``
     - copy trail of 4 link cycles after a position load
   * - SDRAM write data fetched from the slot being filled
     - ``link_errors``
     - SDRAM write data unknown, 16 burst buffer reads that met a write, data errors
   * - link drops added to ``HOST_DROPS`` bit by bit instead of as a count
     - ``double_link_drop``
     - ``HOST_DROPS`` up by 1 after two link drops in one cycle

The faults run by hand and the figures of the last run are in ``runs/tb/record.md``. Letting an
invalid copy take a marker cannot be caught, because the position load overwrites it four cycles
later, before the copy is valid. The two designs are equivalent.

Registers (target 2)
--------------------

Addresses are word addresses. Unmapped words read as zero, and every access is acknowledged three
cycles after ``rb_req``.

The registers, with their widths, access and reset values, are given in ``doc/interface.rst``
("Bridge registers (target 2)").

A schedule write (0x001 to 0x00A) while armed withdraws the arm.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Signals
   * - register bus
     - ``clk_mem``
     - ``rb_req``, ``rb_we``, ``rb_addr[13:0]``, ``rb_wdata``, ``rb_ack``, ``rb_rdata``
   * - link timing
     - ``clk_mem``
     - ``lnk_locked``, ``lnk_marker`` and ``lnk_time`` (one cycle each, per marker and per
       snapshot), ``lnk_time_valid``, ``lnk_fpos[18:0]`` and ``lnk_sfn[9:0]`` (the next frame,
       valid with ``lnk_time``)
   * - arm
     - ``clk_mem``
     - ``arm_req``, ``arm_start[18:0]``, ``arm_period[4:0]`` (1 to 16), ``arm_offset[3:0]``,
       ``arm_len[16:0]``, ``arm_occasion[31:0]``, ``arm_ack``, ``arm_seen``
   * - capture A and B
     - ``clk_mem``
     - ``cap_x_up``, ``cap_x_valid``, ``cap_x_ready``, ``cap_x_data[63:0]``, ``cap_x_sow``,
       ``cap_x_eow``, ``cap_x_err``, ``cap_x_gap[5:0]``, ``cap_x_abort`` (read side of the link's
       FIFOs)
   * - host load
     - ``clk_host``
     - ``load_valid``, ``load_ready``, ``load_data[31:0]`` (the words of block writes to the
       sample-file load port)
   * - replay lanes 0 and 1
     - ``clk_core``
     - ``repN_valid``, ``repN_ready``, ``repN_data[31:0]``, ``repN_ant``, ``repN_sow``, ``repN_eow``,
       ``repN_pass``, ``repN_cut`` (one cycle)
   * - descriptor
     - ``clk_core``
     - ``desc_valid``, ``desc_ready`` and the fields of the window descriptor, ``desc_zero_filled``,
       ``desc_drops`` and ``desc_drop_count`` included
   * - SDRAM A and B
     - ``clk_mem``
     - ``sdx_cke``, ``sdx_cmd[3:0]`` (``{cs_n, ras_n, cas_n, we_n}``), ``sdx_ba``, ``sdx_a``,
       ``sdx_dqm``, ``sdx_dq_out``, ``sdx_dq_oe``, ``sdx_dq_in`` (to ``sdram_io``)

``sdram_io`` takes ``clk_mem`` and ``clk_mem_rd`` and the controller side of one chip, and drives
the chip pins ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]`` and ``sdram_dq[31:0]``.
