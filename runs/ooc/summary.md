# Every unit out of context

`make ooc` (`flow/ooc.sh`) at commit 7081ae0: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context`, seed 1,
`--placer static` (the bin buffer with `--placer heap`, on which static did not converge), every
clock at about a third above its own frequency through a pre-pack script. The rows of combine,
fft_lane and ici come from a rerun of those three units with the same settings at the commit of
the FFT scaling and product rounding change (`runs/algorithm/record.md`). The rows of bin_buffer,
combine, core_regs, fft_lane and ici come from a rerun of those five units with the same settings
at the commit of the lane saturation flag change. The unit records beside this file give each
unit's critical path and its history.

| Unit | Clocks, achieved (MHz) | LUTs | EBR | MULT18X18D |
|---|---|---|---|---|
| bin_buffer | clk 174.31 (PASS at 65.50) | 131 | 1 | 0 |
| bridge | clk_host 254.97 (PASS at 80.00); clk_core 155.13 (PASS at 65.50); clk_mem 153.12 (FAIL at 163.80) | 4365 | 7 | 0 |
| clk_loss | clk 186.43 (PASS at 163.80) | 96 | 0 | 0 |
| combine | clk 88.66 (PASS at 65.50) | 2052 | 26 | 12 |
| core_regs | clk 124.64 (PASS at 65.50) | 718 | 2 | 0 |
| eth_top | clk_eth_rx 209.21 (PASS at 166.00); clk_core 199.56 (PASS at 65.50); clk_eth 153.16 (FAIL at 166.00) | 2269 | 2 | 0 |
| fft_lane | clk 105.41 (PASS at 65.50) | 4932 | 18 | 20 |
| host_top | clk_mem 274.27 (PASS at 163.80); clk_link 368.73 (PASS at 163.80); clk_host 110.55 (PASS at 80.00); clk_eth 256.87 (PASS at 166.00); clk_core 272.55 (PASS at 65.50) | 994 | 0 | 0 |
| ici | clk 132.33 (PASS at 65.50) | 5068 | 7 | 16 |
| link_rx | clk_link 161.06 (FAIL at 163.80); clk_mem 153.85 (FAIL at 163.80) | 2751 | 4 | 0 |
| trace | clk 131.03 (PASS at 65.50) | 1135 | 16 | 0 |
| window_seq | clk 81.53 (PASS at 65.50) | 388 | 0 | 0 |

Three units are short of the one-third margin, though each is well above the clock it runs at.
All three are now limited by the same path: an asynchronous FIFO's block RAM output into the
fabric skid register, 5.05 ns of clock to output with no logic behind it, because Yosys does not
use the EBR's own output register.

| Unit | Clock | Achieved | Margin target | Runs at | Worst path |
|---|---|---|---|---|---|
| bridge | clk_mem | 153.12 MHz | 163.8 MHz | 122.88 MHz | host load FIFO block RAM (`u_load`) |
| link_rx | clk_mem | 153.85 MHz | 163.8 MHz | 122.88 MHz | capture FIFO B block RAM |
| link_rx | clk_link | 161.06 MHz | 163.8 MHz | 122.88 MHz | lock state into the window writer, 1.50 ns logic, 4.71 ns routing |
| eth_top | clk_eth | 153.16 MHz | 166 MHz | 125 MHz | tone FIFO block RAM |

Compared with the run at commit 1e58c40, the bridge's clk_mem rose from 147.34 to 153.12 MHz after
the registered length compare and FIFO count pointer. The ICI uses 5,068 LUTs against the
requirements' 4,500, because the mantissa ring of 902 tones is held in flip-flops with a two-way
multiplexer each.

After the FFT scaling and product rounding change the worst combine path is the phasor ROM
output into the fold adder of `phasor_rom.v` (11.50 ns, 6.67 ns logic and 4.83 ns routing), so the
accumulator loop, whose product addend grew from 23 to 25 bits in front of the same 32-bit adder,
is shorter than that. The FFT lane is limited by the stage 3 line RAM output into its butterfly
adder (9.47 ns).

The lane saturation flag added logic beside the datapath but none on its worst paths. The FFT lane
gained 125 LUTs and is limited by the stage 1 line RAM output into its butterfly (9.49 ns). The 32-bit `SAT_GRIDS` counter added 60 LUTs to core_regs. The ICI went from
5,063 to 5,068 LUTs, the combine and the bin buffer changed by a few LUTs, and every unit moved by
less than 6 MHz in either direction, within the spread of one placement seed.
