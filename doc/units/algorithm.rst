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
     - 320, 16
     - format 0 and 1 taps read bins ``band_start - 4`` to ``band_start + 75``, format 3 taps
       ``band_start - 8`` to ``band_start + 295``
   * - row classes
     - 12, and 3 for format 3
     - ``(7 + k) mod 12``, no special rows at the band edges
   * - ``C``
     - 16 classes x 12 x 4, value ``C / 2^16``
     - one class list for formats 0 and 1 (0 to 7), format 3's own in 8 to 15
   * - ``H``
     - 12 x 64 per format, rows 12 to 14 for format 3, value ``H / 2^16``
     - largest component is 65,535
   * - ``SH``
     - 18, and 18 for format 3
     - the grid is ``m/4``, so 18-bit mantissas fit the 16-bit grid, and ``E = e + 6``

Accumulator ``u`` holds ``k_abs = 12 band_start - 25 + u``, and preamble tone ``k`` is
accumulator ``k + 32``. The accumulators beside the preamble carry only leakage, and making them
wider changed nothing.

The generator ``python3 -m model.algorithm.generate`` writes the tables into ``rtl/core/tables``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``structure_format0.json``, ``structure_format1.json``, ``structure_format3.json``
     - the whole structure in the form that ``prach_model.config`` loads, with ``H`` of that format
   * - ``combine_weights.hex``
     - ``C``, rows of ``12 J`` words ``{re[17:0], im[17:0]}``, class by class, 16 classes
   * - ``ici_format0.hex``, ``ici_format1.hex``, ``ici_format3.hex``
     - ``H``, rows of ``W`` words, row class by row class (rows 12 to 14 for format 3)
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

Format 3 reads class ``c + 8`` for a list entry of class ``c``, so classes 8 to 13 hold its own
weights for the windows of classes 0 to 5.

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

Format 3
--------

Format 3 sends 839 tones at 5 kHz, so its sequence repeats every 6,144 samples, and its prefix and
24,576-sample span are those of format 0. Tone ``k3`` is fine tone ``12 band_start + 48 + 4 k3``,
and the grid target is ``D`` at those tones. Format 3 walks the format 0 window list with the
weights of class + 8 and the correction rows ``12 + k3 mod 3``. Accumulator ``u`` holds
``k_abs = 12 band_start - 80 + 4 u``, so the residue ``k_abs mod 12`` takes 0, 4 and 8 in turn,
and the taps read bins ``band_start - 8`` to ``band_start + 295``. A band start from -1,016 to 728
keeps all of them inside -1,024 to 1,023. The combine still takes ``KA J`` = 3,608 cycles per
window.

Weights
~~~~~~~

With format 0's weights and rows of its own, format 3 reaches -61.6 dB on white input. The four
taps leave their error on tones 22.4 fine tones apart, which lie off the 5 kHz grid. Noise on the
off-grid fine tones is orthogonal to ``D``, but it leaks into the grid at -29.4 dB of its density,
and no ``H`` can remove it because no format 3 accumulator sees those tones. Format 3 therefore
has weights of its own, fitted by least squares against the direct transform over every fine tone
of the band, with all windows of the list together and the off-grid tones as zeros of the target
(``structure.off_grid_weights``). The response of a tone pair depends only on the residue and the
distance of the two tones, so the fit runs over distances, each weighted by how often the band
holds it.

The zeros alone lose 7 dB at the ends of the frequency offset register. A tone moved by 1,250 Hz
lies a quarter of a 5 kHz tone off the grid inside every window, and the window-centre phase does
not move it back, so the zeros treat it as noise. The fit therefore also takes every preamble tone
moved by ±625 and ±1,250 Hz, with each window turned back at its centre as the core does, against
the unmoved tone, at weight 0.5. The weight trades the leak against the offset error. The first
three rows reproduce the review's figures (-61.6, -29.4 and -30.8 dB with format 0's weights,
-55.8, -39.5 and -40.8 dB with the zeros alone).

.. list-table:: Format 3, white input, ideal arithmetic (dB per grid tone)
   :header-rows: 1

   * - Weights of classes 8 to 15
     - On-grid
     - Leak
     - SNR 0 dB
     - SNR -10 dB
     - 625 Hz
     - 1,250 Hz
     - 1,875 Hz
     - 2,500 Hz
   * - format 0's
     - -61.6
     - -29.4
     - -36.3
     - -30.8
     - -48.9
     - -41.9
     - -36.8
     - -32.8
   * - off-grid zeros only
     - -55.8
     - -39.5
     - -46.0
     - -40.8
     - -40.2
     - -34.5
     - -31.1
     - -28.5
   * - zeros and moved tones, weight 0.2
     - -55.3
     - -38.1
     - -44.7
     - -39.4
     - -45.5
     - -39.7
     - -35.6
     - -32.1
   * - **chosen**, weight 0.5
     - -54.1
     - -37.1
     - -43.7
     - -38.5
     - -47.6
     - -41.6
     - -36.9
     - -32.9
   * - weight 1
     - -53.6
     - -36.6
     - -43.1
     - -37.9
     - -48.5
     - -42.3
     - -37.2
     - -33.0

The leak is the grid error of unit noise on every off-grid fine tone of the band. The SNR columns
follow from the first two for a preamble in white noise, with the SNR taken over the
839 x 5 kHz band and the reference holding the on-grid quarter of the noise. The offset columns
move every tone and turn every window back at its centre.

Classes 14 and 15 (class + 8 of format 1's classes 6 and 7) are never used by the format 0 list
and hold zeros, as do the residues other than 0, 4 and 8 in classes 8 to 13.

Correction and shift
~~~~~~~~~~~~~~~~~~~~

``H`` of format 3 has three rows, one per residue (``k3 mod 3`` = 0, 1, 2 for ``k_abs mod 12`` =
0, 4, 8), fitted on the 839 tones with format 3's weights as for the other formats, and stored as
rows 12 to 14 beside format 0's rows 0 to 11. Its largest component is 65,407. We keep
``SH`` = 18. A smaller shift saturates the 16-bit grid, and a larger one gains nothing.

.. list-table:: Format 3, ``SH``, bit-exact model, worst of 12 test preambles (dB)
   :header-rows: 1

   * - ``SH``
     - 0 dBFS
     - -6 dBFS
     - -12 dBFS
     - -55 dBFS
     - -60 dBFS
   * - 17
     - -10.2 (grid saturated)
     - -10.0 (grid saturated)
     - -10.0 (grid saturated)
     - -41.0
     - -36.4
   * - **18**
     - -15.5 (lane saturated)
     - -50.8
     - -53.8
     - -40.9
     - -36.4
   * - 19
     - -15.5 (lane saturated)
     - -50.8
     - -53.8
     - -40.9
     - -36.3

Accuracy
~~~~~~~~

The format 3 test preambles take the roots and shifts of the other formats, band starts -1,016,
100, 728 and -36 (both ends of the range) and delays 0, 1, 37, 1,111, 1,584 and 3,168. The
bit-exact core meets the target at both ends of the input range and of the offset register. In
each run two antennas of a lane carry offsets of opposite sign, and the error is taken against the
direct transform with the true offset removed.

.. list-table:: Format 3, bit-exact core, worst of 24 test preambles (dB)
   :header-rows: 1

   * - Input
     - No offset
     - -625 Hz
     - +625 Hz
     - -1,250 Hz (-4,096)
     - +1,249.7 Hz (4,095)
   * - -12 dBFS
     - -53.82
     - -46.23
     - -47.48
     - -39.43
     - -41.55
   * - -55 dBFS
     - -41.02
     - -40.05
     - -40.22
     - -37.33
     - -38.50

Offsets past the register are not served. On the sweep preamble in float, with the window-centre
phase, 1,875 Hz gives -36.9 dB and 2,500 Hz (half a tone) -32.9 dB. In ideal arithmetic the
structure and tables give -53.8 dB on the test preambles. The lane saturates at 0 dBFS as in
format 0, and at -12 dBFS its largest word is 5.0 dB below full scale on the test preambles.

The probes add white noise, frequency offsets without the register and PUSCH beside the 24
resource blocks of the band, on the sweep preamble (root 129, shift 13, band start -36, delay 37).

.. list-table:: Format 3 probes, bit-exact model (dB)
   :header-rows: 1

   * - Probe
     - Preamble (dBFS)
     - Ideal
     - Fixed point
   * - noise -20.6 dBFS in band, SNR 0 dB
     - -20.6
     - -43.8
     - -43.8
   * - noise -20.6 dBFS in band, SNR -10 dB
     - -30.6
     - -38.5
     - -38.5
   * - noise -55 dBFS in band, SNR 0 dB
     - -55
     - -43.8
     - -39.6
   * - noise -55 dBFS in band, SNR -10 dB
     - -65
     - -38.5
     - **-34.6**
   * - noise -55 dBFS in band, SNR -15 dB
     - -70
     - -37.4
     - **-33.2**
   * - PUSCH 24 bins each side, 0 and +10 dB density
     - -30
     - -54.0, -52.1
     - -53.8, -51.9
   * - PUSCH on the rest of the carrier, 0 and +10 dB density
     - -30
     - -53.8, -49.9
     - -53.6, -49.9
   * - offset 625 Hz, register at 0
     - -55
     - -43.6
     - -39.3

The two misses put the preamble 10 and 15 dB below the input range. There the rounding of the
last lane stages (-31.3 dB at -65 dBFS on the clean preamble) adds to the off-grid leak. Format 0
does not see it in the same probes, because its reference holds all the noise of the band, whereas
format 3's holds the on-grid quarter. Inside the input range every format 3 probe meets the
target.

The figures come from these runs, each under two minutes.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 -m model.algorithm.generate``
     - the tables, ``structure_format3.json`` and ``ici_format3.hex`` among them
   * - ``python3 -m model.algorithm.study --format 3 --sweep --json build/algorithm/study3.json --table build/algorithm/study3.md``
     - white-input figures, weights of the moved tones, ``SH``, test preambles
   * - ``python3 -m model.algorithm.offset --format 3 --json build/algorithm/offset3.json --table build/algorithm/offset3.md``
     - bit-exact core with the offset registers, and the float offsets past the register
   * - ``python3 -m model.algorithm.probes --format 3 --json build/algorithm/probes3.json --table build/algorithm/probes3.md``
     - noise, offsets and PUSCH
   * - ``python3 -m model.algorithm.budget --format 3 --headroom``
     - rounding terms across input levels and the lane headroom

Without ``--format`` these commands give formats 0 and 1 exactly as before.

Limits
------

The figures above hold for the preamble alone. ``H`` is fitted to a white spectrum on the 839 tones,
the same in both sequences of format 1. The probes of ``model/algorithm/probes.py`` add noise,
frequency offsets and PUSCH beside the band. Format 0 meets the target in all of them. Format 1
misses it where the two sequences differ, with noise at an SNR of 0 dB and below (down to -29.4 dB)
and offsets from 312.5 Hz (-29.5 dB at 625 Hz), because the direct transform cancels that
difference and the correction does not. Format 3 misses it only with noise and the preamble below
the input range, as given above.

The integer datapath meets the target across the input range of -55 to -12 dBFS. On the level
sweep preamble format 0 gives -38.7 dB at -55 dBFS and -35.4 dB at -60 dBFS, and format 1 -41.9
and -38.5 dB. The lane saturates from about -7.6 dBFS on the worst preamble found, and header flag
bit 5 marks such grids. The rounding of the last lane stages is the
largest term at the bottom of the range (``runs/algorithm/record.md``).
