Combine and correction structure
================================

The grid is built from overlapping windows that form a partition of unity over the sequence.
Every PUSCH symbol that overlaps the sequence is transformed in the first replay pass.
A second pass transforms one more 2,048-sample window centred on each cyclic prefix between those
symbols, so every sequence sample lies in one or two windows. Each window carries a smooth weight
that tapers to zero at both ends of its frame, and the weights of neighbouring windows sum to
one. The combine turns the 4 bins nearest each tone into that window's share of the long
transform, and a 64-tap correction removes what the 4 bins leave behind.

Derivation
----------

Let ``n`` count samples from the sequence start, ``k`` be the absolute tone number ``k_abs``,
``N = 24576``, ``L = 2048`` and ``R`` the number of sequence repeats. The grid target is ``D[k] = sum over n < R N of x[n] exp(-j 2 pi k n / N)``.
For format 1 this is the sum of the direct transforms of its two sequences, so format 1 gives one
grid per occasion and is compared with that sum.

Window ``w`` starts at ``t_w`` and has the weight ``q_w(m)`` for ``m < L``. If the weights sum to
one on ``[0, R N)`` and ``x_w`` is the masked window input, then

``D[k] = sum over w of exp(-j 2 pi k t_w / N) sum over b of X_w[b] Q_w(k/12 - b)``

with ``Q_w(v) = (1/L) sum over m of q_w(m) exp(-j 2 pi v m / L)`` and ``X_w`` the 2,048-point FFT
of ``x_w``. The sum over ``b`` is exact over all 2,048 bins. For a smooth ``q`` the kernel ``Q``
falls off fast, so the combine keeps the bins ``b = floor(k/12) - 1 + j`` (``j`` 0 to 3) with
the weights

``C[class][r][j] = Q_class(r/12 + 1 - j)``, where ``r = k mod 12``.

The sequence edges are applied by the input mask ``[lo, hi)``, never by ``q``. A weight may
therefore take any value where its input is masked, and the edge windows put their taper there.

Crossfade
~~~~~~~~~

Two neighbouring windows overlap over ``T`` samples. Over the overlap the rising window has
``f((i + 0.5) / T)`` and the falling one ``1 - f((i + 0.5) / T)``, with ``f(t) = sin^2(pi t / 2)``.
A window rises over its overlap with the previous window, is flat, and falls over its overlap with
the next. Between a symbol and its prefix window ``T = 1024 - cp/2``, which is 952 for a 144-sample
prefix and 944 for a 160-sample prefix. Smoother laws (``sin^2`` of a raised cosine, the quintic
smoothstep) widen the main lobe of ``Q`` and lose 1 to 6 dB at 4 taps.

Correction
~~~~~~~~~~

Four taps leave about -28 dB (format 0) and -37 dB (format 1) of white-input error. The remaining
error couples each tone mainly to tones about 22.4 apart, because the windows repeat every 1,096
samples and ``24576 / 1096 = 22.4``. A band of ``W = 64`` taps (plus or minus 32 tones) covers the
first of those orders, and ``W = 96`` would also cover the second.

``H`` is fitted by least squares, one row per class ``k_abs mod 12`` (``(7 + k) mod 12`` for
preamble tone ``k``), pooled over all preamble tones of the class and over white input on the 839
tones:
``minimize sum over k of |sum over t of H[rowclass(k)][t] M[k + UM - W/2 + t] - e_k|^2``,
where ``M`` maps tone amplitudes to accumulators. The two formats need their own ``H``. One table
fitted to both reaches only -32 dB.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``J``
     - 4
     - 5 taps would need ``KA`` below 860
   * - ``W``
     - 64
     - the correction unit takes at most 64
   * - ``UM``
     - 32
     - ``W/2``, so the first tone has all its taps
   * - ``KA``
     - 902
     - ``839 + W - 1``, so the last tone has all its taps
   * - ``NB``, ``BM``
     - 96, 12
     - the taps read bins ``band_start - 4`` to ``band_start + 75``
   * - row classes
     - 12
     - ``(7 + k) mod 12``, no special rows at the band edges
   * - ``C``
     - 8 classes x 12 x 4, value ``C / 2^16``
     - one class list for both formats
   * - ``H``
     - 12 x 64 per format, value ``H / 2^16``
     - largest component is 65,535
   * - ``SH``
     - 18
     - the grid is ``m/4``, so 18-bit mantissas fit the 16-bit grid, and ``E = e + 6``

Accumulator ``u`` holds ``k_abs = 12 band_start - 25 + u``, and preamble tone ``k`` is
accumulator ``k + 32``. The accumulators beside the preamble carry only leakage, and making them
wider changed nothing.

The generator ``python3 -m model.algorithm.generate`` writes the tables into ``rtl/core/tables``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``structure_format0.json``, ``structure_format1.json``
     - the whole structure in the form that ``prach_model.config`` loads, with ``H`` of that format
   * - ``combine_weights.hex``
     - ``C``, rows of ``12 J`` words ``{re[17:0], im[17:0]}``, class by class
   * - ``ici_format0.hex``, ``ici_format1.hex``
     - ``H``, rows of ``W`` words, row class by row class
   * - ``ici_rowclass.hex``
     - row class of each of the 839 tones
   * - ``windows_format0.hex``, ``windows_format1.hex``
     - 64-bit window list entries, pass 0 first

Window classes
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Rise, fall (samples)
     - Used for
   * - 0
     - 816, 952
     - format 0, symbol 1 (the rise lies in the masked 816 samples)
   * - 1
     - 952, 952
     - symbols and prefix windows between 144-sample prefixes
   * - 2
     - 952, 944
     - last symbol of a slot
   * - 3
     - 944, 944
     - prefix window on a 160-sample prefix
   * - 4
     - 944, 952
     - first symbol of a slot
   * - 5
     - 952, 784
     - format 0, symbol 12 (sequence ends 784 samples before the frame end)
   * - 6
     - 1096, 952
     - format 1, first symbol (the sequence starts 1,120 samples into it, inside its fall)
   * - 7
     - 952, 1096
     - format 1, end window

Window lists
------------

Starts are capture samples. The mask is the sequence, ``[3168, 27744)`` for format 0 and
``[21024, 70176)`` for format 1. Pass 1 windows start ``cp/2 + 1024`` samples before the useful
part of the symbol that follows the prefix.

.. list-table::
   :header-rows: 1

   * - Format
     - Pass 0 (class)
     - Pass 1 (class)
   * - 0
     - 2352 (0), 4544 to 11120 every 2192 (1), 13312 (2), 15520 (4), 17712 to 24288 every 2192
       (1), 26480 (5)
     - 3448 to 12216 every 2192 (1), 14416 (3), 16616 to 25384 every 2192 (1)
   * - 1
     - 19904 (6), 22096 to 26480 (1), 28672 (2), 30880 (4), 33072 to 41840 (1), 44032 (2),
       46240 (4), 48432 to 57200 (1), 59392 (2), 61600 (4), 63792 to 68176 (1), all every 2192
     - 21000 to 27576 (1), 29776 (3), 31976 to 42936 (1), 45136 (3), 47336 to 58296 (1),
       60496 (3), 62696 to 67080 (1), all every 2192, then 69272 (7)

Format 0 has 12 + 11 windows and format 1 has 23 + 23. In format 1 the sequence ends 48 samples
before the end of the last symbol, whose fall would then be only 48 samples long. That raises the
white-input error from -46.4 to -36.8 dB. The extra window at 69,272 takes the fall into the
masked region instead.

Cycles and time
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format 0
     - Format 1
   * - combine cycles per window and lane (``KA J``)
     - 3,608
     - 3,608
   * - combine cycles per occasion and lane (``KA J + 1`` per window)
     - 83,007
     - 166,014
   * - second pass range (capture samples)
     - ``[3448, 27432)``
     - ``[21000, 71320)``
   * - second pass at 80 % replay
     - 0.98 ms
     - 2.05 ms
   * - capture, first replay and second pass
     - 3.23 ms
     - 8.80 ms
   * - correction cycles per lane (``839 W 2 / 4``)
     - 26,848
     - 26,848

The second pass windows are 2,192 samples apart like the symbols, so the combine keeps up with
it as with the first pass. ``H`` takes 768 words per bank, which is 2 EBR per bank and 4 per lane.
The multiplier count does not change (12 per combine, 16 per correction).

Error against the direct transform
----------------------------------

Worst over 24 test preambles per format (ZC roots 1, 22, 129, 300, 500 and 837 with cyclic
shifts, band starts 100, -36, 1000 and -600, delays 0, 1, 37, 1111, CP/2 and CP), with the lane
arithmetic of the interface and 16-bit input at -12 and -55 dBFS, the ends of the input range.

.. list-table::
   :header-rows: 1

   * - Structure
     - Format 0
     - Format 1
   * - chosen, ``J = 4``, ``W = 64``
     - -38.5 dB
     - -42.0 dB
   * - same with ``W = 96``
     - -40.3 dB
     - -43.4 dB

Both worst figures come from -55 dBFS. At -12 dBFS and in ideal arithmetic the chosen structure
reaches -41.5 and -46.3 dB.

Because the mask removes everything outside the sequence, the error does not depend on the delay
or on the band position except through rounding. The tones halfway between bins
(``k mod 12`` near 6) are the worst, at -40.9 dB in format 0 and -44.3 dB in format 1.

Structures not taken
~~~~~~~~~~~~~~~~~~~~

* Symbol windows only, 2 nearest bins with Dirichlet weights and a banded ``H`` reach -9.6 and
  -17.0 dB at ``W = 64``, and -11.1 and -21.8 dB at ``W = 256``.
* Symbol windows masked to the sequence, 4 taps fitted jointly per class and residue, and a wide
  ``H`` reach -10.8 and -20.7 dB at ``W = 96``, and -11.4 and -29.0 dB at ``W = 256``. With useful
  samples only, 44 directions of the 839-tone signal keep less than a tenth of their energy inside
  the FFT windows in format 0 (the worst 6.7e-7), so no correction can recover them without
  amplifying noise. An unbanded inverse gives -15 dB there in ideal arithmetic and +36 dB at
  -55 dBFS.

Limits
------

The figures above hold for the preamble alone. ``H`` is fitted to a white spectrum on the 839 tones,
the same in both sequences of format 1. The probes of ``model/algorithm/probes.py`` add noise,
frequency offsets and PUSCH beside the band. Format 0 meets the target in all of them. Format 1
misses it where the two sequences differ, with noise at an SNR of 0 dB and below (down to -29.4 dB)
and offsets from 312.5 Hz (-29.5 dB at 625 Hz), because the direct transform cancels that
difference and the correction does not.

The integer datapath meets the target across the input range of -55 to -12 dBFS. On the level
sweep preamble format 0 gives -38.7 dB at -55 dBFS and -35.4 dB at -60 dBFS, and format 1 -41.9
and -38.5 dB. The lane saturates from about -7.6 dBFS on the worst preamble found, and header flag
bit 5 marks such grids. The rounding of the last lane stages is the
largest term at the bottom of the range (``runs/algorithm/record.md``).
