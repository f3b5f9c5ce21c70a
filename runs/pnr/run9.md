# Full design, ninth place and route: the frequency offset at the same clocks

Two runs of `make pnr-seeds` (seeds 1 to 4 side by side, `--placer static`, no allow-fail option)
after the frequency offset went into the combine. Run 9a took commit 508b45c, the first version of
the change. Run 9b took commit 439a104, which adds the offset to the grid header, stops offset
writes from withdrawing an arm, and maps the FFT twiddle ROMs to 18-bit block RAM modes
(`flow/narrow_rom.ys`). Run 8 (`run8.md`) is the last run before the change.

## Results

| Clock | Run 8, seeds 1 to 4 | Run 9a, seeds 1 to 4 | Run 9b, seeds 1 to 4 | Target |
|---|---|---|---|---|
| clk_link | 159.77 to 170.79 MHz | 165.95 to 175.44 MHz | 167.06 to 178.92 MHz | 122.88 MHz |
| clk_mem | 133.83 to 143.95 MHz | 124.46 to 135.14 MHz | 131.46 to 140.61 MHz | 122.88 MHz |
| clk_core | 64.81 to 68.14 MHz | 65.45 to 67.96 MHz | 62.38 to 66.76 MHz | 49.152 MHz |
| clk_host | 85.65 to 94.98 MHz | 87.54 to 98.04 MHz | 91.04 to 98.09 MHz | 60 MHz |
| clk_eth_tx | 134.03 to 152.23 MHz | 136.71 to 172.03 MHz | 143.45 to 153.92 MHz | 125 MHz |
| eth_rxc | 189.54 to 213.81 MHz | 180.38 to 212.77 MHz | 165.51 to 195.85 MHz | 125 MHz |

Every seed of both runs met every clock and hold. Run 9b was started while seed 3 of run 9a was
still routing, in the same build folder. Run 9b's start removed the status files of run 9a, so the
judgement that ended run 9a found seeds 1, 2 and 4 without a status and failed, although their
summaries, read before, show every clock, hold and crossing bound met. Its line for seed 3
(170.59, 124.95, 65.45, 91.21, 172.03 and 180.38 MHz, PASS) is the seed 3 of the table. Run 9b's
seed 3 shared its folder with the end of run 9a's seed 3 and finished last, so its files are its
own, but that seed is not a clean run. The release run repeats all four seeds in a clean clone.
Run 9b, seed by seed, every crossing bound of the specification's table met in the routed delays:

```
seed  clk_link  clk_mem  clk_core  clk_host  clk_eth_tx  eth_rxc
1     178.92    131.46   66.24     91.04     143.45      174.98
2     177.84    134.03   66.76     91.89     153.92      179.89
3     167.06    134.86   62.38     96.89     146.18      195.85
4     171.35    140.61   65.24     98.09     153.00      165.51
hold: no hold/min violation in the routed analysis of nextpnr-0.11.1 ... PASS
check_crossings: pass, 1296 crossing endpoints in the netlist, all through the 25 rows of the table, every bound met
DP16KD: 148/ 208   MULT18X18D: 108/ 156   TRELLIS_FF: 38760/ 83640   TRELLIS_COMB: 38435/ 83640
```

## What moved

The offset adds no path of note to the core clock. The worst `clk_core` path of run 9b is the
accumulator read of a combine into its adder, as before the change (seed 3, 5.05 ns out of the
block RAM and 3.43 ns of routing across the die). The combine alone runs at 94.87 MHz out of
context against 90.74 MHz before (`runs/ooc/summary.md`).

The memory clock lost margin in run 9a, 1.3 % on seed 2 against 8.9 % at the least in run 8. Its
worst paths were in the burst buffer address of bridge channel A and in the capture expanders,
logic the change did not touch, with over three quarters of the delay in routing. The change had
added 52 bits to the schedule shadow and the descriptor handshake, which moved the placement of
the bridge. In run 9b the margin is 7.0 % to 14.4 %. No change was made for the memory clock
between the two runs, so the difference is placement, and the margin stays seed-dependent.

## Not checked

The crossing bounds and hold carry no clock skew, as in every run (`hold.md`). The placement picture
of run 8 stays the committed one, because the floorplan regions did not change.
