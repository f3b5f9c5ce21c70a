# Run 10: the bring-up design on four seeds

`make pnr-seeds` (static placer), twice. The first run used the RTL of commit 75791b4 (built at
34a63e8). The second used commit baa2f4e, which gives each SDRAM chip its own copy of the memory
check's owner flag, placed by the floorplan beside the chip's pins.

## First run, commit 34a63e8

`clk_mem` failed on seeds 1, 3 and 4, so the run failed. Every other clock and hold passed on all
four seeds.

```
Info:   clk-to-q  0.46  0.46 Source u_bridge.u_check.u_ctrl.dq_oe_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  6.81  7.27 Net sdb_cmd_LUT4_Z_1_C[2] (49,16) -> (124,74)
Info:      logic  0.21  7.48 Source u_sdb_io.dq_out_LUT4_Z_5.F
Info:    routing  0.96  8.44 Net sdb_dq_out[27] (124,74) -> (126,74)
Info: 0.77 ns logic, 7.77 ns routing
```

The source is `engine_owns[1]` of the memory check (merged under a controller's name). It selects
the 115 multiplexers in front of SDRAM B's pins on the right edge, but its few other loads hold it
beside the state machine near the top edge. Seeds 2 and 4 had the same path. Seed 3's worst path
was a link capture FIFO's read enable (five LUTs, 2.69 ns to the block RAM's CEB).

## Fix

Each chip's multiplexers take `pin_owner`, a copy of its owner flag a cycle late, which drives
nothing else. The floorplan places chip A's copy along the top edge and chip B's on the right
edge, and fails if either name is gone. Both sides of the multiplexer drive NOP for QUIET cycles
around a change of owner, so the extra cycle is not seen. The bridge unit testbench,
`sdram_sweep`, both memory tests and the tco 5.5 / tAC 6.0 corner pass with it.

## Second run, commit baa2f4e

```
seed      clk_link     clk_mem    clk_core    clk_host  clk_eth_tx     eth_rxc   result
1       146.84 MHz  146.93 MHz   65.34 MHz   89.43 MHz  147.60 MHz  206.87 MHz   PASS
2       144.70 MHz  114.59 MHz   66.26 MHz   92.17 MHz  148.10 MHz  181.42 MHz   FAIL (exit 1)
3       155.33 MHz  137.87 MHz   61.68 MHz  102.06 MHz  147.69 MHz  184.43 MHz   PASS
4       157.63 MHz  137.85 MHz   66.76 MHz   92.15 MHz  146.20 MHz  193.24 MHz   PASS
pnr-seeds: committed seed 1 and seeds 3, 4 meet every clock and hold: PASS
```

| Seed | clk_mem before | clk_mem after |
|---|---|---|
| 1 | 117.11 MHz | 146.93 MHz |
| 2 | 125.05 MHz | 114.59 MHz |
| 3 | 117.80 MHz | 137.87 MHz |
| 4 | 118.79 MHz | 137.85 MHz |

The design uses 45,019 LUTs, 152 EBR and 108 MULT18X18D (seed 1). Hold, the SDRAM I/O paths, the
crossing bounds and the I/O cell check pass on all four seeds.

## Not fixed

Seed 2 misses `clk_mem` on the link capture FIFO's read enable, the path of seed 3 in the first
run:

```
Info:   clk-to-q  0.46  0.46 Source u_link.u_fifo_b.rd_bin_TRELLIS_FF_Q_1.Q
Info:    routing  0.94  1.40 Net u_link.u_fifo_b.rd_bin[9] (8,47) -> (4,44)
Info:      logic  0.21  1.61 Source u_link.u_fifo_b.u_ram.rd_en_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
```

The read side of `fifo_ram` decides its enable through five LUTs from the read counter. It has not
been changed. The floorplan's failure on a missing name has not been seen to fail on a bad input.
