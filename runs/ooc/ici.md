# Out-of-context timing: ici, window_seq, core_regs

Each unit was synthesized alone with the FPGA memory mappings and placed and routed out of context
at 65.5 MHz, a third above the 49.152 MHz core clock.

```
yosys -p "read_verilog -DSYNTHESIS rtl/core/ici.v rtl/fpga/lib/prach_sram_dp.v; \
          synth_ecp5 -nowidelut -top ici -json ici.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json ici.json --out-of-context \
             --freq 65.5 --placer static
```

`window_seq` (no memories) and `core_regs` (with `prach_sram_dp`) were run the same way. All
three use the default parameters (`KA` 896, `UM` 28, `W` 32, `J` 4).

| Unit | LUT (TRELLIS_COMB) | FF | EBR | MULT18X18D | Fmax after routing | Budget |
|---|---|---|---|---|---|---|
| ici | 3,915 | 3,436 | 7 | 16 | 130.7 MHz | 4,500 LUT, 8 EBR, 16 mults |
| window_seq | 388 | 313 | 0 | 0 | 77.9 MHz | part of 4,000 LUT, 2 EBR |
| core_regs | 663 | 642 | 2 | 0 | 124.9 MHz | part of 4,000 LUT, 2 EBR |

All three pass at 65.5 MHz.

## Critical paths

- `ici`: 7.7 ns from the multiplier input register `m_s2` through a MULT18X18D used without its
  own registers to the product register `p_s3` (4.0 ns logic, 3.7 ns routing).
- `window_seq`: 12.8 ns from the state register through the replay flag decode, the window
  start compare and the mask compare (`masked_in`) to the synchronous reset of the `fft_in_data`
  register (32 steps, 9.2 ns of it routing).
- `core_regs`: 8.0 ns from the window list block RAM output (4.9 ns clock to output) through the
  half-word select to `rb_rdata`.

## Changes that led here

The first `ici` run loaded the mantissa ring with a separate shift mode. The ring register then
had a four-way multiplexer on each of its 1,152 bits, and the unit used 4,132 LUT4 and 332 CCU2C
after synthesis. Filling the ring with `W` extra tones through the normal turn removed that mode.

| ici | LUT4 after synthesis | TRELLIS_COMB | Fmax |
|---|---|---|---|
| with the fill mode | 4,132 | not recorded | 129.6 MHz |
| fill through the turn | 2,985 | 3,915 | 130.7 MHz |

## Not covered

The two lanes, the combine and the FFT were not placed together with these units. The core clock
has not been checked inside the full design. The ici figures apply to `W = 32`. At `W = 64`, `H`
needs 8 EBR, so the unit would need 11 EBR against a budget of 8.
