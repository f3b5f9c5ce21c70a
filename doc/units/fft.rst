FFT lane
========

Each lane is a radix-2^2 single-path delay feedback (SDF) pipeline of eleven butterfly stages and
five twiddle multipliers (``fft_lane``, ``fft_stage``, ``fft_twiddle``). The two antennas of the
lane arrive interleaved, one word per core cycle, so every delay line holds both antennas and is
twice the length of the single-antenna design. The arithmetic is that of the interface document
("FFT lane"), with the order inside a stage taken from the reference model: full-width sum,
halving, ``-j`` turn, then saturation. The lane is bit-exact with ``prach_model.fft.fft_lane``.

Stages
------

A stage with a delay line of ``D`` words works in periods of ``2D`` input words. In the first half
of a period the input words are loaded into the line. In the second half each input word meets the
head of the line, the top ``a + b`` leaves at once and the bottom takes the head's place in the
line. The bottoms leave while the next period loads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Butterfly
     - Line (words)
     - Line storage
     - Halved
     - Multiplier after it
   * - 0
     - radix-2, ``L`` = 2,048
     - 2,048
     - SRAM 2,048 x 36
     - no
     - table 0, 2,048 words
   * - 1, 2
     - A and B, ``L`` = 1,024
     - 1,024, 512
     - SRAM
     - no
     - table 1, 1,024 words
   * - 3, 4
     - A and B, ``L`` = 256
     - 256, 128
     - SRAM
     - yes
     - table 2, 256 words
   * - 5, 6
     - A and B, ``L`` = 64
     - 64, 32
     - SRAM, registers
     - yes
     - table 3, 64 words
   * - 7, 8
     - A and B, ``L`` = 16
     - 16, 8
     - registers
     - yes
     - table 4, 16 words
   * - 9, 10
     - A and B, ``L`` = 4
     - 4, 2
     - registers
     - yes
     - none

The lines add up to 4,094 words: 4,032 in six ``prach_sram_dp`` instances and 62 in registers.

* An SRAM line is a ring with one pointer. A shift reads the head and, three cycles later, writes
  the new tail into the same word. That word is read again only ``D`` shifts later (at least 64),
  so a read never meets a write on one word and the memories are instantiated with
  ``READ_OLD = 0``. The stored words are rounded and saturated (36 bits).
* A register line is a plain shift register of 19-bit unrounded bottoms, so that the feedback
  holds a single subtractor. The rounding increment of a bottom that leaves is set by its place in
  the period, because the imaginary part of a turned bottom is
  ``(re x[n + 2Q] - re x[n]) >>> 1`` with no increment.
* A twiddle multiplier reads its table with the word's block position, registers the operands,
  forms four 18 x 18 products, two exact 36-bit sums and the rounded, saturated result, each in its
  own register (latency 5). Yosys maps the products to MULT18X18D.

With continuous input, a word leaves the lane 4,149 cycles after it enters: 4,094 words of
delay plus 55 pipeline registers (input 1, SRAM stages 3 each, register stages 2 each,
multipliers 5 each, output 1).

Stalls and drain
----------------

The lane takes a word on every cycle that ``fft_in_valid`` is high. Each stage counts its own input
words, and its output is a stream with gaps, so a stall anywhere only delays the words behind it.

A stage whose input stops exactly at a period boundary, while it still holds bottoms, shifts
them out by itself at one word a cycle. A window of 4,096 words ends on a period boundary of every
stage, so the bins of the last window leave in full without further input, the last one about
4,150 cycles after the last input word. A stage never drains in the middle of a period, because
that would separate the loaded words from their partners.

Where input and drain meet in one stage, the input wins. A word that arrives at a period boundary
is loaded as the first word of the next period and pushes the next bottom out, in the same order
as a drain would. A stage sends at most one word a cycle (tops only in the second half of a
period, bottoms otherwise), so the output never needs to stall.

Saturation flag
---------------

Every stage and twiddle multiplier reports the words it saturates, and the lane sets
``fft_out_sat`` on the last word of an antenna (``fft_out_last``) when any step saturated a word of
that antenna's window. The flag is exact per antenna and window, so it matches the flag of
``prach_model.fft.fft_lane``. Legal input saturates the lane from about -7.5 dBFS (specification,
"Numeric formats").

Each step passes a flag bit beside its output words, and every flag stays on words of the window
it belongs to:

* A twiddle multiplier delays the incoming flag with the data and adds its own saturation.
* A register line carries a flag bit per word. A top takes the flags of both operands, a bottom
  stores them, and the saturation of the output scaling is added as the word leaves.
* An SRAM line has no spare bit in its 36-bit words. The stage gathers the incoming flags and its
  own saturation per antenna over a period, moves them to a hold register on the last word of the
  period and sends them on every bottom of that period. A period lies inside one window, so the
  flags cannot move to the next one. The bottoms of period ``p`` leave before period ``p + 1``
  ends, so one hold register is enough.
* The output ORs the flags of each antenna over the window.

Ports and framing
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``fft_in_valid``
     - in
     - a word is taken this cycle
   * - ``fft_in_data[31:0]``
     - in
     - ``{I16, Q16}``, sign-extended to 18 bits
   * - ``fft_in_ant``
     - in
     - antenna, must alternate from 0 (not used by the logic)
   * - ``fft_in_first``
     - in
     - word 0 of a window, takes ``fft_in_tag`` into the tag queue
   * - ``fft_in_tag[5:0]``
     - in
     - window list index
   * - ``fft_out_valid``
     - out
     - one output word, cannot be stalled
   * - ``fft_out_re[17:0]``, ``fft_out_im[17:0]``
     - out
     - bin value
   * - ``fft_out_ant``
     - out
     - antenna, alternating from 0
   * - ``fft_out_pos[10:0]``
     - out
     - position, the bin is ``bitrev11(pos)``
   * - ``fft_out_tag[5:0]``
     - out
     - tag of the window
   * - ``fft_out_first``, ``fft_out_last``
     - out
     - position 0 and position 2,047, high for both antennas
   * - ``fft_out_sat``
     - out
     - with ``fft_out_last``, the lane saturated a word of this antenna's window, else 0

Note that the stages frame windows by counting words. The sequencer must deliver every window it
starts in full (4,096 words, antenna 0 first, ``fft_in_first`` on word 0) and pad a window that its
replay pass cuts short with zero words. A window of another length misaligns the lane until the
next core reset. The simulation model prints a framing error when ``fft_in_first`` or
``fft_in_ant`` disagree with the count.

The tag queue holds four tags. At most three windows are in flight at once (one loading, one in the
lines, one leaving), because the lines and pipeline registers hold at most 4,149 words.

The lane has no registers on the core register bus.

Reset
-----

``rst_n`` (the core domain reset) clears the stage counts, the bottom counts, the ring pointers, the
valid pipeline, the saturation flags, the output count and the tag queue. The line contents are
not cleared and are never sent, because no bottoms are counted. Windows in flight at the reset are lost, and a window
that was partly sent ends without ``fft_out_last``. A window whose first word arrives in the first
cycle after the release is transformed exactly.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - Lane, out of context
     - Requirements, per lane
   * - LUTs
     - 4,923
     - 5,400
   * - EBR
     - 20
     - 18
   * - MULT18X18D
     - 20
     - 20
   * - Flip-flops
     - 6,267
     - not given

The EBR are 10 for the lines (4, 2, 1, 1, 1, 1) and 10 for tables 0 to 3 (4, 2, 2, 2). Tables 2
and 3 would fit one block each in the 36-bit mode, which no ROM takes (specification, "36-bit
block RAM mode"). Table 4 is logic. Table 0 stores its upper half of ones, so a table of the lower
1,024 words would free two EBR. The routed lane reaches 105.8 MHz against the 65.5 MHz
out-of-context target (``runs/ooc/summary.md``). The saturation flags cost 125 LUTs. Their flip-flops are mostly the 62
flag bits of the register lines and about a dozen flag registers in each SRAM stage.

Stages 0 to 2 keep their full sums, so the lane gain is 1/256. The first build also halved on
stage 2 (gain 1/512), which left 11.4 dB of headroom at the top of the input range and lost the
target at its bottom. Only the ``HALVE`` parameter of ``u_stage2`` changed.

Verification
------------

The development testbench (``tb/unit/fft_lane``) drives the lane from a stimulus file and compares
every output word, with its antenna, position, tag, framing flags and saturation flag, against the
reference model. The directed stream sets the saturation flag on 16 of 22 antenna windows and
leaves it clear on the rest.

* ``run.sh`` runs the directed stream on Icarus. It has back-to-back windows, impulses, full-scale
  random and constant inputs that saturate stages 1 to 10, stalls inside windows, new windows at
  40, 2,500 and 4,100 cycles into a drain, a 700-cycle pause in mid-window, a reset in mid-traffic
  and a window in the first cycle after the release.
* ``run.sh random SEED WINDOWS [icarus|verilator]`` builds a random stream of windows, gaps,
  stall rates and pauses.
* ``plant.sh`` runs the directed stream on copies of the lane with one fault each (the rounding of
  turned bottoms, no drain, truncating twiddle products, an SRAM stage losing the flags it
  gathered, an early tag pop) and fails unless every copy fails the check.

Junk data and flags are driven on every idle cycle, so a word taken without ``fft_in_valid`` would
show.
