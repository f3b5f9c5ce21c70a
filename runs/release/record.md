# Release 1.0

Release 1.0 is commit 051f4e4. `make release COMMIT=051f4e4` cloned the repository into an empty
folder, checked out the commit, found the checkout clean and ran every release step there with a
build folder of its own, so nothing came from an earlier run. It started at 22:06 UTC on
2026-12-21 and ended 35 minutes later, on the 15-core machine that also runs CI.

| Tool | Version |
|---|---|
| Yosys | 0.69+post (v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| ecppack | Project Trellis 1.4-12-ge821bcb |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11.7 |

Synthesis ran first, alone, and the other six steps ran side by side on its netlist.

```
synth exit 0, 125 s
pnr-seeds exit 0, 738 s
rates exit 0, 867 s
netlist-smoke exit 0, 933 s
test exit 0, 1030 s
coverage exit 0, 1584 s
sim-full exit 0, 811 s
release 051f4e45ddcb798bc2c61cedfd762c6952cbf088: 7 steps passed
```

## Results

| Step | Result |
|---|---|
| `make test` (the CI set) | lint, pin plan and interface checks pass; pytest 215 passed; 9 unit testbenches passed; top-level CI set 17 passed, 0 failed; four-state run 909 control signals, 0 unknown, planted fault caught; synthesis crossing check 1,219 endpoints through the 25 rows; pack with every one of the 147 interface pins in its I/O cell; planted-fault table 11 passed, 0 failed |
| `make sim-full` | 6 passed, 0 failed: `full_f0`, `full_f1`, `outages_full`, `relock_full`, `rate_f0`, `rate_f1` |
| `make rates` | `check_rates: 2 passed, 0 failed` |
| `make pnr-seeds` | all four seeds meet every clock and hold, see below |
| `make coverage` | 93.7 % of 3,803 RTL lines against 90 % |
| `make netlist-smoke` | 8 testbench checks and 16 grids of `normal` on the synthesized netlist pass |
| bitstream | ecppack wrote a bitstream for each of the four seeds |

Full-size occasions match the model on every antenna and reach -41.67 to -41.96 dB (format 0) and
-46.35 to -46.45 dB (format 1) against the direct transform. In `relock_full` the link relocked
33.84 us after each return of the clock, and the pin-to-FIFO latency spread was 4.073 ns against
one link cycle of 8.138 ns. The rate runs served four occasions of each format 10 ms apart with no
drop: the 3 ms window of format 1 replays in 3.7500 ms on both lanes, and the lowest SDRAM
efficiency of any phase on either chip is 95.88 % against the 70 % of the requirements.

```
  window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)
  1 92160 3.0040 9.9990 8.7959 3.7500,3.7500 2.0475,2.0475
  window phase chip words held busy refreshes phase_cycles efficiency duty sustained_MB/s
  1 capture A 184320 190530 190530 410 369128 96.74% 51.62% 475.5
  4 replay1 A 100640 104927 104342 280 251600 95.91% 41.70% 471.4
```

## Timing

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       159.77 MHz  143.95 MHz   67.06 MHz   86.04 MHz  147.67 MHz  209.42 MHz   PASS
2       157.70 MHz  133.83 MHz   68.14 MHz   94.98 MHz  134.03 MHz  213.81 MHz   PASS
3       167.50 MHz  137.49 MHz   64.81 MHz   88.20 MHz  147.36 MHz  200.12 MHz   PASS
4       170.79 MHz  134.25 MHz   67.75 MHz   85.65 MHz  152.23 MHz  189.54 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

The targets are 122.88, 122.88, 49.152, 60, 125 and 125 MHz. Every seed has no hold violation in
nextpnr's min-delay analysis, meets every crossing bound in its routed delays (SDRAM read crossing
1.89 to 2.15 ns against 5.64 ns, write hand-over 3.04 to 3.07 ns against 4.97 ns) and has every
interface pin register in its I/O cell. The figures, the placement and the summaries are the same
as those of run 8 at commit 34d1ffd (`runs/pnr/run8.md`), whose RTL and flow are those of the
release, and the placement picture of seed 1 is byte for byte the one in that record. The design
uses 37,883 LUTs, 144 EBR and 96 MULT18X18D.

## Not part of the release run

* Out-of-context runs of each unit (`make ooc`) are not a release step. The bridge misses the
  one-third margin on two of three seeds (`runs/ooc/bridge.md`).
* The Murphi models (`make model`) were not run again, because no protocol they model changed.
* The algorithm study and probes were not run again. `make test` runs their pytest checks.
* Clock skew of the global network is in no check, and the interface budgets rest on assumed
  board figures (specification, "Known issues").
