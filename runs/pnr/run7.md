# Full design, seventh place and route: seeds 1, 3 and 4 meet every clock, seed 1 committed

Commit e02da1b: run 6 plus the bridge's SDRAM warm re-initialization, occasion count and
pipelining, the window list prefetch, the SDRAM DQ and USB pin registers in their I/O cells with
the falling-edge write stage, and the floorplan regions around the SDRAM pads. `make pnr-seeds`
(seeds 1 to 4 side by side, `--placer static`), no allow-fail option, every configuration packed.
The next commit, e6344b6, only sets the SDRAM clock pad's DELAYG from 40 to 12 taps, which
nextpnr does not time, so these figures stand for it.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_link | 169.00 MHz | 167.17 MHz | 175.07 MHz | 169.49 MHz | 122.88 MHz |
| clk_mem | 130.29 MHz | 116.48 MHz | 128.39 MHz | 125.71 MHz | 122.88 MHz |
| clk_core | 66.39 MHz | 61.43 MHz | 64.94 MHz | 64.78 MHz | 49.152 MHz |
| clk_host | 95.52 MHz | 92.87 MHz | 95.72 MHz | 89.57 MHz | 60 MHz |
| clk_eth_tx | 150.01 MHz | 159.44 MHz | 150.11 MHz | 135.56 MHz | 125 MHz |
| eth_rxc | 186.15 MHz | 204.46 MHz | 192.05 MHz | 190.99 MHz | 125 MHz |
| hold | no violation | no violation | no violation | no violation | |
| SDRAM read crossing (5.64 ns) | 2.07 ns | 1.77 ns | 1.90 ns | 1.88 ns | |
| SDRAM write hand-over (4.97 ns) | 3.07 ns | 3.29 ns | 3.07 ns | 3.05 ns | |
| I/O cell check, 147 pins | pass | pass | pass | pass | |
| timing judgement | 10 passed | 9 passed, 1 failed | 10 passed | 10 passed | |

```
seed 1: timing: 10 passed, 0 failed
seed 2: ERROR: Max frequency for clock '$glbnet$clk_mem': 116.48 MHz (FAIL at 122.88 MHz)
        1.92 ns logic, 6.67 ns routing, from the sequencer's arm_req through channel A's fill_quiet
```

Seed 2, the committed seed since run 5, misses clk_mem by 5.2 % on a bridge control path with
three quarters of its delay in routing, from the sequencer to channel A eight rows away. Run 6 met
every clock on all four seeds before the bridge and pad changes. Seed 1 meets every clock with the
most clk_mem margin of the three passing seeds and is now the committed seed of `make pnr`, so
the committed seed and two others meet every clock, setup and hold.

The post-route crossing check first failed on all four seeds with "no routed arrival" for the 128
DQ output and enable registers, because nextpnr reports no per-bit arrival into an I/O cell
register. That row's bound is now judged as the clock pair's worst path by `timing_check.py`
(the write hand-over line above), and the crossing check run again on the four saved reports
passes: `check_crossings: pass, 1212 crossing endpoints ... every bound met`. A later reading of
the same reports found the per-bit arrivals after all, filed under each pad's IOLOGIC cell, and the
check now judges the row from them with the launch edge (`runs/pnr/crossings.md`).

The design uses 37,893 LUTs (45.3 %), 137 EBR (65.9 %) and 96 MULT18X18D (61.5 %), and the edge
clock is on the bank 6 ECLK0 on every seed.

![placement, seed 1](run7_seed1_placement.png)

The picture (`scripts/placement_png.py` from the routed netlist, one colour per unit) shows the core
lanes in blue and cyan, the bridge in orange, the link in green on the left, the host bridge in
red, the Ethernet logic in pink and the trace in brown.

## Not checked

Clock skew on the global network is in neither the hold analysis nor the crossing bounds
(`runs/pnr/hold.md`). Seed 2's path was not pipelined further in this run.
