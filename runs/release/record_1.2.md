# Release 1.2

Release 1.2 is commit ee28590. It prepares the design for its first board: the link
lanes are trained one by one on DELAYF cells with offsets of -1, 0 and +1 bit against lane 8, the
SDRAM pins run on the memory clock alone with each chip clock on a DELAYF and a host-started sweep
and memory test, a 36-bit block RAM and an initialised ROM outside the core test the mode on the
board, and the RGMII receive data get DELAYF cells set from a register. Its RTL, constraints and
flow are those of e2715eb. The later commits change the testbench side only: four-hour limits for
the full-size simulations, the top-level testbench built with `-O2`, the CI scenarios started
longest first, the planted faults run beside the other CI steps with longer limits, and a pytest
of the front-end model's late return (`runs/tb/ci_time.md`).

`make release COMMIT=ee28590` cloned the repository into an empty folder, checked out the commit,
found the checkout clean and ran every release step there with a build folder of its own. It
started at 02:29 UTC on 2026-12-23 and ended 2 h 38 min later, on the 15-core machine that also ran
`link_latency` beside it, with the virtual environment of `.ci/run` (NumPy, pytest) first on PATH.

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
synth exit 0, 151 s
test exit 0, 1258 s
pnr-seeds exit 0, 1486 s
netlist-smoke exit 0, 1626 s
rates exit 0, 3144 s
sim-full exit 0, 4693 s
coverage exit 0, 9338 s
release ee2859025b8c802848f1b3e8f6431ac0550957a5: 7 steps passed
```

The run passed. `sim-full` included `link_relock`, cut by the one-hour limit in the first run
below, and `coverage` ran both sets with every scenario passing.

## Earlier runs

| Started | Commit | Result | Cause | Fix |
|---|---|---|---|---|
| 2026-12-22 19:59 UTC, 3 h 15 min | e2715eb | 2 of 7 steps failed | `rate_f0`, `rate_f1` and `link_relock` cut by the 3,600 s limit of `tb/run_tb.sh` beside the other steps (`FAIL rate_f1: simulation (status 124, no summary, 3600 s)`), in `rates` and `sim-full` | four hours for each full-size simulation (`FULL_TIMEOUT`, 6e6a110) |
| 2026-12-23 01:28 UTC, stopped after `make test` | 6939db3 | `make test` failed (1,413 s) | the bridge testbench's main simulation cut at its own 600 s limit (379 s for the whole bench on an idle machine), which failed the unit set and the planted faults' unchanged-copy check (`unit bridge: FAIL (exit 1, 675 s)`, `mutants: 1 of 8 checks fail on the unchanged tree`) | limits of four or more times each check's idle time (ee28590) |

In the first run the other five steps passed, with the same synthesis, timing and netlist figures
as below, and coverage 94.7 % of 5,068 lines. In release 1.1 the `rates` step took 994 s. The
bring-up change slows every top-level simulation, because the front-end model drives nine lanes
through their own delays and the link runs its training logic, and `-O2` takes back about a third.

## Results

| Step | Result |
|---|---|
| `make test` (the CI set) | 1,258 s. Lint, pin plan and interface checks pass (161 ports, 43 interface ports and 1,417 registers); pytest 321 passed; 10 unit testbenches passed (bridge 623 s); top-level CI set 22 passed, 0 failed; four-state run 956 control signals, 0 unknown, planted fault caught; synthesis crossing check 1,120 endpoints through the 24 rows; block RAM mode check 152 blocks, 24 in the 36-bit mode, only the self-test ROM initialised; pack with every interface pin in its I/O cell; planted-fault table 15 passed, 0 failed, every check passing on its unchanged copy |
| `make sim-full` | 29 passed, 0 failed (`link_relock` 3,170 s, `rate_f1` 2,631 s, `rate_f0` 2,096 s the longest): `config_in_flight`, `freq_offset`, `full_f0`, `full_f0_offset`, `full_f1`, `full_f1_offset`, `host_load`, `link_lane8_edge`, `link_reacquire`, `link_relock`, `link_skew_early`, `link_skew_half`, `link_train_cut`, `mem_reset_window`, `outages_full`, `rate_f0`, `rate_f1`, `relock_full`, `trace`, the four `sdram_corner_tco*` scenarios of the full set and the five `sdram_sweep_tco*` scenarios |
| `make rates` | both passed (`rate_f0` 2,505 s, `rate_f1` 2,980 s, `check_rates: 2 passed, 0 failed`) |
| `make pnr-seeds` | seeds 1, 3 and 4 meet every clock and hold, seed 2 misses `clk_mem`, see below |
| `make coverage` | 94.7 % of 5,068 RTL lines against 90 % (`lnk_train.v` 95.1 %, `eth_mdio.v` 45.5 % lowest), every scenario of both sets passed under coverage |
| `make netlist-smoke` | 8 testbench checks and 16 grids of `normal` on the synthesized netlist pass (simulation 383 s) |
| bitstream | ecppack wrote a bitstream for each of the four seeds |

### Link

| Scenario | What it shows | Result |
|---|---|---|
| `link_skew` | lane skews of 0 to 1.9 ns, the clock at lane 8's centre, one training run; every lane's window, tap and offset read back equal to the model | passed |
| `link_skew_half` | the same with the clock half a bit off, found by one hunt step | passed |
| `link_skew_early` | the clock 600 ps early | passed |
| `link_lane8_edge` | lane 8's own edge inside the range it scans with lock held (B1) | passed |
| `link_reacquire` | lock 33.85 us and the next window 642 us after the clock's return, training again in between, against 1 ms | passed |
| `link_untrained` | training required before an arm, the flag in the grid header | passed |
| `link_train_cut` | a window that meets a training frame cut and counted | passed |
| `link_relock` | four relocks with and without training, latency in every lock | passed, spread 4.070 ns against 8.138 ns |
| `relock_full` | ten relocks, latency spread 4.073 ns against 8.138 ns | passed |

`link_skew_half` failed on the release 1.1 design with no lock at all (`runs/link/record.md`).
`link_latency` is not a release step. It passed at commit 5251360, the same RTL (`runs/link/record.md`).

Latency from pin to capture FIFO write, as `check_latency.py` measured it in every lock (minimum
and maximum per lock), against one link cycle of 8.138 ns:

| Run | Locks | Pin to aligner | Aligner to FIFO | Pin to FIFO | Spread |
|---|---|---|---|---|---|
| `relock_full`, release run | 11 | 82.399 to 86.475 ns | 8.138 to 8.139 ns | 90.541 to 94.614 ns | 4.073 ns |
| `link_relock`, release run | 5 | 82.678 to 86.748 ns | 8.138 to 8.139 ns | 90.816 to 94.887 ns | 4.070 ns |
| `link_latency`, commit 5251360 | 21 | 82.678 to 88.783 ns | 8.138 to 8.139 ns | 90.816 to 96.921 ns | 6.105 ns |

Pin to aligner steps by one bit period (2.035 ns) with lane 8's slip. `relock_full` comes back at
two slips and `link_relock` at three, and `link_latency` reaches all four.

### SDRAM

All six corners (clock to pad 3.5, 4.5 and 5.5 ns, tAC 5.0 and 6.0 ns) passed bit-exact at the
budget's setting, and the sweeps of all six corners (`sdram_sweep` and the five
`sdram_sweep_tco*` scenarios) found both chips' edges within 3 taps of `tb/scripts/sdram_window.py`.
The memory test found the planted stuck bit and short (`sdram_memtest_stuck`,
`sdram_memtest_short`). The corner that fails on the release 1.1 structure (5.5 ns, tAC 6.0 ns) is
recorded in `runs/sdram/record.md`.

### Rates

In `make rates`, four occasions of each format 10 ms apart were served with no drop.
The 1 ms window of format 0 replays in 1.2500 ms and the 3 ms window of format 1 in 3.7500 ms on
both lanes, and the lowest SDRAM efficiency of any phase on either chip is 95.80 % against the 70 %
of the requirements, as in release 1.1.

```
  window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)
  1 92160 3.0040 9.9990 8.7958 3.7500,3.7500 2.0475,2.0475
  4 92160 3.0040 - - 3.7500,3.7500 2.0475,2.0475
check_rates: 2 passed, 0 failed
```

### Accuracy

Full-size occasions match the model on every antenna: -41.67 to -41.96 dB (format 0) against the
direct transform and, with offsets of +625, -625, +312.5 and -312.5 Hz, -36.85 to -39.98 dB against
the transform with each antenna's offset removed, as in release 1.1.

## Timing

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       146.84 MHz  146.93 MHz   65.34 MHz   89.43 MHz  147.60 MHz  206.87 MHz   PASS
2       144.70 MHz  114.59 MHz   66.26 MHz   92.17 MHz  148.10 MHz  181.42 MHz   FAIL (exit 1)
3       155.33 MHz  137.87 MHz   61.68 MHz  102.06 MHz  147.69 MHz  184.43 MHz   PASS
4       157.63 MHz  137.85 MHz   66.76 MHz   92.15 MHz  146.20 MHz  193.24 MHz   PASS
pnr-seeds: committed seed 1 and seeds 3, 4 meet every clock and hold: PASS
```

The targets are 122.88, 122.88, 49.152, 60, 125 and 125 MHz, the clocks of release 1.0 and 1.1.
The figures equal those of `runs/pnr/run10.md` (commit baa2f4e, the same RTL and flow). Seed 2's
worst `clk_mem` path is a link capture FIFO's read enable, five LUTs from the read counter to the
block RAM's clock enable.

| Clock | Release 1.1, seeds 1 to 4 | Release 1.2, seeds 1 to 4 |
|---|---|---|
| clk_link | 167.06 to 178.92 MHz | 144.70 to 157.63 MHz |
| clk_mem | 131.46 to 140.61 MHz | 114.59 to 146.93 MHz |
| clk_core | 62.38 to 66.76 MHz | 61.68 to 66.76 MHz |
| clk_host | 91.04 to 98.09 MHz | 89.43 to 102.06 MHz |
| clk_eth_tx | 143.45 to 153.92 MHz | 146.20 to 148.10 MHz |
| eth_rxc | 165.51 to 195.85 MHz | 181.42 to 206.87 MHz |

## Logic before and after

`make utilization` at commit e2715eb (RTL of the release), against the release 1.1 record:

| Unit | LUTs, 1.1 and 1.2 | FFs, 1.1 and 1.2 | EBR, 1.1 and 1.2 | MULT18X18D |
|---|---|---|---|---|
| link receiver | 2,780, 7,183 | not recorded, 5,652 | 8, 10 | 0 |
| speed bridge | 4,459, 6,049 | 4,075, 5,382 | 10, 10 | 0 |
| host register bridge | not recorded, 1,202 | not recorded, 2,022 | 0, 2 | 0 |
| Ethernet output | 2,433, 2,409 | 2,665, 2,687 | 2, 2 | 0 |
| whole design (Yosys) | 37,567, 43,659 | 40,410, 44,862 | 148, 152 | 108, 108 |
| whole design after packing | 38,435, 45,019 | | 148, 152 | 108, 108 |

The core units change only where the combine's turn and product rounding now share one saturation
function (2,114 to 2,107 LUTs per combine). The link receiver grows by the tap controller, the per-lane history
and error counts and the eye maps (two EBR). The bridge grows by the chip clock sweep and the
memory test engine. The host bridge gains the self-test RAM and ROM (two EBR). Out of context, the
link and the bridge miss the one-third margin on some seeds (`runs/ooc/summary.md`).

## Not part of the release run

* `link_latency` (by name, 14,289 s) ran on its own beside the release run and passed.
  `make sdram-memtest` (the whole address range) was not run.
* Out-of-context runs are not a release step. They were run on the release RTL for the four
  changed units (`runs/ooc/summary.md`).
