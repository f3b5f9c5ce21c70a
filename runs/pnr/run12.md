# Run 12: seed 2 of release 1.3 and a placer time limit

We placed and routed the release 1.3 netlist again (commit 8b0df30, the `prach_top.json` of its
release run) with `flow/pnr.sh`, `--placer static` and seeds 1 to 4 side by side. Each run used a
copy of the commit's tree with the changed flow files, on a machine shared with other simulations
and out-of-context runs.

## Cause

The static placer legalises block RAMs and multipliers once the overlap of both groups is below
15 %, and only then goes on to the logic. The design fills 160 of 208 EBR, more than the 70 % the
placer spreads a group to. It also holds 29 pairs of twin block RAMs, whose two RAMs reach nearly
the same cells: the two halves of each trace store depth (8 pairs), the first two blocks of each
bin buffer (4), the two banks of each accumulator slice (16) and the last weight table block of
the two lanes (1). The RAMs of a pair share 76 % or more of their neighbour cells, the next most
alike pair 68 %. Both RAMs of a pair get the same wire length and density forces, so the placer
stacks them on one spot and never pulls them apart.

The density maps of seed 2 (`--static-dump-density`) show exactly this. At iterations 560, 800,
1,000 and 1,280, 58 tiles held two RAMs and none held three, while the RAMs kept moving. That is
29 stacked pairs, 58 of 320 tile units, the 18.1 % the log repeated for 13,000 iterations:

```
Info: iter=13238 steplen=1.781729 a=6621.989746 penalty=[12716.21, 12716.21, 12716.21, 12716.21]
Info: overlap: COMB=1.9%, FF=1.0%, RAM=18.1%, MUL=0.0%
```

Seed 2 without the floorplan stalled the same way at 17.5 % (28 pairs) after 1,331 iterations, so
the regions of `flow/floorplan.py` are not the cause. They hold only logic cells, and the placer
uses them only at legalisation. Seeds 1, 3 and 4 of the release run, and seeds 5 to 8 placed alone
with the release floorplan, crossed the limit at 13.8 to 14.7 %, fewer pairs having stacked.

## Fixes tried

Two floorplans that take the choice away from the placer were run on the release 1.3 netlist, and
both were dropped.

* Every block RAM fixed at the site that seed 1 of the release run gave it (a table of 160 sites
  written from that seed's `routed.json`). All four seeds placed and routed, but `clk_mem` fell to
  122.68 to 131.87 MHz, and seed 2 missed it by 0.2 % on the gray-to-binary decode of the replay
  buffer's read pointer.
* Only one RAM of each twin pair fixed. All eight seeds tried legalised the block RAMs at 6.1 to
  10.3 % overlap, but the mix of fixed and free RAMs spread the logic. Wire length after placement
  rose to 524,000 to 564,000 (503,000 to 511,000 in the release run), the router ripped up to
  238,000 arcs (66,000 to 83,000), and `clk_mem` failed on seeds 1, 2 and 4 (98.49, 120.70 and
  96.60 MHz).

| Clock | Release 1.3, seeds 1, 3, 4 | All RAMs fixed, seeds 1 to 4 |
|---|---|---|
| clk_link | 154.32 to 165.10 MHz | 150.29 to 163.67 MHz |
| clk_mem | 132.82 to 135.57 MHz | 122.68 to 131.87 MHz |
| clk_core | 64.72 to 68.49 MHz | 73.19 to 76.95 MHz |
| clk_host | 92.49 to 94.94 MHz | 83.31 to 86.69 MHz |
| clk_eth_tx | 134.97 to 152.81 MHz | 139.47 to 139.68 MHz |
| eth_rxc | 162.84 to 191.06 MHz | 192.68 to 206.70 MHz |

Whether a seed stalls depends on how many pairs happen to stack, so it changes with the netlist.
The netlist of the occasion change (RTL of commit 36a50cb, the same 160 block RAMs) placed and
routed on all four seeds with the block RAMs free and the release floorplan, and every seed met
every clock and hold:

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       160.98 MHz  134.44 MHz   72.10 MHz   87.83 MHz  128.12 MHz  190.66 MHz   PASS
2       156.59 MHz  133.73 MHz   74.47 MHz   99.98 MHz  132.77 MHz  199.44 MHz   PASS
3       162.39 MHz  131.16 MHz   68.44 MHz   88.18 MHz  137.63 MHz  200.32 MHz   PASS
4       152.86 MHz  137.19 MHz   66.20 MHz   88.01 MHz  148.43 MHz  171.97 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

We therefore keep the block RAMs free, which gives the better memory clock, and add a time limit
so that a seed whose pairs stack ends as a named failure instead of running without end. The
stacking itself is not removed, and any later netlist can stall on a seed again.

## Placer time limit

`flow/pnr.sh` stops nextpnr when it has not started routing `PLACE_TIMEOUT` seconds after it
began, and the seed then fails (exit 3) with its last overlap line. The release run started
routing within 19 minutes (the file times less the router time), so the default of 2,700 s is over
twice that and still well short of the 85 minutes seed 2 ran. The release floorplan with the new
script:

```
seed 2: placer did not finish within PLACE_TIMEOUT=2700 s and was stopped, last placer line: Info: overlap: COMB=1.8%, FF=0.8%, RAM=18.1%, MUL=0.0%: FAIL
```

Seed 2 without the floorplan and a limit of 600 s ended the same way at 17.5 %, and the flow with every RAM
fixed and a limit of 150 s stopped seed 2 during its annealing. `tests/test_pnr_timeout.py` runs the
script on a stand-in nextpnr that prints overlap lines without end. It failed with the `kill`
removed and with the limit fixed at 2,700 s.

## Not checked

- The stacking of twin block RAMs is not prevented. A seed that stalls fails on the time limit.
- The twin pairs were counted on the release 1.3 netlist alone (neighbour cells shared 76 % or more).
- Each seed ran once, beside other jobs, so the times depend on the load.
