# FFT lane out of context

The lane (`fft_lane` with `fft_stage`, `fft_twiddle` and the FPGA memory mappings) was synthesized
alone and placed and routed out of context at 65.5 MHz, a third above the 49.152 MHz core clock.
It passes with 6.0 ns of slack on the first run, so no other seed was tried.

```
yosys -q -l build/fft/ooc/synth.log -p "read_verilog -defer rtl/fpga/lib/prach_sram_dp.v \
  rtl/fpga/lib/prach_rom.v rtl/core/fft_stage.v rtl/core/fft_twiddle.v rtl/core/fft_lane.v; \
  synth_ecp5 -nowidelut -top fft_lane -json build/fft/ooc/fft_lane.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/fft/ooc/fft_lane.json \
  --out-of-context --freq 65.5 --placer static --seed 1 --report build/fft/ooc/report.json
```

Both were run from the repository root with `TMPDIR=/tmp` (Yosys 0.69, nextpnr-ecp5 from the same
install). Synthesis takes 13 s and place and route 90 s.

## Result

| Figure | Lane | Requirements, per lane |
|---|---|---|
| Fmax (seed 1, routed) | 107.6 MHz | 65.5 MHz out of context |
| LUTs (TRELLIS_COMB) | 4,906 | 5,400 |
| Flip-flops | 6,091 | not budgeted |
| EBR (DP16KD) | 18 | 18 |
| MULT18X18D | 20 | 20 |

Yosys gives 2,082 LUT4, 1,159 CCU2C and 2 TRELLIS_DPR16X4 (the tag queue). The EBR are 10 for the
delay lines of stages 0 to 5 (4, 2, 1, 1, 1, 1) and 8 for twiddle tables 0 to 3 (4, 2, 1, 1).
Table 4 (16 words) became logic. The lane sits exactly at its EBR budget. Table 0 holds 2,048
words although the upper half is all ones, and a table of the 1,024 lower-half words would
bring the lane down to 16 EBR.

```
Info: Max frequency for clock 'clk': 104.62 MHz (PASS at 65.50 MHz)    (placed)
Info: Max frequency for clock 'clk': 107.64 MHz (PASS at 65.50 MHz)    (routed)
Info: Device utilisation:
Info:               DP16KD:      18/    208     8%
Info:           MULT18X18D:      20/    156    12%
Info:           TRELLIS_FF:    6091/  83640     7%
Info:         TRELLIS_COMB:    4906/  83640     5%
```

## Critical path

The critical path is the butterfly of stage 1, from the block RAM output of its delay line through
the 19-bit subtractor and the operand swap for the -j rotation into the bottom register
(9.29 ns: 6.53 ns logic, 2.76 ns routing, of which 5.05 ns is the DP16KD clock-to-output).

```
Info:   clk-to-q  5.05  5.05 Source u_stage1.g_memory.u_line.g_free.mem.0.1.DOB4
Info:      setup  0.00  9.29 Source u_stage1.g_memory.bottom_re_TRELLIS_FF_Q_14.DI
Info: 6.53 ns logic, 2.76 ns routing
```

The twiddle products are formed from registered operands into registered products, and the two
36-bit sums and the rounding each have their own register. Yosys maps the products to
MULT18X18D without their internal registers, so those registers sit in the fabric beside the
blocks. Every multiplier path therefore has at least the 6.0 ns slack of the critical path.

## Not checked

Only seed 1 was run, and hold timing was not examined separately. The full-design place and route,
with the lane next to the other core units, was not run here.

## Saturation flag

The lane saturation flag (a flag bit beside the data of every stage and twiddle multiplier,
gathered per period in the SRAM stages) was run with the commands of `flow/ooc.sh` for this unit
(seed 1, static placer, 65.5 MHz) at the commit of that change.

| Figure | Before | After |
|---|---|---|
| Fmax (seed 1, routed) | 105.61 MHz | 105.41 MHz |
| LUTs (TRELLIS_COMB) | 4,807 | 4,932 |
| Flip-flops | 6,091 (commit 7081ae0) | 6,267 |
| EBR, MULT18X18D | 18, 20 | 18, 20 |

```
Info: Max frequency for clock 'clk': 105.41 MHz (PASS at 65.50 MHz)
Info:   clk-to-q  5.05  5.05 Source u_stage1.g_memory.u_line.g_free.mem.0.0.DOB0
Info:      setup  0.00  9.49 Source u_stage1.g_memory.bottom_im_TRELLIS_FF_Q_15.DI
Info: 6.65 ns logic, 2.83 ns routing
```

The worst path is again a line RAM output into its butterfly, now that of stage 1. No flag logic
is on it, because each flag is registered beside the word it belongs to. The "Before" column is
the run after the FFT scaling change in `runs/ooc/summary.md`. That run did not record flip-flops,
so the count shown is from the first run above, and the difference of 176 includes any change the
scaling made. Only seed 1 was run.
