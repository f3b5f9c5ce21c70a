# Rate runs: back-to-back full-size occasions

In the release run of release 1.0 (commit 051f4e4, `runs/release/record.md`) both rate scenarios
passed with the same replay times (3.7500 ms for the 3 ms window) and every phase at 95.88 %
efficiency or better, after the SDRAM write path gained a register stage.

`make rates` at the commit of the rate runs change (Verilator 5.046, `--binary --timing`, the two scenarios
side by side on a shared machine). It runs `rate_f0` and `rate_f1` through `tb/run_tb.sh`, then
`tb/scripts/check_rates.py` on the rate log that `tb_top` writes with `+rates`.

Each scenario holds four occasions of the longest window of its format in consecutive radio frames
(`SCHED_CTRL` period 1 radio frame, offset 0), written once as a schedule and re-armed by the bridge
itself. The front end runs 50 ppm (format 0) or 100 ppm (format 1) fast, so the period is slightly
below 10 ms. The board oscillator has no offset, so the core and memory clocks are nominal. The
enable is cleared inside the fourth capture so that no fifth tick falls while the last grids leave.

## Results

Both scenarios pass in `run_tb.sh`: every grid bit-exact against the model, the grids rebuilt from
the packets, and every counter as expected (`OCC_COUNT` and `WIN_COUNT` 4, `LNK_WINDOWS` 4, all
drop counters, `LNK_OCC_BUSY`, `LNK_OVF`, `CORE_ERRORS`, `OCC_DROPPED` and `ETH_TX_CUT` 0).

```
PASS rate_f0 (819 s)
PASS rate_f1 (957 s)
2 passed, 0 failed
```

| Figure | Derived | Format 0 | Format 1 |
|---|---|---|---|
| occasions, periods between them | | 4, 3 | 4, 3 |
| period between window opens | 10 ms | 9.9995 ms | 9.9990 ms |
| capture phase (`CAPTURE` and `CLOSE`) | 1.00 ms, 3.00 ms | 1.0042 ms | 3.0040 ms |
| replay pass 0 at the port, limit 80 % of real time | 1.2500 ms, 3.7500 ms | 1.2505 ms | 3.7509 ms (lane 0), 3.7510 ms (lane 1) |
| replay pass 1 at the port | 0.9759 ms, 2.0475 ms | 0.9763 ms | 2.0484 ms |
| frame n to the next arm | 3.23 ms, 8.80 ms | 3.2255 ms | 8.7978 ms |
| grids against the direct transform | | -41.67 to -41.96 dB | -46.35 to -46.45 dB |

The SDRAM figures are the same on both chips and in every window to within 0.03 %. Efficiency is
data words over held cycles, where the channel is held while its controller has a request waiting,
is away from idle or still has read words to return. Duty is held cycles over the cycles of the
phase.

| Phase | Words per chip | Held cycles | Refreshes | Efficiency | Duty |
|---|---|---|---|---|---|
| format 0 capture | 61,440 | 63,504 | 136 | 96.75 % | 51.5 % |
| format 0 replay pass 0 | 61,440 | 64,003 | 170 | 96.00 % | 41.8 % |
| format 0 replay pass 1 | 47,968 | 49,988 | 133 | 95.96 % | 41.7 % |
| format 1 capture | 184,320 | 190,530 | 410 | 96.74 % | 51.6 % |
| format 1 replay pass 0 | 184,320 | 192,003 | 512 | 96.00 % | 41.7 % |
| format 1 replay pass 1 | 100,640 | 104,832 | 279 | 96.00 % | 41.6 % |

At 96.0 % a chip sustains 471.9 MB/s, and the pair 944 MB/s, against the 688 MB/s (70 %) of the
requirements. A capture page costs exactly 519 cycles (63,504 = 61,440 + 120 x 7 + 136 x 9), as
derived. The efficiency is below the 97.6 % of a continuous write stream because every refresh of
the phase is charged to the channel, also those that fall while it waits for the next page.

Lines from `check_rates.py` for the first format 1 window:

```
window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)
1 92160 3.0040 9.9990 8.7978 3.7509,3.7510 2.0484,2.0484
window phase chip words held busy refreshes phase_cycles efficiency duty sustained_MB/s
1 capture A 184320 190530 190530 410 369129 96.74% 51.62% 475.5
1 replay0 A 184320 192003 191088 512 460212 96.00% 41.72% 471.9
1 replay1 A 100640 104832 104333 279 251710 96.00% 41.65% 471.9
```

## Miss: replay passes 0.03 % slow

Every replay pass is longer than its length at 80 % of real time, so `check_rates.py` fails both
logs and `make rates` ends with status 1. The 3 ms window replays in 3.7509 ms against 3.75 ms.

```
FAIL window 1 lane 0 pass 0: 3.7509 ms against 3.7500 ms, 0 cycles starved and 46 stalled
```

The replay FIFO never runs empty inside a pass. The core holds `rp_ready` low for two cycles after
each window, because `window_seq` stalls while `entry_valid` is low and the next list entry takes
two cycles to fetch. That is 2 x 23 = 46 cycles in format 1 pass 0 and 2 x 22 = 44 in pass 1 (its
last window is the last of the list), and 24 and 20 in format 0. Lane 1 takes one cycle more in
pass 0 of both formats, which was not traced. All 32 failures of the two logs are of this kind. The slip costs under 1 us of the 1.2 ms between the re-arm and the next occasion, so the
period is not at risk. Fetching the next entry while the current window is fed would remove the
stall. The next section records that change.

## Fix: list prefetch in the window sequencer

`window_seq` now copies the mask, class, `t_w`, tag and last flag of an entry into a window register
when the window starts, and requests the next entry on the following cycle. The fetch is done long
before the 4,096th word of the window, so the entry of the next window is held at the boundary and
the stall condition (no window open, `entry_valid` low, list not done) no longer arises inside a
pass. Only the first entry of an occasion is still fetched after the descriptor, ahead of the first
`sow`. The list store arbitration in `core_regs` is unchanged.

Lane 1 had the same two cycles per window plus one. The likely cause is that both lanes ended their
first window on the same cycle and asked for the store together, so lane 1 was served a cycle
behind lane 0 and ran one cycle behind it from then on. This was not traced in the old design.
With the prefetch a wait for the other lane falls inside the window, and both lanes now show no
stalled cycle.

`make rates` at the commit of this change passed with status 0. Both scenarios pass in
`run_tb.sh` with every grid bit-exact (`check_grids: 80 passed, 0 failed` in each), and the grids
against the direct transform are unchanged (-41.67 to -41.96 dB and -46.35 to -46.45 dB).

```
PASS rate_f0 (766 s)
PASS rate_f1 (924 s)
2 passed, 0 failed
replay 1 lane 0 pass 0 start_ns 7269609.2 ns 3750000.0 words 184320 cycles 184320 starved 0 stalled 0
replay 1 lane 1 pass 0 start_ns 7269609.2 ns 3750000.0 words 184320 cycles 184320 starved 0 stalled 0
window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)
1 92160 3.0040 9.9990 8.7958 3.7500,3.7500 2.0475,2.0475
check_rates: 2 passed, 0 failed
```

Every pass of the eight occasions has as many cycles as words on both lanes, with 0 starved and
0 stalled, 16 of 16 replay lines in each log.

| Figure, first window | Limit | Before, format 0 | After, format 0 | Before, format 1 | After, format 1 |
|---|---|---|---|---|---|
| pass 0 (lane 0, lane 1) | 1.2500 ms, 3.7500 ms | 1.2505 ms | 1.2500, 1.2500 ms | 3.7509, 3.7510 ms | 3.7500, 3.7500 ms |
| pass 1 | 0.9759 ms, 2.0475 ms | 0.9763 ms | 0.9759 ms | 2.0484 ms | 2.0475 ms |
| stalled cycles in pass 0 (lane 0) | 0 | 24 | 0 | 46 | 0 |
| frame n to the next arm | | 3.2255 ms | 3.2245 ms | 8.7978 ms | 8.7958 ms |
| `check_rates.py` | | fail | pass | fail | pass |

The SDRAM efficiency of the replay phases stays within 0.03 % of the table above (95.96 to
96.02 %).

The other checks were run on the same sources.

| Check | Result |
|---|---|
| `python3 scripts/lint_core.py`, `bash scripts/lint_rtl.sh` | pass, lint core and top clean |
| `python3 tb/unit/ici/run_core.py --case ci_short --scenario 0` to `3` | pass, 4, 6, 8 and 6 grids compared |
| `python3 tb/unit/ici/run_core.py --case core_sat` (scenario 3) | pass, 6 grids compared |
| `bash tb/run_units.sh` | 9 passed, 0 failed (combine and both core benches among them) |
| `TB_JOBS=3 bash tb/run_tb.sh ci` | 16 passed, 0 failed |
| `bash flow/ooc.sh window_seq`, seed 1 | 92.52 MHz against 65.5, 361 LUTs, 357 FFs |

Out of context the same command on a copy of the sources with the old sequencer gave 85.11 MHz,
379 LUTs and 313 FFs, so the window register costs 44 flip-flops. The worst path now ends on the enable of that
register (10.81 ns, 2.75 ns logic and 8.06 ns routing). Seeds 2 and 3 were not run, and the whole
design was not placed and routed with this change.

## Build and wall time

The stimulus of both scenarios builds in 66 s (989,056 and 1,142,656 frames, frame files of 53 and
62 MB). Most of it is the model's link receiver, 5.4 s per format 1 occasion, while the grid of an
occasion takes 0.3 s, so the builder was left as it is and computes every occasion. The
simulations ran at 43 and 46 us of simulated time per second, 35 ms in 816 s and 44 ms in 953 s.
An earlier run of the same scenarios, before the starved and stalled counts were added to the
probe, gave the same figures to the last digit of the log.

## Not checked

* The rates are measured with nominal core and memory clocks only. A board oscillator below its
  frequency lengthens the replay in proportion.
* The 70 % limit is judged per phase. Capture and replay never overlap in these runs, and a host
  load was not part of them.
* Refresh spacing is checked by the SDRAM models, not by `check_rates.py`.

## At commit 29a46d1

`make rates` was run again on the final RTL of this round (the SDRAM pad changes and the 12-tap
clock delay included): `check_rates: 2 passed, 0 failed`. Pass 0 of the 3 ms window replays in
3.7500 ms on both lanes in all four format 1 occasions, and every capture and replay phase moves
its data at 95.96 to 96.75 % efficiency.

## Frequency-multiplexed occasions

Four more scenarios run in `make rates` on the RTL of commit 36a50cb (scenarios of 145351d), each
by name beside the others on a machine at load 12 to 58. Each holds four windows, every one with
`M` occasions replayed back to back, and the front end runs 50 ppm (format 0) or 100 ppm
(format 1) fast. `check_rates.py` takes the occasion count, the period and the ticks per window.

| Scenario | Windows | Busy, frame n to the next arm | Margin before the next tick | Lowest efficiency | Time |
|---|---|---|---|---|---|
| `rate_f0_fdm4`, `M` 4 every 10 ms | 4, no drop | 9.9158 ms | 83.9 us | 95.79 % | 3,436 s |
| `rate_f0_fdm8`, `M` 8 every 20 ms | 4, no drop | 18.8374 ms | 1,161.7 us | | 5,699 s |
| `rate_f1_fdm2`, `M` 2 every 20 ms | 4, no drop | 14.5980 ms | 5,400.6 us | | 5,700 s |
| `rate_f0_fdm8_busy`, `M` 8, tick every 10 ms | 4, one busy tick each | 18.8374 ms | | | 5,655 s |

```
rates/scenarios/rate_f0_fdm4/rates.log (4 occasions per window, 10 ms)
  window frames occasions capture_ms period_ms rearm_ms margin_us busy_ticks
  1 30720 4 1.0042 9.9995 9.9158 83.9 0
  smallest margin before the next tick: 83.9 us after window 3
```

Every pass of every occasion takes 1.2500 and 0.9759 ms (format 0) on both lanes. One more
occasion costs 2.2304 ms in format 0, the same from `M` 4 and `M` 8, and 5.8022 ms in format 1,
4.5 and 4.7 us above the passes. The bridge's handshake is 15 to 17 memory cycles, and the rest is
the core draining its replay FIFOs before it takes the next descriptor. In `rate_f0_fdm8_busy`
every other tick is a busy drop of eight, and `OCC_COUNT` 56 equals `WIN_COUNT` 32 plus
`DROP_BUSY` 24. The release run repeats all seven scenarios (`runs/release/record_1.4.md`).
