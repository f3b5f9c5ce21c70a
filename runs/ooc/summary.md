# Every unit out of context

`make ooc` (`flow/ooc.sh`) at commit 1e58c40: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context`, seed 1,
`--placer static` (the bin buffer with `--placer heap`, on which static did not converge), every
clock at about a third above its own frequency through a pre-pack script. The unit records beside
this file give each unit's critical path and its history.

| Unit | Clocks, achieved (MHz) | LUTs | EBR | MULT18X18D |
|---|---|---|---|---|
| bin_buffer | clk 168.78 (PASS at 65.50) | 124 | 1 | 0 |
| bridge | clk_host 231.11 (PASS at 80.00); clk_core 155.38 (PASS at 65.50); clk_mem 147.34 (FAIL at 163.80) | 4269 | 7 | 0 |
| clk_loss | clk 186.43 (PASS at 163.80) | 96 | 0 | 0 |
| combine | clk 85.83 (PASS at 65.50) | 2046 | 26 | 12 |
| core_regs | clk 126.55 (PASS at 65.50) | 658 | 2 | 0 |
| eth_top | clk_eth_rx 220.31 (PASS at 166.00); clk_core 219.88 (PASS at 65.50); clk_eth 156.03 (FAIL at 166.00) | 2272 | 2 | 0 |
| fft_lane | clk 107.64 (PASS at 65.50) | 4906 | 18 | 20 |
| host_top | clk_mem 274.27 (PASS at 163.80); clk_link 368.73 (PASS at 163.80); clk_host 110.55 (PASS at 80.00); clk_eth 256.87 (PASS at 166.00); clk_core 272.55 (PASS at 65.50) | 994 | 0 | 0 |
| ici | clk 129.94 (PASS at 65.50) | 5073 | 7 | 16 |
| link_rx | clk_link 160.80 (FAIL at 163.80); clk_mem 154.20 (FAIL at 163.80) | 2810 | 4 | 0 |
| trace | clk 131.03 (PASS at 65.50) | 1135 | 16 | 0 |
| window_seq | clk 81.53 (PASS at 65.50) | 388 | 0 | 0 |

Three units are short of the margin, though each is above the clock it runs at:

| Unit | Clock | Achieved | Margin target | Clock | Limit |
|---|---|---|---|---|---|
| bridge | clk_mem | 147.34 MHz | 163.8 MHz | 122.88 MHz | sequencer state decode into wide register enables |
| link_rx | clk_link, clk_mem | 160.80, 154.20 MHz | 163.8 MHz | 122.88 MHz | register read multiplexer of the link target |
| eth_top | clk_eth | 156.03 MHz | 166 MHz | 125 MHz | register read and the grid header crossing |

The ICI uses 5,073 LUTs against the requirements' 4,500, because the mantissa ring of 902 tones
is held in flip-flops with a two-way multiplexer each.
