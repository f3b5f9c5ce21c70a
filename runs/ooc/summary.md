# Every unit out of context

`make ooc` (`flow/ooc.sh`): each unit synthesized alone with `synth_ecp5 -nowidelut` (ROMs through
`flow/narrow_rom.ys`) and placed and routed with `nextpnr-ecp5 --out-of-context`, seed 1,
`--placer static` (the bin buffer with `--placer heap`, on which static did not converge), every
clock at about a third above its own frequency through a pre-pack script. The rows of the bridge,
combine, core_regs, eth_top, ici and window_seq were run at commit 439a104, after the frequency
offset (the descriptor and the occasion record carry the offsets, and the combine turns them), the
link_rx row after the FIFO storage change to the 18-bit mode
(`link.md`), the fft_lane row after its twiddle tables left the 36-bit block RAM mode (105.41 MHz,
4,932 LUTs and 18 EBR before), and every other row at commit 87f7b32. No other RTL of those units
changed between the runs. `bash flow/ooc.sh UNIT ...` runs only the named units, and
`SEED`, `OOC_DIR` and `JOBS` set the seed, the output folder and the number of runs side by side.
The unit records beside this file give each unit's critical path and its history.

| Unit | Clocks, achieved (MHz) | LUTs | EBR | MULT18X18D |
|---|---|---|---|---|
| bin_buffer | clk 174.31 (PASS at 65.50) | 131 | 1 | 0 |
| bridge | clk_host 234.69 (PASS at 80.00); clk_core 190.08 (PASS at 65.50); clk_mem 166.00 (PASS at 163.80) | 4457 | 10 | 0 |
| clk_loss | clk 186.43 (PASS at 163.80) | 96 | 0 | 0 |
| combine | clk 94.87 (PASS at 65.50) | 2211 | 26 | 18 |
| core_regs | clk 122.90 (PASS at 65.50) | 712 | 2 | 0 |
| eth_top | clk_eth_rx 206.95 (PASS at 166.00); clk_core 216.03 (PASS at 65.50); clk_eth 175.01 (PASS at 166.00) | 2315 | 2 | 0 |
| fft_lane | clk 105.84 (PASS at 65.50) | 4923 | 20 | 20 |
| host_top | clk_mem 343.52 (PASS at 163.80); clk_link 291.97 (PASS at 163.80); clk_host 99.31 (PASS at 80.00); clk_eth 273.00 (PASS at 166.00); clk_core 323.52 (PASS at 65.50) | 1134 | 0 | 0 |
| ici | clk 126.90 (PASS at 65.50) | 5120 | 7 | 16 |
| link_rx | clk_link 180.64 (PASS at 163.80); clk_mem 189.79 (PASS at 163.80) | 2816 | 8 | 0 |
| trace | clk 127.37 (PASS at 65.50) | 1129 | 16 | 0 |
| window_seq | clk 89.33 (PASS at 65.50) | 362 | 0 | 0 |

Every unit meets the one-third margin on every clock at seed 1. The bridge meets it at seed 1 of commit 439a104 but not at seeds 2 and 3 (160.95 and 160.31 MHz). The margin target is
163.8 MHz for the 122.88 MHz clocks, 166 MHz for the 125 MHz ones, 80 MHz for the host clock and
65.5 MHz for the core clock.

## Units changed by the bring-up change

`flow/ooc.sh link_rx bridge host_top eth_top` at commit e2715eb, seed 1, and `link_rx` and `bridge`
again at seeds 2 and 3 (`OOC_DIR=build/ooc_sN SEED=N`). The host unit now registers its USB pins
in the I/O cells, which an out-of-context run cannot pack (`Failed to pack flipflop
'usb_wr_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC`), so `flow/ooc.sh` drops that
attribute after synthesis and those registers stay in the fabric.

| Unit | Clock (target) | Release 1.1, seed 1 | Seed 1 | Seed 2 | Seed 3 | LUTs, EBR before and after |
|---|---|---|---|---|---|---|
| link_rx | clk_link (163.8) | 180.64 | 148.08 | 167.73 | 136.15 | 2,816 and 7,582, 8 and 10 |
| link_rx | clk_mem (163.8) | 189.79 | 183.69 | 177.49 | 177.78 | |
| bridge | clk_mem (163.8) | 166.00 | 155.38 | 141.72 | 151.93 | 4,457 and 6,107, 10 and 10 |
| bridge | clk_core (65.5) | 190.08 | 184.30 | 188.43 | 147.36 | |
| bridge | clk_host (80) | 234.69 | 241.02 | 218.10 | 250.88 | |
| host_top | clk_host (80) | 99.31 | 101.09 | | | 1,134 and 1,227, 0 and 2 |
| eth_top | clk_eth (166) | 175.01 | 176.52 | | | 2,315 and 2,382, 2 and 2 |
| eth_top | clk_eth_rx (166) | 206.95 | 197.63 | | | |

Every other clock of `host_top` (307.60 MHz and above) and `eth_top` (`clk_core` 184.84 MHz)
passes. The link receiver meets the third on `clk_link` at seed 2 only. Its worst paths are the
training logic's lane selects, five to seven LUTs with about three quarters routing
(`runs/ooc/link_train.md`). The bridge misses it on `clk_mem` at all three seeds. The worst path
at seed 1 runs from channel A's burst buffer write address through the sequencer's flush term
into the slot length register, six LUTs and 6.44 ns, 4.73 ns of it routing. Neither is mended in
this change, and both stand in the known issues. In the whole design the memory and link clocks
met their 122.88 MHz on three seeds of four (`runs/pnr/run10.md`).

## Units changed by format 3

`flow/ooc.sh bin_buffer combine window_seq ici core_regs link_rx bridge` at commit 8b0df30 (the
format 3 RTL), seed 1, on a machine running the release simulations beside it. The combine entry
now sets the core's parameters (`FORMAT3` 1, `NB` 320, `BM` 16, `KA` 902, `UM` 32), so its row is
the combine as built. The whole core (`prach_core`, a new entry) was run at seeds 1 and 2 on the
format 3 RTL before its last documentation edits, in a folder of its own, and the bridge and link
at seeds 1 to 3 before and after the FIFO read change, also in folders of their own.

| Unit | Clock (target) | Release 1.2 | Format 3, seed 1 | Other seeds | LUTs, EBR before and after |
|---|---|---|---|---|---|
| bin_buffer | clk (65.5) | 174.31 | 169.38 | | 131 and 211, 1 and 3 |
| combine | clk (65.5) | 94.87 | 87.87 | | 2,211 and 2,278, 26 and 26 |
| window_seq | clk (65.5) | 89.33 | 92.20 | | 360 and 363, 0 and 0 |
| ici | clk (65.5) | 126.90 | 126.29 | | 5,122 and 5,147, 7 and 7 |
| core_regs | clk (65.5) | 122.90 | 120.64 | | 712 and 929, 2 and 2 |
| prach_core | clk (65.5) | 65.79, 69.58 at seed 2 | 75.83 | 78.06 at seed 2 | 26,789 and 27,445, 112 and 120 |
| link_rx | clk_link (163.8) | 148.08 | 145.54 | | 7,582 and 7,593, 10 and 10 |
| link_rx | clk_mem (163.8) | 183.69 | 185.49 | 227.53 and 251.83 at seeds 2 and 3 | |
| bridge | clk_mem (163.8) | 155.38 | 142.90 | 157.33 and 145.84 at seeds 2 and 3 | 6,107 and 6,123, 10 and 10 |
| bridge | clk_core (65.5) | 184.30 | 208.12 | | |
| bridge | clk_host (80) | 241.02 | 223.31 | | |

Every core unit meets the one-third margin, and the whole core gains about 10 MHz because the
accumulator words are now registered on their way to the correction. Before that the format 3 core
reached 64.77 and 65.25 MHz on seeds 1 and 2, on the window sequencer's data clear and on the
accumulator read across the device. Its worst paths now are an FFT twiddle product (13.2 ns, 9.2 ns
of it routing) and the sequencer clear (12.8 ns). The link FIFO's block RAM enables are one LUT of
flops in every `async_fifo`, against five LUTs from the read counter before, and no FIFO path is
among the worst paths of `clk_mem` any more. The bridge and the link's `clk_link` still miss the
margin. The bridge's worst path at seed 1 runs from the memory check's `judge_second` through a
carry chain and five LUTs into its own enable (7.00 ns), and the link's from a register address
through the training logic's lane write into the trained flag's enable (6.87 ns). Neither unit's
format logic is on them. In the whole design every clock meets its frequency on seeds 1, 3 and 4 of the release run (`runs/pnr/run11.md`).

| Unit | Clock | Before (commit 7081ae0) | Now | What changed |
|---|---|---|---|---|
| link_rx | clk_link | 161.06 MHz | 184.40 MHz | lock state and arm condition registered in the window writer |
| link_rx | clk_mem | 153.85 MHz | 190.29 MHz | FIFO block RAM read through the EBR output register |
| eth_top | clk_eth | 153.16 MHz | 171.20 MHz | the same FIFO change, header gating registered |
| bridge | clk_mem | 153.12 MHz | 153.61 MHz (seeds 2 and 3: 163.05, 171.17) | load FIFO and burst buffers on the EBR output register, arm code and three decodes registered, sequencer state flags and terminal counts |
| combine | clk | 90.74 MHz, 2,050 LUTs, 12 multipliers | 94.87 MHz, 2,211 LUTs, 18 multipliers | frequency offset (commit 439a104) |
| bridge | clk_mem | 153.61 MHz | 166.00 MHz at seed 1, 160.95 and 160.31 MHz at seeds 2 and 3 | descriptor and schedule shadow 52 bits wider for the offsets (commit 439a104); the seed that misses changes from run to run |

The bridge misses the margin on seeds 1 and 2 at commit 34d1ffd (153.61 and 163.05 MHz) and
meets it on seed 3 (171.17 MHz, `bridge.md`). Its worst paths are the capture expanders' entry and
close flags into the sequencer and the descriptor handshake, five or six LUTs with three quarters
of the delay in routing, and the seed that misses changes from run to run. At commit 439a104, with
the offsets in the schedule shadow and the descriptor, it meets the margin on seed 1 (166.00 MHz)
and misses it on seeds 2 and 3 (160.95 and 160.31 MHz). In the whole design the memory clock had
8.9 % to 17.1 % in hand on all four seeds of `runs/pnr/run8.md`, and has 7.0 % to 14.4 % on the
three seeds of `runs/pnr/run9.md` that have finished.

The per-unit resource figures of the requirements are estimates. Three units are above theirs:

* ICI correction, 5,068 LUTs against 4,500. The mantissa ring of 902 tones is held in flip-flops
  with a two-way multiplexer on every bit. A ring in distributed RAM would remove most of them but
  costs no timing, so it has not been built.
* Rotate and combine, 26 EBR against 12 and 12 multipliers against 8. Each combine keeps two banks
  of accumulators for four antennas in block RAM, and the products of both antennas of a lane run
  at once. The device total of EBR stays within the requirements' 150, and the 96 multipliers
  leave 60 of 156 for the later frequency-offset pre-rotation.
* FFT lane, 20 EBR against 18. The twiddle tables of stages 2 and 3 take two blocks each at 18
  bits, because no ROM takes the 36-bit mode.

## Units changed by the frequency-multiplexed occasions

`flow/ooc.sh bridge` and `flow/ooc.sh prach_core eth_top` on the RTL of commit 36a50cb against
its parent f86af1a, seed 1 for the bridge and seeds 1 and 2 for the core, in folders of their own on
a machine running simulations beside them. The bridge gains the occasion loop and the wider drop
counts, the core and Ethernet units carry the occasion index and count, and the core registers
keep a bit per row.

| Unit | Clock (target) | Before | After | LUTs, FFs, EBR before and after |
|---|---|---|---|---|
| bridge | clk_mem (163.8) | 142.90 | 151.93 | 5,729 and 5,875 (LUT4 + 2 CCU2C), 5,210 and 5,295 FFs, 10 and 10 EBR |
| prach_core | clk (65.5) | 75.83, 78.06 at seed 2 | 70.32, 68.16 at seed 2 | 27,445 and 27,527, 27,792 and 27,837 FFs, 120 and 120 EBR, 108 multipliers |
| eth_top | clk_eth (166) | not timed | not timed | 2,389 and 2,399, 2,671 and 2,701 FFs, 2 and 2 EBR |

The bridge still misses the margin, now on a capture expander path (an intermediate build gave
148.4 MHz, so about 5 MHz is placement). Its sequencer alone runs at 190.1 MHz, down from 200.2 MHz,
with the six drop counts into the registered drop sum as its worst path. The core's margin fell
from 16 % to 7 % and 4 % on existing routing-heavy paths (the window sequencer's feed and a combine
multiplier route across the device), not on the new fields. The header FIFO of the Ethernet unit
grows from 130 to 135 bits and stays in distributed RAM.
