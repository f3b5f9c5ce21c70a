# Register read paths in the link, memory and Ethernet targets

The first full place and route (seed 1) missed three clocks on register bus paths. Each path started
at the bus stage of the host crossing (`rb_addr` or `rb_we`) and ran through the target's address
compare and its read multiplexer, or into a counter clear or a write enable, in 9 to 12 LUT levels
with 7 to 8 ns of routing:

| Clock | Target | Full design, seed 1 | End of the path |
|---|---|---|---|
| `clk_link` | 122.88 MHz | 99.51 MHz | `u_link.u_regs.rb_rdata` |
| `clk_mem` | 122.88 MHz | 108.15 MHz | `u_bridge.u_regs` `WIN_COUNT` counter, through its clear |
| `clk_eth_tx` | 125 MHz | 106.30 MHz | `u_eth.u_mdio.frame` clock enable, through `mdio_start` |

These paths do not show in the unit runs, because the register bus enters an out-of-context unit at
its ports and nextpnr does not time paths from a port.

## Cause and fix

The three targets decoded the bus in the cycle in which it arrived. The memory target also
combined the decoded clear with the 32-bit carry chain of each counter. The Ethernet target drove
the MDIO start, and the command fields, straight from the bus.

We changed all three targets in the same way:

* `rb_req`, `rb_we`, `rb_addr` and `rb_wdata` are registered on entry, before any decoding.
* The read picks one word of each group of eight into a register, then picks the group into
  `rb_rdata`. The memory target holds each group as a flat vector indexed by the low address bits,
  so that Yosys builds a 2:1 mux tree and not a decoded select with a wide fanout.
* Every access is now acknowledged three cycles after `rb_req`.
* Writes with side effects are decoded from the registered bus. The link counter clear and the
  memory write strobes (one per word) are registered before use. The MDIO start is a flop of its
  own, and the command fields come from the stored `ETH_MDIO_CMD` word.
* The memory array that the Ethernet read path used (`words`, written in an `always @(*)` block)
  is removed. Yosys no longer warns "Drivers conflicting with a constant driver" for `eth_regs`.
  The same warning is still given for `eth_rx`, which was not changed here.

Register addresses, reset values and meanings are unchanged. So are the same-cycle outcomes, now
counted from the cycle in which the write takes effect: a link clear still wins over an event, a
memory counter written in the cycle of an event still ends at 1, a host write to `LOAD_CTRL` still
wins over the sequencer clear, and an MDIO command written while one runs is still ignored. A write
to words 0x001 to 0x00A of the memory target still raises `sched_changed`, as before.

## Results

The targets were first timed alone, each in a scratch wrapper (not committed) that puts a flop on
every input and output, so that the paths from the bus stage are timed as in the full design. The
memory target, for example:

```
echo 'ctx.addClock("clk", 163.8)' > clocks.py
yosys -p "read_verilog -DSYNTHESIS rtl/bridge/bridge_regs.v wrap.v; synth_ecp5 -nowidelut -top wrap_bridge -json wrap_bridge.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json wrap_bridge.json --out-of-context --pre-pack clocks.py --placer static --seed 1
```



| Target | Clock target | Before | After | Worst path after |
|---|---|---|---|---|
| `lnk_regs` | 163.8 MHz | 138.06 MHz | 228.36 MHz | a counter increment (carry chain and 1 LUT) |
| `bridge_regs` | 163.8 MHz | 134.03 MHz | 202.51 MHz | schedule check, `sched_ctrl` to `sched_valid` (5 LUTs) |
| `eth_regs` with `eth_mdio` | 166 MHz | 179.79 MHz | 195.85 MHz | inside `eth_mdio` (carry chain and 2 LUTs) |

With the first version of the memory read stage (a `case` per group) and with the write enables
decoded directly from the registered address, the memory target reached only 167.79 MHz. Its worst
path was `addr_q` through five LUTs to a shadow clock enable, with 4.2 ns of routing. The flat
vectors and the registered write strobes removed that path. No bus path is the worst path in any
of the three targets now. By construction the bus paths have at most three LUT levels in the word
pick, two in the group pick and two in the strobe decode. These bus path depths are not taken from
a timing report.

The unit runs repeat the `run_unit` lines of `flow/ooc.sh` for these three units with the clocks
listed there (seed 1):

| Unit | Clock | Target | Before | After | Limiting path after |
|---|---|---|---|---|---|
| `link_rx` | `clk_link` | 163.8 MHz | 160.80 MHz | 162.89 MHz | `lnk_window` arm state to `last_seq` enable |
| `link_rx` | `clk_mem` | 163.8 MHz | 154.20 MHz | 152.58 MHz | capture FIFO block RAM output to `out_data` |
| `bridge` | `clk_mem` | 163.8 MHz | 147.34 MHz | 142.31 MHz | `bridge_seq` occasion match to its enable |
| `eth_top` | `clk_eth` | 166 MHz | 156.03 MHz | 153.87 MHz | tone FIFO block RAM output to `out_data` |

All four unit figures still miss. None of their limiting paths passes through a register target,
so the changes here cannot close them, and the small moves up and down are placement noise. Both
FIFO paths start with the 5.05 ns clock to output of a DP16KD read without its output register:

```
Info:   clk-to-q  5.05  5.05 Source u_fifo_b.mem.0.1.DOB13
Info:      setup  0.00  6.55 Source u_fifo_b.g_out.out_data_TRELLIS_FF_Q_64.DI
Info: 5.25 ns logic, 1.30 ns routing
```

Use after the change, from the unit logs:

| Unit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| `link_rx` | 2,747 (2,810 before) | 2,385 (2,299) | 4 | 0 |
| `bridge` | 4,274 (4,269) | 3,616 (3,463) | 7 | 0 |
| `eth_top` | 2,263 (2,272) | 2,440 (2,396) | 2 | 0 |

## Checks

The link, memory, Ethernet and host unit testbenches pass and `scripts/lint_rtl.sh` is clean. A
copy of `eth_regs` with its group pick wrong (group 1 read as group 0) makes the Ethernet testbench
report register read errors, which shows that the testbench checks this read path.

Not done:

* The full design was not placed and routed again, so the three clock figures after the change are
  not known yet.
* The four unit misses above remain. They lie in `lnk_window`, in the common asynchronous FIFO and
  in the occasion match of the sequencer.
* Seeds other than 1 were not run.
