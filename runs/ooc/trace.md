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

## Bus 7, store gate and held fetch

The trace now exports the bus 7 view (`probe_view`), delays the arm by two cycles, drops a sample
that arrives with an arm or stop write, and holds a `TRC_DATA` fetch for one cycle when it meets the
store write of the same entry. The combine gained the probe copy of its products and a tap pipe, and
`core_regs` moved the shifts and list counts onto their own reset. We ran the three units again with
the commands of `flow/ooc.sh`, seed 1, static placer, at the commit of this change.

| Unit | Fmax before (MHz) | Fmax after (MHz) | TRELLIS_COMB before | after | FF after | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| trace | 131.03 | 127.37 | 1,135 | 1,129 | 381 | 16 | 0 |
| combine | 85.83 | 91.47 | 2,046 | 2,052 | 1,697 | 26 | 12 |
| core_regs | 126.55 | 124.97 | 658 | 664 | 643 | 2 | 0 |

```
trace (exit 0)
  Max frequency for clock 'clk': 127.37 MHz (PASS at 65.50 MHz)
combine (exit 0)
  Max frequency for clock 'clk': 91.47 MHz (PASS at 65.50 MHz)
core_regs (exit 0)
  Max frequency for clock 'clk': 124.97 MHz (PASS at 65.50 MHz)
```

The trace's worst path is now the trigger compare, from the `sample` register through five LUT
levels of the mask-and-match tree and the store decision into the fill counter (7.85 ns, 1.92 ns
of logic). The combine's worst path is still the accumulator loop from the bank read to
`g_ant[0].sum_re8` (10.93 ns), and the change of its figure is placement, not logic. The store
gate and the held fetch also depend on the decoded `rb_addr`, which enters at a port here and is
not timed out of context. The full design was not placed and routed for this change.
