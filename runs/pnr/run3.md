# Full design, third place and route, with and without a floorplan

Commit a5c2711 (run 2 plus register targets that decode a registered bus and read in
two stages), synthesized once and placed and routed twice on seed 1: as before, and with
`flow/floorplan.py`, a pre-place script that keeps the link's frame and window logic in a region
of the left edge beside its bank 6 pins. Both runs wrote a configuration that `ecppack` packed.

| Clock | Run 2 | Run 3 | Run 3 with floorplan | Target |
|---|---|---|---|---|
| clk_link | 99.51 MHz | 135.21 MHz | 151.17 MHz | 122.88 MHz |
| clk_mem | 108.15 MHz | 119.33 MHz | 114.04 MHz | 122.88 MHz |
| clk_core | 56.21 MHz | 63.32 MHz | 59.07 MHz | 49.152 MHz |
| clk_host | 100.83 MHz | 103.00 MHz | 118.55 MHz | 60 MHz |
| clk_eth_tx | 106.30 MHz | 111.12 MHz | 114.67 MHz | 125 MHz |
| eth_rxc | 135.24 MHz | 158.08 MHz | 177.53 MHz | 125 MHz |

Both runs use 36,987 LUTs, 137 EBR and 96 MULT18X18D. The SDRAM read crossing has 1.51 ns of
routed delay in the floorplanned run, and the edge clock is on the bank 6 ECLK0 in both.

The registered bus took the register targets out of the worst paths, and the link now passes by
23 % with the floorplan. The two clocks still short have new limits.

| Clock | Worst path | Logic, routing |
|---|---|---|
| clk_mem (run 3) | sequencer occasion match into its wide enables | 1.92 ns, 6.46 ns |
| clk_mem (floorplan) | replay FIFO write count (Gray-to-binary chain and subtraction) into the channel's room check | 8.2 ns in all |
| clk_eth_tx | Ethernet register write decode into the 32-bit setting enables, logic spread over the left half | 1.71 ns, 7.29 ns |

The fixes that follow: register the converted read pointer of every asynchronous FIFO, decode the
Ethernet writes into registered one-hot strobes, and keep the Ethernet transmit logic in its own
region beside bank 7.

In the placement picture of the floorplanned run the link sits in its region on the left, while
the Ethernet logic and the bridge are still spread.

## Not checked

Seed 1 only. Both logs, read again later with the hold judgement of `scripts/timing_check.py`
(`hold.md`), have no hold/min violation and no related clocks. Hold skew on the global clock
network is not in that analysis.
