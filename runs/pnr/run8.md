# Full design, eighth place and route: all four seeds meet every clock and hold

Commit 34d1ffd, which follows the merge of the bridge sequencer's state flags (`make synth`, then
`SEED=n TAG=p3 bash flow/pnr.sh` for seeds 1 to 4 side by side, `--placer static`, no allow-fail
option). Run 7 (`run7.md`) met every clock on seeds 1, 3 and 4. Since then the sequencer keeps
per-state flags and registered terminal counts, `fifo_ram` takes its 512-word FIFOs in the
1,024 x 18 mode, and the SDRAM write path has one more register stage.

## The half cycle into the write stage

Before the write path change, seed 1 of a place and route of commit bd9a109 missed `clk_mem` at
97.31 MHz. The path ran from channel B's burst buffer to its falling-edge stage register beside the
pads, half a cycle:

```
Info:   clk-to-q  0.84  0.84 Source u_bridge.u_channel_b.u_buffer.g_dp.g_tile[0].u_ebr.DOB0
Info:    routing  4.30  5.14 Net sdb_dq_out[0] (64,70) -> (114,42)
Info:                          Sink u_sdb_io.dq_out_fall_TRELLIS_FF_Q.M
```

Run 7 had the same path, and its seeds met it only because the placer happened to put the burst
buffers near the pads. We tried three fixes on seeds 1 and 2:

| Attempt | Seed 1 `clk_mem` | Seed 2 `clk_mem` | Worst path | Kept |
|---|---|---|---|---|
| burst buffer block RAM held in the EBR row nearest the pads | 119.70 MHz | 121.11 MHz | channel B logic pulled to the pads, 7.06 ns of routing back to expander B and the sequencer | no |
| controller registers `dq_out_q` and `dq_oe` beside the stage, the commands one register later | 119.55 MHz | 126.25 MHz | the memory reset net to `dq_oe`, now beside the pads (4.76 ns) | partly |
| the same with `dq_oe` unreset, following the reset `issue_oe` | 143.95 MHz | 133.83 MHz | see below | yes |

`flow/floorplan.py` now finds the flip-flop (and a LUT, if any) that feeds each stage register and
puts it in the stage's region. The route from the block RAM falls on the full cycle before it.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clk_link | 159.77 MHz | 157.70 MHz | 167.50 MHz | 170.79 MHz | 122.88 MHz |
| clk_mem | 143.95 MHz | 133.83 MHz | 137.49 MHz | 134.25 MHz | 122.88 MHz |
| clk_core | 67.06 MHz | 68.14 MHz | 64.81 MHz | 67.75 MHz | 49.152 MHz |
| clk_host | 86.04 MHz | 94.98 MHz | 88.20 MHz | 85.65 MHz | 60 MHz |
| clk_eth_tx | 147.67 MHz | 134.03 MHz | 147.36 MHz | 152.23 MHz | 125 MHz |
| eth_rxc | 209.42 MHz | 213.81 MHz | 200.12 MHz | 189.54 MHz | 125 MHz |
| hold | no violation | no violation | no violation | no violation | |
| SDRAM read crossing (5.64 ns) | 2.15 ns | 1.99 ns | 1.93 ns | 1.89 ns | |
| SDRAM write hand-over (4.97 ns) | 3.07 ns | 3.04 ns | 3.04 ns | 3.05 ns | |
| crossing check, 1,219 endpoints | pass | pass | pass | pass | |
| I/O cell check, 147 pins | pass | pass | pass | pass | |
| timing judgement | 10 passed | 10 passed | 10 passed | 10 passed | |

```
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

The worst `clk_mem` paths are now bridge control decodes between the units (seed 1: expander A's
output flag through the sequencer's flush into channel A's buffer address) and, on seed 2, the
link capture FIFO's read enable, five LUTs deep with 5.67 ns of routing. Seed 2, which missed by
5.2 % in run 7, has 8.9 % in hand. The design uses 37,883 LUTs (45.3 %), 144 EBR (69.2 %) and 96
MULT18X18D (61.5 %).

![placement, seed 1](run8_seed1_placement.png)

The picture (`scripts/placement_png.py`, one colour per unit) has the same layout as run 7: the
core lanes in blue and cyan, the bridge in orange, the link in green on the left, the host bridge
in red, the Ethernet logic in pink and the trace in brown.

## Not checked

Clock skew on the global network is in neither the hold analysis nor the crossing bounds
(`hold.md`). The release run repeats these four seeds from a clean checkout.
