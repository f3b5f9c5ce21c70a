Core control, correction and generic memories
=============================================

The core top (``prach_core``) holds two lanes. Each lane has a window sequencer, an FFT lane, two
bin buffers (one per antenna), a combine and an ICI correction. The lanes share the core register
file (target 3), the window list store and the grid output. Lane ``l`` serves antennas ``2l`` and
``2l + 1``. Everything runs on ``clk_core`` with the one reset ``rst_core_n``.

Generic memories
----------------

The core source instantiates only the cells below. ``rtl/core/lib`` holds their behavioural
models for simulation and the ASIC flow, and ``rtl/fpga/lib`` holds the FPGA versions with the same
names and ports, which Yosys maps to DP16KD.

.. list-table::
   :header-rows: 1

   * - Cell
     - Parameters
     - Ports
     - Behaviour
   * - ``prach_sram_dp``
     - ``AW``, ``DW``, ``READ_OLD`` (1), ``WORDS`` (``2^AW``)
     - ``clk``, ``we``, ``waddr``, ``wdata``, ``re``, ``raddr``, ``rdata``
     - simple dual port of ``WORDS`` words. ``rdata`` is registered one cycle after ``re`` and
       holds while ``re`` is low. A read of the word being written returns the old word
   * - ``prach_sram_sp``
     - ``AW``, ``DW``
     - ``clk``, ``we``, ``re``, ``addr``, ``wdata``, ``rdata``
     - single port, same latency, read before write when ``we`` and ``re`` meet
   * - ``prach_rom``
     - ``AW``, ``DW``, ``INIT_FILE``
     - ``clk``, ``re``, ``addr``, ``rdata``
     - synchronous ROM loaded with ``$readmemh`` from a generated hex file
   * - ``prach_clock_gate``
     - none
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - latch-based gate. The FPGA version passes ``clk`` open, so every register behind a gate
       must also use ``en``

The block RAM gives no defined word when one port reads the address that the other port writes.
To keep the old-data rule, Yosys delays the write and adds a bypass (48 LUTs and 84 FFs for a
1,024 x 36 memory). A user that never reads the word it writes in the same cycle sets
``READ_OLD`` to 0, which drops the bypass. The model then prints an ``ERROR`` line whenever such a
read happens, so the rule is checked in every simulation.

``WORDS`` below ``2^AW`` lets a memory take fewer blocks than its address width implies. The bin
buffer uses it for its 1,280 words, which Yosys maps to three 512 x 36 blocks instead of four.
An address of ``WORDS`` or more must never be used.

Window sequencer
----------------

On a descriptor the sequencer selects the window list of ``{h_bank, format == 1}`` and takes its
entry count from ``WL_COUNT``, so format 3 walks the format 0 list of its bank. It walks the list
in order while it consumes the replay passes. A window whose start frame arrives is fed to the FFT
lane as 4,096 words (antenna 0 first), with samples outside ``[lo, hi)`` replaced by zero. A window
starts only when both bin buffers of the lane report a free slot, and the replay stream is held
until then. Once started, a window is fed without gaps except those of the replay stream.

When a window starts, the sequencer copies the fields of its entry (mask, class, ``t_w``,
``turn``, tag and whether it is the last) into a window register and requests the next entry at once. The fetch
takes a few cycles against the 4,096 words of the window, so the next entry is held by the
time the window ends, and ``rp_ready`` stays high across the boundary. Inside a pass the stream is
then held only for a bin buffer slot. The first entry of an occasion is fetched when the descriptor
is taken.

.. list-table:: Window list entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - reserved
     - written as zero
   * - 62:61
     - ``turn``
     - whole sequence lengths in the window start, ``floor((start - s0) / 24576)`` for a sequence
       that starts at ``s0``, two's complement, used only for the frequency offset
   * - 60
     - ``pass``
     - replay pass that holds the window
   * - 59:43
     - ``start``
     - first frame of the window in the capture (both passes count from frame 0 of the capture)
   * - 42:31
     - ``lo``
     - first sample kept, 0 to 2,048
   * - 30:19
     - ``hi``
     - end of the kept samples, 0 to 2,048
   * - 18:15
     - ``class``
     - window class, selects the combine weights
   * - 14:0
     - ``t_w``
     - window start minus sequence start, modulo 24,576

A sample can be fed to one window only, because the sequencer keeps no sample store. We therefore
require the following of every list:

* entries of pass 0 come first, then entries of pass 1;
* within a pass, starts increase and two windows do not overlap (``start[i+1] >= start[i] + 2048``);
* windows that overlap a window of pass 0 are placed in pass 1, whose range
  ``[p2_start, p2_start + p2_len)`` must contain them.

A window whose start frame has already passed when it becomes due breaks the first two rules. It
sets ``list_error`` and drops the occasion. A pass 0 entry read during pass 1 breaks the first
rule. It sets ``list_error`` as it is read, and the occasion is dropped when pass 1 ends.

The window info goes to the combine on the cycle after the last input word of the window, with
``first_of_grid`` on the first window and ``last_of_grid`` on the last. It carries the
descriptor's format, which selects the combine's tone stepping and weight classes. The bin buffer
slot is claimed when the first word is fed.

Refused descriptors
~~~~~~~~~~~~~~~~~~~

The core top checks every descriptor as it is taken. A descriptor is refused when its format has no
rows loaded in its bank (format 2 never has), or when it is a format 3 descriptor whose band start
lies outside -1,016 to 728. The format 3 taps read bins ``band_start - 8`` to
``band_start + 295``, and the range keeps them within -1,024 to 1,023. The limits are derived from
``UM``, ``KA`` and ``J`` in ``prach_core``.

A refused descriptor is taken as usual, and both sequencers get a list count of zero. Taking no
descriptor would hang the bridge's handshake, and discarding its words would hold the pass 0
``sow``. With an empty list the sequencer consumes both passes and sends a grid record without
grid, which is the path of any occasion in which no window was fed: no grid leaves, and each lane
pulses ``occasion_dropped``. The refusal is counted once per descriptor, in ``NO_ROWS`` for missing
rows and otherwise in ``BAND_REFUSED``, so a format 3 descriptor without rows and with a bad band
start counts in ``NO_ROWS`` only.

Occasion end and drops
~~~~~~~~~~~~~~~~~~~~~~

The occasion ends at ``eow`` of its last pass (pass 1 when ``p2_len`` is not zero). The sequencer
then sends a grid record to the correction and is ready for the next descriptor. A descriptor is
taken only when both sequencers are idle, and both lanes take it on the same cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - list done at the last ``eow``
     - grid record, the grid leaves
   * - ``eow`` inside a window
     - the window is completed with zero words and closes the grid, the grid is dropped
   * - ``eow`` with a window of that pass still due, or the last ``eow`` with windows left
     - one empty window (4,096 zero words) closes the grid, the grid is dropped
   * - ``sow`` inside a pass, or a pass 0 ``sow`` while pass 1 is awaited
     - as above, and the ``sow`` word is held until the next descriptor
   * - ``rp_cut`` (the replay crossing was reset)
     - as above
   * - word whose ``ant`` breaks the alternation
     - ``list_error``, the occasion is dropped and the word is discarded
   * - no window fed before the occasion ends
     - grid record marked without grid, nothing reaches the combine
   * - words while idle
     - discarded, except a pass 0 ``sow``, which waits for a descriptor

A pass that stops without ``eow`` would leave the lane waiting, and the next descriptor would not
be taken. The replay crossing must therefore pulse ``rp_cut`` of the lane when it is reset from
the memory side.

A dropped grid is still handed over by the combine. The correction then frees the bank without
output, pulses ``occasion_dropped`` and sets flag bit 2 in the next grid of that lane. Closing the
grid costs at most 4,096 cycles, and the combine needs no abort path.

Correction (ICI)
----------------

The correction takes the grid records in order. For a record with a grid it waits for
``grid_ready`` of the combine, then works on the held bank:

#. Exponent pass. The ``KA`` words of both antennas are read once (one word per cycle) and the
   exponent ``e`` of each antenna is found from the redundant sign bits of every component.
#. Tone loop, antenna 0 then antenna 1. Tone ``k`` takes ``G = W/4`` cycles, each with four
   complex MACs (16 MULT18X18D). The ``W`` mantissas of a tone are held in a ring register that
   turns by four taps per cycle and by five on the last cycle of a tone, when the next mantissa
   enters. ``W`` extra tones before tone 0 fill the ring in the same way, and their results are
   not kept. One accumulator word is read per tone, except on tone 838. That word would only
   enter the ring after the last tone, and with ``838 + UM + W/2 = KA`` its address lies past
   the bank.
#. Output. The 839 tones of the antenna are written into a grid buffer and leave from it, so the
   header (exponent and the saturation flag) is complete when the first tone leaves.

The core top registers the accumulator words between the combine and the correction, which is
built with ``ACC_LATENCY`` = 2, so a word arrives two cycles after its read. Without the register
the path from the block RAM output across the device to the correction's shift was the longest of
the core, and it missed 65.5 MHz once the bin buffers grew (see Resources and timing).

The lane saturation flags of a grid come from the combine with ``grid_ready``, one bit per antenna,
and wait with the bank in the same two-entry queue. A dropped grid discards its flags with its
bank. After each antenna grid has left, ``grid_lane_sat`` pulses if that antenna's flag was set,
and ``SAT_GRIDS`` counts the pulses.

After the tone loop of antenna 1 the accumulator bank is freed (``ici_bank_free``) and the tables
bank is released. The MAC pipeline is nine stages from the ring to the grid buffer. ``H`` is kept
in four memories (one per tap modulo 4) of ``2 x 2^RCW x G`` words of 36 bits, so one row read
gives four taps. ``RCW`` is the row-class width (4 in the core, 16 row classes per bank), and a
row or row class beyond ``2^RCW - 1`` is never written.

The row of a tone depends on the format of the grid record:

* formats 0 and 1 read the row-class map of the table bank at the next tone, one tone ahead;
* format 3 takes row ``12 + (k mod 3)`` for tone ``k`` from a counter of ``(k + 1) mod 3``, which
  is held at zero through the fill tones and steps with every tone from tone -1. The map is not
  used, so a bank can hold format 0 or 1 in rows 0 to 11 and format 3 in rows 12 to 14.

The shift is taken at the start of the grid, ``SH0`` or ``SH1`` of the table bank in formats 0 and
1 and ``SH0_F3`` or ``SH1_F3`` in format 3. ``RCW`` must be 4 or 5, because format 3 needs rows 12
to 14.

Sizes and margins
~~~~~~~~~~~~~~~~~

* The tone sum is 44 bits. A mantissa and a coefficient are at most ``2^17`` in magnitude, so a
  complex product component is below ``2^35`` and 64 taps stay below ``2^41``.
* The core is built with the chosen structure: ``KA = 902``, ``UM = 32``, ``W = 64``
  (``G = 16``), ``RCW = 4``. The algorithm note derives these sizes.
* Cycles per grid: ``902 + 2 x ((839 + 64) x 16 + 12 + 839) = 31,500`` when the output is not
  stalled, 0.64 ms at 49.152 MHz. An occasion arrives at most every 10 ms.
* ``W`` must be a multiple of 4 from 16 to 64, and the correction taps must lie inside the
  accumulators (``UM >= W/2`` and ``838 + UM + W/2 <= KA``), as the model checks. The chosen
  structure sits exactly on the second limit.
* Memories per correction unit: ``H`` 4 EBR (four 512 x 36), row-class map 1 EBR (2,048 x 4) and
  grid buffer 2 EBR (1,024 x 32), 7 EBR against a budget of 8. With 32 row classes ``H`` would
  take 8 EBR.
* The ring holds ``64 x 36 = 2,304`` bits, each with a two-way multiplexer for the turn by four or
  five. That is most of the growth in LUTs from ``W = 32`` (see Resources and timing).

Grid header
~~~~~~~~~~~

The grid stream carries the header fields with ``grid_first``. The antenna is ``2 x lane +
antenna``, and the format is the descriptor's (0, 1 or 3). The exponent is ``E = e + SH - 12``
with the ``SH`` of the bank and format latched when the grid starts.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Set when
   * - 0
     - descriptor ``link_err`` is not zero
   * - 1
     - descriptor ``zero_filled`` is set
   * - 2
     - descriptor ``drops`` is set, or this lane dropped an occasion since its last grid
   * - 3
     - a tone of this antenna grid saturated
   * - 4
     - descriptor ``source`` is set
   * - 5
     - the FFT lane saturated a word of this antenna in a window of the grid

The drop count field is the descriptor's ``drop_count``. The descriptor therefore carries three
fields beyond ``link_err``: ``zero_filled`` (1 bit), ``drops`` (1 bit) and ``drop_count`` (16 bits).

Grid output
~~~~~~~~~~~

The two lanes share the grid stream. A lane keeps the stream for a whole antenna grid, from
``grid_first`` to ``grid_last``, and the other lane is offered the stream next. The order of the
lanes is therefore free, and each lane sends antenna ``2l`` before ``2l + 1``. ``grid_data`` is
``{I[15:0], Q[15:0]}``. ``grid_valid``, the word and its header hold until ``grid_ready`` takes the
word.

Tables and banks
----------------

The window lists, combine weights, ``H``, the row-class map, the shifts, the list counts and the
rows-loaded flags are held in two banks. An occasion holds the bank of its descriptor from the
cycle its descriptor is taken until both corrections have finished with it. The combine reports its
own weight banks as well, and a bank is in use while either says so. A table word, ``SH`` or count
write to a bank in use is refused. The table keeps its old contents, the port address still moves
on, and the sticky flag ``CORE_ERRORS[0]`` is set. A write on the cycle a descriptor for that bank
is taken is refused. An ``H`` word in a row from 16 to 31 and a row class from 16 to 31 are refused
in the same way, whatever the bank, because the correction holds only 16 rows per bank. ``SH0_F3``
and ``SH1_F3`` are refused on a bank in use like ``SH0`` and ``SH1``.

Each bank has two rows-loaded flags (``ROWS_LOADED``). A row counts as written when its last word
(tap 63) is stored. The register file sets the flag of formats 0 and 1 once rows 0 to 11 of the bank
are all written, and the flag of format 3 once rows 12 to 14 are. Row 15 sets neither, and only the
table reset clears them. A bank therefore serves a format only after every row of that format has
had its last word stored.

Table ports take a word address and move on by one word with every access, read or written. A
36-bit or 64-bit table word is written low word first and stored when its high word arrives. The
weight and ``H`` ports count over the rows of the table, so a linear stream of words starting at a
row fills whole rows even when the row length (``12 J`` or ``W``) is not a power of two. Only the
window list reads back through its port, and the other data ports read as zero.

The register map is in the interface document under "Core registers (target 3)".

``rb_req`` is a one-cycle pulse that carries ``rb_we``, ``rb_addr`` and ``rb_wdata``, and ``rb_ack``
pulses once, three cycles later, with ``rb_rdata``. Unmapped words read as zero.
The window list store has one read port. A register read of ``WL_DATA`` goes first, then lane 0,
then lane 1. A lane fetches one entry per window, at the start of the window before it, so a
lane that waits a cycle for the other does not hold its stream.

Reset
-----

A core reset alone clears every sequencer, FFT, combine and correction state and the registers of
target 3 except the shifts, list counts and rows-loaded flags. Those sit on ``rst_tables_n``, which
the top drives from the button and the system PLL lock without the soft reset, so they stay with the
table memories that they describe and the next occasion needs no reload. Their power-on values are
``SH0`` and ``SH1`` = 18 (the ``SH`` parameter of ``prach_core``), ``SH0_F3`` and ``SH1_F3`` = 18
(the ``SH_F3`` parameter), counts of 0 and no rows loaded. The list counts get no reset value from
the structure, because a short capture loads a shorter list than the chosen one. ``NO_ROWS`` and
``BAND_REFUSED`` return to 0 on a core reset like the other counters.

Occasions in flight are lost without a grid, and the memory domain counts them as dropped because
the replay crossing is reset with the core. The descriptor and replay ports are not ready during
reset and in the first cycle after it, and a register access in that cycle is answered normally.

Trace hook-up
-------------

Target 5 passes through the core top to the trace unit unchanged. The core top registers all eight
probe buses every cycle, and the trace unit picks one. The buses and the bus 7 word are given in
the interface document under "Trace probe buses".

Bus 7 takes its fields from the accumulator write stage (S8) of the combine of lane
``probe_view[2]``, and ``probe_view[1:0]`` picks antenna and part within the lane. The trace
unit drives ``probe_view`` from ``TRC_CTRL[10:8]``. Every field below is a register of
``g_lane[l].u_combine`` at the cycle of the write, and it reaches ``probe_data[575:504]`` one
cycle later. A testbench can compare the bus with these signals, or with the accumulator memory
write port (``g_ant[a].g_bank[b].u_acc``: ``we``, ``waddr``, ``wdata``).

.. list-table::
   :header-rows: 1

   * - Field
     - Signal in the combine
   * - valid
     - ``valid[8]``
   * - ``tap``, ``last``
     - ``step_pipe[30:28]``, ``step_pipe[31]``
   * - ``base``
     - ``base8``
   * - ``bank``, ``tone``
     - ``key8``
   * - ``product``
     - ``g_ant[a].prod_re8`` or ``g_ant[a].prod_im8``
   * - ``value``
     - ``g_ant[a].sum_re8`` or ``g_ant[a].sum_im8``

The product copy (``prod_re8``, ``prod_im8``) and the tap pipe exist for the probe only, about
130 flip-flops per lane. A whole write of both parts with its address needs 75 bits, so the view
is chosen instead of widening the trace store.

Resources and timing
--------------------

Each unit was placed and routed alone at 65.5 MHz with ``nextpnr-ecp5 --out-of-context --placer
static``. LUT counts are ``TRELLIS_COMB`` cells. The ``ici`` row is the chosen structure, and the
other two units do not change with it.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax
     - Budget (LUT, EBR, mults)
   * - ``ici`` (one lane)
     - 5,147
     - 4,623
     - 7
     - 16
     - 126.3 MHz
     - 4,500, 8, 16
   * - ``window_seq`` (one lane)
     - 363
     - 390
     - 0
     - 0
     - 92.2 MHz
     - part of 4,000, 2, 0
   * - ``core_regs``
     - 929
     - 755
     - 2
     - 0
     - 120.6 MHz
     - part of 4,000, 2, 0

The rows are from ``bash flow/ooc.sh ici window_seq core_regs`` (seed 1) with format 3 in place.
The same command on the sources of release 1.2 gave 5,122 LUTs, 4,620 FFs and 124.7 MHz for
``ici``, 360 LUTs, 390 FFs and 87.8 MHz for ``window_seq`` and 712 LUTs, 675 FFs and 121.0 MHz for
``core_regs``. Format 3 thus costs 25 LUTs in the correction (the row counter and the shift
choice) and 217 LUTs and 80 FFs in the register file, most of them in the two new 32-bit counters
and the two shifts.

The two sequencers and the register file come to 1,655 LUTs and 2 EBR against the 4,000 LUTs and
2 EBR of occasion control, configuration and wrappers. The glue in ``prach_core`` (grid arbiter,
bank counters, probe multiplexer) was not measured alone.

The correction misses its LUT budget by 573 at ``W = 64``. The mantissa ring doubled to 2,304
bits, and each bit carries the two-way turn multiplexer. A ring held in distributed RAM (four
banks by tap modulo 4, read with a rotation of the four outputs) would replace those multiplexers
with an estimated 300 LUTs, but it has not been built. The critical path (7.9 ns) runs from the
exponent register ``e1`` through the carry chain of the shift to the rounding register ``im_s7``.

The whole core was placed and routed alone with the synthesis and ``nextpnr-ecp5`` commands of
``flow/ooc.sh``, ``prach_core`` as top, ``clk`` at 65.5 MHz and the static placer. Release 1.2 is
the core before format 3.

.. list-table::
   :header-rows: 1

   * - ``prach_core``
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - Fmax, seed 1
     - Fmax, seed 2
   * - release 1.2
     - 26,789
     - 27,378
     - 112
     - 108
     - 65.8 MHz
     - 69.6 MHz
   * - format 3
     - 27,445
     - 27,792
     - 120
     - 108
     - 75.8 MHz
     - 78.1 MHz

The 8 EBR are the bin buffers, 3 blocks each instead of 1. The 256 flip-flops of the accumulator
register (described under "Correction (ICI)") are most of the FF growth, and the LUT growth is
spread over the combine's format 3 counters, the wider bin addresses, the register file and the
descriptor checks. In release 1.2 the longest path ran from an accumulator block RAM output
(5.05 ns clock to output) across the device to the correction's shift and the mantissa register
(15.2 ns at seed 1). With the format 3 bin buffers and no accumulator register, seed 2 gave
65.3 MHz on that path, and seed 1 first gave 64.8 MHz on the sequencer path from the frame compare
to the clear of ``fft_in_data``. That clear now leaves out the handshake terms, and the accumulator
word is registered. The longest paths are then a twiddle product of the FFT lane (13.2 ns, 9.2 ns
of it routing) at seed 1 and the sequencer's clear of ``fft_in_data`` (12.8 ns) at seed 2.

After synthesis alone (``synth_ecp5 -nowidelut``), the first working sizes compare with the chosen
structure as follows.

.. list-table::
   :header-rows: 1

   * - Unit, sizes
     - LUT4
     - CCU2C
     - FF
     - EBR
     - MULT18X18D
   * - ``ici``, ``W`` 32, 32 row classes
     - 2,985
     - 321
     - 3,436
     - 7
     - 16
   * - ``ici``, ``W`` 64, 16 row classes
     - 4,155
     - 317
     - 4,586
     - 7
     - 16
   * - ``prach_core``, first sizes
     - 14,056
     - 3,742
     - 23,586
     - 108
     - 96
   * - ``prach_core``, chosen structure
     - 16,360
     - 3,736
     - 25,888
     - 108
     - 96

Both ``prach_core`` builds also use 98 ``TRELLIS_DPR16X4``. With 32 row classes at ``W = 64``
the core would need 116 EBR.

Testbenches
-----------

``tb/unit/ici/run_ici.py`` runs the correction alone against the model's exponent and correction
functions, bit-exact, with six records (normal, without grid, dropped, saturating and not, both
accumulator and table banks, lane saturation flags on one or both antennas, the dropped grid's
flags not carried to the next), output stalls and accumulator read latency 1 or 2. ``--size chosen``
(the default) builds the unit as in the core, and ``--size w32`` keeps the first working sizes
(``KA`` 896, ``UM`` 28, ``W`` 32, 32 row classes). With 16 row classes the bench also writes
``H`` rows 16 to 31 and a second pass of row classes from 16 to 31, which must all be refused,
because an aliased write would overwrite a row or class in use. ``--plant`` changes one
accumulator after the expected grids are formed, and the run must fail.

``tb/unit/ici/run_core.py`` runs model vectors (``ci_short`` by default) through the whole core in
Icarus with 20% stalls on both replay streams and on the grid output, and compares every grid
bit-exact. It first checks that the register addresses of the model's script match
``core_regs.v``. Scenario 0 is one occasion. Scenario 1 ends lane 0 early at word 5,000, then
sends a clean occasion, which must come out whole with flag bit 2 on antennas 0 and 1. Scenario 3
is scenario 1 with the stream stopped without ``eow`` and ``rp0_cut`` pulsed. ``--cut`` moves the
cut. In the short cases 5,000 is inside the pass 0 window, 200 is before it and 14,000 is inside
the pass 1 window. At 12,288 pass 0 is complete and pass 1 never comes, which only scenario 3 can
end, with ``rp0_cut``. Scenario 2 writes ``H``
during an occasion (refused, flag set and cleared), resets the core in mid-replay, reads a
register in the first cycle after reset and runs a clean occasion.

Scenario 4 (``core_fdm`` on ``ci_fdm2``, ``core_f3_fdm`` on ``ci_f3_fdm2``) takes descriptors with
13-bit bands and occasion fields. Format 3 bands of -1,017, 729, 864, 1,152, 2,016 and -1,800 are
refused and counted in ``BAND_REFUSED``, -1,016 and 728 are served bit-exact, and format 0 bands
of 1,062 and 3,038 are served modulo 2,048. Every grid must carry its descriptor's ``n`` and
``log2 M``. The run first writes the whole ``H`` stream but the last word of one row, so
``ROWS_LOADED`` stays clear and the occasions on that bank are counted in ``NO_ROWS``, then writes
the word and serves them, and ends with a core reset alone and a tables reset. Refused occasions
after the first get a short replay, so a refused band served by mistake shows only in the count.

Scenario 5 (``core_list`` on ``ci_offset_f1``) writes a list whose third entry returns to pass 0
after a pass 1 entry and replays both passes, with a second pass over the pass 1 window. Each lane
must pulse ``list_error`` and ``occasion_dropped`` once, no grid may leave, ``CORE_ERRORS`` must
read 0x6 and ``OCC_DROPPED`` 2. A clean occasion follows and must come out bit-exact with flag
bit 2 on every antenna.

With ``ASSERTIONS`` defined, ``prach_core`` checks trace bus 7 from the bus alone: every value
must be its base plus its product, a read base must be the last value seen on that word, and the
base code must agree with the writes one and two cycles before. The testbench gives each scenario
its own view (scenario 0 antenna 0 real, 1 antenna 2 imaginary, 2 antenna 1 imaginary, 3
antenna 3 real). Run by hand on copies of the combine, the check failed on a product off by one
and on the two forwarding codes swapped.
