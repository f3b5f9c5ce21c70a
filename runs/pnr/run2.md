# Full design, second place and route

Commit 1e58c40 (run 1's design plus registered FIFO outputs, a spare register-bus stage in each
target domain and the arm-handshake rules), same flow: `make synth`, then `make pnr` (seed 1,
`--placer static`, no allow-fail option). nextpnr reported three failing clocks, wrote the
configuration, and `ecppack` packed it.

| Clock | Run 1 | Run 2 | Target |
|---|---|---|---|
| clk_link | 106.19 MHz | 99.51 MHz | 122.88 MHz |
| clk_mem | 91.10 MHz | 108.15 MHz | 122.88 MHz |
| clk_core | 51.10 MHz | 56.21 MHz | 49.152 MHz |
| clk_host | 109.15 MHz | 100.83 MHz | 60 MHz |
| clk_eth_tx | 109.94 MHz | 106.30 MHz | 125 MHz |
| eth_rxc | 143.86 MHz | 135.24 MHz | 125 MHz |

| Resource | Run 2 | Device |
|---|---|---|
| LUTs (TRELLIS_COMB) | 36,928 | 83,640 |
| Flip-flops | 36,183 | 83,640 |
| EBR | 137 | 208 |
| MULT18X18D | 96 | 156 |

The registered FIFO outputs took the block RAM paths out of clk_mem and clk_core (clk_core gained
10 %, clk_mem 19 %). The edge clock is again on the bank 6 ECLK0, and the SDRAM read crossing has
2.16 ns of routed delay against 5.64 ns.

## What limits the three failing clocks

Every worst path now starts at the register bus address or write enable in the target domain and
runs through the target's address decode and wide read multiplexer, 9 to 12 LUT levels and 7 to 8
ns of routing. In clk_mem it continues into the sequencer and the window-length select.

```
clk_link:   u_host.u_link.rb_addr -> ... -> u_link.u_regs.rb_rdata      2.54 ns logic, 7.51 ns routing
clk_eth_tx: u_host.u_eth.rb_addr -> u_host.u_eth.rb_we ... -> u_eth regs
clk_mem:    u_host.u_mem.rb_addr -> u_bridge.u_seq.load_refused ... -> u_bridge.u_regs.len_sel carry chain
```

The fix that follows registers the bus inside each target before decoding and splits the read
multiplexers into two registered stages (the bus allows 16 cycles to the acknowledge).

The placement picture of this run (`scripts/placement_png.py` from the routed netlist) showed the
link's fabric placed in the middle of the die, not next to its bank 6 pins on the left, which
lengthens the routes from the gearbox and to the host crossing.

## Not checked

One seed only. The log, read again later with the hold judgement of `scripts/timing_check.py`
(`hold.md`), has no hold/min violation and no related clocks. Hold skew on the global clock
network is not in that analysis.
