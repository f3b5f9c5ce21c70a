# Combine and correction algorithm

We measured three structures of combine plus correction against the direct 24,576-point transform, and chose the overlapped crossfade windows (C) with J = 4 and W = 64. It is the only structure that meets -35 dB, with 6.5 dB of margin in format 0 and 11.2 dB in format 1.

## What was run

```
python3 -m model.algorithm.study --sweep --json runs/algorithm/results.json --table runs/algorithm/table.md
python3 -m model.algorithm.generate
python3 -m pytest -q tests/test_algorithm.py
```

The study takes about 5 minutes on 2 cores. Every candidate was run on 24 test preambles per format: ZC roots 1, 22, 129, 300, 500 and 837 with cyclic shifts 0 to 600, band starts 100, -36 (band across bin 0), 1000 (band across bin 1024) and -600, and delays 0, 1, 37, 1111, CP/2 and CP. Each preamble was run in float64 on unquantized samples ("ideal") and in the interface arithmetic on 16-bit samples at -12 and -30 dBFS. The fixed-point runs use the bit-exact lane of `prach_model.fft`, so the FFT is not emulated. The fixed-point combine and correction give the same grids, bit for bit, as `prach_model.combine` and `prach_model.correction` (checked in the test on two cases per format). `runs/algorithm/table.md` holds every table, and `results.json` every case.

The format 1 grid is one grid per occasion, the sum of the transforms of its two sequences, and it is compared with the sum of the two direct transforms.

## Results

Worst test preamble per format (dB). The plan's structure is the first row.

| Candidate | Format 0 ideal | Format 0 fixed -12 / -30 dBFS | Format 1 ideal | Format 1 fixed -12 / -30 dBFS | Fits |
|---|---|---|---|---|---|
| A W=64 (symbols, J = 2 Dirichlet) | -9.6 | -9.6 / -9.6 | -17.0 | -17.0 / -17.0 | yes |
| A W=256 | -11.3 | -11.3 / -11.1 | -21.9 | -21.9 / -21.8 | no, 12 EBR |
| B W=96 (masked symbols, J = 4 joint LS) | -10.8 | -10.8 / -10.8 | -20.7 | -20.7 / -20.7 | yes |
| B W=256 | -11.4 | -11.4 / -11.4 | -29.0 | -29.0 / -29.0 | no, 12 EBR |
| B full H (unbanded LS inverse) | -15.3 | -1.0 / +17.9 | -198.9 | -70.4 / -52.5 | no, 725k words |
| **C W=64 (crossfade windows, J = 4), chosen** | **-41.5** | **-41.5 / -41.5** | **-46.3** | **-46.3 / -46.2** | yes |
| C W=96 | -47.5 | -47.5 / -47.2 | -52.5 | -52.5 / -52.0 | yes, but ICI built for W up to 64 |

Per delay, C stays within 0.3 dB of its worst figure in both formats, because the mask removes every sample outside the sequence. A varies by up to 4 dB with the delay in format 1. Per k mod 12, the chosen structure ranges as follows (ideal, all preambles):

| k mod 12 | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Format 0 | -42.0 | -43.1 | -42.8 | -42.2 | -41.3 | -41.2 | -41.0 | -40.9 | -41.4 | -41.8 | -42.8 | -43.0 |
| Format 1 | -45.5 | -47.8 | -49.4 | -47.8 | -45.7 | -44.8 | -44.3 | -44.6 | -46.0 | -47.8 | -49.3 | -48.2 |

## Cause of the misses

- A. The rectangular windows leak with 1/d tails that 2 bins cannot follow, and the banded H cannot undo the symbol-grid coupling. At W = 64 we agree with the design review's estimates (-10 and -20 dB). At W = 256 we get -11.3 and -21.9 dB against its -13 and -29 dB, with H pooled over three delays.
- B. With useful samples only, format 0 leaves 1,600 samples outside every window. 44 directions of the 839-tone signal keep under 10 % of their energy inside the windows, and the worst only 6.7e-7 (an energy condition of 1.5e6). An unbanded inverse is exact in format 1, because the two sequences see each other's prefixes, but it needs 839 x 864 coefficients.
- C misses nothing on the test set. Its error after 4 taps (-28 dB in format 0) couples tones about 22.4 apart, the inverse of the 1,096-sample window spacing, and W = 64 removes the first order of it.

## Variants of C (white input, ideal, band-wide accumulators)

| Variant | Format 0, W = 64 | Format 1, W = 64 |
|---|---|---|
| raised cosine, J = 4, C sampled from Q (chosen) | -41.8 | -46.4 |
| raised cosine, J = 5 (needs KA at most 860) | -41.1 | -44.2 |
| raised cosine, J = 4, C fitted per window | -41.5 | -46.2 |
| quintic smoothstep, J = 4 | -40.6 | -44.6 |
| sin^2 of raised cosine, J = 4 | -37.7 | -40.4 |
| raised cosine, J = 4, W = 32 | -28.7 | -38.5 |
| raised cosine, J = 4, no extra end window | -41.8 | -36.8 |

The accumulators beside the preamble do not matter. The sweep (KA = 864, taps past the ends read zero) and the chosen KA = 902 give the same white-input figures. One H fitted to both formats reaches only -32.1 and -32.4 dB, so each format has its own. Without the extra window, the format 1 sequence ends 48 samples before the end of the last symbol, so that symbol's fall is 48 samples long. The extra second-pass window at 69,272 moves the fall into the masked region.

## Resources of the chosen structure

| Item | Format 0 | Format 1 |
|---|---|---|
| windows, pass 0 + pass 1 | 12 + 11 | 23 + 23 |
| combine cycles per window (KA J, KA = 902) | 3,608 | 3,608 |
| combine cycles per occasion and lane (KA J + 1 per window) | 83,007 | 166,014 |
| second pass (capture samples) | [3448, 27432) | [21000, 71320) |
| capture + first replay + second pass | 3.23 ms | 8.80 ms |
| H per bank | 768 words, 2 EBR | 768 words, 2 EBR |
| ICI cycles per lane | 26,848 | 26,848 |
| multipliers | unchanged (40 + 2 x 12 + 2 x 16 = 96 of 156) | |

## Fixed point and levels

The fixed-point loss is at most 0.3 dB at -12 and -30 dBFS. A level sweep on one preamble gives -41.7 dB at 0 dBFS (block exponent 1) down to -37.3 dB at -50 dBFS, and **-28.9 dB at -60 dBFS** in format 0 (-32.2 dB in format 1). The float pipeline on the same samples stays at -41.8 dB, so the loss is the rounding of the FFT lane and the combine products, not the structure. The target is met down to -50 dBFS and missed at -60 dBFS.

## Checks of the check

The test fails when the committed tables are perturbed. We lowered the main tap of row class 5 of the format 0 H from 65,536 to 57,344 in `structure_format0.json` and ran the test: `test_chosen_structure_meets_target[0]` failed with "format 0: -28.5 dB (ideal) on band -600, delay 3168", and the hex and generator checks failed too. With the file restored, all tests pass. The test also perturbs one H tap in memory on every run and requires the error check to fail.

## Not checked

- Noise, frequency offset and signals outside the band were not run. H is fitted to a white spectrum on the 839 tones only.
- Preambles were run at two levels each, plus the single-preamble level sweep.
- The interface gives `grid = sat16(s >>> SH)` with H as a 2^16 value. The generated tables use SH = 18, as in `prach_model`, because SH = 16 would saturate every grid. The interface text should say so.
