# Trace out of context

The trace unit meets 65.5 MHz on the first run, and its store maps to exactly the 16 EBR of its
budget.

```
TMPDIR=/tmp yosys -p "read_verilog rtl/fpga/lib/prach_sram_dp.v rtl/core/trace.v; synth_ecp5 -nowidelut -top trace -json build/eth/ooc/trace.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/eth/ooc/trace.json --freq 65.5 --placer static --seed 1 --log build/eth/ooc/trace_pnr.log
```

| Figure | Budget | Result |
|---|---|---|
| `clk` (core) | 65.5 MHz | 131.03 MHz |
| LUTs | 3,400 | 1,135 TRELLIS_COMB (1,017 LUT4 after synthesis) |
| EBR | 16 | 16 DP16KD |
| MULT18X18D | 0 | 0 |

There are also 376 FF. The critical path is the read port: block RAM output, without its output
register, through the word multiplexer into `rb_rdata` (7.63 ns, of which 5.05 ns is the EBR
clock to output):

```
Info:   clk-to-q  5.05  5.05 Source u_store.g_free.mem.0.1.DOB3
Info:      setup  0.00  7.63 Source rb_rdata_TRELLIS_FF_Q_22.DI
```
