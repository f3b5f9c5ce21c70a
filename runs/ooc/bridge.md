# Speed bridge, out of context

Synthesis and place and route of `bridge` alone: sequencer, registers, both capture expanders,
both SDRAM channels with their controllers and burst buffers, the replay FIFOs, the host load FIFO
and the descriptor crossing. The SDRAM I/O cells are not part of this run. Each clock gets its own
target, because one `--freq` would hold `clk_core` and `clk_host` to the memory figure.

```
TMPDIR=/tmp yosys -p "read_verilog rtl/common/sync2.v rtl/common/reset_sync.v \
    rtl/common/async_fifo.v rtl/common/handshake.v rtl/common/pulse_sync.v \
    rtl/bridge/sdram_ctrl.v rtl/bridge/bridge_channel.v rtl/bridge/capture_expand.v \
    rtl/bridge/bridge_seq.v rtl/bridge/bridge_regs.v rtl/bridge/bridge.v; \
    synth_ecp5 -nowidelut -top bridge -json build/bridge/ooc/bridge.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/bridge/ooc/bridge.json \
    --out-of-context --pre-pack build/bridge/ooc/clocks.py --placer static
```

with `clocks.py`:

```
ctx.addClock("clk_mem", 163.8)
ctx.addClock("clk_core", 65.5)
ctx.addClock("clk_host", 80)
```

## Result

The memory clock misses its target on every seed. It runs at 122.88 MHz on the board, so the
design has between 12 % and 24 % in hand there, but not the third that the rule asks for.

| Figure | Value | Budget |
|---|---|---|
| `clk_mem` | 137.99 MHz (FAIL) | 163.8 MHz |
| `clk_core` | 204.79 MHz | 65.5 MHz |
| `clk_host` | 215.38 MHz | 80 MHz |
| LUT4 (with carry LUTs) | 3,943 | 6,000 LUTs |
| TRELLIS_FF | 3,246 | |
| DP16KD | 7 | 12 EBR |
| MULT18X18D | 0 | 0 |

The seven block RAMs are the two burst buffers (two each), the two replay FIFOs and the host load
FIFO.

| Seed | `clk_mem` |
|---|---|
| 1 (default) | 137.99 MHz |
| 2 | 150.24 MHz |
| 3 | 152.56 MHz |

```
ERROR: Max frequency for clock  'clk_mem': 137.99 MHz (FAIL at 163.80 MHz)
Info:   clk-to-q  0.46  0.46 Source arm_seen_LUT4_B_C_LUT4_C_Z_LUT4_D_1_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  1.38  5.51 Net u_seq.replay_pass_LUT4_C_Z_LUT4_D_Z_LUT4_Z_B_LUT4_D_Z[1] (55,47) -> (66,45)
Info:      setup  0.36  7.25 Source u_seq.d_zero_filled_TRELLIS_FF_Q.LSR
Info: 2.06 ns logic, 5.18 ns routing
Info: [ -1142,   -358) |+
Info: [  -358,    426) |****************+
```

The critical path is the sequencer's own state decode. It starts at a channel idle flag, passes
the capture close and replay conditions of the main state machine and ends on the load and reset
of a descriptor field (`d_zero_filled`). It has six LUT levels, and 71 % of the delay is routing.
Fewer than 16 endpoints are more than 358 ps short, but a few hundred lie within 426 ps of zero,
so closing the clock needs more than the next single fix.

## Timing copy load, drain and buffer paths

`flow/ooc.sh`'s bridge entry (same sources, seeds and clocks as above), at the commit of this
change. The change loads the timing copy from the link's snapshot after a memory reset, and
pipelines the paths below. The run before it is the same tree without the change.

| Seed | `clk_mem` before | `clk_mem` after | Worst path after |
|---|---|---|---|
| 1 | 144.74 MHz | 153.92 MHz | host load FIFO block RAM (`u_load`) |
| 2 | 147.38 MHz | 150.33 MHz | `u_load` |
| 3 | not run | 155.96 MHz | `u_load` |

`clk_core` and `clk_host` pass on every run (153.70 and 232.13 MHz after, seed 1). The bridge
takes 4,406 LUT4 after the change against 4,373 before, 3,656 TRELLIS_FF against 3,706 (the
buffer bypass held delayed write data) and 7 DP16KD in both.

```
before, seed 1
ERROR: Max frequency for clock  'clk_mem': 144.74 MHz (FAIL at 163.80 MHz)
Info: 1.29 ns logic, 5.62 ns routing        (capture expander word_take into the entry enables)
after, seed 1
ERROR: Max frequency for clock  'clk_mem': 153.92 MHz (FAIL at 163.80 MHz)
Info:   clk-to-q  5.05  5.05 Source u_load.mem.0.0.DOB1
Info: 5.25 ns logic, 1.24 ns routing
```

An intermediate run without the registered initialization flag reached 155.64, 154.30 and
151.77 MHz on seeds 1 to 3, also limited by `u_load`, so the spread between these runs is
placement.

Paths of the same kind, a flag computed in one place that fans out far, and what was done:

* Replay drain end. `drain_left == 1` was decoded every cycle and fanned out into the slot
  flags, the drain slot and `drain_eow`. It is now a flop (`drain_one`) set one word ahead. We
  take this to be the seed 1 miss of the fifth whole-design place and route, whose report names
  the drain's end-of-window flag. That path could not be reproduced, because the tree has moved
  since (seed 1 of this tree before the change met `clk_mem` at 130.67 MHz).
* Capture expander output. The channel's ready reached `word_take` and through it the enables
  of the 74-bit entry and the word register. A spare register now sits behind the output, so
  `word_take` depends on the expander's own flops.
* Burst buffer read. Yosys put a read-during-write bypass (a LUT and delayed write data) behind
  each block RAM output. The slots are never read and written on one word in the same cycle, so
  the buffers carry `no_rw_check`, and the unit testbench counts any such read (none seen, 68 with
  a planted fault).
* SDRAM initialization done. `init_a && init_b` went straight from both controllers into the
  sequencer's state enables. It is now registered in `bridge`.

To see the paths behind `u_load`, we ran a scratch copy (not kept) with `u_load` cut to 16 words,
so that it maps to distributed RAM. Seed 1 then gave 153.40 MHz with the SDRAM initialization
flag as the worst path, and 156.79 MHz once that flag was registered. The next path is the
sequencer's `arm_ack` decode (`enter_capture`) into the occasion wait counters, 1.50 ns logic and
4.88 ns routing. It is left open, because registering `arm_ack` delays the whole arm handshake by
a cycle and needs the window model to be checked again.

The burst buffer reads still cost 5.05 ns before the first register, so they stay close to the
target until the block RAM output register is used, as for `u_load`.

### Whole design, seed 1

`make synth` and `SEED=1 bash flow/pnr.sh` (floorplan of `flow/floorplan.py`) on the same tree
before and after the change, to check the placement dependence that this change set out to
remove. It was not removed.

| Clock | Seed 1 before | Seed 1 after | Target |
|---|---|---|---|
| clk_link | 141.10 MHz | 146.24 MHz | 122.88 MHz |
| clk_mem | 130.67 MHz | 120.57 MHz (FAIL) | 122.88 MHz |
| clk_core | 66.96 MHz | 63.00 MHz | 49.152 MHz |
| clk_host | 100.50 MHz | 104.52 MHz | 60 MHz |
| clk_eth_tx | 147.23 MHz | 146.86 MHz | 125 MHz |
| nextpnr exit status | 0 | 1 | |

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 120.57 MHz (FAIL at 122.88 MHz)
Info:    routing  3.06  3.52 Net u_bridge.u_channel_a.buf_raddr_LUT4_Z_2_C[0] (45,16) -> (82,36)
Info:    routing  2.74  6.47 Net u_bridge.u_channel_b.buf_waddr_LUT4_Z_1_D[2] (82,36) -> (51,52)
Info: 1.08 ns logic, 7.21 ns routing
```

The miss is a path of four LUTs from a flop near channel A, through channel B's fill side, into
the enables of expander B's new output stage. Channel B was placed 31 columns away from its
expander, and 88 % of the delay is routing. The floorplan does not hold the bridge together, so
the figure still moves with the seed by more than the logic removed here. A placement region for
the bridge is the next step. Seeds 2 to 4 of the whole design were not run after the change.

## Burst buffer output register, arm code and flags

`OOC_DIR=build/ooc_sN SEED=N bash flow/ooc.sh bridge` (one folder per run and seed) for seeds 1
to 3 side by side, at the commit of this change. The run before it is the same tree before the change, which already has the host
load FIFO on the EBR output register. There the load FIFO is gone from the report, and the burst
buffer reads and the `arm_ack` decode named in the last section take its place:

```
before, seed 1
ERROR: Max frequency for clock  'clk_mem': 156.49 MHz (FAIL at 163.80 MHz)
Info:   clk-to-q  5.05  5.05 Source u_channel_b.buffer_hi.0.0.DOB10
Info: 5.05 ns logic, 1.34 ns routing
before, seed 2
ERROR: Max frequency for clock  'clk_mem': 154.87 MHz (FAIL at 163.80 MHz)
Info:      setup  0.00  6.46 Source u_seq.capture_bad_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_A_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE
Info: 1.50 ns logic, 4.96 ns routing
```

We made these changes, one run each (all runs after the change also carry its SDRAM restart and
occasion accounting):

1. The burst buffer of each channel is a `fifo_ram` of 1,024 x 32 on two DP16KD with `REGMODE_B`
   `OUTREG`. The output register replaces the controller's `dq_out` register and the sample bits
   of `rep_data`, which loaded the block RAM latch on every cycle, so no latency changes. The
   sequencer registers `arm_ack` and `arm_seen` once more, together (see the specification,
   "Capture and the arm handshake", for why the extra cycle is safe).
2. `d_p2_used` replaces the decode of `d_p2_len != 0` in the replay pass decision.
3. `remaining_one` replaces `remaining == 1` in the controller, and the sequencer registers
   `capture_over` with the guard instead of `capture_ended`.
4. The occasion tick compares were registered and the frame tested at phase 1. This was not kept.
5. Run 3 again with `capture_over` also gated by the `CAPTURE` state. In run 3 it took the guard
   of the cycle before, which let the previous window's `done` close the next capture at once.
   The top-level scenarios `config_in_flight` and `relock` failed on it, so the figures of runs 3
   and 4 belong to a faulty netlist. The scenarios of the change pass on the tree of run 5
   (`runs/tb/record.md`).

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path (seed 1) |
|---|---|---|---|---|
| before | 156.49 MHz | 154.87 MHz | 158.50 MHz | burst buffer read into `rep_data` |
| 1 | 147.97 MHz | not run | not run | `d_p2_len` into the replay pass decision and `replay_cut` |
| 2 | 157.41 MHz | 153.75 MHz | 164.34 MHz | expander B entry decode into its enables |
| 3 (faulty) | 162.23 MHz | 155.71 MHz | 167.84 MHz | schedule register through `occasion_now` into the hold-off counter |
| 4 (faulty, not kept) | 154.25 MHz | 155.28 MHz | 161.19 MHz | expander A entry decode into the descriptor latch |
| 5 (kept) | 168.04 MHz | 165.15 MHz | 158.96 MHz | expander A error count add into `capture_err_frames` |

```
after (run 5), seed 1
Info: Max frequency for clock  'clk_mem': 168.04 MHz (PASS at 163.80 MHz)
Info: 2.58 ns logic, 3.37 ns routing
after (run 5), seed 3
ERROR: Max frequency for clock  'clk_mem': 158.96 MHz (FAIL at 163.80 MHz)
Info:   clk-to-q  0.46  0.46 Source arm_period_TRELLIS_FF_Q_1_DI_LUT4_Z_D_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.26 Source u_seq.occasion_now_LUT4_Z_D_LUT4_Z.F
Info: 1.50 ns logic, 4.79 ns routing
```

After run 5 every worst path is a decode of five or six LUTs, or a short add, with most of its
delay in routing: the expander's error count (seed 1), the channel's page request decision
(`req_due`, seed 2, 1.71 ns logic and 4.35 ns routing) and the occasion tick compare into the
hold-off counter (seed 3). Run 4 removed the tick compare from the report, but the expander and
sequencer decodes behind it came out worse on two seeds, and it moved the tick by a cycle, so we
took it back. Between runs the figure moves by up to 8 MHz with placement alone.

`clk_core` (186.32 to 212.86 MHz) and `clk_host` (230.52 to 251.95 MHz) pass on every seed of
run 5. The bridge takes 4,426 LUT4 against 4,386 before, 3,622 TRELLIS_FF against 3,659 (the
sample bits of `dq_out` and `rep_data` are now EBR output registers) and 7 DP16KD in both.

The write data now reaches `sdram_io` straight from the EBR output register (0.86 ns clock to
out) instead of a fabric flip-flop. That path lies outside this run. The whole-design place and
route was not run after the change, so it is not yet checked there either.

## Sequencer state flags and terminal counts

`OOC_DIR=build/ooc_sN SEED=N bash flow/ooc.sh bridge` for seeds 1 to 3 side by side, at the
commit of this change. The run before it is the tree of run 5 above, and it gave the same three
figures again.

In run 5 the sequencer was still the deepest logic of the bridge. Its main state machine was one
case statement on the 4-bit `state`, and Yosys built the enables of the arm fields, the
descriptor fields and the replay fields as one decode of that register with the transition
conditions behind it. The descriptor enables were six LUTs deep and the arm fields five, with a
fan-out of about 150 flip-flops. The occasion tick compare (`occasion_now`) drove the enables of
the hold-off counter and the tick's start frame five LUTs deep. That was the path of seed 3 in run
5. In the whole design, seed 2 of the seventh place and route (`runs/pnr/run7.md`) missed
`clk_mem` on a bridge control path that starts in the sequencer.

We changed only `rtl/bridge/bridge_seq.v`:

* A flag per state (`in_idle`, `in_armed`, `in_capture` and so on, plus `in_arming`, `in_close`
  and `core_needed` for groups) is kept beside `state`. The next value of each flag is written
  from the flags and registered strobes, and `state` is encoded from the same terms, so it keeps
  its numbers and its timing for status and trace.
* The arm fields, the descriptor and the replay fields each have their own enable of one or two
  LUTs (for example `in_idle && can_arm` for the arm fields). `can_load`, `can_arm` and `refuse_load` come from one sample of
  `load_request` and `load_ok`, so at most one of them is set and the old priority between them
  needs no logic. A registered `can_start` (`can_load` or `can_arm`) loads the schedule part of
  the descriptor.
* The terminal counts are flags that equal their compare in every cycle, because each is set from
  the next value of its counter: `settled` (guard is 0), `withdraw_over`, `tick_live`,
  `miss_timeout`, `ack_live`, `ack_one`, `holdoff_live` and `copy_last` (copy at the last frame,
  read only at phase 3). `pass2_due` replaces `!replay_pass && d_p2_used` in the replay decision.
* The hold-off counter and the tick's start frame are loaded from `occasion_tick`, a cycle after
  the tick. The count starts one lower, and in that cycle `tick_repeat` compares the start frame
  with the copy's frame of the cycle before, so the flag is the same as before in every cycle.

No decision samples its inputs a cycle later than before, so the two-cycle guard behind a channel
start still covers the lag of the channels' idle flags and stays at two. The ports of
`bridge_seq` behave exactly as before, cycle for cycle. The only difference is that
`d_zero_filled` now has a reset, which is never seen because every descriptor writes it first.
We checked this with a scratch testbench, not kept, that runs the old and the new `bridge_seq`
side by side on random inputs (`MISS_WAIT` 20, `HOLDOFF` 64, 40 frames per radio frame) and
compares every output in every cycle. It found no mismatch in three seeds of 1.5 million cycles
and three of 400,000, with every state reached and 267 to 318 ticks held off per long seed. It
caught a hold-off count one too high (656 mismatches), a guard one cycle short (132,338) and a
`tick_repeat` without the bypass (about 4,000 per long seed, none in 400,000 cycles).

Yosys (`synth_ecp5 -nowidelut` of `bridge`) shows the depth before place and route. We counted
the LUT4 levels in front of the data, enable and reset pins of every flip-flop of `bridge_seq`,
with carry cells not counted:

| LUT levels | Flip-flops before | Flip-flops after |
|---|---|---|
| 6 | 27 | 0 |
| 5 | 154 | 20 |
| 4 | 193 | 49 |

The 20 left at five levels are single registers such as the next-state flags, the wait counters
and `occasion_tick`, with no wide fan-out behind them.

| Run | Seed 1 | Seed 2 | Seed 3 | Worst path (seed 3) |
|---|---|---|---|---|
| before | 168.04 MHz | 165.15 MHz | 158.96 MHz (FAIL) | occasion tick compare into the hold-off counter |
| 1, state flags and terminal counts | 150.78 MHz (FAIL) | 158.68 MHz (FAIL) | 162.95 MHz (FAIL) | host load valid through channel B into expander B |
| 2, tick and hold-off loaded from `occasion_tick` | 168.98 MHz | 162.42 MHz (FAIL) | 171.23 MHz | expander B error count add |
| 3, `holdoff_live` | 167.84 MHz | 166.56 MHz | 167.50 MHz | expander entry decode into an entry enable |
| 4, kept | 173.28 MHz | 167.84 MHz | 151.38 MHz (FAIL) | expander B entry decode into its entry enable |

Seeds 1 and 2 of run 1 ended on the occasion tick path, from the schedule's period and offset
through `occasion_now` into the hold-off counter. After run 2 it was in no report, and run 3 took
the 18-bit zero test out of the counter's enable, where Yosys still showed it five LUTs deep. The
worst paths of run 2 on seeds 1 and 2 were channel A's fill side into its slot registers and
channel B's fill side into expander B. Run 4 has the same logic as run 3 with the source tidied
(the arm and load conditions named once), and Yosys mapped it to four LUTs more. Seeds 4 and 5 of
run 4 gave 172.92 and 168.66 MHz.

```
before, seed 3
ERROR: Max frequency for clock  'clk_mem': 158.96 MHz (FAIL at 163.80 MHz)
Info:      logic  0.21  3.26 Source u_seq.occasion_now_LUT4_Z_D_LUT4_Z.F
Info: 1.50 ns logic, 4.79 ns routing
after (run 4), seed 1
Info: Max frequency for clock  'clk_mem': 173.28 MHz (PASS at 163.80 MHz)
Info: 2.62 ns logic, 3.15 ns routing            (expander A error count add)
after (run 4), seed 2
Info: Max frequency for clock  'clk_mem': 167.84 MHz (PASS at 163.80 MHz)
Info: 1.50 ns logic, 4.46 ns routing            (channel A drain decode)
after (run 4), seed 3
ERROR: Max frequency for clock  'clk_mem': 151.38 MHz (FAIL at 163.80 MHz)
Info:   clk-to-q  0.46  0.46 Source u_expand_b.e_sow_LUT4_B_Z_TRELLIS_FF_DI_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_1.Q
Info:    routing  1.65  3.13 Net u_expand_b.e_sow_LUT4_B_Z_TRELLIS_FF_DI_CE_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_Q[3] (48,43) -> (45,55)
Info: 1.50 ns logic, 5.11 ns routing
```

No sequencer decode is the worst path on any seed after run 2. Seed 3 of the kept run misses by 7.6 % on
a path of five LUTs inside capture expander B, from its entry flags into the enable of its own
entry register, with one net of 1.65 ns across 12 rows. That is the capture entry decode of run
22 in the history below, and it lies outside this change. `clk_core` (176.74 to 201.90 MHz) and
`clk_host` (240.73 to 253.29 MHz) pass on every seed of run 4. The bridge takes 4,442 LUT4
against 4,426 before, 3,653 TRELLIS_FF against 3,622 (the flags, `tick_fpos` and `copy_last`)
and 7 DP16KD in both.

### Whole design, seeds 1 and 2

`make synth`, then `SEED=1 bash flow/pnr.sh` and `SEED=2 bash flow/pnr.sh` side by side (floorplan
of `flow/floorplan.py`) at the commit of this change. Seeds 3 and 4 were not run. The figures
before are those of the seventh place and route, on its own commit.

| Clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Target |
|---|---|---|---|---|---|
| clk_link | 169.00 MHz | 150.08 MHz | 167.17 MHz | 145.43 MHz | 122.88 MHz |
| clk_mem | 130.29 MHz | 127.94 MHz | 116.48 MHz (FAIL) | 134.46 MHz | 122.88 MHz |
| clk_core | 66.39 MHz | 69.46 MHz | 61.43 MHz | 69.27 MHz | 49.152 MHz |
| clk_host | 95.52 MHz | 89.00 MHz | 92.87 MHz | 93.03 MHz | 60 MHz |
| clk_eth_tx | 150.01 MHz | 157.68 MHz | 159.44 MHz | 150.38 MHz | 125 MHz |
| eth_rxc | 186.15 MHz | 210.75 MHz | 204.46 MHz | 208.59 MHz | 125 MHz |
| timing judgement | 10 passed | 10 passed | 9 passed, 1 failed | 10 passed | |

```
seed 2: timing: 10 passed, 0 failed
Info: Max frequency for clock               '$glbnet$clk_mem': 134.46 MHz (PASS at 122.88 MHz)
Info:   clk-to-q  0.46  0.46 Source u_bridge.u_replay_a.u_rd_gray.sync_TRELLIS_FF_Q.Q
Info: 2.33 ns logic, 5.11 ns routing
seed 1: timing: 10 passed, 0 failed
Info:   clk-to-q  0.84  0.84 Source u_bridge.u_channel_b.u_buffer.g_dp.g_tile[0].u_ebr.DOB3
Info:                          Sink u_sdb_io.dq_out_fall_TRELLIS_FF_Q_3.M
```

Seed 2 now meets `clk_mem` with 9.4 % in hand. Its worst path is the Gray decode of replay FIFO
A's read pointer into channel A's FIFO count, and the worst path of seed 1 is the half-cycle write
hand-over from the burst buffer into the falling-edge DQ register. Neither is in the sequencer.
Both seeds pass hold, the SDRAM crossing bounds, the crossing check and the I/O cell check, and
the design takes 37,899 LUTs, 137 EBR and 96 multipliers. The tree has moved since the seventh
run in other units as well, so the change of `clk_link` and the other clocks is not due to this
change alone.

## Closing timing

The first run (one `--freq 163.8` for all three clocks) reached 89 MHz. Each run moved the worst path to the next control decision, and the
unit testbench passed after every step.

| Run | `clk_mem` | Worst path | Fix for the next run |
|---|---|---|---|
| 1 | 89.3 MHz | p2 range sum and compare into the load decision | schedule checks registered |
| 2 | 97.2 MHz | replay FIFO count compare into the drain | room flag registered |
| 3 | 101.7 MHz | capture FIFO decode into the slot page registers | two-entry skid at the fill input |
| 4 | 97.9 MHz | channel idle through the sequencer into the channel starts | idle and start strobes registered, two-cycle guard |
| 5 | 104.1 MHz | page request through the controller back into the slot registers | request registered |
| 6 | 107.0 MHz | load word count compare into the load FIFO read | expander output register, load count down |
| 7 | 107.8 MHz | occasion compare into the drop counters | tick and window SFN registered |
| 8 | 119.9 MHz | frame count add and compare in the expander | overrun checked a cycle later |
| 9 | 122.2 MHz | load count subtract into its zero flag | last-word flag |
| 10 | 127.9 MHz | replay FIFO count (Gray decode and subtract) into the room flag | count registered first |
| 11 | 125.4 MHz | burst buffer block RAM (5.05 ns clock to out) through a mux into the replay FIFO | buffer split by bit, replay word and FIFO heads registered |
| 12 | 133.7 MHz | controller wait counter compare into the fetch | short wait counter |
| 13 | 126.8 MHz | selected p2 range sum into the schedule check | sum and check in separate steps |
| 14 | 139.0 MHz | controller idle and refresh decode into the request accept | both kept as flops |
| 15 | 134.8 MHz | window SFN compare | three steps |
| 16 | 141.4 MHz | page room and segment into the request length | two steps with a wait |
| 17 | 133.6 MHz | fill address compare into the flush | last and non-zero flags |
| 18 | 135.5 MHz | idle decision fanning out to the descriptor | registered a cycle ahead |
| 19 | 140.1 MHz | expander ready through the capture FIFO read | ready no longer gated by the load state |
| 20 | 138.5 MHz | load FIFO read enable | FIFO heads popped only into empty registers |
| 21 | 136.6 MHz | load state decode into the fill multiplexer | load state kept as a flop |
| 22 | 137.9 MHz | capture entry decode into its own enable | none (the descriptor fields and replay `cut` were added next) |
| 23 | 142.6 MHz | capture close into the descriptor latch | close flags and error count registered |
| 24 | 137.2 MHz | controller state decode into the burst buffer fetch | data cycle kept as a flop |
| 25 | 138.0 MHz | sequencer state decode into the descriptor fields | open |

Results moved by up to 8 MHz from one run to the next with placement alone, so a fix that did
not raise the figure was kept when it removed its path from the top of the report.

## After the FIFO storage and write path changes

Commit 34d1ffd adds two changes that reach the bridge: its 512-word FIFOs (the replay FIFOs and
the host load FIFO) take the 1,024 x 18 mode of DP16KD, three more EBR, and each SDRAM controller
passes its commands, write data and enable through one more register. Seeds 1 to 3 side by side:

| Figure | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_mem` | 153.61 MHz (FAIL) | 163.05 MHz (FAIL) | 171.17 MHz |
| `clk_core` | 195.20 MHz | 183.99 MHz | 207.38 MHz |
| `clk_host` | 255.04 MHz | 244.98 MHz | 265.60 MHz |
| LUTs, EBR | 4,428, 10 | 4,428, 10 | 4,428, 10 |

```
seed 1: ERROR: Max frequency for clock  'clk_mem': 153.61 MHz (FAIL at 163.80 MHz)
        expander A's entry flags through its length check into the sequencer's capture_bad enable
        1.50 ns logic, 5.01 ns routing
seed 2: ERROR: Max frequency for clock  'clk_mem': 163.05 MHz (FAIL at 163.80 MHz)
        the sequencer's descriptor state through the descriptor handshake into its load decode
        1.29 ns logic, 4.84 ns routing
```

The seed that misses moved from 3 to 1 and 2 with no change to the paths that limit it. Each is
five or six LUTs across two units with three quarters of its delay in routing. In the whole design
the memory clock has 8.9 % to 17.1 % in hand on all four seeds of `runs/pnr/run8.md`.

## Open

* `clk_mem` misses the 163.8 MHz margin on some seeds after three rounds of fixes (block RAM
  output registers, registered decodes, sequencer state flags). At commit 34d1ffd it gives 153.61,
  163.05 and 171.17 MHz on seeds 1 to 3. What is left is the capture expanders' entry decode and
  close flags into the sequencer and the descriptor handshake, five or six LUTs each with most of
  the delay in routing. A placement region for the bridge has not been tried.
* The I/O paths of `sdram_io` are not timed by nextpnr-ecp5. A separate placed run of `sdram_io`
  in a small scratch top (inputs from an LFSR, the 57 chip pins placed on bank 0 and 1 with
  LVCMOS33, `--freq 163.8`) put 57 cells in IOLOGIC (24 output registers, 32 input registers on
  `clk_mem_rd`, the ODDRX1F clock) and packed with ecppack. The same run
  showed that an I/O cell takes one clock, so the DQ output and enable registers are fabric
  flip-flops. The largest `clk_mem_rd` to `clk_mem` delay in that run was 2.18 ns, inside the
  6.5 ns the phase leaves.
