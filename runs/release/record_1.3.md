# Release 1.3

Release 1.3 is commit 8b0df30. It serves long preamble format 3, the format of high-speed cells
(839 tones at 5 kHz, four repetitions of 6,144 samples in the 24,576-sample sequence of format 0,
3,168-sample prefix). Format 3 takes the window, second pass and window list of format 0, its own
combine weights in classes 8 to 15 and its own three correction rows, and the bin buffers keep 320
bins for its 24-block band. Format 2 stays a format drop. The release also registers the link FIFO
read enable that seed 2 of release 1.2 missed on, lets the SDRAM models store every row with a
memory test for every stuck and shorted address and bank line, and moves the front-end model's
inverted restart edge off the first bit.

`make release COMMIT=8b0df30` cloned the repository into an empty folder, checked out the commit,
found the checkout clean and ran every release step there with a build folder of its own. It
started at 09:17 UTC on 2026-12-23, with the virtual environment of `.ci/run` (NumPy, pytest)
first on PATH, on the 15-core machine that also ran two out-of-context runs and two utilization
syntheses beside it in the first hour, and the long line-fault simulations of another tree.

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
synth exit 0, 135 s
test exit 0, 1942 s
netlist-smoke exit 0, 2403 s
rates exit 0, 4599 s
pnr-seeds exit 0, 4766 s
coverage exit 0, 6055 s
sim-full exit 0, 4151 s
release 8b0df30d846894a932e56b4935be4b9a9f43833f: 7 steps passed
```

The run passed all seven steps and ended about 1 h 50 min after it started. The pnr-seeds step passed with seed 2 stopped by hand, as described under Timing.

## Results

| Step | Result |
|---|---|
| `make test` (the CI set) | 1,942 s. Lint, pin plan and interface checks pass (43 interface ports, 1,422 registers); pytest 364 passed; 11 unit testbenches passed (bridge 925 s, `core_f3` new); top-level CI set 44 passed, 0 failed (`ci_f3_short` 232 s, `ci_f3_offset` 228 s, 20 line-fault memory tests); four-state run 949 control signals, 0 unknown, planted fault caught; crossing check 1,120 endpoints through the 24 rows; block RAM mode check 160 blocks, 32 in the 36-bit mode, only the self-test ROM initialised; pack with every interface pin in its I/O cell; planted-fault table 16 passed, 0 failed (row 19 in the format 3 combine among them) |
| `make sim-full` | 50 passed, 0 failed (`link_relock` 3,936 s, `link_train_cut` 2,200 s, `outages_full` 1,822 s the longest); the eight format 3 scenarios and 15 line-fault memory tests of A5 to A9 among them |
| `make rates` | three passed (`rate_f0` 3,733 s, `rate_f1` 4,408 s, `rate_f3` 3,694 s, `check_rates: 3 passed, 0 failed`) |
| `make pnr-seeds` | seeds 1, 3 and 4 meet every clock and hold, seed 2's placer did not converge and was stopped by hand, see below |
| `make coverage` | 94.8 % of 5,113 RTL lines against 90 %, every scenario of both sets passed under coverage; no line of the format 3 logic is left uncovered (`combine.v` 98.5 %, `bin_buffer.v` 100 %, `core_regs.v` 94.0 %, `ici.v` 93.3 %, `window_seq.v` 79.8 %) |
| `make netlist-smoke` | passed (2,403 s in the release run) |
| bitstream | ecppack wrote a bitstream for seeds 1, 3 and 4 |

### Format 3

Full-size format 3 occasions are bit-exact with the model on all four antennas:

| Scenario | What it shows | Result |
|---|---|---|
| `f3_full` | a full-size occasion, four preambles | -41.43 to -53.88 dB against the direct transform at `12 band_start + 48 + 4 k`, equal to the model |
| `f3_offset` | offset registers at both ends of their range (-4,096 and 4,095) | -37.57 to -41.59 dB against the transform with each antenna's offset removed, equal to the model |
| `f3_mixed` | formats 0, 3, 1 and 3 in turn, both banks loaded with formats 0 or 1 and 3 | 64 grid checks passed, `ROWS_LOADED` 0xF |
| `f3_alternate` | formats 0 and 3 alternating on one bank (F2) | 64 grid checks passed, bit-exact |
| `f3_no_rows` | a format 3 occasion on a bank without format 3 rows | counted in `NO_ROWS`, the next occasion served |
| `f3_band_refused` | format 3 band starts outside -1,016 to 728 | counted in `BAND_REFUSED`, the next occasion served |
| `format2_drop` | a format 2 schedule | counted in `DROP_FORMAT` |
| `f3_load` | a host-loaded format 3 file of 30,720 frames (F1) | served with the format 0 second pass, -41.43 to -53.88 dB |
| `ci_f3_short`, `ci_f3_offset` | short format 3 captures, with offsets (CI) | bit-exact |

The short captures of `f3_mixed`, `f3_alternate` and `f3_no_rows` end inside the sequence, so their
grids are judged bit-exact against the model only.

### Formats 0 and 1

Full-size occasions match the model on every antenna as in release 1.2: -41.67 to -41.96 dB (format 0) and -46.35 to -46.45 dB (format 1) against the direct transform, and with offsets removed -36.85 to -39.98 dB (format 0) and -43.95 to -46.35 dB (format 1). `link_relock` kept its pin-to-FIFO spread at 4.070 ns against 8.138 ns.

### Rates

In `make rates`, four occasions of each of formats 0, 1 and 3 10 ms apart were served with no drop.
The 1 ms windows of formats 0 and 3 replay in 1.2500 ms and the 3 ms window of format 1 in 3.7500 ms
on both lanes, and the lowest SDRAM efficiency of any phase on either chip is 95.80 % against the
70 % of the requirements, as in release 1.2.

```
build/tb_rates/scenarios/rate_f3/rates.log
  window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)
  1 30720 1.0042 9.9995 3.2246 1.2500,1.2500 0.9759,0.9759
  4 30720 1.0042 - - 1.2500,1.2500 0.9759,0.9759
check_rates: 3 passed, 0 failed
```

The rate scenarios now run by name in `make rates` only, so `sim-full` and `coverage` no longer
repeat them.

### SDRAM

Line faults A5 to A9 (stuck low, stuck high and shorted to the next line), in the full set: all 15 passed, 83 to 1,050 s each.
A0 to A4 and BA0, BA1 ran in the CI set. A10 to A12 (`make sdram-lines`) were not part of the
release run, see below.

## Timing

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       165.10 MHz  132.82 MHz   64.72 MHz   94.94 MHz  134.97 MHz  191.06 MHz   PASS
2                -           -           -           -           -           -   FAIL (exit 1) (no clk_link line; ...)
3       154.32 MHz  135.57 MHz   67.88 MHz   92.49 MHz  152.81 MHz  188.47 MHz   PASS
4       160.08 MHz  133.78 MHz   68.49 MHz   92.79 MHz  148.68 MHz  162.84 MHz   PASS
pnr-seeds: committed seed 1 and seeds 3, 4 meet every clock and hold: PASS
```

The targets are 122.88, 122.88, 49.152, 60, 125 and 125 MHz, the clocks of every earlier release.
Seed 2's static placer held its block RAM overlap at 18.1 % for about 13,000 iterations and 80
minutes, while the other seeds finished place and route in 34 to 40 minutes. We stopped that
process by hand 85 minutes after it started, so the step ended with seed 2 failed and unreported.
On the working tree of 08:13 the same day, before the core's last two timing fixes, all four seeds
met every clock, seed 2 at 126.55 MHz on `clk_mem` against its 114.59 MHz in release 1.2
(`runs/pnr/run11.md`). `flow/pnr.sh` sets no limit on the placer.

| Clock | Release 1.2, seeds 1, 3, 4 | Release 1.3, seeds 1, 3, 4 |
|---|---|---|
| clk_link | 146.84 to 157.63 MHz | 154.32 to 165.10 MHz |
| clk_mem | 137.85 to 146.93 MHz | 132.82 to 135.57 MHz |
| clk_core | 61.68 to 66.76 MHz | 64.72 to 68.49 MHz |
| clk_host | 89.43 to 102.06 MHz | 92.49 to 94.94 MHz |
| clk_eth_tx | 146.20 to 147.69 MHz | 134.97 to 152.81 MHz |
| eth_rxc | 184.43 to 206.87 MHz | 162.84 to 191.06 MHz |

## Logic before and after

`make utilization` at commit ee28590 (release 1.2) and at 8b0df30:

| Unit | LUTs, 1.2 and 1.3 | FFs, 1.2 and 1.3 | EBR, 1.2 and 1.3 | MULT18X18D |
|---|---|---|---|---|
| link receiver | 7,183, 7,177 | 5,652, 5,654 | 10, 10 | 0 |
| speed bridge | 6,049, 6,063 | 5,382, 5,386 | 10, 10 | 0 |
| bin buffer (each of 4) | 103, 180 | 65, 69 | 1, 3 | 0 |
| rotate and combine (each of 2) | 2,107, 2,175 | 2,032, 2,060 | 26, 26 | 18 |
| ICI correction (each of 2) | 5,005, 5,024 | 4,863, 4,867 | 7, 7 | 16 |
| window sequencer (each of 2) | 334, 339 | 390, 390 | 0, 0 | 0 |
| core registers | 729, 856 | 680, 760 | 2, 2 | 0 |
| whole design (Yosys) | 43,659, 44,318 | 44,862, 45,286 | 152, 160 | 108, 108 |
| whole design after packing | 45,019, 45,707 | | 152, 160 | 108, 108 |

The bin buffers grow from one block to three each, so a lane uses 32 EBR against the 28 the
requirements give it and the design 160 against their estimate of 150 (review row F5). Slots of
512 words would have taken 164. The combine grows by the format 3 counters and the slot address,
the core registers by the two shifts, the rows-loaded flags and the two refusal counters. The
link and bridge change by the FIFO read and the format select only. Out of context every changed
core unit meets the one-third margin, and the bridge's `clk_mem` and the link's `clk_link` still
miss it (`runs/ooc/summary.md`).

## Not part of the release run

* `make sdram-lines` (A10 to A12, 50 minutes to two hours each) passed on a tree with this
  release's SDRAM models, memory test and bridge but an earlier core and `async_fifo`, not on the
  release commit. `make sdram-memtest` (the whole range) was not run. `link_latency` was not run
  on this release.
* Out-of-context runs are not a release step. They ran on the release RTL for the changed units
  (`runs/ooc/summary.md`).
* After the release run, a clean clone of 8b0df30 ran `.ci/run` with an empty HOME in 864 s on the
  otherwise idle machine. `make test` took 1,942 s in the release run beside the other steps,
  against 1,258 s for release 1.2, because the CI set grew from 22 to 44 scenarios.
