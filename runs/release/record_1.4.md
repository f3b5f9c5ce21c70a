# Release 1.4

The release 1.4 candidate is commit 8860002. It serves up to eight PRACH occasions side by side in
frequency in one window (msg1-FDM of 1, 2, 4 or 8). The bridge replays the captured window once
per occasion, each with a descriptor that carries the occasion index, `log2 M` and the occasion's
13-bit band, and every counter counts occasions. It also makes `ROWS_LOADED` wait for every row's
last word and gives the place and route flow a placer time limit.

`make release COMMIT=8860002` cloned the repository into an empty folder, checked out the commit,
found the checkout clean and ran every release step there with a build folder of its own. It
started at 16:40 UTC on 2026-12-23 with the virtual environment of `.ci/run` (NumPy, pytest) first
on PATH, on the 15-core machine. A first release run of commit 9fa2442 was stopped after 56
minutes, because a clean-clone CI run and a memory test beside it had raised the load to 50 to 70
and the mutant runner's bridge checks (the unchanged copy and faults 14, 18 and 20) hit their
1,800 s limit in `make test`. Commit 8860002 adds only a stop at the bridge testbench's 40th error,
so a looping fault ends in minutes.

| Tool | Version |
|---|---|
| Yosys | 0.69+post (v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| ecppack | Project Trellis 1.4-12-ge821bcb |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11.7 |

```
synth exit 0, 182 s
test exit 0, 2435 s
netlist-smoke exit 0, 3026 s
pnr-seeds exit 0, 5244 s
```

Synthesis ran first, alone, and the other six steps ran side by side on its netlist. The run had
not ended 2 h 35 min after it started, when this record landed, and the landing stopped it. Four
steps had passed. `make rates` had passed four of its seven scenarios, `make sim-full` 39 of its 60
(after the 46 of the CI set in `make test`) and `make coverage` 83 of its 106, with no scenario
failed. The release run of 1.4 is open.

## Results

| Step | Result |
|---|---|
| `make test` (the CI set) | 2,435 s. pytest 402 passed; 13 unit testbenches passed (`core_fdm` and `core_f3_fdm` new); top-level CI set 46 passed, 0 failed (`fdm_cut` 622 s, `fdm_short` 341 s); four-state run 949 control signals, 0 unknown, planted fault caught; crossing check 1,132 endpoints through the 24 rows; block RAM mode check 160 blocks, 32 in the 36-bit mode; pack with every interface pin in its I/O cell; planted-fault table 17 passed, 0 failed (row 20 in the occasion loop among them) |
| `make netlist-smoke` | passed (3,026 s) |
| `make pnr-seeds` | all four seeds placed, routed and reported, and every seed meets every clock and hold (`runs/pnr/run13.md`) |
| `make rates` | not finished: `rate_f0` 4,671 s, `rate_f1` 5,872 s, `rate_f3` 4,834 s and `rate_f0_fdm4` 5,415 s passed; `rate_f0_fdm8`, `rate_f1_fdm2` and `rate_f0_fdm8_busy` were still running after 2 h 25 min |
| `make sim-full` | not finished: 39 of 60 passed, none failed, `link_relock` 5,604 s the longest; eight of the ten new occasion scenarios among them |
| `make coverage` | not finished: 83 of 106 scenarios passed under coverage, none failed, no coverage figure |

### Occasions

Full-size windows of several occasions, bit-exact with the model on all four antennas and every
occasion, with each antenna's sum at -12.01 dBFS:

| Scenario | What it shows | Result |
|---|---|---|
| `fdm_f0_full` | format 0, `M` = 8 from band start 800, occasions 4 to 7 wrapped modulo 2,048, offsets of 625 and -312.5 Hz on two antennas | -36.56 to -37.08 dB per occasion against the direct transform with the offsets removed, 194 grid checks |
| `fdm_f3_full` | format 3, `M` = 4 from -576, offset registers at 4,095 and -4,096 on two antennas | -39.43 to -39.51 dB per occasion |
| `fdm_f1_full` | format 1, `M` = 2 from -36 | -43.91 and -43.94 dB |
| `fdm_f3_refused8` | format 3, `M` = 8 from 0 (G1) | occasions 0 to 2 served (-52.95 to -53.59 dB), 3 to 7 in `BAND_REFUSED` |
| `fdm_f3_refused4` | format 3, `M` = 4 from 500 (G1) | occasion 0 served (-53.49 dB), 1 to 3 in `BAND_REFUSED` |
| `fdm_modes` | `M` of 8, 1 and 2 in turn, written while armed | passed |
| `fdm_core_reset` | a core reset in occasion 2 of 4 | `DROP_RESET` 2, the next window served |
| `fdm_cut`, `fdm_short` (CI) | a core reset in occasion 1 of 4, two short occasions | passed |
| `fdm_mem_reset` | a memory-side reset in a replay of several occasions | passed |

`fdm_outage` and `fdm_load` had not finished in the release run. Both passed on the same RTL and
scenarios (RTL of 36a50cb, scenarios of 145351d) before it.

### Rates

```
rate_f0_fdm4/rates.log (4 occasions per window, 10 ms)
  window frames occasions capture_ms period_ms rearm_ms margin_us busy_ticks
  1 30720 4 1.0042 9.9995 9.9158 83.9 0
  2 30720 4 1.0042 9.9995 9.9158 83.9 0
  3 30720 4 1.0042 9.9995 9.9158 83.9 0
  smallest margin before the next tick: 83.9 us after window 3
rate_f0/rates.log (1 occasions per window, 10 ms)
  1 30720 1 1.0042 9.9995 3.2246 6775.1 0
rate_f1/rates.log (1 occasions per window, 10 ms)
  1 92160 1 3.0040 9.9990 8.7958 1203.6 0
```

Four format 0 occasions every 10 ms leave 83.9 us before the next tick with the front end 50 ppm
fast, every pass of every occasion takes 1.2500 and 0.9759 ms, and the lowest SDRAM efficiency of
any phase is 95.79 %. One occasion per window gives release 1.3's figures (3.2245 and 8.7958 ms
from frame n to the next arm, passes of 1.2500 and 3.7500 ms). The other three occasion rate runs
passed on the same RTL and scenarios before the release run (`runs/tb/rates.md`).

## Timing

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       160.98 MHz  134.44 MHz   72.10 MHz   87.83 MHz  128.12 MHz  190.66 MHz   PASS
2       156.59 MHz  133.73 MHz   74.47 MHz   99.98 MHz  132.77 MHz  199.44 MHz   PASS
3       162.39 MHz  131.16 MHz   68.44 MHz   88.18 MHz  137.63 MHz  200.32 MHz   PASS
4       152.86 MHz  137.19 MHz   66.20 MHz   88.01 MHz  148.43 MHz  171.97 MHz   PASS
pnr-seeds: committed seed 1 and seeds 2, 3, 4 meet every clock and hold: PASS
```

Placement took 20 to 22 minutes under the 45-minute `PLACE_TIMEOUT`. 45,973 LUTs of 83,640, 160
EBR of 208 and 108 multipliers of 156 after packing.

## Logic before and after

`make utilization` at commit 8b0df30 (release 1.3) and at 8860002:

| Unit | LUTs before | LUTs after | FFs before | FFs after | EBR | Multipliers |
|---|---|---|---|---|---|---|
| Speed bridge with two SDRAM controllers | 6,063 | 6,256 | 5,386 | 5,477 | 10 | 0 |
| Window sequencer (each) | 339 | 327 | 390 | 395 | 0 | 0 |
| Core registers | 856 | 898 | 760 | 790 | 2 | 0 |
| ICI correction (each) | 5,021, 5,024 | 5,032, 5,033 | 4,867 | 4,872 | 7 | 16 |
| Phase rotate and coherent combine (each) | 2,175 | 2,171 | 2,060 | 2,060 | 26 | 18 |
| Ethernet output | 2,418 | 2,428 | 2,689 | 2,719 | 2 | 0 |
| Whole design (Yosys, before packing) | 44,318 | 44,562 | 45,286 | 45,457 | 160 | 108 |

No block RAM or multiplier was added. The header FIFO of the Ethernet output grows from 130 to 135
bits in distributed RAM.

## Not run or not finished

* The release run did not end (above), so `make sim-full`, `make coverage` and three rate scenarios
  have no verdict at this commit.
* `make sdram-memtest` and `make sdram-lines` were started on 8860002 beside the release run at low
  priority and stopped after 1 h 34 min, unfinished, to give the release run the machine.
* `link_latency` was not run.
* No clean-clone `.ci/run` was timed on an idle machine. A clean clone of 0700d8e ran it in 3,211 s
  at load 50 to 70 and failed on the mutant runner's limit, the cause of the stop above.
