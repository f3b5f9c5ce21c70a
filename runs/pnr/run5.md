# Full design, fifth place and route: every clock met on seeds 2 and 3

Commit 7081ae0 (run 4 plus a registered end-of-window length compare in the capture expander),
with the floorplan of `flow/floorplan.py`, seeds 1 to 3 side by side (`make pnr-seeds` runs the
same flow for seeds 1 to 4). No allow-fail option. All three configurations packed with
`ecppack`. Seed 2 is now the committed seed of `make pnr`.

| Clock | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| clk_link | 163.32 MHz | 146.76 MHz | 153.82 MHz | 122.88 MHz |
| clk_mem | 119.49 MHz | 133.82 MHz | 124.60 MHz | 122.88 MHz |
| clk_core | 68.69 MHz | 62.22 MHz | 67.51 MHz | 49.152 MHz |
| clk_host | 107.64 MHz | 106.58 MHz | 102.16 MHz | 60 MHz |
| clk_eth_tx | 123.29 MHz | 151.15 MHz | 146.84 MHz | 125 MHz |
| eth_rxc | 183.39 MHz | 184.74 MHz | 180.08 MHz | 125 MHz |
| nextpnr exit status | 1 | 0 | 0 | |
| SDRAM read crossing (budget 5.64 ns) | 1.88 ns | 1.51 ns | 1.52 ns | |

```
Info: Max frequency for clock               '$glbnet$clk_mem': 133.82 MHz (PASS at 122.88 MHz)
timing: 8 passed, 0 failed          (scripts/timing_check.py, seed 2)
```

The design uses 37,101 LUTs (44.4 %), 137 EBR (65.9 %) and 96 MULT18X18D (61.5 %), and the edge
clock is on the bank 6 ECLK0 on every seed. The registered length compare lifted clk_mem on seed 2
from 123.61 to 133.82 MHz. Seed 1 still misses clk_mem (119.49 MHz, the replay drain's end-of-window
flag into the channel control, 1.71 ns logic and 6.66 ns routing) and clk_eth_tx (123.29 MHz, the
grid header FIFO's reset synchronizer into the packetizer, 1.65 ns logic and 6.46 ns routing). Both
are routing-bound across the bridge and Ethernet logic, which the floorplan does not hold together.

The placement picture of this run is no longer kept; `runs/pnr/run7.md` has the current one.

The picture (`scripts/placement_png.py` from the routed netlist, one colour per unit) shows core
lane 0 and lane 1 in blue and cyan, the bridge in orange, the link in green in its region on the
left, the host bridge in red, the Ethernet logic in pink beside bank 7, the core's shared logic in
violet and the trace in brown.

## Not checked

Seed 4. The logs of all three seeds, read again later with the hold judgement of
`scripts/timing_check.py` (`hold.md`), have no hold/min violation and no related clocks. Hold
skew on the global clock network is not in that analysis.
