# Every unit out of context

`make ooc` (`flow/ooc.sh`) at commit 7081ae0: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context`, seed 1,
`--placer static` (the bin buffer with `--placer heap`, on which static did not converge), every
clock at about a third above its own frequency through a pre-pack script. The unit records beside
this file give each unit's critical path and its history.

| Unit | Clocks, achieved (MHz) | LUTs | EBR | MULT18X18D |
|---|---|---|---|---|
| bin_buffer | clk 168.78 (PASS at 65.50) | 124 | 1 | 0 |
| bridge | clk_host 232.13 (PASS at 80.00); clk_core 153.70 (PASS at 65.50); clk_mem 153.92 (FAIL at 163.80) | 4406 | 7 | 0 |
| clk_loss | clk 186.43 (PASS at 163.80) | 96 | 0 | 0 |
| combine | clk 85.83 (PASS at 65.50) | 2046 | 26 | 12 |
| core_regs | clk 126.55 (PASS at 65.50) | 658 | 2 | 0 |
| eth_top | clk_eth_rx 209.21 (PASS at 166.00); clk_core 199.56 (PASS at 65.50); clk_eth 153.16 (FAIL at 166.00) | 2269 | 2 | 0 |
| fft_lane | clk 107.64 (PASS at 65.50) | 4906 | 18 | 20 |
| host_top | clk_mem 274.27 (PASS at 163.80); clk_link 368.73 (PASS at 163.80); clk_host 110.55 (PASS at 80.00); clk_eth 256.87 (PASS at 166.00); clk_core 272.55 (PASS at 65.50) | 994 | 0 | 0 |
| ici | clk 129.94 (PASS at 65.50) | 5073 | 7 | 16 |
| link_rx | clk_link 161.06 (FAIL at 163.80); clk_mem 153.85 (FAIL at 163.80) | 2751 | 4 | 0 |
| trace | clk 131.03 (PASS at 65.50) | 1135 | 16 | 0 |
| window_seq | clk 81.53 (PASS at 65.50) | 388 | 0 | 0 |

Three units are short of the one-third margin, though each is well above the clock it runs at.
All three are now limited by the same path: an asynchronous FIFO's block RAM output into the
fabric skid register, 5.05 ns of clock to output with no logic behind it, because Yosys does not
use the EBR's own output register.

| Unit | Clock | Achieved | Margin target | Runs at | Worst path |
|---|---|---|---|---|---|
| bridge | clk_mem | 153.92 MHz | 163.8 MHz | 122.88 MHz | host load FIFO block RAM (`u_load`) |
| link_rx | clk_mem | 153.85 MHz | 163.8 MHz | 122.88 MHz | capture FIFO B block RAM |
| link_rx | clk_link | 161.06 MHz | 163.8 MHz | 122.88 MHz | lock state into the window writer, 1.50 ns logic, 4.71 ns routing |
| eth_top | clk_eth | 153.16 MHz | 166 MHz | 125 MHz | tone FIFO block RAM |

The bridge row was run again at the commit of the timing copy load and the bridge pipelining,
with the rest of the tree unchanged. Its record gives seeds 1 to 3 and the paths found behind
`u_load`. Compared with the run at commit 1e58c40, the bridge's clk_mem rose from 147.34 to 153.12 MHz after
the registered length compare and FIFO count pointer. The ICI uses 5,073 LUTs against the
requirements' 4,500, because the mantissa ring of 902 tones is held in flip-flops with a two-way
multiplexer each.
