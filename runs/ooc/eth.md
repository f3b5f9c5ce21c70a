# Ethernet output out of context

The Ethernet unit (`eth_top`) meets its two slower clocks but misses the 166 MHz margin target
on `clk_eth_tx` by 0.9 MHz on the committed seed. The real clock is 125 MHz, so the design has
32 % of margin there against the 33 % asked for.

```
mkdir -p build/eth/ooc
printf 'ctx.addClock("clk_core", 65.5)\nctx.addClock("clk_eth", 166)\nctx.addClock("clk_eth_rx", 166)\n' > build/eth/ooc/eth_clocks.py
TMPDIR=/tmp yosys -p "read_verilog rtl/eth/eth_crc32.v rtl/eth/eth_grid_in.v rtl/eth/eth_tx.v rtl/eth/eth_rx.v rtl/eth/eth_mdio.v rtl/eth/eth_regs.v rtl/eth/eth_top.v rtl/common/async_fifo.v rtl/common/sync2.v rtl/common/reset_sync.v; synth_ecp5 -nowidelut -top eth_top -json build/eth/ooc/eth.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/eth/ooc/eth.json --freq 166 --pre-pack build/eth/ooc/eth_clocks.py --placer static --seed 1 --log build/eth/ooc/eth_pnr.log
```

## Result

| Clock | Target | Seed 1 | Seeds 2, 3, 4 |
|---|---|---|---|
| `clk_eth` (TX, registers, MDIO) | 166 MHz | 165.13 MHz (miss) | 162.31, 159.03, 156.35 MHz |
| `clk_eth_rx` | 166 MHz | 209.42 MHz | all pass |
| `clk_core` (grid input) | 65.5 MHz | 160.75 MHz | all pass |

Use: 2,105 TRELLIS_COMB (1,523 LUT4 and 30 TRELLIS_DPR16X4 after synthesis), 2,066 FF, 2 DP16KD,
0 MULT18X18D. With the host bridge (995) this is 3,100 of the 5,000 LUTs and 2 of the 8 EBR that
the requirements give the Ethernet output and host register bridge.

The remaining critical path is the tone FIFO's block RAM output straight into the prefetch
register, with no logic between:

```
Info:   clk-to-q  5.05  5.05 Source u_grid.u_tones.mem.0.0.DOB3
Info:      setup  0.00  6.06 Source u_tx.buffer0_TRELLIS_FF_Q_3.M
Info: 5.05 ns logic, 1.01 ns routing
```

The 5.05 ns is the DP16KD clock to output without its output register, as the common
`async_fifo` reads it. Closing 166 MHz needs that FIFO to use the EBR output register (one more
cycle of read latency) or a local FIFO that does. Neither was done here.

## Cause and fix

The first run reached 91.6 MHz. Each step below moved one long path out of a single cycle, and
the frame check of the testbench passed after each.

| Step | Path that limited | Change | `clk_eth` after |
|---|---|---|---|
| 1 | FIFO count (Gray decode, subtract, compare) into the frame start and its fan-out | compare registered, receive inputs registered | 111.1 MHz |
| 2 | position compares and the if chain in front of the byte register | byte generator by phase with small counters | 104.7 MHz |
| 3 | 17-word register read multiplexer on `rb_addr` | address registered first, Gray decode of the receive counters registered | 116.5 MHz |
| 4 | 32-bit Gray decode, still 11 LUTs | split over two registers by byte | 126.9 MHz |
| 5 | FIFO count again | header written with the last tone, so a header means a whole grid and no count is read | 135.1 MHz |
| 6 | block RAM output through the tone byte select | tone prefetch register | 136.5 MHz |
| 7 | 74-way header byte multiplexer | two registered steps, index two cycles ahead | 149.3 MHz |
| 8 | register read multiplexer | three-cycle read, eight words then the group | 158.9 MHz |
| 9 | FIFO read enable from the prefetch logic | two-word prefetch in flops, read enable from one register | 153.4 MHz |
| 10 | IPv4 checksum adders behind a step multiplexer | one adder, operand chosen a cycle ahead | 165.1 MHz |

Between steps 8 and 10 the figure moved by several MHz from run to run, because the remaining
paths are mostly routing (4.5 to 5 ns of about 6.5 ns).
