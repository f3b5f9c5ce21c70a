# Release 1.1

Release 1.1 is commit 4e0b439. It adds the per-antenna frequency offset turned back in the combine,
settles the half order of the 36-bit block RAM mode, adds a directed case for two link drops in
one memory cycle and closes the RGMII receive budget on stated assumptions. `make release
COMMIT=4e0b439` cloned the repository into an empty folder, checked out the commit, found the
checkout clean and ran every release step there with a build folder of its own. It started at
01:40 UTC on 2026-12-22 and ended 39 minutes later, on the 15-core machine that also runs CI.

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
synth exit 0, 137 s
netlist-smoke exit 0, 945 s
rates exit 0, 994 s
test exit 0, 1214 s
pnr-seeds exit 0, 1379 s
coverage exit 0, 1859 s
sim-full exit 0, 1012 s
release 4e0b43956175840b08a866b66666daa01f990df0: 7 steps passed
```

## Results

| Step | Result |
|---|---|
| `make test` (the CI set) | lint, pin plan and interface checks pass (43 ports, 99 registers); pytest 240 passed; 9 unit testbenches passed; top-level CI set 18 passed, 0 failed; four-state run 909 control signals, 0 unknown, planted fault caught; synthesis crossing check 1,296 endpoints through the 25 rows; block RAM mode check 148 blocks, 22 in the 36-bit mode, none initialised; pack with every interface pin in its I/O cell; planted-fault table 13 passed, 0 failed; model faults 5 of 5 caught |
| `make sim-full` | 8 passed, 0 failed: `full_f0`, `full_f0_offset`, `full_f1`, `full_f1_offset`, `outages_full`, `relock_full`, `rate_f0`, `rate_f1` |
| `make rates` | `check_rates: 2 passed, 0 failed` |
| `make pnr-seeds` | all four seeds meet every clock and hold, see below |
| `make coverage` | 93.8 % of 3,870 RTL lines against 90 % (`combine.v` 98.1 %) |
| `make netlist-smoke` | 8 testbench checks and 16 grids of `normal` on the synthesized netlist pass |
| bitstream | ecppack wrote a bitstream for each of the four seeds |

Full-size occasions match the model on every antenna. Without offsets they reach -41.67 to -41.96
dB (format 0) and -46.35 to -46.45 dB (format 1) against the direct transform, as in release 1.0.
With offsets of +625, -625, +312.5 and -312.5 Hz (format 0) and -625, +625, +100.1 and -100.1 Hz
(format 1) they reach -36.85 to -39.98 dB and -43.95 to -46.35 dB against the direct transform with
each antenna's offset removed. In `relock_full` the link relocked 33.84 us after each return of the
clock, and the pin-to-FIFO latency spread was 4.073 ns against one link cycle of 8.138 ns.

The rate runs served four occasions of each format 10 ms apart with no drop. The 3 ms window of
format 1 replays in 3.7500 ms on both lanes, and the lowest SDRAM efficiency of any phase on either
chip is 95.88 % against the 70 % of the requirements, as in release 1.0.

## Timing

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       178.92 MHz  131.46 MHz   66.24 MHz   91.04 MHz  143.45 MHz  174.98 MHz   PASS
2       177.84 MHz  134.03 MHz   66.76 MHz   91.89 MHz  153.92 MHz  179.89 MHz   PASS
3       167.06 MHz  134.86 MHz   62.38 MHz   96.89 MHz  146.18 MHz  195.85 MHz   PASS
4       171.35 MHz  140.61 MHz   65.24 MHz   98.09 MHz  153.00 MHz  165.51 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

The targets are 122.88, 122.88, 49.152, 60, 125 and 125 MHz, the clocks of release 1.0. Every seed
has no hold violation in nextpnr's min-delay analysis, meets every crossing bound in its routed
delays (1,296 endpoints, SDRAM read crossing 1.90 to 2.32 ns against 5.64 ns, write hand-over 3.04
to 3.29 ns against 4.97 ns) and has every interface pin register in its I/O cell. The figures are
those of run 9b at commit 439a104 (`runs/pnr/run9.md`), whose RTL and flow are those of the
release.

| Clock | Release 1.0, seeds 1 to 4 | Release 1.1, seeds 1 to 4 |
|---|---|---|
| clk_link | 157.70 to 170.79 MHz | 167.06 to 178.92 MHz |
| clk_mem | 133.83 to 143.95 MHz | 131.46 to 140.61 MHz |
| clk_core | 64.81 to 68.14 MHz | 62.38 to 66.76 MHz |
| clk_host | 85.65 to 94.98 MHz | 91.04 to 98.09 MHz |
| clk_eth_tx | 134.03 to 152.23 MHz | 143.45 to 153.92 MHz |
| eth_rxc | 189.54 to 213.81 MHz | 165.51 to 195.85 MHz |

## Logic before and after

`make utilization` (hierarchical Yosys synthesis, LUTs counting a carry cell as two and a
distributed RAM cell as four), at commit 051f4e4 (release 1.0) and at the release commit:

| Unit | LUTs | FFs | EBR | MULT18X18D |
|---|---|---|---|---|
| combine, each, 1.0 | 2,007 | 1,751 | 26 | 12 |
| combine, each, 1.1 | 2,114 | 2,032 | 26 | 18 |
| window sequencer, each, 1.0 and 1.1 | 318, 327 | 357, 389 | 0 | 0 |
| ICI correction, each, 1.0 and 1.1 | 4,967, 5,005 | 4,836, 4,862 | 7 | 16 |
| speed bridge, 1.0 and 1.1 | 4,430, 4,459 | 3,843, 4,075 | 10 | 0 |
| Ethernet output, 1.0 and 1.1 | 2,399, 2,433 | 2,587, 2,665 | 2 | 0 |
| FFT lane, each, 1.0 and 1.1 | 4,478, 4,481 | 6,286 | 18, 20 | 20 |
| whole design, 1.0 (Yosys) | 37,183 | 39,422 | 144 | 96 |
| whole design, 1.1 (Yosys) | 37,567 | 40,410 | 148 | 108 |
| whole design after packing, 1.0 and 1.1 | 37,883, 38,435 | | 144, 148 | 96, 108 |

The two combines grow by 214 LUTs together, 5.3 % against the 2,007 of commit 051f4e4 and 3.0 %
against 2,052, under the tenth of the requirements. The 2,052 of the specification's resource
table are the combine's cells after packing out of context (`make ooc`), which counts carries and
distributed RAM differently. Measured that way the combine grows from 2,052 to 2,211, 7.7 %. The offset logic
itself takes about 179 LUTs per combine (a standalone synthesis of the combine with the core's
parameters gave 2,270 LUTs at 1.0, 2,189 with only the two reductions below, and 2,368 with the
offset). The combine pays part of it back: its phase sums are reduced modulo 24,576 through the
3 x 8,192 form instead of a compare and a subtraction, and its window info sits in distributed RAM.
The multipliers grow by 6 per combine, the two offset phases and the turn of the coefficient. The
four EBR more come from the FFT twiddle ROMs, which left the 36-bit mode. The window sequencer,
correction, bridge and Ethernet output grow because the offsets travel with the descriptor, the
occasion record and the grid header.

## Accuracy

From `python3 -m model.algorithm.offset` (`runs/algorithm/offset.md`), the bit-exact core on the 24
test preambles at -12 and -55 dBFS, four different offsets per occasion, against the direct
transform with each antenna's offset removed. The test of the record reran the -55 dBFS rows in
the release run's pytest.

| Offset | Format 0, -12 dBFS | Format 0, -55 dBFS | Format 1, -12 dBFS | Format 1, -55 dBFS |
|---|---|---|---|---|
| 0 Hz | -41.54 dB | -38.45 dB | -46.34 dB | -41.97 dB |
| +-100 Hz | -41.31 dB | -38.09 dB | -46.25 dB | -41.93 dB |
| +-312.5 Hz | -39.71 dB | -37.33 dB | -45.60 dB | -41.69 dB |
| +-625 Hz | -36.66 dB | -35.32 dB | -43.87 dB | -41.03 dB |
| 625 Hz, setting 10 Hz off | -29.67 dB | -29.31 dB | -25.49 dB | -25.40 dB |
| 625 Hz, setting 50 Hz off | -16.72 dB | -16.72 dB | -11.69 dB | -11.68 dB |
| 625 Hz, setting 100 Hz off | -10.77 dB | -10.77 dB | -5.85 dB | -5.85 dB |

With every offset at zero the model gives the grids of release 1.0 bit for bit on `ci_short`,
`ci_neg`, `core_sat`, `f0_full` and `f1_full` (both models run side by side on each case), and the
RTL matches the model on every scenario of the release run.

## Not part of the release run

* Out-of-context runs (`make ooc`) are not a release step. The six units the change touched were
  run at commit 439a104, whose RTL is that of the release: every one meets the one-third margin at
  seed 1, the combine at 94.87 MHz against 65.5 MHz, and the bridge misses it at seeds 2 and 3
  (`runs/ooc/summary.md`).
* The Murphi models (`make model`) were not run again. The combine pipeline kept its read, write
  and forward distances, renumbered from S6 to S8 and on, and no protocol they model changed.
* The algorithm study and probes were not run again. The offset study was run at the commit of its
  record, and `make test` reran its -55 dBFS rows.
* Clock skew of the global network is in no check, and the interface budgets rest on assumed
  board figures (specification, "Known issues").
