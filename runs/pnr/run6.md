# Full design, sixth place and route: every clock and hold met on all four seeds

Commit 87f7b32, with the FIFOs on the EBR output register, the link and Ethernet TX pipelining,
the memory timing copy loaded from the position snapshot, the core arithmetic change, trace bus 7,
the lane saturation flag and the host bridge's waiting access. Same floorplan as run 5, `make
pnr-seeds` (seeds 1 to 4 side by side, `--placer static`), no allow-fail option. The bridge's
SDRAM re-initialization and occasion count changes came after this commit.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_link | 177.34 MHz | 169.29 MHz | 174.58 MHz | 174.98 MHz | 122.88 MHz |
| clk_mem | 131.04 MHz | 130.84 MHz | 140.11 MHz | 133.17 MHz | 122.88 MHz |
| clk_core | 59.06 MHz | 62.71 MHz | 64.34 MHz | 64.62 MHz | 49.152 MHz |
| clk_host | 96.72 MHz | 96.84 MHz | 97.64 MHz | 96.90 MHz | 60 MHz |
| clk_eth_tx | 154.37 MHz | 142.69 MHz | 152.91 MHz | 158.35 MHz | 125 MHz |
| eth_rxc | 194.67 MHz | 203.75 MHz | 205.80 MHz | 180.93 MHz | 125 MHz |
| hold | no violation | no violation | no violation | no violation | |
| SDRAM read crossing (budget 5.64 ns) | 2.03 ns | 2.12 ns | 2.32 ns | 2.29 ns | |

```
hold: no hold/min violation in the routed analysis of nextpnr-0.11.1 (same-clock paths, global clock network taken without skew) PASS
timing: 9 passed, 0 failed          (scripts/timing_check.py, every seed)
LUTs           37823 of   83640 ( 45.2 %), requirements' estimate 51000
```

Seed 1, which missed clk_mem and clk_eth_tx in run 5, now meets both. The paths it named are
registered (the replay drain's end flag, the grid header FIFO's reset synchronizer into the
packetizer), and the FIFO reads no longer spend 5.05 ns in the block RAM. The worst clk_mem path
on seed 2 now runs from capture expander B's output stage into its enables. The design grew from
37,101 to 37,823 LUTs, mostly from the saturation flags and the extra pipeline registers.

## Not checked

Clock skew on the global network is not in the hold analysis (`runs/pnr/hold.md`).
