# Ethernet output out of context

The Ethernet unit (`eth_top`) meets all three clocks with the one-third margin on seeds 1, 2 and 3,
at the commit of this change.

```
OOC_DIR=build/ooc_s1 SEED=1 bash flow/ooc.sh eth_top
```

## Result

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_eth` (TX, registers, MDIO) | 166 MHz | 180.34 MHz | 169.38 MHz | 175.84 MHz |
| `clk_eth_rx` | 166 MHz | 217.72 MHz | 178.99 MHz | 181.59 MHz |
| `clk_core` (grid input) | 65.5 MHz | 185.08 MHz | 181.85 MHz | 183.89 MHz |

Use on seed 1: 2,275 TRELLIS_COMB (30 TRELLIS_RAMW for the header FIFO), 2,569 TRELLIS_FF,
2 DP16KD, 0 MULT18X18D. With the host bridge (994) this is 3,269 of the 5,000 LUTs and 2 of the
8 EBR that the requirements give the Ethernet output and host register bridge.

At commit 7081ae0 `clk_eth` reached 153.16 MHz on seed 1. The tone FIFO's block RAM output went
straight into a fabric register, 5.05 ns of DP16KD clock to output before any routing:

```
Info:   clk-to-q  5.05  5.05 Source u_grid.u_tones.mem.0.0.DOB3
Info: 5.05 ns logic, 1.01 ns routing
```

The tone FIFO is now two DP16KD of 1,024 x 18 with `REGMODE_B` `OUTREG` (0.86 ns clock to output),
placed by `fifo_ram`. The packetizer also registers the grid crossing state (`eth_up`) before use,
because seed 1 of the fifth whole-design run missed `clk_eth_tx` on the header FIFO's reset
synchronizer into the packetizer (1.65 ns logic, 6.46 ns routing). A grid header is taken only
once the registered copy is up. The worst `clk_eth` path is now the register read address into
the read multiplexer count:

```
Info:   clk-to-q  0.46  0.46 Source u_regs.u_bus.addr_q_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.55 Source u_regs.pick_count_TRELLIS_FF_Q_5.DI
Info: 1.29 ns logic, 4.25 ns routing
```

The unit testbench and its frame check against the model passed after the change. The worst
crossing path is 1.60 ns (`clk_eth_rx` to `clk_eth`), reported but not constrained.

## Cause and fix, first closure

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
| 11 | tone FIFO block RAM into the skid register, 5.05 ns | FIFO on EBR `OUTREG`, crossing state registered in the packetizer | 180.34 MHz |

Between steps 8 and 10 the figure moved by several MHz from run to run, because the remaining
paths are mostly routing (4.5 to 5 ns of about 6.5 ns).
