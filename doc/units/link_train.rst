Link tap controller
===================

``lnk_train`` sets the nine lane delays of the link. It runs in ``clk_link`` beside ``lnk_frame``,
takes one report per frame emitted in lock, and drives the DELAYF cells of ``lnk_gearbox``, the
lane offsets and ``hold_lock``. The rules of the hunt step and the scan, the scan length and the
reset behaviour are given in the specification, "Link training". These notes cover the structure
and the testbench.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Block
     - Contents
   * - frame inputs
     - one register stage for every frame report, ``locked`` and the stop condition of a scan
   * - mover
     - shadow and goal tap per lane, the four-cycle slot, MOVE, DIRECTION and LOADN, the
       registered idle flag
   * - goal taps
     - goals follow a command of the sequencer one cycle later
   * - hunt timer
     - 512-cycle timer and the stepped taps, worked out every cycle from the shadows
   * - eye map memory
     - two DP16KD, port A with the output register for the sequencer, port B for the host
   * - map writer
     - read, wait and write of each word, results of a tap in a 24-bit shift register
   * - run search
     - one bit per cycle, run ends, length, centre and distance, a two-cycle comparison, the best
       run of the lane
   * - scan sequencer
     - start, phases 1 and 2, lane 8 choice, phase 3, return after a failure
   * - counters and read
     - 14 counters, the control register and the register read

The sequencer states are ``IDLE``, ``P1_PREP`` (maps cleared, lanes to tap 0), ``P1_SETTLE``,
``P1_COUNT``, ``P2_PREP``, ``P2_SETTLE``, ``P2_COUNT``, ``P2_SEARCH``, ``P2_RETURN``, ``P3_SEARCH``,
``P3_MOVE`` and ``RESTORE``. A failure in any state but ``IDLE`` and ``RESTORE`` leads to
``RESTORE``.

We kept three things off the long paths to reach 163.8 MHz out of context. The idle flag of the
mover is a register, and a goal command posted in the last two cycles counts as moving, so the
flag never lags a goal. Lane-indexed fields are selected by a compare per lane, because a part
select at ``7 l`` makes Yosys build a multiplier. The stop condition (loss of lock or a good normal
header) is worked out in the input register stage.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rst_n``
     - in
     - link domain reset, held while the clock is lost
   * - ``rst_regs_n``
     - in
     - counters and ``LNK_TRAIN_CTRL``, taken synchronously
   * - ``rst_keep_n``
     - in
     - configuration only: taps, offsets, flag, maps and chosen runs
   * - ``locked``, ``t_valid``, ``t_train``, ``t_good``, ``t_err``, ``t_err8``
     - in
     - frame reports of ``lnk_frame``, one cycle per frame emitted in lock
   * - ``lane_offset[15:0]``
     - out
     - lane l at bits 2 l + 1 to 2 l: 0, 1 (+1) or 3 (-1)
   * - ``hold_lock``
     - out
     - lock held for phase 2 and lane 8's return
   * - ``dly_move[8:0]``, ``dly_dir[8:0]``, ``dly_loadn``
     - out
     - DELAYF MOVE, DIRECTION (1 = down) and LOADN
   * - ``trained``, ``scanning``, ``scan_failed``, ``no_run[8:0]``
     - out
     - status bits of ``LNK_STATUS``
   * - ``train_cut_event``
     - in
     - a window cut by a training frame, counted in ``LNK_TRAIN_CUT``
   * - ``tr_we``, ``tr_addr[8:0]``, ``tr_wdata``, ``tr_rdata``
     - in, out
     - register access from ``lnk_regs``, read data valid three cycles after the address
   * - ``counters_clear``
     - in
     - ``LNK_CTRL[0]``

The parameter ``RESET_TAP`` (0) must equal the DEL_VALUE of the gearbox cells.

Verification
------------

``tb/unit/link_train/run.sh`` lints the module with Verilator, runs the testbench in Icarus twice
(on the memory model of the RTL and, with ``SYNTHESIS``, on the DP16KD instances against
``ebr_model.v``), checks both logs with ``check_train.py`` and runs ``plant.sh``.

The testbench drives nine DELAYF models of ``tb/models/ecp5_cells.v`` and reads their taps. Its
eye model gives each lane a phase in taps. A lane at tap t samples bit floor((t + phase) / 81) of
its stream, and the first 24 taps of every bit are its bad zone. Offset d of lane l is clean when
the lane is outside its bad zone and samples lane 8's lock bit plus d. In the bad zone every other
frame has errors, so a count of one frame per tap would be seen. A frame arrives every fourth cycle
and is reported three cycles later. Lock needs four clean lane 8 headers and is lost after four
bad ones unless lock is held.

``check_train.py`` works out the eye maps of the model from the phases and the saved taps, compares
them with the maps read through the registers, applies the rules of the choice to the maps read and
compares the outcome with ``LNK_LANE_l`` (tap, offset, low and high). A failed scan must name the
lanes without a run and return every tap. ``plant.sh`` runs a copy that keeps the farthest run and
passes only if ``check_train.py`` rejects it.

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``b1``
     - lane 8's edge at tap 64 (bad zone 52 to 75), lane 3 half a bit off (eye 36 to 92), at
       F = 16. Lane 8 keeps 0 to 51 and goes to 25, lane 3 takes its clipped run 0 to 11 at offset
       0, nearer than 36 to 92 at +1
   * - normal frame in phase 1, in phase 2
     - the scan fails, taps and offsets come back, flag and lock are kept
   * - loss of lock in phase 1, ``relock``
     - the scan fails and the next run scans after the relock
   * - ``no_run``
     - lane 2 without any clean tap: ``no_run`` = lane 2, taps back
   * - ``b5_low``, ``b5_high``
     - 57-tap eye and 24-tap bad zone, lane 8 bad from 54 to 77 and lane 5 from 50 to 73. With
       lane 8 at 20 lane 5 takes 0 to 49, with lane 8 forced to 100 (relock in the other window)
       it takes 74 to 127, both at offset 0
   * - ``forced``
     - a write forces tap 50 and offset -1 and clears the flag, a write during the scan is
       ignored
   * - counters
     - ``LNK_TRAIN_CUT``, ``LNK_TRAIN_FRAMES`` and ``LNK_LANE_ERR`` against the bench's own counts,
       no scan with auto off, clear
   * - resets
     - ``rst_n`` alone keeps taps, flag, maps and counters, and in a scan ends it with the taps
       back. ``rst_regs_n`` clears the counters only. ``rst_keep_n`` (configuration) reloads the
       cells and clears offsets, flag and maps. Each has a register read in the first cycle after
       it ends
   * - ``hunt_up``, ``hunt_down``
     - lane 8 half a bit off at tap 20 steps to 61. Forced to 100 it steps down to 59, lane 0
       down from 120 to 79 and lane 1 up from 86 to 127. A hunt step clears the flag

Every cycle the bench also checks DIRECTION against MOVE, the MOVE pulse widths, and the shadow
against the cell whenever the mover is idle. After ``b1`` it reads words outside the maps (lane 8
at offsets -1 and +1, offset index 3, lane 9) and an unused word, which must read 0.

Besides the planted fault of ``plant.sh``, three copies were run once by hand, each failing the
bench: MOVE high for one cycle (``MOVE high for under two cycles``), lane 3 never pulsed (shadow
against cell), and the map decode without its lane limit (lane 9 read as unknown).

Not covered: the unit inside ``link_rx`` with ``lnk_frame`` and the gearbox, the top-level
scenarios of the review, and the DELAYF of the device. The DP16KD model follows our reading of
the primitive in the one mode used.
