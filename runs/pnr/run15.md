# Run 15: the six design mends with the placer fallback

`make synth`, `make pack` and `make pnr-seeds` in a clean clone of commit 79f200a, which adds the
placer fallback of `flow/pnr.sh` to the mended RTL of f746032. The synthesized netlist is
byte-identical with run 14's. Seeds 1 to 4 ran side by side with `--placer static`, the release
floorplan and `PLACE_TIMEOUT` at 2,700 s, beside clean-clone CI runs and full-set scenarios (load 7
to 12 on 15 cores). The step took 4,442 s, seed 4 the last to end.

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       140.33 MHz  135.80 MHz   70.84 MHz   85.36 MHz  161.00 MHz  206.53 MHz   PASS
2       163.37 MHz  132.59 MHz   71.76 MHz   88.27 MHz  140.45 MHz  194.55 MHz   PASS
3       162.36 MHz  144.09 MHz   67.12 MHz   93.25 MHz  148.02 MHz  176.18 MHz   PASS
4       159.54 MHz   96.35 MHz   77.69 MHz   75.33 MHz  150.15 MHz  188.22 MHz   FAIL (exit 1)
pnr-seeds: committed seed 1 and seeds 2, 3 meet every clock and hold: PASS
```

Seeds 1 to 3 gave run 14's figures exactly and placed in 339 to 381 s. Seed 4 stalled again and was
placed a second time with the heap placer:

```
seed 4: placer did not finish within PLACE_TIMEOUT=2700 s and was stopped, last placer line: Info: overlap: COMB=2.0%, FF=1.0%, RAM=18.8%, MUL=0.0%: placing again with the heap placer
placement 653 s of PLACE_TIMEOUT=2700 s, heap placer
```

It routed with hold met and every crossing bound met, but `clk_mem` reaches 96.35 MHz against
122.88 (-21.6 %), the figure of run 14's heap probe, on the memory reset's fan-out across the die.
The crossing check with its routed bounds (1,136 endpoints through the 24 rows) and the I/O cell
check pass on all four seeds. `run15_seed1_placement.png` is the placement of seed 1.

```
LUTs           45959 of   83640 ( 54.9 %), requirements' estimate 51000
EBR              160 of     208 ( 76.9 %), requirements' estimate 150
multipliers      108 of     156 ( 69.2 %), requirements' estimate 88
```

| Clock | Release 1.4, seeds 1 to 4 (run 13) | Mends, seeds 1 to 3 (run 15) | Mends, seed 4, heap placer |
|---|---|---|---|
| clk_link | 152.86 to 162.39 MHz | 140.33 to 163.37 MHz | 159.54 MHz |
| clk_mem | 131.16 to 137.19 MHz | 132.59 to 144.09 MHz | 96.35 MHz |
| clk_core | 66.20 to 74.47 MHz | 67.12 to 71.76 MHz | 77.69 MHz |
| clk_host | 87.83 to 99.98 MHz | 85.36 to 93.25 MHz | 75.33 MHz |
| clk_eth_tx | 128.12 to 148.43 MHz | 140.45 to 161.00 MHz | 150.15 MHz |
| eth_rxc | 171.97 to 200.32 MHz | 176.18 to 206.53 MHz | 188.22 MHz |

Seed 1's `clk_link` has 14.2 % in hand, down from 31.0 % in run 13. Its worst path is the link
reset through one LUT into the reset of `u_link.u_arm_req.meta`, 6.10 ns of routing across the die.

Not run here: `make netlist-smoke` and `make pack` ran in run 14 on the same netlist (2,021 s and
23 s, both passed), and `make pack` again in this clone (15 s, passed). The seed 4 stall itself is
not prevented.
