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

``sdram_io`` registers every SDRAM pin in its I/O cell on ``clk_mem``. CKE, the command, the bank
and address and DQM sit in OFS1P3BX cells, and each DQ pin holds its output register (OFS1P3DX),
its own enable register (OFS1P3BX) and an IDDRX1F behind a fixed input DELAYG of 42 taps. Only the
falling-edge sample of the IDDRX1F is used. The SDRAM clock is forwarded through an ODDRX1F with
``D0 = 0`` and ``D1 = 1`` and an output DELAYF (12 taps after reset), so the chip sees the inverted
``clk_mem`` and samples every command and write word in the middle of its cycle. The DELAYF is
moved through ``clk_tap_move``, ``clk_tap_dir`` and ``clk_tap_loadn``.

The controller sees read data ``RD_LAT = 7`` cycles after it registers the READ command: one cycle
to the I/O register, 4.5 to the falling-edge sample, half a cycle until the IDDRX1F presents it,
and one into ``rd_data_q``. The budget, the chip clock tap range and the corners are derived in
the specification, "SDRAM I/O" and "Interface budgets".

Verification
------------

``tb/unit/bridge/run.sh`` runs the RTL in Icarus with ``sdram_io`` and behavioural models of its
ECP5 cells, two SDRAM models with the assumed figures above (protocol, bank and timing checks, CAS
latency 3, tAC and tOH, and the pad and board delays of the budget), and a core
model with 30 % random stalls on both lanes. The link is a model on its own clock, about 100 ppm
fast. It follows the arm handshake of the interface, writes real capture FIFOs, and sends its timing
snapshots through a ``handshake`` cell as the link receiver does, so a marker waits for the next
free snapshot. Every replay word is checked for data, ``ant``, ``sow``, ``eow`` and pass, and every
live descriptor for its occasion, format, window length, second pass, band start and
``zero_filled``.

The cases cover clean windows, a bad header and a five-frame gap, an abort, windows that overrun,
end short or carry a second ``sow``, a host load spanning two occasions, a load cancel, four
refused loads (format 2 among them), a format 3 load replayed with the format 0 second pass, a
core reset in mid replay, two occasions with the link down, two format 2 occasions counted as
format drops, and format 3 and format 1 occasions with ``_F1`` words set apart from the ``_F0``
ones. The window model's counterexamples run as directed cases: a withdrawal swept across the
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

The format field of ``SCHED_CTRL`` selects the window length and the second pass. Format 1 takes
``WIN_LEN_F1``, ``P2_START_F1`` and ``P2_LEN_F1``. Formats 0 and 3 take the ``_F0`` words, because
format 3 has the sequence and prefix of format 0. The select is decoded when ``SCHED_CTRL`` is
written, so it adds no logic level in front of the window length check.

.. list-table::
   :header-rows: 1

   * - Format
     - Window length and second pass
     - Schedule check
     - Load check
   * - 0, 3
     - ``_F0`` words
     - served
     - served
   * - 1
     - ``_F1`` words
     - served
     - served
   * - 2
     - not used
     - refused, each occasion counted in ``DROP_FORMAT``
     - refused

The descriptor carries the format as latched at the arm or at the start of a load, so it is 0, 1
or 3. Nothing else in the bridge or the link decodes the format.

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

``sdram_io`` takes ``clk_mem``, the controller side of one chip and the three chip clock tap
ports, and drives the chip pins ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]`` and
``sdram_dq[31:0]``.
