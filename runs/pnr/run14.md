# Run 14: the six design mends, seed 4 stalls

`make synth`, `make pack`, `make pnr-seeds` and `make netlist-smoke` in a clean clone of commit
f746032, which holds the mends of the list order error, the double reset drop, the scan end, the
PHY reset, the link keep reset and the `link_up` flop. Seeds 1 to 4 ran side by side with
`--placer static`, the release floorplan and `PLACE_TIMEOUT` at 2,700 s, on a machine that also
ran a clean-clone CI run and ten full-set scenarios (load 8 to 25 on 15 cores).

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       140.33 MHz  135.80 MHz   70.84 MHz   85.36 MHz  161.00 MHz  206.53 MHz   PASS
2       163.37 MHz  132.59 MHz   71.76 MHz   88.27 MHz  140.45 MHz  194.55 MHz   PASS
3       162.36 MHz  144.09 MHz   67.12 MHz   93.25 MHz  148.02 MHz  176.18 MHz   PASS
4                -           -           -           -           -           -   FAIL (exit 3) (no clk_link line; ...)
pnr-seeds: seeds 4 were not placed, routed and reported: FAIL
```

Seeds 1 to 3 placed in 467 to 519 s and meet every clock and hold, with the crossing bounds (1,136
endpoints through the 24 rows, every bound met) and the I/O cell check passing. Seed 4 stalled in
the static placer as seed 2 of release 1.3 did, with the twin block RAMs stacked:

```
seed 4: placer did not finish within PLACE_TIMEOUT=2700 s and was stopped, last placer line: Info: overlap: COMB=1.9%, FF=1.0%, RAM=18.8%, MUL=0.0%: FAIL
```

`make pack` passed in 23 s and `make netlist-smoke` in 2,021 s on the same netlist. Packed, the
design takes 45,959 LUTs of 83,640 (45,973 at release 1.4), 160 EBR and 108 multipliers.

## Seed 4 with the heap placer

We placed the same netlist at seed 4 with `--placer heap` (`PLACER=heap`, limit 5,400 s) beside the
run. It placed in 867 s and routed, with more wire than the static placements (577,330 after
placement against 492,592 at seed 1), and missed `clk_mem`:

```
clk_link       159.54 MHz against  122.880 MHz ( +29.8 %) PASS
clk_mem         96.35 MHz against  122.880 MHz ( -21.6 %) FAIL
clk_core        77.69 MHz against   49.152 MHz ( +58.1 %) PASS
clk_host        75.33 MHz against   60.000 MHz ( +25.6 %) PASS
clk_eth_tx     150.15 MHz against  125.000 MHz ( +20.1 %) PASS
eth_rxc        188.22 MHz against  125.000 MHz ( +50.6 %) PASS
```

Its worst `clk_mem` path is the memory reset fanned out across the die, 9.35 ns of routing from
`rst_mem_n` through one LUT to the reset of `u_bridge.drops_gray`. Seed 1's worst `clk_link` path
is of the same kind, the link reset through one LUT to `u_link.u_arm_req.meta` (6.10 ns of
routing).

## Fix

`flow/pnr.sh` now places a seed whose static placer stalls at the limit again with the heap placer
(`FALLBACK_PLACER`), so every seed is placed, routed and reported and `judge_seeds.py` judges its
clocks. The stall is not prevented, and a seed placed by the heap placer can miss `clk_mem` as
above. Run 15 is the layout with this script.
