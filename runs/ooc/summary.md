# Every unit out of context

`make ooc` (`flow/ooc.sh`) at commit 7081ae0, with `link_rx`, `eth_top` and `host_top` rerun at
the commit of this change: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context`, seed 1,
`--placer static` (the bin buffer with `--placer heap`, on which static did not converge), every
clock at about a third above its own frequency through a pre-pack script. The rows of combine,
fft_lane and ici come from a rerun of those three units with the same settings at the commit of
the FFT scaling and product rounding change (`runs/algorithm/record.md`). The unit records beside
this file give each unit's critical path and its history.
`bash flow/ooc.sh UNIT ...` runs only the named units, and `SEED`, `OOC_DIR` and `JOBS` set the
seed, the output folder and the number of runs side by side.
The combine, core_regs and trace rows were run again after trace bus 7 and the table reset
were added (`trace.md`).

| Unit | Clocks, achieved (MHz) | LUTs | EBR | MULT18X18D |
|---|---|---|---|---|
| bin_buffer | clk 168.78 (PASS at 65.50) | 124 | 1 | 0 |
| bridge | clk_host 251.95 (PASS at 80.00); clk_core 200.36 (PASS at 65.50); clk_mem 168.04 (PASS at 163.80) | 4426 | 7 | 0 |
| clk_loss | clk 186.43 (PASS at 163.80) | 96 | 0 | 0 |
| combine | clk 91.47 (PASS at 65.50) | 2052 | 26 | 12 |
| core_regs | clk 124.97 (PASS at 65.50) | 664 | 2 | 0 |
| eth_top | clk_eth_rx 217.72 (PASS at 166.00); clk_core 185.08 (PASS at 65.50); clk_eth 180.34 (PASS at 166.00) | 2275 | 2 | 0 |
| fft_lane | clk 105.61 (PASS at 65.50) | 4807 | 18 | 20 |
| host_top | clk_mem 274.27 (PASS at 163.80); clk_link 368.73 (PASS at 163.80); clk_host 110.55 (PASS at 80.00); clk_eth 256.87 (PASS at 166.00); clk_core 272.55 (PASS at 65.50) | 994 | 0 | 0 |
| ici | clk 129.60 (PASS at 65.50) | 5063 | 7 | 16 |
| link_rx | clk_link 171.61 (PASS at 163.80); clk_mem 190.95 (PASS at 163.80) | 2816 | 4 | 0 |
| trace | clk 127.37 (PASS at 65.50) | 1129 | 16 | 0 |
| window_seq | clk 81.53 (PASS at 65.50) | 388 | 0 | 0 |

The rows for `link_rx`, `eth_top` and `host_top` were run again at the commit of this change
(`OOC_DIR=build/ooc_sN SEED=N bash flow/ooc.sh link_rx eth_top host_top`, seeds 1, 2 and 3). The
common FIFO now keeps its block RAM word in the EBR output register (`REGMODE` `OUTREG`) instead of
reading it straight into fabric, and the link and the packetizer register their lock and crossing
states. Both units now meet the margin on all three seeds (`runs/ooc/link.md`, `runs/ooc/eth.md`),
and `host_top` is unchanged. The other rows are from commit 7081ae0.

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Margin target |
|---|---|---|---|---|---|
| link_rx | clk_link | 171.61 MHz | 177.94 MHz | 173.85 MHz | 163.8 MHz |
| link_rx | clk_mem | 190.95 MHz | 184.20 MHz | 190.84 MHz | 163.8 MHz |
| eth_top | clk_eth | 180.34 MHz | 169.38 MHz | 175.84 MHz | 166 MHz |
| eth_top | clk_eth_rx | 217.72 MHz | 178.99 MHz | 181.59 MHz | 166 MHz |
| bridge | clk_mem | 168.04 MHz | 165.15 MHz | 158.96 MHz | 163.8 MHz |

The bridge rows come from the burst buffer output register change, run at the commit of that
change with the same settings (`runs/ooc/bridge.md`). Its burst buffers and host load FIFO now read
through the EBR output register, and its worst paths are control decodes.

Compared with the run at commit 1e58c40, the bridge's clk_mem rose from 147.34 to 153.12 MHz after
the registered length compare and FIFO count pointer. The ICI uses 5,063 LUTs against the
requirements' 4,500, because the mantissa ring of 902 tones is held in flip-flops with a two-way
multiplexer each.

After the FFT scaling and product rounding change the worst combine path is the phasor ROM
output into the fold adder of `phasor_rom.v` (11.50 ns, 6.67 ns logic and 4.83 ns routing), so the
accumulator loop, whose product addend grew from 23 to 25 bits in front of the same 32-bit adder,
is shorter than that. The FFT lane is limited by the stage 3 line RAM output into its butterfly
adder (9.47 ns).
