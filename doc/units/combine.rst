Bin buffer and rotate-combine
=============================

Each lane has two bin buffers (one per antenna) and one combine. The bin buffers keep the band
bins of every transformed window. The combine rotates and weights them and sums them into the
accumulators of the grid, with one accumulator engine per antenna. The two engines run in
lockstep. The coefficient ``c0 = P C`` of the first antenna carries that antenna's frequency offset
in the phasor, and the second antenna's coefficient ``c1`` is ``c0`` turned by the difference of the
two offsets. The arithmetic is the one in the interface, "Combine". The model's ``prach_model.combine`` is the reference and the
unit testbench compares with it word for word.

Bin buffer
----------

A bin buffer is a ring of ``SLOTS`` slots (4 by default, a power of two) of ``NB`` words of
``{re[17:0], im[17:0]}``, slot ``s`` based at word ``NB s``. It takes the FFT output of its own
antenna (``fft_out_ant`` equal to ``ANT``) and keeps bin ``b = bitrev11(pos)`` when
``(b - band_start + BM) mod 2048`` is below ``NB``, at that offset in the slot. Bins therefore land
in bit-reversed order and are read in bin order.

The core keeps ``NB`` = 320 bins from ``band_start - BM`` with ``BM`` = 16 in every format. Format 3
taps read offsets 8 to 311 (bins ``band_start - 8`` to ``band_start + 295``), and formats 0 and 1
read offsets 12 to 91 (``band_start - 4`` to ``band_start + 75``). The memory holds exactly
``SLOTS x NB`` = 1,280 words, three 512 x 36 blocks. Slots at ``{slot, offset}`` would need 2,048
words and a fourth block. The write address is formed one cycle after the keep test, as the slot
base (a constant per slot) plus the offset.

Every slot passes through four steps in ring order, each kept by its own pointer:

* claim. The sequencer claims a slot when it starts a window (``claim``, one cycle), with the
  window's tag and ``band_start``. The sequencer starts a window only when ``slots_free`` is
  non-zero in both bin buffers of the lane.
* fill. The FFT output fills the oldest claimed slot. ``fft_out_last`` of the antenna closes the
  slot, and it is then full. The slot keeps ``fft_out_sat`` of that word as the window's lane
  saturation flag.
* start. The combine starts the oldest full slot (``rd_start``) and reads it for one window.
* release. The combine releases the slot (``rd_release``) once the last bin read of the window
  has returned its data. The slot is free from the next cycle.

A slot is owned by the FFT output from claim to fill and by the combine from start to release,
and never by both. ``slots_free`` counts the slots that are neither claimed nor in use, so it
falls at the claim and not at the first bin. The last bin of a window is written one cycle
after the slot is closed, and the combine reads its first bin five cycles after the start at
the earliest, so a read never meets that write.

.. list-table:: Bin buffer ports (``clk_core``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``claim``, ``claim_tag[5:0]``, ``claim_band_start[10:0]``
     - in
     - claim the next slot for a window
   * - ``slots_free``
     - out
     - slots free for claims (0 to ``SLOTS``)
   * - ``fft_out_*``
     - in
     - FFT lane output stream of the lane (both antennas)
   * - ``rd_avail``, ``rd_slot``, ``rd_tag``, ``rd_sat``
     - out
     - a full slot waits, its index, its tag and its lane saturation flag
   * - ``rd_start``, ``rd_re``, ``rd_addr``, ``rd_data``, ``rd_release``
     - in, in, in, out, in
     - combine side, with ``rd_addr = NB slot + offset`` and the data one cycle after ``rd_re``
   * - ``err_event[2:0]``
     - out
     - one-cycle events: claim refused (ring full), window output with no claimed slot (the
       window is dropped), first output whose tag differs from the claimed one

Combine
-------

Issue order
~~~~~~~~~~~

A window is issued tone by tone, ``u`` from 0 to ``KA - 1``, and for each tone the taps ``j``
from 0 to ``J - 1`` on consecutive cycles. Tone 0 has ``k_abs = 12 band_start + K0``, so its
residue ``K0 mod 12`` and the buffer offset of its first tap, ``floor(K0 / 12) + BM - J/2 + 1``
(without ``- J/2 + 1`` for ``J = 1``), are constants of the build. The counters step the
residue, the tap bin, the weight address and the phase at every new tone, and the formats differ as
follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formats 0 and 1
     - Format 3
   * - ``K0``
     - ``7 - UM`` (-25)
     - ``48 - 4 UM`` (-80)
   * - residue of tone 0, first tap offset (``UM`` 32, ``BM`` 16)
     - 11, 12
     - 4, 8
   * - residue
     - plus 1 modulo 12
     - plus 4 modulo 12 (4, 8, 0)
   * - tap bin
     - plus 1 when the residue wraps, every 12 tones
     - plus 1 when the residue wraps, every 3 tones
   * - weight address ``residue J + tap``
     - plus 1 from the last tap
     - plus ``3 J + 1`` from the last tap, 0 on a wrap
   * - phase step
     - ``t_w``
     - ``4 t_w mod 24576``
   * - weight class
     - the list entry's class
     - the list entry's class plus 8 (modulo 16)

The window info carries the format (``info_format``), and 3 selects the format 3 column. The start
phase ``k_abs t_w mod 24576`` is formed in 15 cycles, one bit of ``t_w`` per cycle, while the
previous window runs. The forwarding keys and the issue order are the same in every format, and so
are the offset phases, the rounding and the accumulators. The tap bin counter holds the bin buffer
address, ``NB slot`` plus the offset, loaded at the window start. Every phase sum stays below
49,152 and ``4 t_w`` below 98,304, so the reduction modulo 24,576 = 3 x 8,192 keeps the low 13 bits
and replaces the upper bits by their value modulo 3, which takes a small table instead of a compare
and a subtraction. A build whose taps would leave the bin buffer stops at elaboration
(``combine_parameters_out_of_range``). The format 3 taps are checked only when the parameter
``FORMAT3`` is 1. The core sets it, and with the default of 0 the format input is ignored, so a
build for formats 0 and 1 can keep a smaller ``NB``.

A window takes ``KA J + 1`` cycles in every format, plus one cycle for every weight write that
arrives during it. With ``KA = 902`` and ``J = 4`` that is 3,609 cycles against 4,384 cycles per
symbol and lane.
``KA J`` must stay below 4,384 for the combine to keep up with replay, which allows ``J = 4`` at
``KA = 1024`` (4,097) but not ``J = 8``, which halves the window rate.

Tables
~~~~~~

The weight table is one single-port SRAM of ``2^(5 + WX)`` words ``{C_re[17:0], C_im[17:0]}`` with
``WX = ceil(log2(12 J))`` (6 for ``J = 4``). Word ``{bank, class[3:0], residue J + tap}`` holds
``C[class][residue][tap]`` of weight bank ``bank``. Formats 0 and 1 use classes 0 to 7 and format 3
classes 8 to 15, so a bank can hold the weights of format 0 or 1 and of format 3. The table is
written through ``wt_we``, ``wt_addr`` and ``wt_wdata`` by the core register file. A write holds
the issue for one cycle and is performed in the next, in the cycle the read stage leaves free.
``wt_bank_busy`` has a bit set for each weight bank that a window in the info FIFO, in setup or in
issue still reads. The register file refuses writes to those banks.

The phasor ROM holds the octant table of the model (entries 0 to 3,071 of ``round(2^16 exp(-j 2
pi p / 24576))``) in two ROMs of 2,048 and 1,024 words, generated by
``scripts/gen_phasor_table.py``. Entry 3,072 (45 degrees) is a constant in the RTL, because a
3,073rd word would cost a fourth 1,024-word block. The generator checks that the rotation in
``phasor_rom.v`` rebuilds all 24,576 phasors of the model, and it fails otherwise.

Frequency offset
~~~~~~~~~~~~~~~~

The window info carries the two offsets of the lane (``info_freq``, antenna 0 of the lane in bits
12:0) and the list entry's ``turn``. While the start phase is formed, the setup computes the window
centre ``T = t_w + 24576 turn + 1024`` from a four-entry table and an adder, the two products
``f T`` in two multipliers, ``q0 = floor(f0 T / 4096)`` and ``q1 - q0``, each reduced modulo
24,576 in the same way. The start phase of the window is ``k_abs t_w + q0``. In the start cycle no
update reads the phasor table, so the table reads ``phasor(q1 - q0)`` then. Three cycles later it is
held in a staging register, and two cycles after that it becomes the turn in use. The last update
of the previous window has passed S5 by then, and the first one of the new window reaches S5 one
cycle later. A window takes at least two cycles, so the staging register is never overwritten
before it is used.

Pipeline
~~~~~~~~

The updates move through twelve stages with no stall after S0. A weight write only leaves a bubble
at S1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - issue counters (tone, tap, residue, bin, weight address, phase)
   * - S1
     - weight read, phasor fold registered
   * - S2
     - weight word and phasor table word out of the SRAMs
   * - S3
     - ``P`` and ``C`` registered
   * - S4
     - ``P C`` partial products (4 MULT18X18D)
   * - S5
     - ``c0 = sat18((P C + 2^15) >>> 16)``, bin read at ``NB slot + offset`` in both bin buffers
   * - S6
     - ``c0 R`` partial products (4 MULT18X18D), slot release on the last update of a window
   * - S7
     - ``c1``, ``c0`` delayed to match, bins ``X`` registered
   * - S8
     - ``c X`` partial products (4 MULT18X18D per antenna), accumulator read, forwarding select
   * - S9
     - product ``(c X + 2^11) >>> 12`` registered, accumulator word out of the SRAM, add
   * - S10
     - sum registered and written back
   * - S11
     - sum held one more cycle, grid hand-over on the last update of a grid

The accumulator key is ``{bank, tone}``. At S8 the update compares its key with S9 (one update
ahead) and S10 (two ahead). At S9 the addend is chosen in this order:

#. zero, for tap 0 of every tone in the first window of a grid (no clear pass)
#. the S10 sum, when S9 matched one ahead
#. the S11 sum, when S10 matched two ahead (its write happens in the cycle of the read, so the read
   cannot see it)
#. the SRAM word

An update three or more cycles behind reads the written word from the SRAM. When the first three
choices apply, the S8 read is not made, because a block RAM read of the word being written
returns no defined data. The recurrence is therefore S10 sum, multiplexer, 32-bit adder, S10 sum,
and the SRAM read lies in front of it. In normal traffic the taps of one tone hit the S10
forward. Weight writes spread them out and reach the S11 forward and the SRAM path.

Banks and hand-over
~~~~~~~~~~~~~~~~~~~

Each antenna has two accumulator banks (A and B) of ``KA`` words ``{re[31:0], im[31:0]}``. The
grids alternate between the banks. A bank is free, filling or held.

* A window with ``first_of_grid`` starts only if the other bank is free. It then becomes the
  filling bank.
* The last window of a grid (``last_of_grid``) closes the grid. When its last write is done
  (S11), ``grid_ready`` pulses with ``grid_bank`` and ``grid_tag`` and the bank is held.
* The lane saturation flags of the two slots are ORed per antenna at every window start, from
  zero at the first window of a grid. They are copied to ``grid_sat`` when the last window of the
  grid issues its last update, because the next grid can start before its ``grid_ready``, and
  they stay there until the next grid closes.
* The correction reads a held bank through ``acc_re``, ``acc_rbank``, ``acc_raddr`` (data one
  cycle later on ``acc_rdata0`` and ``acc_rdata1``) and frees it with ``ici_bank_free`` and
  ``ici_free_bank``. The next grid can fill the other bank meanwhile.

Each bank SRAM has one read port. The combine takes it in any cycle in which it reads that bank,
and the correction gets it otherwise. A correction read of a bank it does not hold, or a free of
such a bank, is reported in ``err_event[3]``, and the read data is then undefined. Windows that
break the grid order are still processed. A window without ``first_of_grid`` and no open grid
starts a grid. A ``first_of_grid`` window while a grid is open drops the open grid and frees its
bank. Both set ``err_event[2]``.

Ports
~~~~~

.. list-table:: Combine ports (``clk_core``)
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``info_valid``, ``info_tag``, ``info_class``, ``info_t_w``, ``info_first``,
       ``info_last``, ``info_bank``, ``info_band_start``, ``info_format``, ``info_turn``,
       ``info_freq``
     - in
     - window info, one entry per window started, into a FIFO of ``SLOTS`` entries
   * - ``wt_we``, ``wt_addr``, ``wt_wdata[35:0]``
     - in
     - weight table write
   * - ``wt_bank_busy[1:0]``
     - out
     - weight banks still to be read by a window
   * - ``bb0_*``, ``bb1_*``, ``bb_*``
     - in, out
     - the read side of the two bin buffers
   * - ``grid_ready``, ``grid_bank``, ``grid_tag``, ``grid_sat[1:0]``
     - out
     - a finished bank is handed over (one cycle), with the lane saturation flag of each antenna
   * - ``ici_bank_free``, ``ici_free_bank``
     - in
     - the correction frees a bank (one cycle)
   * - ``acc_re``, ``acc_rbank``, ``acc_raddr``, ``acc_rdata0``, ``acc_rdata1``
     - in, out
     - accumulator read for the correction
   * - ``win_done``, ``win_done_tag``
     - out
     - a window has released its slots
   * - ``err_event[3:0]``
     - out
     - one-cycle events: info refused (FIFO full), window start whose slots differ from its
       info (tag or slot index), grid order broken, correction access to a bank it does not hold

The combine has no registers of its own on the register bus.

Reset
~~~~~

``rst_n`` clears the info FIFO, the setup, the issue and the pipeline valid bits, marks both
accumulator banks free and closes any open grid. The bin buffer reset empties the ring. The
memories keep their contents, which is harmless because every grid starts with a first window
that ignores the old word. A window cut by the reset is lost with its grid, and the next window
may be claimed in the first cycle after the release.

Sizes
-----

.. list-table:: Memories of one lane (core build)
   :header-rows: 1

   * - Memory
     - Words x bits
     - EBR
   * - accumulators, 2 antennas x 2 banks
     - 4 x 1,024 x 64
     - 16
   * - phasor ROM
     - 2,048 x 36 and 1,024 x 36
     - 6
   * - weights
     - 2,048 x 36
     - 4
   * - bin buffer, each of two
     - 1,280 x 36
     - 3

The accumulators need 2 x 2 x 902 x 64 = 230,912 bits, which is more than 12 blocks of 18 Kbit
even when packed without waste. The 64-bit words use four 18-bit columns, so they take 16. The
requirements' 12 EBR per combine can therefore not be met with 32-bit accumulators. The bin
buffers take 3 blocks each against the 8 estimated. They took 1 block each for formats 0 and 1
alone (96 bins in four slots of 128 words), and format 3's 304 bins need the 320-word slots. A lane
with its two bin buffers uses 32 EBR against the 28 estimated (12 + 2 x 8), 4 more than before,
so the two lanes add 8 blocks to the device.

Forming ``c0`` takes 4 MULT18X18D, turning it into ``c1`` 4 more, the two offset phases 2 and
each antenna's product 4, so a combine uses 18 against the 8 of the requirements. The 8 cover one
antenna only. The device total rises from 88 to 108 of 156 (96 before the frequency offset).

Verification
------------

``tb/unit/combine/run.sh`` runs every phase through the phasor ROM and seven cases from
``tests/cases/combine_*.json`` through a lane of two bin buffers and a combine, in Icarus with
``ASSERTIONS`` defined. Each case has random full-range bins and weights in both banks, some
windows at the 18-bit extremes (``c`` saturates), weight writes that steal issue cycles, gaps in
the FFT output and a slow correction side. The accumulators read back at every hand-over must
equal ``prach_model.combine`` for the same windows, and a word with unknown bits never does. A
grid that a reset cuts before or during its read is checked as far as it was read.

.. list-table::
   :header-rows: 1

   * - Case
     - Structure
     - Checks
   * - ``chosen``
     - J 4, KA 902, UM 32, 3 grids
     - the built structure
   * - ``default``
     - J 4, KA 896, NB 96, 4 grids, band across bin 0 and negative
     - working structure, S8 and S9 forwards
   * - ``taps8``
     - J 8, KA 1,024, NB 128, 8 slots, band start -1,024 and 1,023
     - largest structure
   * - ``tiny``
     - J 2, KA 2, NB 8, reset in mid-window
     - windows of 4 updates, reset and a claim in the first cycle after it
   * - ``single``
     - J 1, KA 64, reset in mid-window
     - no same-word updates
   * - ``offset``
     - J 4, KA 902, UM 32, 7 grids, 17 windows with turns -1, 0 and 1 in turn, 20 % of issue
       cycles stolen, reset in mid-window
     - register values ``f0`` and ``f1`` of 2048 and -2048, -4096 and 4095, 4095 and 0, -4096
       and -4096, -2048 and 2048, 0 and -1517, 777 and -3001, the second and third pair on windows
       at the 18-bit extremes. ``c1`` saturates in every window with ``d`` other than 0, and 15
       windows start while the last update of the one before is still in S1 to S4 (counted by the
       testbench)
   * - ``f3``
     - J 4, KA 902, UM 32, NB 320, BM 16, 8 grids, formats 3 and 0 in turn on both banks
     - format 3 stepping and class + 8 at band starts -1,016, 728, -300, 0 and 700, with offsets
       at the register's ends and windows at the 18-bit extremes, and format 0 grids between them
       at band starts 1,000 and -1,024. A copy of ``combine.v`` without the class XOR 8 failed 5 of
       the 7 grids checked

The ``chosen``, ``default``, ``taps8``, ``tiny`` and ``single`` cases keep both offsets at zero. The ``ASSERTIONS`` blocks keep a shadow copy of
every accumulator, updated in issue order with no pipeline, and flag any S7 sum or hand-over read
that differs from it. They also flag bin buffer starts and releases out of order. The run was seen
to fail with the S9 forward removed (the shadow check fires) and with the product rounding constant
removed (the model comparison fails). The ``offset`` case was seen to fail, in the model
comparison, with each of these faults in a copy of ``combine.v``:

* ``d`` formed as ``q0 - q1``, so the second antenna is turned the wrong way (every grid with
  ``d`` other than 0);
* the signs of turns 1 and -1 swapped in the window centre;
* the staging register loaded at ``turn_pipe[2]``, a cycle before the table word arrives (unknown
  words in the first grid, wrong turns after it).

Loading the turn in use at ``turn_pipe[4]`` instead of ``turn_pipe[5]`` passes, as it should,
because the last update of the previous window leaves S5 at that same clock edge at the latest.
