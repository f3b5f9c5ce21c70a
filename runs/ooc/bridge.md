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

## Open

* `clk_mem` is 16 % short of 163.8 MHz on the default seed and 7 % short on the best of three.
  What is left is the decode of the sequencer state into wide enables (the descriptor, the
  capture entry, the burst buffer slots). The state register is also a status output, so Yosys
  does not recode it as one-hot. Yosys maps inferred block RAM without its output register, so every block RAM read costs
  5.05 ns before the first LUT. Block RAM with `REGMODE = "OUTREG"` from an FPGA wrapper, and a
  placement region for the bridge, are the next steps.
* The I/O paths of `sdram_io` are not timed by nextpnr-ecp5. A separate placed run of `sdram_io`
  in a small scratch top (inputs from an LFSR, the 57 chip pins placed on bank 0 and 1 with
  LVCMOS33, `--freq 163.8`) put 57 cells in IOLOGIC (24 output registers, 32 input registers on
  `clk_mem_rd`, the ODDRX1F clock) and packed with ecppack. The same run
  showed that an I/O cell takes one clock, so the DQ output and enable registers are fabric
  flip-flops. The largest `clk_mem_rd` to `clk_mem` delay in that run was 2.18 ns, inside the
  6.5 ns the phase leaves.
