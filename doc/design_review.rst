Design review
=============

The plan was reviewed before design work by working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Rows R1 to R9 are the faults found then, and S1 to S5
come from a second reading of the plan. Rows M1 to M4 come from the protocol models
(``runs/murphi/record.md``). Every fault has its fix, or the reason for none.

A row is closed only where the named test or run exists in the repository and has passed. The
evidence is either a run record in ``runs/`` or a run of the command from a clean copy of the
current tree (pytest, the unit ``run.sh`` scripts, ``run_ici.py``, ``run_core.py`` and
``make model``, all passing). Rows that depend on the top-level testbench stay open until its
scenarios pass.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two nearest bins per tone and a 64-tap banded correction, one preamble without noise:
       about -10 dB in format 0 and -20 dB in format 1 against the direct transform, and only -13
       and -29 dB with a 256-tap band. Rectangular windows leak with ``1/d`` tails, the 2,192-sample
       symbol spacing couples tones about 11.2 apart, and the cycle budget holds ``J`` to 2.
     - High
     - The model measured three structures before the combine and correction were fixed. Overlapped
       crossfade windows over a second replay pass with ``J`` = 4 and ``W`` = 64 give -41.5 dB
       (format 0) and -46.2 dB (format 1) at the same multiplier count per unit.
     - ``tests/test_algorithm.py`` (``test_chosen_structure_meets_target``,
       ``test_candidate_miss_is_recorded``, ``test_check_catches_perturbed_table``),
       ``runs/algorithm/record.md``
     - closed, pytest passed from -55 to -12 dBFS input. The format 1 misses with noise and
       frequency offsets are listed in the specification's known issues
   * - R2
     - Format 0 at a subframe start: 1,600 of the 24,576 sequence samples lie in PUSCH prefixes,
       outside every FFT window. The exact inverse is ill-conditioned, and the boundary symbols
       (816 samples before and 784 after the sequence) add an effect that depends on the delay.
     - High
     - Prefix windows in the second replay pass put every sequence sample in one or two windows.
       The mask applies the sequence edges and the boundary symbols get their own window classes.
     - ``tests/test_algorithm.py``, ``runs/algorithm/table.md`` (per delay from 0 to CP, within
       0.3 dB)
     - closed, pytest passed
   * - R3
     - The forwarded clock stops 1.0 ms into a format 1 capture and relock takes 210 us. A short
       sequence count wraps, so later samples land early, and zero-filling 30,720 frames would take
       0.71 ms of SDRAM time while live frames wait in a 512-frame FIFO.
     - High
     - Zero fill up to 32 frames at positions from ``seq``. A longer gap, a 40-frame hunt or a lost
       clock aborts the window as a link drop. The memory domain keeps the radio timing, so
       occasions missed while the link is down are counted. Relock takes at most 36 us.
     - ``tb/unit/link/run.sh`` (20-frame outage zero-filled, 100-frame outage aborted, clock lost
       in a window, eleven relocks). Scenarios ``relock`` (four lost clocks), ``relock_full``
       (ten), ``outages`` and ``outages_full`` (full set)
     - closed. The link run, ``relock``, ``relock_full`` and ``outages`` passed. Every lock of
       ``relock_full`` captured a window, with pin to capture FIFO write 82.40 to 86.48 ns in all
       eleven (4.07 ns against 8.14 ns). Lost clocks of 300 and 900 us 2,000 frames into two
       format 1 captures were each a link drop read during the loss, then 20 frames were
       zero-filled and the next window was bit-exact. ``outages_full`` passed with the losses
       1.5 and 2.5 ms into the captures and the 20 frames inside a full format 1 occasion
       (``runs/tb/record.md``)
   * - R4
     - A one-bit slip at frame f with lock lost after four bad headers: frames f to f+3 would pass
       as descrambled noise with no flag, and a gap reckoned from the last good count would add four
       frames.
     - Medium
     - Every frame is judged on its own header, complete on its fourth beat, and a failing frame is
       written as zeros with ``err`` at its own position. The latency does not change.
     - ``tb/unit/link/run.sh`` (window with a one-bit slip, every entry checked, latency 4 link
       cycles in every lock), ``tests/test_model.py`` (``test_link_impairments``). Scenario
       ``slip``
     - closed, the link run and scenario ``slip`` (a slip each way inside the window, grids and
       headers bit-exact) passed
   * - R5
     - A 1.47 MB host sample file takes at least 24.6 ms over USB, so two live occasions start
       during the load. Their frames fill the capture FIFO, and the next served window starts
       16.7 us late.
     - Medium
     - The link writes only inside a window it opens on an armed occasion, and ``sow`` marks frame
       n. The bridge discards entries before ``sow``.
     - ``tb/unit/link/run.sh`` (unarmed occasion counted busy, nothing written). Scenario
       ``host_load``
     - closed, scenario ``host_load`` (two busy drops during the load, the loaded and the next live
       window bit-exact) and ``tb/unit/bridge/run.sh`` passed
   * - R6
     - A band start written at 4.5 ms into a format 1 replay would change bins from symbol 16 on,
       and an ``H`` load at 7.0 ms would change rows under the running correction.
     - High
     - The schedule is latched at arm and travels in the descriptor. Core tables are held in two
       banks chosen per window, and a write to a bank in use is refused.
     - ``tb/unit/ici/run_core.py`` scenario 2 (``H`` written during an occasion, refused, grid
       bit-exact), ``tb/unit/ici/run_ici.py`` (both banks). Scenario ``config_in_flight``
     - closed. The core runs and ``config_in_flight`` passed: every schedule register written while
       armed, in capture and in both replay passes, tables of the bank in use written during replay
       and during the next arm, three windows bit-exact with their own schedules and every bank
       write refused
   * - R7
     - A memory reset 2.0 ms into replay returns the replay FIFO write pointer to 0 while the core
       reads on from 300, or leaves the lane holding 1,856 samples of a symbol, so every later
       symbol is offset.
     - High
     - A reset on either side resets a crossing as a whole, and both sides stay not ready until both
       releases are seen. Replay words carry ``sow``, ``eow`` and the pass, a ``cut`` pulse ends a
       lane's window, the core pads and drops the grid, and the bridge counts a reset drop.
     - ``tb/unit/ici/run_core.py`` scenarios 1 to 3 (early ``eow``, ``cut``, core reset in
       mid-replay with a read in the first cycle after it), ``tb/unit/link/run.sh`` (crossing cells
       under 30 resets, link and memory resets alone), ``tb/unit/host/run.sh``. Scenarios
       ``resets`` (Ethernet TX, Ethernet RX, host, link and core resets alone in traffic, every
       release followed to its first cycle) and ``mem_reset`` (memory reset in a replay)
     - closed. The unit runs passed, and so did ``resets`` and ``mem_reset`` after the changes that
       follow. In ``resets`` the first cycle after the link, host and Ethernet RX releases carried
       an access (lane data, a waiting USB byte, a received frame) with the specified outcome. The
       link, memory, core and Ethernet TX domains are reset by the self-clearing ``TOP_RESET``
       pulses, with a register read sent behind each pulse. Every read waited in the host bridge
       and started in the first host cycle with its crossing up, which the testbench confirmed
       from the host bridge's start signal, and was answered with the value the specification
       gives. The occasion after the core reset was bit-exact with the shifts and list counts the
       core kept, and the occasion after the memory reset with the timing copy loaded from the
       link's position snapshot (``mem_reset``, grids compared in two rounds because the bridge
       numbers occasions from 0 again)
   * - R8
     - Accumulators of about 30 bits against 18-bit multiplier inputs. Full-width products would
       take 32 multipliers per correction and 120 in the device against 88.
     - Medium
     - A block exponent per antenna and grid scales the accumulators to 18-bit mantissas, and the
       grid header carries ``E``. The exponent is part of the bit-exact model.
     - ``tests/test_model.py`` (``test_block_exponent_edges``), ``tb/unit/ici/run_ici.py``,
       ``runs/ooc/ici.md`` (16 MULT18X18D), ``runs/algorithm/record.md`` (level sweep)
     - closed, pytest and ``run_ici.py`` passed. The level miss is listed in the specification's
       known issues
   * - R9
     - The four system PLL outputs were all taken (memory, two read phases, core), and the LLC PLL
       kept as a link fallback contradicts the 1 ms relock and does not sit on the forwarded clock
       ball.
     - Low
     - One read phase serves both SDRAMs, the core clock is the divider's mapping on CLKOS2, and
       the fallback is dropped. The forwarded clock must reach ECLKSYNCB over dedicated routing.
     - ``runs/pnr/run1.md`` to ``run5.md`` (full design, three PLLs, CLKOS3 of the system PLL free,
       ``Promoted 'u_gearbox.eclk' to bank 6 ECLK0``), ``scripts/timing_check.py``. SDRAM read
       budget in the specification ("SDRAM I/O"), read phase set to 10 steps in the top
     - closed, every full place and route shows the dedicated edge clock route
   * - S1
     - The capture grant crossed back to the link after the occasion's first frame, so the window
       started one or two frames late, depending on the clock phase.
     - High
     - The bridge arms ahead of the occasion, and the link opens the window by itself at frame n.
     - ``tb/unit/link/run.sh`` (every window checked entry by entry from its first frame, link
       clock drifting about 250 ppm against the memory clock). Scenario ``normal``
     - closed, the link run and every top-level scenario passed, each window compared with the
       model from frame n
   * - S2
     - SDRAM read data captured on ``clk_mem_rd`` and used on ``clk_mem`` crossed clocks with no
       timing check listed.
     - Medium
     - The path is listed as a synchronous crossing received on the next ``clk_mem`` edge, and its
       routed setup and hold are checked against the phase gap.
     - ``scripts/timing_check.py`` on every full place and route (``runs/pnr/``: 1.37 to 2.16 ns
       against 5.64 ns, the period less the 1.70 ns phase, 0.3 ns setup and 0.5 ns assumed skew),
       ``tests/test_timing_check.py`` (a late crossing fails)
     - closed for setup. Hold holds by construction, because the launch follows the capture edge by
       the phase, and the skew is an assumed allowance, not a routed figure. nextpnr-ecp5 0.11.1
       reports no skew between the two PLL outputs (``runs/pnr/crossings.md``)
   * - S3
     - A host access to a link register while the forwarded clock was lost never got an answer and
       hung the host bridge.
     - High
     - The access ends with status 1 within 256 host cycles, formed in the host domain: at once if
       the crossing is in reset, by a 200-cycle time-out otherwise. A late acknowledge is never
       taken for a newer request.
     - ``tb/unit/host/run.sh`` (domain in reset, domain entering reset during the access, time-out
       with a late acknowledge, status within 225 host cycles). Scenario ``clock_loss_host``
     - closed. The host run and ``clock_loss_host`` passed: link register reads in flight at a
       stop and during the losses, each status 1 after 215 host cycles
   * - S4
     - The grid packet had no block exponent, so the absolute grid could not be rebuilt from the
       packets.
     - Medium
     - Every header carries ``E``, and grid value times ``2^E`` is the direct transform in input
       LSBs. The testbench rebuilds absolute values from the packets alone.
     - ``tb/unit/eth/run.sh`` (``check_frames.py``, 7 of 7 grids rebuilt, planted frame caught),
       ``tests/test_model.py`` (``test_packet_round_trip``), ``tests/test_tb_models.py``
       (``check_grids.py`` with a wrong exponent planted)
     - closed, the Ethernet run and pytest passed
   * - S5
     - Occasion timing hung on one marker bit per 10 ms, so one corrupted marker lost a radio frame
       of timing.
     - Medium
     - A CRC-checked position word every 32 frames, and a frame counter that runs through bad
       headers and is checked at each word. No window opens before a good word. The memory copy of
       the timing is loaded from the first valid snapshot after a memory reset and reloaded at
       each marker.
     - ``tests/test_model.py`` (``test_header_and_position_word``), ``tb/unit/link/run.sh``
       (position jump counted in ``LNK_POS_ERR``, a checked window after every relock),
       ``tb/unit/bridge/run.sh`` (copy trail at every load, the next occasion served after a memory
       reset and after one held across a marker)
     - closed, all three passed
   * - M1
     - Window model, first version (a ``disarm`` entry in the capture FIFO): the link re-arms from a
       stale ``arm_req`` after its reset and withdraws into a sequencer that has gone idle; and a
       second window opens on one arm after an abort and a relock.
     - High
     - One arm opens one window, and the link takes an arm only while the capture crossing is up.
       Both rules carried over to the Gray-coded handshake the RTL uses.
     - ``make model`` (``murphi/bridge_window.m``, second version), ``runs/murphi/record.md``.
       ``tb/unit/bridge/run.sh`` cases ``link_reset_armed`` (link reset while armed, withdrawal
       inside the reset or 0 and 4 cycles after the crossing returns) and ``abort_relock``.
       ``tb/run_tb.sh ci link_reset_armed`` (pulse and held bit in ``ARMED``, across frame n and
       released before it, withdrawal inside the reset)
     - closed. ``make model`` and both bridge cases passed at the commit of this change. The link
       is a model in the bridge testbench. The top-level scenario passed at the commit of the
       change that added it, without the withdrawals after the crossing returns
   * - M2
     - Window model, second version (the Gray-coded ``{seen, ack}`` handshake as built): an abort
       owed across a crossing reset failed the next window; frames of a window open across a
       memory reset reached the fresh FIFO; a withdrawal ended on the idle code of a link that had
       not yet shown ``seen``; the sequencer armed while the crossing was down.
     - High
     - The link takes an arm and opens a window only while the capture crossing is up, and a
       crossing reset closes its window with no abort entry. The sequencer arms only with the
       crossing up and ends a withdrawal only after a 16-cycle hold-off.
     - ``make model`` with three planted faults caught, ``tb/unit/link/run.sh`` (memory reset in
       mid-window). ``tb/unit/bridge/run.sh`` cases ``withdraw`` (six arm offsets from 2.5 to 12.5
       link cycles before the occasion frame, the ack taken during the withdrawal at 4.5 and 6.5),
       ``link_reset_window``, ``link_reset_replay``, ``mem_reset_armed`` and ``mem_reset_window``,
       with assertions on every arm (crossing up, code idle, no capture entry waiting), every
       withdrawal (16 cycles, link idle) and every window the link opens (captured). Planted
       faults caught: hold-off removed, arm without ``cap_up``
       and scenarios ``arm_withdraw`` and ``mem_reset_window`` at top level
     - closed for the protocol. The model and both unit runs passed, and ``arm_withdraw`` passed
       with an arm withdrawn one memory cycle after it rose and the occasion bit-exact. The link's
       rules run against a link model in the bridge testbench. ``mem_reset_window`` is bit-exact
       from frame n but fails on the SDRAM timing after the reset (listed in the specification's
       known issues)
   * - M3
     - Window model: the invariant "the core's window is the SDRAM window" fails once replay has
       emptied the SDRAM into the FIFO and a load starts. The fault was in the model.
     - None
     - The invariant became "SDRAM is not written while a window is replayed from it". No design
       change.
     - ``make model`` (``murphi/bridge_window.m``). ``tb/unit/bridge/run.sh`` asserts the same
       invariant on the RTL (no WRITE command from ``DESC`` to the end of ``REPLAY``)
     - closed, ``make model`` passed with every planted fault caught, and the bridge run passed
   * - M4
     - Pipeline model: no counterexample. Its cases are three and four consecutive updates of one
       accumulator word, and the same with one and two bubbles from weight writes.
     - None
     - None needed.
     - ``make model`` (``murphi/combine_pipeline.m``), ``tb/unit/combine/run.sh`` (case ``chosen``:
       14,589 forwards from S8, 1,475 from S9 and 150 SRAM reads three behind a write, each
       checked against a shadow accumulator and the model, at the ten-stage pipeline before the
       frequency offset; the same forwards are now from S10 and S11)
     - closed, both passed

Numeric format change
---------------------

The change that set the lane gain to 1/256, rounds the combine products at ``2^12`` and gives
``E = e + SH - 12`` was reviewed in the same way, from the requirements and the changed design. We
worked saturated and full-scale inputs through the bit-exact model (``prach_model.grid.run_core``)
and the unit testbenches of the FFT lane, combine and correction. The accumulator bound over the 46
windows of format 1, the widths of the tone sum and the range of ``E`` hold, and the RTL matches the
model on saturated lane words. Rows N1 and N2 are the faults found. Their figures come from the
model at the commit of this change.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - Legal 16-bit input from about -7.5 dBFS up saturates the lane (row N2), and the grid header
       does not show it. In format 0 the sweep preamble (root 129, shift 13, band start -36,
       delay 37) gives -34.3 dB at -4 dBFS with 1,277 saturated lane words and -17.2 dB at
       0 dBFS, and an in-band tone of amplitude 32,767 gives -16.0 dB. The flags are 0 in every
       case, and ``E`` cannot tell the cases apart (10 for the preamble at -4 dBFS, 13 for an
       unsaturated tone at -12 dBFS). The first build (lane gain 1/512, products at ``2^14``) gave
       -41.8, -41.7 and -40.8 dB on the same inputs. The range of "Input levels" rests on the gain
       control of A1, which host-loaded sample files never pass through.
     - Medium
     - Each lane stage and twiddle multiplier flags its saturation, the lane ORs the flags per
       antenna and window, the bin buffer keeps them with the slot's tag, and the combine ORs them
       over the windows of a grid. The correction sets header flag bit 5 (lane saturated) and
       counts such grids in ``SAT_GRIDS``, and ``prach_model.fft.fft_lane`` returns the same flag.
       Halving stage 2 again would give back the 6 dB at the top but lose them at -55 dBFS, so it
       was not done.
     - ``tests/test_algorithm.py`` (``test_lane_saturation_flag``: sweep preamble at -12, -4 and
       0 dBFS and the 32,767 tone, both formats), ``tests/test_model.py``
       (``test_fft_saturation_flag_per_window``). ``tb/unit/fft_lane/run.sh`` comparing the flag
       with the model, ``plant.sh`` (flags lost in an SRAM stage), ``run_ici.py`` (flags through
       the bank queue), ``run_core.py --case core_sat`` (flag bit 5 and ``SAT_GRIDS`` on antennas
       0 and 3)
     - closed, pytest and the four unit runs passed at the commit of this change. The lane flag was
       set on 16 of 22 antenna windows of the directed run, and ``plant.sh`` caught the planted
       fault. No top-level scenario drives a saturating input
   * - N2
     - The lane headroom comes from the 24 test preambles (67,198 at -12 dBFS, 5.8 dB below full
       scale). Over 4,000 format 0 and 1,500 format 1 preambles of random root, shift, band start
       and delay at -12 dBFS, the largest word is 79,059 (format 0, root 581, shift 724, band
       start 580, delay 1,649), 4.4 dB below full scale. In format 0, four preambles of root 760
       (shifts 524, 625, 747 and 257, delays 2,092, 1,017, 50 and 479, band start 100) sharing
       -12 dBFS reach 82,106 (4.1 dB). Root 581 saturates the lane from -7.5 dBFS and gives
       -31.8 dB at -5 dBFS, where the sweep preamble still gives -40.8 dB.
     - Low
     - The design does not change, because the range still holds at -12 dBFS. The specification
       gives the margin as about 4 dB, and the headroom cases include root 581 and the
       four-preamble mixture.
     - ``python3 -m model.algorithm.budget --headroom`` with the added cases,
       ``tests/test_algorithm.py`` (``test_headroom_cases_stay_below_full_scale``, which also fails
       on root 581 at -4 dBFS), ``runs/algorithm/record.md``
     - closed, pytest passed. The budget gives 79,059 (4.4 dB) for root 581 and 82,141 (4.1 dB)
       for the mixture in format 0. The mixture is formed with equal powers and one rounding, which
       gives 82,141 where the review found 82,106

SDRAM write path change
-----------------------

The change that moved the DQ output and enable registers of both SDRAMs into the DQ I/O cells on
``clk_mem_rd``, fed them from a falling-edge stage on ``clk_mem`` and delayed the SDRAM clock pad by
40 taps was reviewed in the same way, from the requirements and the changed design. We recomputed
the SDRAM budget of "Interface budgets" and the hand-over row of the crossing table, and ran the
bridge unit testbench and scenario ``normal`` of the top-level testbench on the design and on
copies of it. Both passed on the design. These areas held:

* Bus turnaround. The controller puts tRP and tRCD (six cycles) between the PRECHARGE that ends a
  read and the next WRITE. In the bridge testbench the shortest gap at the chip pins was 39.1 us
  from the chip releasing DQ to the FPGA enable, and 225.7 ns the other way.
* Memory reset and power-up. A reset clears ``dq_oe`` asynchronously, so the stage releases the pads
  on its next falling edge, and DQM stays high until the chips are initialized. The stage word left
  from before the reset never reaches a chip. After configuration the stage can hold a drive for
  the first ``clk_mem_rd`` edge, before its first falling edge, while the chips are in their
  power-up wait and drive nothing.
* Hand-over hold. It has 2.37 ns by phase before any routed delay, against the 0.5 ns skew allowance.
* Write data at the chip. Setup and hold stay above tIS and tIH when the clock pad is taken from the
  ODDRX1F figures of the device timing data, which are about 0.25 ns faster than the output
  register's, inside the 0.5 ns pin skew.

Rows W1 and W2 are the faults found. The delay of one DELAYG tap was not checked, because the
timing data of the flow do not give it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - SDRAM read capture with the DQ input path counted. The budget compares the word at the pad
       with the ``clk_mem_rd`` edge at the register, but the word must still pass the input
       buffer (0.96 to 1.06 ns for LVCMOS33) and meet the input register's setup of 0.38 ns and
       hold of 0.29 ns, as the Project Trellis timing data for the -7 grade give them. The word is
       valid at the pad from 32.85 ns and is needed there by 34.25 - 1.06 - 0.38 = 32.81 ns, so
       setup fails by 0.03 ns before the 0.3 ns trace skew and the PLL jitter that the 1.40 ns
       margin was to cover. Hold has 3.90 ns. With 1.43 ns added to the read return, the bridge
       testbench at the design's 1.70 ns read phase failed with 57,168 errors (replay word
       mismatch), and scenario ``normal`` failed on every grid.
     - High
     - Put the input path into the read budget and cut ``CLK_DELAY`` to 12 taps (0.30 ns). Read
       setup then has 0.67 ns before trace skew and 0.37 ns after it, write data setup is 1.87 ns
       against tIS, command setup and hold are 3.57 and 2.97 ns, and read hold is 3.20 ns. Because
       the write data and the read capture take the same ``clk_mem_rd`` edge, the clock delay and
       the read phase only trade the two setup margins, which add up to 0.74 ns. The 2.6 ns read
       phase named in "Interface budgets" would not help. Fewer taps also leave less delay that
       rests on the unchecked 25 ps per tap.
     - Both SDRAM testbenches put 1.06 ns of input buffer and 0.38 ns of setup on the read return,
       and the bridge testbench takes the 1.70 ns read phase in place of 1.6 ns. With that return
       and 12 taps, the bridge testbench and scenario ``normal`` (tIS checked on every command and
       write word) passed. ``tb/unit/bridge/run.sh``, ``tb/run_tb.sh ci``
     - closed for the design and the bridge testbench. ``CLK_DELAY`` is 12 taps, the budget in
       "Interface budgets" counts the input path, and both testbenches put it on the read return.
       ``tb/unit/bridge/run.sh`` passed with it and the 1.695 ns read phase; the top-level set is
       in the CI run of the commit that carries the change
   * - W2
     - The enable stage on the rising ``clk_mem`` edge (``always @(posedge clk_mem)`` for
       ``dq_release_fall``). The DQ cells take the same value on the same ``clk_mem_rd`` edge, so
       the bridge testbench passes unchanged, but the routed path then has 1.70 - 0.3 - 0.5 =
       0.90 ns where the enable took 3.07 ns in run 3 of ``runs/io/record.md``. ``timing_check.py``
       lists a rising ``clk_mem`` to ``clk_mem_rd`` path and judges it against nothing (a good log
       with a 2.97 ns path of that kind added gave 10 passed, 0 failed). ``check_crossings.py``
       drops the edge from the launch event and judges the arrival against the row's 4.97 ns.
     - Medium
     - ``timing_check.py`` fails every ``clk_mem`` to ``clk_mem_rd`` path that is not launched on
       the falling edge, and ``check_crossings.py`` keeps the launch edge and fails a hand-over
       row endpoint launched on the rising one.
     - ``tests/test_timing_check.py`` with a log that carries a rising ``clk_mem`` to
       ``clk_mem_rd`` path (``rising_write.log``), and ``tests/test_check_crossings.py``
       (``test_rising_release_fails``) with a rising launch into ``u_sda_io.dq_release`` in an
       excerpt of a routed report. ``test_rising_stage_fails_in_netlist`` moves the stage of
       ``sdram_io.v`` to the rising edge, which fails the check after synthesis
     - closed. ``timing_check.py`` fails a rising ``clk_mem`` to ``clk_mem_rd`` path. The crossing
       check keeps the launch edge of every routed arrival and of every source register, the
       hand-over row is marked "falling" with a bound of 4.97 ns, and a bit launched on the other
       edge fails whatever its delay. The tests pass, and the four routed reports of run 7 pass
       the crossing check (``runs/pnr/crossings.md``)

Frequency offset pre-rotation
-----------------------------

The later change, a per-antenna frequency offset turned back inside the combine, was reviewed from
the requirements and the changed design documents (specification, interfaces, combine notes and
the offset study), without the RTL, the testbenches or the model source. The review worked the
window centres of both lists, the register and centre extremes through the products and the
modulo, back-to-back windows through the staging of the turn, the sign against the target, the
register budget, writes against arm, capture, replay and load, the resets and the logic budget.
The review was made after a first version of the RTL had been written. Rows P1 to P9 are the
faults found.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Every listed test ran with the offsets at zero, where ``R = (65536, 0)`` and ``c1 = c0``. A
       wrong sign of ``q0``, ``q1 - q0`` taken as ``q0 - q1``, a dropped ``turn`` or a turn staged
       one cycle early all pass them.
     - High
     - Offset cases at every level, and faults planted in the offset logic.
     - ``tb/unit/combine/run.sh`` case ``offset`` (register extremes, both signs, turns -1 to 1,
       saturating ``c1``), seven model tests in ``tests/test_model.py``, the offset study rerun in
       ``tests/test_algorithm.py``, scenarios ``freq_offset``, ``config_in_flight``, ``resets``
       and ``mem_reset`` in CI, ``full_f0_offset`` and ``full_f1_offset`` in ``make sim-full``,
       planted-fault rows 15 and 16 and two model faults
     - closed. Each check was seen to fail on a planted fault (``d`` as ``q0 - q1``, the turn
       signs swapped, the staging one cycle early, q negated, a register one LSB off)
   * - P2
     - ``turn`` was defined only in the interface's register row. The window sequencer note gave
       bits 63:61 as reserved, so a list written to it has ``turn`` 0 everywhere, and at 625 Hz the
       22 windows of the second format 1 sequence are turned by exactly pi.
     - Medium
     - ``turn = floor((start - s0) / 24576)`` stated in the specification and the sequencer note,
       with the turns of the chosen lists. The core does not check it.
     - ``tests/test_model.py`` (the format 1 list through ``WL_DATA`` and
       ``start - cp = t_w + 24576 turn``), ``generate.load`` asserts the same, scenario
       ``freq_offset`` covers turns -1, 0 and 1
     - closed. A wrong ``turn`` is not detected by the core (specification, "Offset register")
   * - P3
     - The grid header did not say which offsets a grid used, so after a memory reset a host that
       forgot the offsets gets unturned grids with nothing in the header to show it.
     - Medium
     - Header bytes 26 and 27 carry the antenna's offset as applied, zero when unset, so the
       packets of grids without the offset are unchanged.
     - ``tb/unit/eth/run.sh`` (random offsets in every header against the model's packets),
       scenario ``freq_offset`` (packets against the model)
     - closed
   * - P4
     - The offsets of a host-loaded file were not defined: read at load start or when the
       descriptor leaves.
     - Medium
     - They are latched when the load starts, with the other schedule fields, as the sequencer
       already did for band start and format.
     - scenario ``host_load`` (the file loaded with offsets, other offsets written during the
       load must not reach it)
     - closed, seen to fail with the descriptor taking the live shadow offsets
   * - P5
     - An offset write was a schedule write, so one that lands in ``ARMED`` a few memory cycles
       before frame n withdraws the arm, the link leaves ``seen`` and the occasion is a busy drop.
     - Low
     - Offset writes no longer withdraw or hold back an arm. An offset written while armed applies
       from the next arm.
     - scenario ``config_in_flight`` (decoy offsets written alone while armed must not reach the
       occasion)
     - closed, seen to fail with the offset words counted as schedule writes again
   * - P6
     - The register budget used ``phi^2 / 12``, but the residual phase starts at zero at the
       sequence start: ``phi^2 / 3`` in format 0 and ``13 phi^2 / 48`` in format 1, 5 to 6 dB
       more. The table of setting errors agrees with the corrected formulas.
     - Low
     - Formulas and figures corrected (-67.1 and -62.0 dB at half an LSB, 27 dB below the target).
     - the specification, "Offset register". No test runs a residual of half an LSB
     - closed for the document
   * - P7
     - No figure showed the logic under a tenth of the combine or the design closed at the same
       clocks.
     - Medium
     - Measured: ``make utilization``, ``make ooc`` and ``make pnr-seeds`` before and after.
     - ``runs/release/record_1.1.md``, ``runs/ooc/summary.md``
     - closed
   * - P8
     - The note said the previous window's last update had passed S5 when ``R`` changes, but the
       ``c0 R`` products sit in S6. If the multipliers took ``R`` in S6, the last update of every
       window would use the next window's turn.
     - Low
     - ``R`` enters the product registers with ``c0`` at the S5 to S6 edge, now stated. The turn in
       use changes at the end of the fifth cycle after the start.
     - ``tb/unit/combine/run.sh`` case ``offset`` (15 window starts while the previous window's
       last update is before S5), seen to fail with the staging register loaded one cycle early
     - closed
   * - P9
     - The specification's combine section (ten stages, 12 multipliers, ``c`` independent of the
       antenna), bin buffer timing, resources, meetings, the sequencer note, the bridge note,
       the README and row M4 still described the combine before the change.
     - Low
     - Updated.
     - reading of the documents; no tool checks them
     - closed

Board bring-up
--------------

The plan of the bring-up change (per-lane link training, a wider SDRAM timing window, adjustable
sampling points and the board self-tests) was reviewed before any of its RTL was written. The
review read the requirements, the plan and the built design's link, bridge and interface budget
sections, and worked the tap ranges, eye widths and bad zones, lock during a scan, relocks without
training, the SDRAM tap sweep against the assumed and faster chips, and the resources. It found the
scan time (128 taps at up to 231 frames per tap inside 1 ms after a relock), the link tap range
always holding one eye, the chip clock sweep keeping command setup and hold, arms refused while
the controllers initialise, 151 of 208 EBR and a memory test of about 0.28 s to be sound. Rows B1
to B5 are the faults found, and the plan was changed for each before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The plan swept all nine delay taps together. The 128 taps span 1.58 bit periods, so lane 8
       crosses one of its own bit edges (a bad zone of about 24 taps around 1.43 ns of valid data).
       With that edge at tap 64 the headers fail from tap 52 to 76, lock is lost, and past tap 76
       the trackers relock one slip away. A lane half a bit off (eye from tap 36 to 92) is then
       counted against two frame boundaries, its widest clean run is 16 taps, and its centre lands
       21 taps (0.5 ns) from the real one.
     - High
     - Lane 8 keeps its tap while lanes 0 to 7 are scanned. Lane 8 is scanned afterwards with lock
       held, its headers judged at the lock slip against the expected ones, and loss of lock
       suspended for training frames.
     - ``tb/unit/link_train`` case B1 (lane 8's edge at tap 64, lane 3 half a bit off), passed in CI; scenario ``link_lane8_edge`` in the full set
     - closed, ``link_lane8_edge`` passed in the release run of commit e2715eb
   * - B2
     - The plan centred the SDRAM clock delay on the passing window of a sweep over taps 0 to 98.
       Write setup still passes at tap 0 (0.07 ns over tIS), so the low edge is always the end of
       the range and the chosen tap is half the read edge. A chip 1 ns faster at calibration
       (tAC 5.0 ns) moves the read edge to tap 79 and the setting to tap 39 or 40, which missed
       read setup in the first budget once the chip warms up. The write setup and the read margin
       also traded one for one, about 1 ns in all.
     - High
     - The write launch and the read capture are decoupled so that every SDRAM margin is at least
       1.0 ns on the assumed figures. The sweep only reports each chip's window, an edge at the end
       of the range as not found, and the setting stays at the budget's tap unless the host forces
       another.
     - the single-clock DQ structure (specification, "Interface budgets", every margin 1.95 ns or more); scenarios ``sdram_corner_tco55_tac60``, ``sdram_corner_tco35_tac50`` and ``sdram_sweep`` in CI, the other corners and sweeps in the full set
     - closed. Every corner and the sweep of every corner passed in the release run of commit e2715eb
   * - B3
     - Every link pin is an input, so the receiver cannot ask for training. After a bitstream load
       or the button, the link relocks in about 36 us with the reset taps and no training follows.
       A lane with 1.4 ns of skew is then corrupted while lane 8 stays locked, and outside training
       only header errors are counted, so nothing shows it.
     - Medium
     - A trained flag, cleared at configuration, in the link status and every
       grid header. The host can require training before an arm. The bring-up procedure starts with
       a training run asked of the front-end controller.
     - scenario ``link_untrained`` in CI (the arm refused until training, the flag in every grid header)
     - closed, passed in the clean-clone CI run of commit 75791b4
   * - B4
     - A board whose forwarded clock sits about half a bit (1.0 ns) from what the reset tap assumes,
       against the budget's 0.2 ns, samples lane 8 in its bad zone at every slip. No tracker
       reaches lock, so no scan can start, and only a tap forced by the host brings the link up.
     - Medium
     - If no tracker locks within 64 frame periods of hunting, every tap moves by 41 taps (about
       half a bit) and the hunt repeats, well inside the 1 ms reacquisition limit.
     - ``tb/unit/link_train`` hunt steps up and down, passed in CI; scenario ``link_skew_half`` in the full set
     - closed, ``link_skew_half`` and ``link_skew_early`` passed in the release run of commit e2715eb
   * - B5
     - With a 57-tap eye and a 24-tap bad zone the tap range holds two cut windows. If lane 8 takes
       taps 0 to 53 and lane 5, 4 taps away, takes 74 to 127 (one bit later), training leaves lane 8
       at slip 1 and lane 5 at slip 2. A relock without training that brings lane 8 back at slip 3
       needs a bit beyond the frame for lane 5, or puts it two bits off if its slip is stored as
       absolute. Antenna 2's Q samples are then wrong and no error is counted.
     - Medium
     - Each lane takes the clean window nearest lane 8's position, and its slip is kept as an
       offset of -1, 0 or +1 bit from lane 8's, with one more beat of history per lane at a fixed
       extra cycle of latency.
     - ``tb/unit/link_train`` case B5, passed in CI; scenarios ``link_relock`` (passed in the release
       run of commit ee28590) and ``link_latency``
     - closed. ``link_latency`` passed at commit 5251360: lane 8 came back at all four slips over 21
       locks, ten of them without training, with a pin-to-FIFO spread of 6.105 ns against 8.138 ns
       and every occasion bit-exact

Long preamble format 3
----------------------

The plan to serve format 3 (839 tones at 5 kHz, the 24,576-sample sequence and 3,168-sample prefix
of format 0) was reviewed before any of its RTL was written. The review read the requirements, the
plan and the specification's sections on occasions, windows, the core, the combine and correction,
the frequency offset, rates and resources, and reproduced two format 0 figures in ideal arithmetic
with the model's structure functions (-41.8 dB, and -36.9 dB at 625 Hz). It found the fine tone
``12 band_start + 48 + 4 k3``, the equal sequence and prefix, 304 bins read, ``NB`` = 320, 3,608
cycles per window, 15 of the 16 rows and ``k_abs`` inside 15 bits to be right. Rows F1 to F5 are
the faults found, and the plan was changed for each before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The bridge picks the window length and the second pass by ``format[0]``, so format 3 gets
       92,160 frames and a second pass from frame 21,000. Its first pass-1 window (3,448) has gone
       by when pass 1 starts, every format 3 occasion ends in ``list_error``, and a host-loaded
       format 3 file of 30,720 frames is refused.
     - High
     - Format 3 takes the window length, second pass and window list of format 0 in the bridge and
       the core. The schedule and load checks refuse format 2 only. The interface names the
       registers and tables of each format.
     - scenarios ``ci_f3_short`` (CI), ``f3_full``, ``f3_load`` and ``format2_drop`` (full set);
       bridge testbench case ``format3`` with its planted fault
     - closed, all passed in the release run of commit 8b0df30
   * - F2
     - The row-class map is addressed by ``{bank, tone}``. A format 3 occasion on a bank loaded
       with format 0 reads format 0's map (tone 0 takes row 7), and its grid is -28.4 dB against
       -61.6 dB. Loading format 3's map breaks format 0 on that bank. ``SH`` is per bank only.
     - High
     - A format 3 tone's row is formed in logic (``12 + k3 mod 3``). ``SH`` and a rows-loaded flag
       are kept per bank and format. A descriptor whose format has no rows in its bank is walked
       as an empty list and counted in ``NO_ROWS``.
     - scenarios ``f3_alternate`` (formats 0 and 3 on one bank, bit-exact) and ``f3_no_rows``
     - closed, both passed in the release run of commit 8b0df30
   * - F3
     - With format 0's weights the truncation residual sits 22 and 23 fine tones away, off the
       5 kHz grid. Off-grid noise leaks into the grid at -29.4 dB of its density, so the grid is
       -30.8 dB against the direct transform at -10 dB SNR, and no ``H`` can remove it.
     - Medium
     - Format 3 has combine weights of its own, fitted with the off-grid fine tones as zeros, in
       window classes 8 to 15.
     - ``python3 -m model.algorithm.probes --format 3`` (noise at 0 and -10 dB SNR, PUSCH beside
       the band)
     - closed for the 35 dB bar with the noise at -20.6 dBFS in band (-43.8 and -38.5 dB at 0 and
       -10 dB SNR). Two rows with the preamble below the input range miss (-34.6 and -33.2 dB) and
       stand in the specification's misses
   * - F4
     - An offset of a whole tone lands on other tones, so a format 3 pre-rotation would need half
       a tone (2,500 Hz), and the register reaches +-1,250 Hz. The window-centre phase gives
       -36.8 dB at 1,875 Hz and -32.8 dB at 2,500 Hz even in ideal arithmetic.
     - Medium
     - Format 3 serves offsets within the register's range. Larger offsets are listed as not
       served, with their figures.
     - ``python3 -m model.algorithm.offset --format 3``, scenarios ``ci_f3_offset`` and
       ``f3_offset`` (registers at both ends)
     - closed. Bit-exact model -37.33 dB worst at the register's end, ``f3_offset`` -37.57 to
       -41.59 dB in the release run. Offsets beyond the register are listed as not served
   * - F5
     - 152 EBR plus 12 for 512-word slots is 164 of 208, 14 above the estimate of 150. A list of
       its own for format 3 would need 768 words in a list memory that is full.
     - Medium
     - Slots of 320 words based at ``320 x slot`` (three blocks per antenna). Format 3 reuses the
       format 0 list. The total and its excess over the estimate are stated with the reason.
     - resources before and after, per unit and for the whole design, in the release record
     - closed. 160 EBR against 152, stated with its reason in ``runs/release/record_1.3.md`` and
       the specification

Frequency-multiplexed occasions
-------------------------------

The plan to serve up to eight occasions side by side in frequency by replaying the window once per
occasion was reviewed before any of its RTL was written. The review read the requirements, the plan
and the specification's sections on descriptors, accumulator banks, window timing, drops, the band
checks and the grid header, and the bridge and core RTL behind them. It recomputed the busy times,
the core cycles per occasion, the Ethernet load (110,464 bytes per 20 ms at ``M`` = 8) and the 48
EBR left, and found them right. Rows G1 to G4 are the faults found, and the plan was changed for
each before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 22 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Format 3 at ``M`` = 8 from band start 0 holds occasions 4 to 7 (1,152 to 2,016) in the 11-bit
       band field as -896 to -32, which pass the -1,016 to 728 check, so 16 grids come from bins of
       no configured occasion and ``BAND_REFUSED`` counts 1 instead of 5. At ``M`` = 4 from 500,
       occasions 2 and 3 wrap to -972 and -684 and are served.
     - Medium
     - The occasion's band is a 13-bit sum carried in the descriptor. Format 3 checks the whole sum,
       formats 0 and 1 take it modulo 2,048.
     - scenarios ``fdm_f3_refused8`` (occasions 0 to 2 bit-exact, 3 to 7 refused) and
       ``fdm_f3_refused4`` (occasion 0 served, 1 to 3 refused, 788 above the range too); core bench
       scenario 4 (``core_fdm``, ``core_f3_fdm``); bridge bench case ``fdm_windows``
     - closed. Both scenarios passed in the release run of commit 8860002, and the core bench's
       scenario 4 and the bridge bench in its ``make test``
   * - G2
     - A core reset 7.0 ms after frame n of four format 0 occasions leaves two served and one reset
       drop that adds 4, so the host sees six occasions for a window of four. The 4-bit owed count
       behind ``HOST_DROPS`` wraps at 16, so two link drops of eight in one cycle are lost.
     - Medium
     - Every counter counts occasions. A tick adds ``M`` to ``OCC_COUNT``, a cut after ``n``
       served adds ``M - n``, the count is held as ``log2 M`` in two bits, and the owed counts are
       widened (8 bits behind ``HOST_DROPS``).
     - bridge bench cases ``fdm_drops`` (two drops of eight in one cycle, balance at every idle
       point), ``fdm_core_cut`` and ``fdm_sched_write``; scenarios ``fdm_cut`` (CI), ``fdm_core_reset``,
       ``fdm_mem_reset``, ``fdm_outage``, ``fdm_modes`` and ``rate_f0_fdm8_busy``
     - closed. The bridge bench, ``fdm_cut``, ``fdm_core_reset``, ``fdm_mem_reset`` and ``fdm_modes``
       passed in the release run of commit 8860002. ``fdm_outage`` and ``rate_f0_fdm8_busy`` passed on
       the same RTL before it and had not finished in it
   * - G3
     - Eight preambles at -12 dBFS sum to -3 dBFS, past the lane's saturation point, so the
       accuracy test as planned fails on an input the radio cannot deliver.
     - Medium
     - The top of the input range applies to the sum, so each preamble runs from -55 dBFS up to
       ``-12 - 10 log10 M`` dBFS.
     - ``python3 -m model.algorithm.occasions`` (``runs/algorithm/occasions.md``); scenarios
       ``fdm_f0_full``, ``fdm_f3_full`` and ``fdm_f1_full`` with their sums at -12.01 dBFS
     - closed for offsets within +-625 Hz (worst -35.23 dB). Format 0 with an offset at the
       register's end misses (-31.13 dB, the same with the neighbours silent) and stands in the
       specification's misses
   * - G4
     - From frame n the next arm of four format 0 occasions comes about 9.9 ms later, before the
       next tick at 10 ms, so a rate scenario written from the plan's 20 ms would expect busy drops
       that never come.
     - Low
     - Four occasions are served every 10 ms, and the specification derives the margin with the
       handshake and the core's drain included.
     - ``rate_f0_fdm4`` (83.9 us measured, 84.3 us derived), ``rate_f0_fdm8``, ``rate_f1_fdm2``
     - closed. ``rate_f0_fdm4`` passed in the release run of commit 8860002 with 83.9 us before
       the next tick. ``rate_f0_fdm8`` and ``rate_f1_fdm2`` passed on the same RTL before it and had
       not finished in it
