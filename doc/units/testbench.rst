Top-level testbench
===================

The testbench ``tb/tb_top.v`` places ``prach_top`` on a model board. Every peer is written from
the interfaces and the requirements, not from the RTL, so a misreading of the interface on either
side shows up as a failure. The reference is the bit-exact model. We build the testbench with
Verilator 5 (``--binary --timing``), and the peer models also run in Icarus.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Drives
     - Checks
   * - front-end board
     - ``fe_board.v``
     - ``lnk_clk_p``, ``lnk_d_p[8:0]``
     - none, it logs the send time of every frame
   * - SDRAM, 16M x 32
     - ``sdram_model.v``
     - read data on ``sd*_dq``
     - commands, timing, refresh, initialization (``SDRAM-ERROR``)
   * - FT232H and host
     - ``usb_host.v``
     - ``usb_clkout``, ``usb_rxf_n``, ``usb_txe_n``, ``usb_d``
     - FIFO timing, every response (``USB-ERROR``)
   * - RGMII transmit monitor
     - ``rgmii_monitor.v``
     - none
     - pin timing, preamble, FCS, IPv4, UDP (``RGMII-ERROR``)
   * - PHY
     - ``rgmii_source.v``
     - ``eth_refclk``, ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd``
     - none, it counts good and bad frames sent
   * - ECP5 cells
     - ``ecp5_cells.v``
     - EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, IDDRX1F, ODDRX1F, DELAYG, DELAYF, the I/O registers, BB
     - none

The board oscillator runs at 30.72 MHz. Every model reads its settings from plusargs, so one
build serves every scenario.

Front-end board
---------------

The board plays a ``frames.hex`` file (the model's vector format) onto the nine lanes, most
significant bit first, one bit per edge of the 245.76 MHz forwarded clock. Data changes half a
bit before each clock edge, so the clock is centred in the data eye at the pins. The bit period is
recomputed for every bit from ``+fe_ppm`` plus a triangle drift of ``+fe_drift_ppm`` amplitude and
``+fe_drift_us`` period, and edge times are kept in absolute time, so the average frequency is
exact and the edges carry no more than 1 ps of rounding.

Impairments come from the control word of each line, so the model and the board agree on them:

* a header error is already in the lane 8 word,
* a slip inserts one bit (a 1) in every lane before the frame, or drops the frame's first bit,
* a lost clock holds clock and data for the length of the lost frames, then the stream resumes
  with the frame count advanced as real time passed.

Lane skew is set with ``+fe_skew_ps`` (lane l is late by l steps) and ``+fe_skew_lane`` with
``+fe_skew_lane_ps``. The send log ``+fe_times`` holds, for each frame, its index as sent, its
index in the clean stream, its sequence count and the time its first bit leaves, in ps.

SDRAM
-----

The model decodes commands on the rising edge of ``sd*_clk``, reading every input 1 ps late so
that a pin that changes in the same time step as the clock is seen with its old value. Hold time
at the pins is left to the I/O timing budget. Storage is allocated per 512-word page on first
write, 1,024 pages (2^19 words) by default, and an overflow is an error.

We took the timing figures of a -7 speed grade x32 part. They are parameters and they are
assumptions until the SDRAM is chosen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tCK minimum
     - 7.5 ns
   * - tAC (CL 3), tOH
     - 5.4 ns, 2.7 ns
   * - tRCD, tRP, tRC, tRAS (min, max)
     - 18, 18, 60 ns, 42 ns to 100 us
   * - tRRD, tWR, tRFC
     - 12, 12, 60 ns
   * - tMRD
     - 2 cycles
   * - tIS
     - 1.5 ns
   * - power-up wait
     - 100 us (``+sdram_init_us``)

The refresh rule is a running count. From the end of initialization one REF is owed every
7.8125 us (64 ms over 8,192 rows), and an error is reported when more than 8 are owed. A REF made
while 8 or more are already credited ahead is not counted, as in the JEDEC postpone and pull-in
rule. This covers both the longest gap (9 intervals) and the average rate.

Initialization must be: the power-up wait, PALL, two REF and an MRS (REF and MRS in either order).
Any ACT, READ, WRITE or BST before that is an error. Bursts of 1, 2, 4, 8 and full page are
supported in sequential order, with auto precharge, BST and interruption by READ, WRITE or PRE.
The write burst mode bit gives single writes. Interleaved order, CL other than 2 or 3, power down
and self refresh are reported as errors.

Read data is driven tAC after the edge before the one that samples it and held until tOH after
that edge. Between tOH and tAC the outputs carry the inverted next word, so a capture at the
wrong phase reads wrong data even in a two-state simulator. DQM masks reads two edges later
(the masked bytes float) and writes on the same edge. A WRITE while an unmasked read word is
still on the bus is an error.

USB FIFO host
-------------

The model is the FT232H side of the 245 synchronous FIFO. It drives ``usb_clkout`` at 60 MHz,
and its outputs change 4 ns after the rising edge. ``usb_d`` is driven while ``usb_oe_n`` is low.
A byte moves on a rising edge where ``usb_rd_n`` (or ``usb_wr_n``) is low and ``usb_rxf_n`` (or
``usb_txe_n``) was low. ``+usb_stall`` gives the percentage of cycles in which either flag is held
high. It reports RD# without OE# low one cycle earlier, WR# with OE# low, and a control pin or
data change inside 7.5 ns before the edge.

The host runs a script (``+usb_script``), one command per line, numbers in hex. It sends a
command, waits for its response and checks the code, the status and the data. A response that
does not arrive within ``+usb_timeout_us`` (200 us) is an error, and so is a byte that arrives
with no command open.

.. list-table::
   :header-rows: 1

   * - Line
     - Action
   * - ``W addr data``
     - write
   * - ``R addr data [mask]``
     - read and compare under the mask
   * - ``RL addr``
     - read and log only
   * - ``BW addr count w0 w1 ...``
     - block write
   * - ``BR addr count [w0 w1 ...]``
     - block read, the words given are compared
   * - ``E status``
     - status expected of the next command (default 0, -1 takes any status)
   * - ``T cycles``
     - bound on the status byte of every later command, counted in host cycles from the device
       taking the last command byte (0 turns it off)
   * - ``X b0 b1 ...``
     - raw bytes, one response expected
   * - ``RW src dst offset``
     - read ``src``, then write its value plus ``offset`` to ``dst`` (trace read addresses)
   * - ``C ns``
     - hold ``usb_clkout`` low, which drops the host PLL lock and resets the host domain
   * - ``D ns``, ``M n``, ``P``
     - wait, set the marker seen by the testbench, wait for its resume

Every read and write goes to ``+usb_log`` as address, data and status.

Ethernet
--------

The monitor samples ``eth_tx_ctl`` and ``eth_txd`` on both edges of ``eth_txc`` (low nibble on
the rising edge) and requires 1.0 ns of setup and hold, which is met only when the transmit clock
leaves 90 degrees after the data. A frame must carry seven preamble bytes and the SFD, at least 64
bytes, a correct FCS, IPv4 without options with a correct header checksum, UDP, consistent
lengths and a gap of 12 bytes. The UDP payload of every good frame is written as one hex line.

The PHY source drives ``eth_refclk`` at 125 MHz and sends ``+phy_rx_frames`` UDP frames on its
own ``eth_rxc`` (-50 ppm by default), with a bad FCS on the frames set in ``+phy_rx_bad`` (hex
mask, frame 1 by default). Further masks pick frames with RX_ER on one byte (``+phy_rx_er``), with
a ninth preamble byte in place of the SFD (``+phy_rx_nosfd``), of 63 bytes (``+phy_rx_short``), of
64 bytes (``+phy_rx_min``) and of 1,518 bytes (``+phy_rx_long``). The data changes 2 ns before each
``eth_rxc`` edge, as a PHY with its internal clock delay drives it.

ECP5 cells
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Behaviour in the model
   * - EHXPLLL
     - outputs from the measured CLKI period, re-anchored to CLKI at the first input edge that an
       output shares, so an input offset is followed exactly. Phase is
       ``(CPHASE + FPHASE/8 - DIV + 1)`` VCO cycles relative to the feedback output. LOCK after
       64 input cycles (``LOCK_CYCLES``), lost when CLKI stops for four periods, outputs stop in
       RST or STDBY and without LOCK
   * - ECLKSYNCB
     - STOP taken on the falling edge, no runt pulse
   * - CLKDIVF
     - DIV 2.0 and 4.0, output low in RST, ALIGNWD holds the count for one edge
   * - IDDRX2F
     - four bits per SCLK rise, Q0 oldest, ALIGNWD moves the word boundary by one bit
   * - IDDRX1F, ODDRX1F
     - rising-edge bit first
   * - DELAYG, DELAYF
     - 25 ps per tap, USER_DEFINED mode only
   * - OFS1P3BX, IFS1P3BX, OFS1P3DX, IFS1P3DX, BB
     - as the library

Note that CLKDIVF drives its output with a blocking assignment. The divided clock then rises in
the same delta as the edge clock, and IDDRX2F reads its shift register before the edge updates it.

Scenarios
---------

``tb/scripts/scenarios.py`` builds each scenario from model cases. Occasions are laid on one
continuous frame stream with random filler between them, and the tail runs long enough for the
last window to be replayed, corrected and sent. The core tables come from the model's register
script, and runs of writes to a data port become block writes. The schedule of a case that names
its frequency offsets also writes ``FREQ_OFS01`` and ``FREQ_OFS23``, ahead of ``SCHED_CTRL``, and
the other cases leave them as they are. Expected payloads are the model's, with the drop flag and
count set for the occasions that must be dropped.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Content
     - Purpose
   * - ``normal``
     - ``ci_short``, link +80 ppm with 40 ppm drift, board -20 ppm, 20% USB stalls
     - normal operation with a drifting clock
   * - ``header_errors``
     - ``ci_neg`` (header error, slip, 12-frame gap in the lead-in), link -100 ppm
     - header errors and a short loss
   * - ``slip``
     - ``ci_short`` with a lost bit at frame 3,000 and a header error at 4,100
     - frames from the slip to relock are zero and flagged, later samples at their positions
   * - ``relock``
     - eleven windows 1 ms apart with the core held in reset, a lost clock of 300 frames after each
       of the first ten, the eleventh served
     - latency stage by stage in every lock, each with capture FIFO writes
   * - ``host_load``
     - a host sample load with frequency offsets while two live occasions pass, other offsets
       written during the load, then a third occasion
     - the two are dropped, the loaded window has the offsets of the load start, the third matches
       from its first frame
   * - ``resets``
     - Ethernet TX, Ethernet RX (inside a received frame), host (USB clock held), link and core
       (in a replay) resets alone, the first cycle after each release followed, frequency offsets
       written before the core reset and not after it
     - the next occasion is bit-exact with the tables and the offsets the core reset kept, which
       are read back
   * - ``mem_reset``
     - a memory reset in a replay, the register port read around the release, the offsets of the
       cut occasion not written again
     - an occasion later in the same radio frame is bit-exact with zero offsets, which are read
       back
   * - ``trace``
     - three occasions, buses 0 to 6 each captured on a trigger inside an occasion, read back during
       and after the capture
     - every entry read equals the probed bus
   * - ``trace_bus7``
     - bus 7 armed to trigger on any sample through one occasion
     - the combine's accumulator updates reach the trace
   * - ``load_cancel``
     - five refused loads and a load cancelled after two blocks, around one live occasion
     - refusals in ``LOAD_CTRL``, no descriptor from the cancel, the live window exact
   * - ``clock_loss_host``
     - link register reads at and inside seven lost clocks, the last one 1.9 ms long
     - status 1 within 256 host cycles, drops read during the loss, relock and next window timed
   * - ``outages``
     - lost clocks of 300 and 900 us inside two format 1 captures, 20 frames without lock inside a
       third window
     - link drops, zero fill, the third occasion exact
   * - ``config_in_flight``
     - every schedule register written while armed, in capture and in both replay passes, table
       writes to the bank in use, decoy offset words written alone while armed
     - each window exact with its own schedule and offsets, every bank write refused
   * - ``freq_offset``
     - ``ci_offset`` (format 0) and ``ci_offset_f1`` (format 1, bank 1), four different offsets each
       with +-625 Hz among them, the registers read back
     - both occasions bit-exact
   * - ``eth_rx``
     - twenty receive frames of six kinds during the grid output
     - ``ETH_RX_GOOD`` and ``ETH_RX_BAD``
   * - ``mem_reset_window``
     - a memory reset inside an open window, the clock stopped for most of the next 10 ms
     - the occasion one radio frame later exact, SDRAM timing across the reset
   * - ``arm_withdraw``
     - schedule writes timed after eight clock returns, when the sequencer arms at once
     - one window opened, the occasion exact
   * - ``full_f0``, ``full_f1``
     - ``f0_full`` and ``f1_full``, outside CI (``make sim-full``)
     - full-size occasions
   * - ``full_f0_offset``, ``full_f1_offset``
     - ``f0_offset`` and ``f1_offset``, outside CI
     - full-size occasions with four offsets, within -35 dB of the direct transform with the
       offsets removed
   * - ``outages_full``
     - ``f1_full`` with 20 frames zero-filled, lost clocks of 300 us and 900 us late in two format 1
       captures, outside CI
     - the long form of ``outages``

Some scenarios check the bridge sequencer at points of the host script. A marker of 0x1000 plus
the state (plus 0x100 and 0x10 times the pass during replay) is compared with the sequencer
through a hierarchical probe, and the number of such checks must equal the number in the script.
At every stop of the forwarded clock the testbench samples the link register crossing
(``+expect_inflight`` asks for a read caught between request and answer), and after every return it
measures the time to lock, to a good position word and to the next window (``+relock_limit_us``
bounds them). ``+quick_withdraw`` asks for an arm withdrawn within that many memory cycles. The
probes only measure and never drive. Stop times are known to the script when the front end runs at
a fixed offset without drift, because the resume of a time marker lands exactly on its 10 us step.

A scenario passes when the testbench summary has no failure (run inside its time limit, no model
error, every expected packet received), ``check_grids.py`` finds every payload bit-exact and the
grids rebuilt from the payloads alone (value times 2^E) equal the model's, for ``relock`` and
``resets`` ``check_latency.py`` finds a capture FIFO write in every lock and the spread of
pin-to-FIFO latency within one link cycle (8.14 ns) over all of them, and for the trace scenarios
``check_trace.py`` compares every entry read back. Where the capture holds the whole sequence,
``check_grids.py`` also gives the error of the rebuilt grid against the direct transform, which
must equal the model's own figure. The transform is taken of the captured samples turned back by
each antenna's offset from the descriptor, counted from the sequence start. A scenario with
``direct_limit_db`` also bounds the figure (``--limit-db``).

Latency is measured in two stages and as a whole. The first runs from the send time to the
aligner's frame strobe, matched by sequence count, on every frame of every lock. The second runs
from the aligner to the capture FIFO A write, inside windows, and the whole from the send time to
that write. Each release of ``rst_link_n`` (a lost clock or ``TOP_RESET[0]``) starts a segment,
and a segment with no FIFO write fails. The probes are hierarchical names passed to the build
as macros (``TB_PROBE_LINK_CLK``, ``TB_PROBE_FRAME_VALID``, ``TB_PROBE_FRAME_SEQ``,
``TB_PROBE_CAPTURE_WRITE``, ``TB_PROBE_CAPTURE_SOW``), and a build without them fails the latency
check.

Trace and reset monitors
------------------------

With ``+probes`` the testbench rebuilds probe buses 0 to 6 from their source signals, in the field
order of the specification, and logs every valid sample and every trace arm. ``check_trace.py``
follows the trace settings and reads in the USB log. Entry ``a`` of a capture must equal sample
``t - k + (a - TRC_START)`` of the bus after the arm, where ``t`` is the first sample that matches
and ``k`` the pre-trigger entries kept, and an entry beyond the ``TRC_COUNT`` read just before it is
skipped as not yet written. Bus 7 has no source to log, so a capture on it fails.

With ``+reset_monitor`` (a mask of link, memory, core, host, Ethernet TX and RX) every release
after power-up is followed to the next edge of the domain's clock. There the monitor records
whether an access was presented at one of the domain's ports, whether the specified outcome holds
(no capture write, replay and descriptor not ready, no USB byte taken, nothing sent), and then how
many cycles pass until the first register request. A release with no access presented fails.

Rate probes
-----------

With ``+rates`` the testbench logs, for every capture and for each replay pass, the memory cycles
of the phase and per SDRAM controller the data words (write fetches and read returns), the refresh
commands and two busy counts. A controller is busy while a request waits or it is away from idle.
The channel is held for those cycles and until the last word of a read has returned, because the
next request waits for that word. The sequencer state sets the phase: ``CAPTURE`` and ``CLOSE``
for the capture, ``REPLAY`` with its pass bit for the replay. On the replay ports a pass is timed
from the core edge that takes its ``sow`` word to the edge after its ``eow`` word. Each window open
at the capture FIFO and each rise of ``arm_req`` is logged with its time. The probes only read.

``check_rates.py`` judges the log against the rates of the requirements: at least 70 % of the held
cycles carry data on each chip in every phase, every pass replays at 80 % of real time or faster
(92,160 frames in 3.75 ms), consecutive windows open no more than 10 ms apart and the bridge arms
again before the next one, over at least three periods. The word counts of every phase must also
match the window. A log without its closing line fails.

Running
-------

``bash tb/run_tb.sh ci`` builds the testbench into ``build/tb``, generates the scenarios, runs
them and prints one closing line ``N passed, N failed``. ``bash tb/run_tb.sh full`` runs
``relock_full``, ``full_f0``, ``full_f1``, ``full_f0_offset``, ``full_f1_offset``,
``outages_full``, ``rate_f0`` and ``rate_f1``.
``make rates`` runs the two rate scenarios into ``build/tb_rates`` and then ``check_rates.py`` on
their logs. ``pytest tests/test_tb_models.py`` runs a small Icarus bench of every model and of
the checkers, each with a planted fault that must be caught:

.. list-table::
   :header-rows: 1

   * - Model
     - Planted fault
     - Caught by
   * - ECP5 cells
     - one lane one bit late (DELAYG)
     - word rotation check
   * - front-end board
     - one payload bit flipped, a short line
     - bit comparison with the model's serial lanes, ``FE-ERROR``
   * - SDRAM
     - short tRCD, no refresh, no initialization, capture one edge early
     - ``SDRAM-ERROR`` and the bench's data check
   * - USB host
     - wrong expected value, missing status line, lost response
     - ``USB-ERROR``
   * - RGMII monitor
     - bad FCS, bad IPv4 checksum, transmit clock not shifted
     - ``RGMII-ERROR``
   * - ``check_grids.py``
     - flipped bit, missing packet, wrong exponent, the offsets of ``f0_offset`` not removed
       from the direct transform (+3.0 dB against -35 dB)
     - exit status 1
   * - ``check_latency.py``
     - one lock 9 ns late, a lock without a FIFO write
     - exit status 1
   * - ``check_trace.py``
     - one entry bit flipped
     - exit status 1
   * - ``check_rates.py`` (``tests/test_check_rates.py``)
     - efficiency of 69 %, a pass 100 cycles long, a period of 10.001 ms, three windows, a missing
       pass, an unparsed line, no closing line
     - exit status 1

``make netlist-smoke`` runs ``normal`` on the synthesized netlist (``tb/run_netlist.sh``). The
netlist is flat, so ``tb/scripts/netlist_shim.py`` wraps it in a ``prach_top`` that gives back the
names the testbench reads inside the device, tied low where synthesis removed them. The cells come
from Yosys's installed ECP5 library, except DP16KD, MULT18X18D and TRELLIS_IO, which
``tb/models/netlist/ecp5_netlist_cells.v`` models for the modes the netlist uses
(``runs/netlist/record.md``).

Open items
----------

* The top level is still a port list, so ``run_tb.sh`` fails at its first step.
* The register addresses of targets 0, 1, 2 and 4 that the scenarios use are not yet in the
  specification. ``scenarios.py`` names them and refuses to build while any is missing.
* The latency probe names are not yet given.
* An access in the first cycle after a release can be presented from the pins only at the link
  lanes, the USB FIFO and the RGMII receive pins. Every other port sits behind a crossing that
  its own reset synchronizer holds for two more cycles (see the specification's known issues).
