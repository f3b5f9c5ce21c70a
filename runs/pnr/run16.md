# Run 16: load and arm start on a settled check

`make synth`, `make pack`, `make pnr-seeds` and `make netlist-smoke` in a clean clone of commit
0823eb4, whose bridge sequencer decides a load or arm start, and a load refusal, only while no
schedule or `LOAD_LEN` write is settling. The three layout steps ran side by side after synthesis,
beside the full set at six jobs (load 7 to 12 on 15 cores). `PLACE_TIMEOUT` was set to 1,200 s for
this run instead of the default 2,700 s, to bound a stall. No seed came near it.

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       142.05 MHz  133.58 MHz   67.44 MHz   85.87 MHz  150.69 MHz  172.74 MHz   PASS
2       152.60 MHz  129.84 MHz   71.68 MHz   89.66 MHz  141.20 MHz  170.21 MHz   PASS
3       136.00 MHz  122.96 MHz   72.92 MHz   89.40 MHz  154.30 MHz  176.49 MHz   PASS
4       147.67 MHz  125.44 MHz   70.12 MHz   92.21 MHz  148.08 MHz  159.44 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

All four seeds placed with the static placer, in 450 to 560 s, and the step took 1,259 s. Seed 4,
which stalled in runs 14 and 15, placed in 560 s on this netlist. Every seed met hold, every
SDRAM I/O budget and every crossing bound (1,136 endpoints through the 24 rows), and the I/O cell
check passed.

Seed 3 meets `clk_mem` by 0.07 %. Its worst path, like seed 1's, runs from a command register of
channel B's SDRAM controller through eight LUTs of the next-command choice into `req_due`
(7.80 ns, 1.69 ns of it logic). The mended decision terms are not on it. Seed 1's `clk_link` path
is 7.04 ns (1.28 ns logic, 5.76 ns routing) from the link training counter.

```
LUTs           45976 of   83640 ( 55.0 %), requirements' estimate 51000
EBR              160 of     208 ( 76.9 %), requirements' estimate 150
multipliers      108 of     156 ( 69.2 %), requirements' estimate 88
```

| Clock | Run 15, seeds 1 to 3 | Run 16, seeds 1 to 4 |
|---|---|---|
| clk_link | 140.33 to 163.37 MHz | 136.00 to 152.60 MHz |
| clk_mem | 132.59 to 144.09 MHz | 122.96 to 133.58 MHz |
| clk_core | 67.12 to 71.76 MHz | 67.44 to 72.92 MHz |
| clk_host | 85.36 to 93.25 MHz | 85.87 to 92.21 MHz |
| clk_eth_tx | 140.45 to 161.00 MHz | 141.20 to 154.30 MHz |
| eth_rxc | 176.18 to 206.53 MHz | 159.44 to 176.49 MHz |

`make pack` passed in 23 s (I/O cells of all five interfaces). `make netlist-smoke` passed in
1,462 s: the `normal` scenario on the synthesized netlist (8 simulation checks and 18 grid checks passed, build 986 s, simulation 454 s).
`run16_seed1_placement.png` is the placement of seed 1.
