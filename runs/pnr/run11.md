# Place and route of release 1.3

`make pnr-seeds` in the release run of commit 8b0df30 (`runs/release/record_1.3.md`), static
placer, seeds 1 to 4 side by side beside the release simulations:

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       165.10 MHz  132.82 MHz   64.72 MHz   94.94 MHz  134.97 MHz  191.06 MHz   PASS
2                -           -           -           -           -           -   FAIL (exit 1) (no clk_link line; ...)
3       154.32 MHz  135.57 MHz   67.88 MHz   92.49 MHz  152.81 MHz  188.47 MHz   PASS
4       160.08 MHz  133.78 MHz   68.49 MHz   92.79 MHz  148.68 MHz  162.84 MHz   PASS
pnr-seeds: committed seed 1 and seeds 3, 4 meet every clock and hold: PASS
```

The targets are 122.88, 122.88, 49.152, 60, 125 and 125 MHz. Hold, the SDRAM I/O paths, the
crossing bounds and the I/O cell check pass on seeds 1, 3 and 4. The design packs into 45,707 LUTs,
160 EBR and 108 MULT18X18D (seed 1), against 45,019, 152 and 108 in release 1.2.

## Seed 2

Seed 2's static placer did not converge. Its block RAM overlap stayed at 18.1 % for some 13,000
iterations over 80 minutes, while seeds 1, 3 and 4 finished place and route in 34 to 40 minutes on the same
netlist. We stopped that nextpnr process by hand, 85 minutes after it started, so the step ended
with seed 2 failed and no timing for it. The design now fills 160 of 208 EBR (76.9 %), against 152
in release 1.2.

```
Info: overlap: COMB=1.9%, FF=0.9%, RAM=18.1%, MUL=0.0%
```

On the working tree of 08:13 the same day, with the format 3 core before its last two timing fixes
(the accumulator register and the sequencer's data clear), all four seeds had met every clock and
hold, seed 2 included:

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       145.33 MHz  129.74 MHz   65.88 MHz   94.02 MHz  148.99 MHz  184.60 MHz   PASS
2       134.03 MHz  126.55 MHz   64.02 MHz   89.38 MHz  139.16 MHz  195.20 MHz   PASS
3       154.89 MHz  136.80 MHz   66.92 MHz   95.10 MHz  141.82 MHz  199.36 MHz   PASS
4       154.94 MHz  126.65 MHz   64.43 MHz   97.70 MHz  146.39 MHz  198.18 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

So the release 1.2 miss of seed 2 (`clk_mem` 114.59 MHz on the link FIFO read enable) is gone on
that tree (126.55 MHz), but the release commit does not show it, because its seed 2 never reached
routing. `flow/pnr.sh` has no time limit on the placer, and a stuck placer holds the step until it
is stopped. Both stand in the known issues.

| Clock | Release 1.2, seeds 1, 3, 4 | Release 1.3, seeds 1, 3, 4 |
|---|---|---|
| clk_link | 146.84 to 157.63 MHz | 154.32 to 165.10 MHz |
| clk_mem | 137.85 to 146.93 MHz | 132.82 to 135.57 MHz |
| clk_core | 61.68 to 66.76 MHz | 64.72 to 68.49 MHz |
| clk_host | 89.43 to 102.06 MHz | 92.49 to 94.94 MHz |
| clk_eth_tx | 146.20 to 147.69 MHz | 134.97 to 152.81 MHz |
| eth_rxc | 184.43 to 206.87 MHz | 162.84 to 191.06 MHz |

`run11_seed1_placement.png` is seed 1's placement.
