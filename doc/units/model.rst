Bit-exact model
===============

The model is the Python package ``prach_model`` in ``model/``. It follows the core from the
replay samples to the grid stream in integer NumPy (int64, vectorized over windows and antennas),
and it writes the stimulus and expected files for the testbench. Float arithmetic is used only to
build tables and test signals. It installs with ``pip install -e model`` or runs with
``PYTHONPATH=model``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fft``
     - FFT lane, twiddle tables
   * - ``combine``
     - phasor ROM, bin selection, coefficients, products and accumulators
   * - ``correction``
     - block exponent, banded correction, header exponent
   * - ``grid``
     - the core from samples to grid records (``run_core``)
   * - ``config``
     - structure parameters and tables, tone grid and band range of each format, frame timing,
       window lists
   * - ``link``
     - front-end frame stream, impairments, reference receiver
   * - ``packets``
     - grid payloads, Ethernet, IPv4 and UDP framing, grid rebuild
   * - ``preamble``
     - ``zc_preamble``, ``direct_dft`` (both on the tone grid of the format), ``evm_db``
   * - ``crc``, ``sdram``, ``regs``
     - CRC-4, CRC-8, CRC-32 and IPv4 checksum, SDRAM layout, register script
   * - ``vectors``, ``tables``, ``golden``
     - vectors, twiddle ROM files and FFT checksums

FFT lane
--------

``fft.fft_lane`` takes rows of 2,048 samples and returns the 18-bit outputs in position order
(position ``p`` holds bin ``bitrev11(p)``). ``fft.fft_bins`` gives natural order, and
``trace=True`` returns every stage and multiplier output for debugging the RTL stage by stage.
``flag=True`` also returns the lane saturation flag of every row, set where any stage or
multiplier changed a component by saturating it. ``grid.run_core`` ORs the flags of an antenna
over the windows of the grid into header flag bit 5.

The interface leaves the order of halving, ``-j`` and saturation inside a stage open. The model
uses one order for every butterfly stage:

#. top ``a + b`` and bottom ``a - b`` at full width,
#. on stages 2 to 10, ``(v + 1) >>> 1`` on each component,
#. on the A stages, ``(re, im) -> (im, -re)`` for the bottom outputs in the block's second quarter,
#. saturation to 18 bits.

Note that a bottom output of ``-2^17`` that is turned by ``-j`` saturates to ``2^17 - 1``, and
that halving before the turn rounds differently from halving after it.

Every one of the 2,048 outputs of stage 0 and of the stages 2, 4, 6 and 8 passes its multiplier,
including those whose twiddle is ``W^0`` (an exact multiply by ``2^16``). The five ROMs are
written by ``python -m prach_model.tables --out rtl/core/tables``.

.. list-table::
   :header-rows: 1

   * - File
     - After stage
     - Entries
     - Entry ``e`` holds
   * - ``fft_twiddle_0.hex``
     - 0
     - 2,048
     - ``W_2048^0`` for ``e < 1024``, else ``W_2048^(e - 1024)``
   * - ``fft_twiddle_1.hex`` to ``fft_twiddle_4.hex``
     - 2, 4, 6, 8
     - ``L`` = 1,024, 256, 64, 16
     - ``W_L^(j0 r(q))`` with ``q = e / (L/4)``, ``j0 = e mod (L/4)``, ``r = (0, 2, 1, 3)``

The ROM of a multiplier is addressed with the sample's index within the 2,048-point frame, modulo
the table length. A word is 36 bits, ``{re[17:0], im[17:0]}``, nine hex digits per line after the
first (comment) line.

The lane matches ``numpy.fft.fft / 256`` to about 1.0 LSB rms and at most 4 LSB on random input
of +-8,192. The tests allow 1.3 LSB rms and 6 LSB. Full-scale random input saturates stage 2, as
it may, since it lies 7 dB above the input range of the specification.

Phasor ROM
----------

``combine.octant_table()`` gives ``round(2^16 exp(-j 2 pi p / 24576))`` for ``p`` from 0 to 3,072
(the last entry is 45 degrees), and ``combine.phasor_from_octant`` rebuilds any phase from it. For
``p = 6144 q + r``:

* ``r <= 3072``: ``P = table[r]``,
* ``r > 3072``: with ``(a, b) = table[6144 - r]``, ``P = (-b, -a)``,
* then ``P`` is turned by ``-j`` ``q`` times.

This rebuilds all 24,576 phasors exactly, which the tests check. The ROM images themselves are
written from ``octant_table()`` by the combine's own table generator.

Core path
---------

``grid.run_core(samples, windows, structure, descriptor)`` runs one grid. For each window list
entry it takes samples ``[start, start + 2048)`` of the capture for all antennas, zeroes them
outside ``[lo, hi)``, transforms them, keeps ``NB`` bins from ``band_start - BM``, and accumulates
as in the interface (phasor, weights, coefficient, product, 32-bit wrap). Wrapping is applied once
at the end, which gives the same result as wrapping on every update. The block exponent,
correction and header exponent follow. The result holds every intermediate (bins, kept bins,
accumulators, ``e``, mantissas) and one grid record per antenna with the header fields.

The scale follows from the formats. The lane gain is 1/256 and a product carries
``c X 2^16 / 2^12``, so ``acc`` is the direct transform divided by 16. The correction gives
``m H / 2^SH`` with ``H`` read as ``H / 2^16``, so ``grid 2^(e + SH - 12)`` is the direct transform.
``fft_lane`` and ``butterfly`` take the first halved stage and the rounding as arguments, only so
that the error budget of ``model/algorithm/budget.py`` can try other schedules.
A test tiles the sequence with twelve windows and gets the direct transform back to -55 dB.

The descriptor's format selects the tone grid. Formats 0 and 1 take accumulator tones
``k_abs = 12 band_start + 7 - UM + u``. Format 3 takes ``k_abs = 12 band_start + 48 + 4 (u - UM)``,
the weights of class ``c XOR 8`` for a list entry of class ``c``, and the correction row
``12 + k3 mod 3`` of its tone ``k3`` in place of the row-class map. The block exponent, rounding
and header exponent are those of the other formats. ``run_core`` returns no grid and sets
``refused`` where the core walks the descriptor as an empty list: ``"no rows"`` for format 2, or
for format 3 with a structure that has no rows 12 to 14, and ``"band"`` for format 3 with a band
start outside -1,016 to 728. ``combine.accumulator_tones`` and ``combine.tap_index`` raise
``ValueError`` for such a band start, and ``preamble`` builds a preamble at any band start.

Structure and tables
~~~~~~~~~~~~~~~~~~~~

The structure is a JSON file (``config.Structure.load(path)``). The chosen structure of each
format is ``rtl/core/tables/structure_format0.json``, ``structure_format1.json`` or
``structure_format3.json``, written by the algorithm generator and loaded with
``config.Structure.chosen(fmt)``. These files are the reference for their formats, and every test
case of the core names one of them. Without a file
the model uses the chosen sizes with plain tables, which the hand-computed tests rely on.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``J``, ``KA``, ``UM``
     - 4, 902, 32
     - taps per tone, accumulator tones, tone margin
   * - ``NB``, ``BM``
     - 320, 16
     - bins kept, bin margin
   * - ``W``, ``SH``
     - 64, 18
     - correction taps, correction shift
   * - ``weights``
     - one class, weight 1.0 on the nearest bin
     - ``{"re", "im"}``, each ``[class][k_abs mod 12][j]``, 18-bit
   * - ``h``
     - one row, ``2^16`` on the centre tap ``W/2``
     - ``{"re", "im"}``, each ``[rowclass][t]``, 18-bit
   * - ``rowclass``
     - all 0
     - row class of each of the 839 tones
   * - ``windows``
     - lists ``"0"`` and ``"1"`` (one window per PUSCH symbol)
     - entries ``{pass, start, lo, hi, class, t_w}``, list ``"3"`` for format 3

The default ``SH`` is 18 because with ``SH = 16`` and a unit centre tap the grid is the 18-bit
mantissa itself, which saturates 16 bits whenever ``e`` is above 0. The loader refuses a structure whose tap
bins leave the bin buffer, whose correction taps leave the accumulators, or whose tables exceed
18 bits or the limits (``J`` 1 to 8, ``KA`` 1,024, ``NB`` 320, ``W`` a multiple of 4 from 16 to 64,
16 classes, 16 row classes, 64 windows). The row-class limit is the 16 rows per bank that the
correction holds. The tap bins are checked on the tone grid of formats 0 and 1, and on that of
format 3 too where the structure has a ``"3"`` list, whose classes are checked as ``c XOR 8``.

With the chosen sizes the taps of formats 0 and 1 reach bins ``band_start - 4`` to
``band_start + 75`` and those of format 3 ``band_start - 8`` to ``band_start + 295``, so 8 of the
320 kept bins are spare on each side of format 3's. The correction reads every accumulator tone,
0 to 901.

``structure_format3.json`` has the keys of the other two. Its ``weights`` hold 16 classes, 0 to 7
equal to format 0's and 8 to 15 format 3's own, ``h`` holds 15 rows, 0 to 11 equal to format 0's
and 12 to 14 format 3's own, ``rowclass`` is ``12 + k3 mod 3``, ``SH`` is format 3's shift (18),
and ``windows`` holds the format 0 list as ``"3"``. The weights of formats 0 and 1 also hold the
16 classes.

Window lists
~~~~~~~~~~~~

``start`` is the sample (frame) within the captured window for both passes, and ``t_w`` is
``start`` minus the sequence start, modulo 24,576. The capture begins at the subframe of the
occasion.

* Format 0 (``pusch_windows(0)``): the 12 PUSCH symbols that overlap the sequence
  ``[3168, 27744)``, masked to it. They cover 22,976 of its 24,576 samples.
* Format 1 (``pusch_windows(1)``): 23 symbols over ``[21024, 70176)``, covering 45,936 of 49,152.
* Chosen lists: the ``"0"`` and ``"1"`` lists of the structure files, with both replay passes,
  and the ``"3"`` list of format 3, which is the format 0 list.
* Short (``short_windows(entries, frames)``): the windows of a list, both passes, that end inside
  a capture of ``frames``. A case asks for it with ``"windows": "short"`` and takes it from the
  list of its format. For the CI cases (6,144 frames of the format 0 list) these are the pass 0
  window at 2,352 (class 0, ``lo`` 816, the sequence edge) and the pass 1 window at 3,448
  (class 1), so the second pass is ``[3448, 5496)``. The next windows end at 6,592 and 7,688.

The model puts no rule on overlap between windows of one pass.

Sample link
-----------

``link.stream(samples, fpos0, sfn0, impairments)`` builds the frames of the interface
("Sample link") from ``(4, frames)`` samples: the header with its CRC-4, the position word with its
CRC-8 and the scrambled payload. It returns the clean frames, the frames sent, one control word
per frame sent and the serial bits of every lane with the clock gaps.

.. list-table::
   :header-rows: 1

   * - Impairment
     - Key
     - Effect
   * - header error
     - ``header_errors {frame: mask}``
     - mask XORed into the lane 8 word
   * - payload error
     - ``bit_errors {frame: [lane, mask]}``
     - mask XORed into a lane word
   * - slip
     - ``slips {frame: +1 or -1}``
     - every lane gains a bit before the frame, or loses the frame's first bit
   * - lost clock
     - ``gaps {frame: n}``
     - frames ``frame`` to ``frame + n - 1`` are never sent

``link.receive(bits)`` is the reference receiver. It hunts over the 16 bit offsets for
``LOCK_GOOD`` good headers in sequence, judges every frame while locked, writes a frame that fails
as zeros, and returns to the hunt after ``LOSS_BAD`` bad headers. The frame whose header completes
lock is the first one delivered, so the three before it count as missed. The hunt starts at the
bit after the last frame judged, so a slip that loses a bit costs one frame more than a slip that
gains one. ``link.captured`` maps the receiver output back to frame positions and returns the
samples of the window, the frames not received good (``link_err``) and how many of those were
never delivered (zero-filled).

Grid output
-----------

``packets.build_payloads(grid)`` gives the three payloads of interface "Grid output" and
``packets.rebuild_grids(payloads)`` rebuilds ``value 2^E`` for every occasion and antenna from
payloads alone. ``packets.udp_frame`` adds Ethernet II, IPv4 (DF, TTL 64, identification 0,
header checksum) and UDP (checksum 0), pads to 60 bytes and appends the FCS.
``packets.parse_frame`` checks all three.

Test vectors
------------

``python -m prach_model.vectors --case NAME --out DIR`` reads ``tests/cases/NAME.json`` (or a JSON
path) and writes the files below. Every file begins with one line
``// generated by prach_model.vectors --case NAME`` that a reader skips. Numbers are hex where the
table says so, else decimal.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Fields
   * - ``frames.hex``
     - link frame sent
     - control (8 hex), then lanes 0 to 8 (4 hex each)
   * - ``samples_lane{0,1}.hex``
     - replay word
     - flags (1 hex: bit 0 ``ant``, 1 ``sow``, 2 ``eow``, 3 ``pass``), data ``{I, Q}`` (8 hex)
   * - ``descriptor.txt``
     - field
     - name and value of the window descriptor fields
   * - ``windows.txt``
     - window list entry
     - pass, start, lo, hi, class, t_w, packed 64-bit word (16 hex)
   * - ``regs.txt``
     - register write
     - ``W``, byte address (8 hex), data (8 hex)
   * - ``expected_grid.txt``
     - grid header, then tone
     - ``grid`` occasion sfn subframe format antenna E flags band_start link_err drop_count,
       then 839 lines of I and Q
   * - ``expected_packets.hex``
     - UDP payload
     - payload bytes in hex, three per antenna

The control word of ``frames.hex`` marks the impairments. A gap is marked on the first frame sent
after it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - header error injected in this frame
   * - 1
     - payload error injected in this frame
   * - 2
     - slip before this frame
   * - 3
     - the slip loses a bit (else it gains one, a 1)
   * - 4
     - the clock stopped before this frame
   * - 31:16
     - frames lost in that gap

A case gives ``config`` (a structure file, relative to ``tests/cases``), ``format``, ``windows``
(a list name or ``short``, default the format), ``capture_frames``, ``n0``
(sequence start in the capture), ``band_start``, ``subframe``, ``sfn``, ``occasion``, ``seed``,
``bank``,
``lead_frames`` (256) and ``tail_frames`` (16) around the window, ``impairments`` (frame numbers
relative to the window's first frame, negative in the lead-in) and ``antennas``. An antenna is a
preamble ``{u, cv, delay, level}`` (level in dBFS rms), noise ``{level}``, or a list of both. The
window starts at ``subframe x 30720`` of radio frame ``sfn``, and lead-in frames before frame
position 0 belong to the previous radio frame.

A short capture can also leave out the first ``skip_frames`` of the full window, which moves the
window starts and the default ``n0`` back by as much, and ``window_starts`` picks entries of the
format's list by their start in the full window. ``freq_offsets`` gives the four offset register
values (signed, 2^-12 tone per LSB). Each antenna's samples are then turned by its offset, with the
phase counted from the sequence start, before they are rounded to 16 bits, and the descriptor
carries the same values.

.. list-table::
   :header-rows: 1

   * - Case
     - Structure, list
     - Band start
     - Link
   * - ``ci_short``
     - format 0, short (6,144 frames)
     - 460
     - clean
   * - ``ci_neg``
     - format 0, short (6,144 frames)
     - -36 (straddles bin 0)
     - header error at 1,000, slip at 3,000, 12-frame gap in the lead-in
   * - ``f0_full``
     - format 0, 12 + 11 windows
     - 200
     - clean
   * - ``f1_full``
     - format 1, 23 + 23 windows
     - -300
     - clean
   * - ``ci_offset``
     - format 0, short (6,144 frames), offsets 2,048, -333, 1,023 and -2,048
     - 460
     - clean
   * - ``ci_offset_f1``
     - format 1, the pass 0 windows at 19,904, 44,032 and 46,240 and the pass 1 window at 21,000,
       captured from frame 18,880 (29,408 frames), bank 1, offsets -2,048, 1,500, -777 and 2,048
     - -300
     - clean
   * - ``f0_offset``
     - format 0, 12 + 11 windows, offsets 2,048, -2,048, 1,024 and -1,024 (+-625 and +-312.5 Hz)
     - 200
     - clean
   * - ``f1_offset``
     - format 1, 23 + 23 windows, offsets -2,048, 2,048, 328 and -328 (+-625 and about +-100 Hz)
     - -300
     - clean
   * - ``ci_f3_short``
     - format 3, short (6,144 frames)
     - -300
     - clean
   * - ``ci_f3_offset``
     - format 3, short (6,144 frames), offsets -4,096, 4,095, 2,048 and -1
     - 700
     - clean
   * - ``f3_full``
     - format 3, 12 + 11 windows
     - 728
     - clean
   * - ``f3_offset``
     - format 3, 12 + 11 windows, offsets 4,095, -4,096, -4,096 and 4,095
     - -1,016
     - clean

The register script loads, for the case's bank (``bank``, default 0), the window list of
``{bank, format}`` with its count in ``WL_COUNT``, then the weights of classes 0 to 7, rows 0 to
11 of ``H``, the row classes and ``SH`` of that bank, through the address and data port pairs of
the core registers. Format 3 loads the format 0 list into ``{bank, 0}``, the weights of classes 8
to 15 from ``WT_ADDR`` class 8, rows 12 to 14 from ``H_ADDR`` row 12 and ``SH0_F3`` or ``SH1_F3``,
and no row classes, so a bank loaded with format 0 or 1 and with format 3 holds both. Table words
wider than 32 bits are written low word first. A window list entry packs ``turn`` (62:61), pass
(60), start (59:43), lo (42:31), hi (30:19), class (18:15) and ``t_w`` (14:0). The word addresses in ``regs.py`` are
those of ``rtl/core/core_regs.v``, and ``tb/unit/ici/run_core.py`` refuses to run when the two
differ. ``regs.RESET_VALUES`` gives ``SH`` and ``SH_F3`` (18), the list counts and ``ROWS_LOADED`` (0)
after a power-on, and ``regs.after_core_reset`` the values that a core reset alone leaves, from
the writes before it, with the rows-loaded bits of the ``H`` words written.
``tests/test_reset_values.py`` holds both against ``core_regs.v`` and ``prach_core.v``.

``descriptor.txt`` holds every descriptor field that the core takes, ``zero_filled``, ``drops``
and ``drop_count`` included, and the offsets as ``offset0`` to ``offset3`` (13-bit register
values).

Tests
-----

``pytest tests/test_model.py`` runs in about 2 s. It covers the FFT against NumPy and against the
committed checksums in ``tests/cases/golden_fft.json`` (written by
``python -m prach_model.golden``), saturation and rounding in each stage, the twiddle and phasor
ROM files, the CRC and checksum known answers, the scrambler, headers and position words, the
link with every impairment, hand-computed combine and correction values, exponent edges, the
grid scale against the direct transform, packets and the ``ci_short`` and ``ci_neg`` vectors.

Through the model, the full cases give these errors against the direct transform of the captured
samples (``grid 2^E`` against ``preamble.direct_dft``, every antenna). For the offset cases the
samples are first turned back by each antenna's offset.

.. list-table::
   :header-rows: 1

   * - Case
     - Antennas 0 to 3 (dB)
   * - ``f0_full``
     - -41.96, -41.82, -41.76, -41.67
   * - ``f1_full``
     - -46.39, -46.45, -46.41, -46.35
   * - ``f0_offset``
     - -36.93, -36.85, -39.98, -39.88
   * - ``f1_offset``
     - -43.98, -43.95, -46.35, -46.28
   * - ``f3_full``
     - -53.82, -41.43, -53.88, -53.85
   * - ``f3_offset``
     - -41.55, -39.51, -37.57, -41.59

``tests/plant_model_fault.py`` copies the model and tests, plants one fault per copy and exits 0
only if the unmodified copy passes and every planted copy fails: FFT halving by truncation, the
CRC-8 polynomial ``0x07`` changed to ``0x05``, and the product rounding constant ``2^11`` changed
to ``2^10``.
