# Full design, first place and route

The whole design at commit f080a99 was synthesized with `synth_ecp5 -nowidelut` and placed and
routed once with `make pnr` (`flow/pnr.sh`: nextpnr-ecp5 --85k --package CABGA554 --speed 7,
the LPF, `--placer static`, seed 1, no allow-fail option). Synthesis took 2 min 20 s, placement
5 min and routing about 10 min. nextpnr reported three failing clocks and still wrote the
configuration, and `ecppack` packed the bitstream.

## Utilization

Device totals from the nextpnr report, per unit from a hierarchical Yosys run
(`make utilization`, LUTs counted as LUT4 + 2 CCU2C + 4 per 16x4 distributed RAM).

| Resource | Used | Device | Requirements' estimate |
|---|---|---|---|
| LUTs (TRELLIS_COMB) | 36,462 | 83,640 | 51,000 |
| Flip-flops | 35,011 | 83,640 | |
| EBR (DP16KD) | 137 | 208 | 150 |
| MULT18X18D | 96 | 156 | 88 |
| I/O | 161 | 365 pads, 259 bonded | about 165 |
| EHXPLLL | 3 | 4 | |

| Unit | LUTs | EBR | MULT18X18D | Requirements' estimate (LUTs, RAMs, mults) |
|---|---|---|---|---|
| Sample link receiver | 2704 | 4 | 0 | 3600, 4, 0 |
| Speed bridge with two SDRAM controllers | 4073 | 7 | 0 | 6000, 12, 0 |
| Symbol FFT lane (each) | 4756 | 18 | 20 | 5400, 18, 20 |
| Symbol bin buffer (each) | 94 | 1 | 0 | 400, 8, 0 |
| Symbol bin buffer (each) | 96 | 1 | 0 | 400, 8, 0 |
| Phase rotate and coherent combine (each) | 2004 | 26 | 12 | 3800, 12, 8 |
| ICI correction (each) | 4949 | 7 | 16 | 4500, 8, 16 |
| ICI correction (each) | 4949 | 7 | 16 | 4500, 8, 16 |
| Window sequencer (each, part of occasion control) | 330 | 0 | 0 |  |
| Core registers (part of occasion control) | 654 | 2 | 0 |  |
| Host register bridge (with Ethernet below) | 991 | 0 | 0 |  |
| Ethernet output | 2205 | 2 | 0 |  |
| Trace capture | 1121 | 16 | 0 | 3400, 16, 0 |
| Whole design (Yosys, before packing) | 36567 | 137 | 96 | 51000, 150, 88 |

The combine's 26 EBR (against 12) hold 64-bit accumulators in two banks for two antennas, and its
12 multipliers (against 8) form the coefficient once and the product for each antenna. The device
totals stay inside the estimates apart from the multipliers, 96 against 88 of 156.

## Clocks

| Clock | Routed | Target | |
|---|---|---|---|
| clk_link | 106.19 MHz | 122.88 MHz | fail |
| clk_mem | 91.10 MHz | 122.88 MHz | fail |
| clk_core | 51.10 MHz | 49.152 MHz | pass, 4 % margin |
| clk_host | 109.15 MHz | 60 MHz | pass |
| clk_eth_tx | 109.94 MHz | 125 MHz | fail |
| eth_rxc | 143.86 MHz | 125 MHz | pass |

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 91.10 MHz (FAIL at 122.88 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_link': 106.19 MHz (FAIL at 122.94 MHz)
ERROR: Max frequency for clock            '$glbnet$clk_eth_tx': 109.94 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 51.10 MHz (PASS at 49.15 MHz)
Info: Promoted 'u_gearbox.eclk' to bank 6 ECLK0.
```

The log has no hold/min violation and no related clocks, read again later with the hold
judgement of `scripts/timing_check.py` (`hold.md`). The edge clock was promoted to the
bank 6 ECLK0 from the PCLKT6_0 pin, so the link's edge clock uses the dedicated route. The SDRAM
read data crossing (clk_mem_rd to clk_mem) has 1.92 ns of routed delay against the 5.64 ns budget
of `scripts/timing_check.py`.

## Critical paths and the fixes that follow

The four worst paths share two causes.

| Clock | Path | Cause |
|---|---|---|
| clk_mem | capture FIFO B block RAM output (4.85 ns clock to output) into the capture expander | inferred block RAM without its output register |
| clk_core | replay FIFO A block RAM output (5.05 ns) into the window sequencer, 8.25 ns logic, 11.32 ns routing | same |
| clk_link | register bus address from the host crossing into the link window logic, 6.88 ns of routing | the crossing sits beside the host logic, far from the link |
| clk_eth_tx | register bus address from the host crossing into the Ethernet grid crossing | same |

The fixes for the next run: a fabric skid register after the block RAM output of every
asynchronous FIFO (`async_fifo` parameter `OUT_REG`), and one more register stage each way in
the target domain of every register bus crossing (`host_xing`), which the placer can put next to
the target.

## Not checked

Only seed 1 was run. The I/O timing of the SDRAM, USB and RGMII pins and the other seeds were not
examined. Hold was judged only by nextpnr, which takes no skew on the global clock network.
