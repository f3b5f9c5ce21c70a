# Full design, fourth place and route: every clock met on seed 2

Commit 66da2a8 (run 3 plus a registered read pointer in every asynchronous FIFO count, registered
write strobes in the Ethernet register target, and the floorplan by default: the link's logic
beside bank 6 and the Ethernet transmit, register and MDIO logic beside bank 7). One synthesis,
seeds 1 to 3 side by side with `make pnr`'s flow. Seed 1 was stopped in routing to free its folder
for the next run, so only seeds 2 and 3 finished.

| Clock | Seed 2 | Seed 3 | Target |
|---|---|---|---|
| clk_link | 148.94 MHz | 151.13 MHz | 122.88 MHz |
| clk_mem | 123.61 MHz | 110.07 MHz | 122.88 MHz |
| clk_core | 69.00 MHz | 64.14 MHz | 49.152 MHz |
| clk_host | 103.27 MHz | 109.36 MHz | 60 MHz |
| clk_eth_tx | 152.28 MHz | 147.36 MHz | 125 MHz |
| eth_rxc | 201.33 MHz | 183.39 MHz | 125 MHz |
| nextpnr exit status | 0 | 1 | |

```
Info: Max frequency for clock               '$glbnet$clk_mem': 123.61 MHz (PASS at 122.88 MHz)
timing: 8 passed, 0 failed          (scripts/timing_check.py, seed 2)
```

Seed 2 meets every clock with no allow-fail option, the SDRAM read crossing has 2.02 ns against
5.64 ns, and the edge clock is on the bank 6 ECLK0. Both seeds use 37,102 LUTs, 137 EBR and 96
MULT18X18D, and both packed with `ecppack`. clk_mem passes by only 0.6 % on seed 2 and fails on
seed 3, where the worst path runs from the armed window length through the capture expander's
end-of-window length compare into its control enables (2.54 ns logic, 6.55 ns routing). The next
change registers that compare.

## Not checked

Seeds 1 and 4. The logs of seeds 2 and 3, read again later with the hold judgement of
`scripts/timing_check.py` (`hold.md`), have no hold/min violation and no related clocks. Hold
skew on the global clock network is not in that analysis.
