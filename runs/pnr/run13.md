# Run 13: release 1.4, four seeds with the placer time limit

`make pnr-seeds` in the release run of commit 8860002 (`runs/release/record_1.4.md`), seeds 1 to 4
side by side with `--placer static`, the release floorplan with every block RAM free, and
`PLACE_TIMEOUT` at its default of 2,700 s. The machine ran the release's simulations beside it
(load 30 to 40 on 15 cores).

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       160.98 MHz  134.44 MHz   72.10 MHz   87.83 MHz  128.12 MHz  190.66 MHz   PASS
2       156.59 MHz  133.73 MHz   74.47 MHz   99.98 MHz  132.77 MHz  199.44 MHz   PASS
3       162.39 MHz  131.16 MHz   68.44 MHz   88.18 MHz  137.63 MHz  200.32 MHz   PASS
4       152.86 MHz  137.19 MHz   66.20 MHz   88.01 MHz  148.43 MHz  171.97 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

Every seed placed, routed and was reported. Placement took 1,233, 1,342 and 1,258 s on seeds 1,
2 and 4, under half the limit, and the step took 5,244 s with seed 3's router the last to end.
Hold, the crossing bounds (1,132 endpoints through the 24 rows) and the I/O cell check pass on
all four. The same netlist had given the same figures on every seed in the earlier run of run 12,
so the run repeats exactly.

```
LUTs           45973 of   83640 ( 55.0 %), requirements' estimate 51000
EBR              160 of     208 ( 76.9 %), requirements' estimate 150
multipliers      108 of     156 ( 69.2 %), requirements' estimate 88
```

| Clock | Release 1.3, seeds 1, 3, 4 | Release 1.4, seeds 1 to 4 |
|---|---|---|
| clk_link | 154.32 to 165.10 MHz | 152.86 to 162.39 MHz |
| clk_mem | 132.82 to 135.57 MHz | 131.16 to 137.19 MHz |
| clk_core | 64.72 to 68.49 MHz | 66.20 to 74.47 MHz |
| clk_host | 92.49 to 94.94 MHz | 87.83 to 99.98 MHz |
| clk_eth_tx | 134.97 to 152.81 MHz | 128.12 to 148.43 MHz |
| eth_rxc | 162.84 to 191.06 MHz | 171.97 to 200.32 MHz |

The Ethernet transmit clock of seed 1 has the least in hand, 2.5 % (128.12 MHz against 125). Its
worst path runs from a counter of the Ethernet registers through a carry chain into the
transmitter's frame start, not through the wider header. The memory clock's worst path at seed 1
starts at channel A's request flag. `run13_seed1_placement.png` is the placement of seed 1.
The twin block RAM stall of run 12 did not occur on this netlist, and the limit was not reached.
