# Line coverage of the top-level testbench

The release run of release 1.1 (commit 4e0b439, `runs/release/record_1.1.md`) measured 93.8 % of
3,870 lines, with all 18 CI and 8 full scenarios. The RTL grew by 67 lines since release 1.0, and
`combine.v` is at 98.1 % (252 of 257). The files below 95 % are those of the table below, with
`window_seq.v` at 79.7 % (157 of 197), `ici.v` at 93.2 % (300 of 322) and `eth_tx.v` at 91.1 % (205
of 225). Their uncovered lines were not read again for this release.

The release run of release 1.0 (commit 051f4e4, `runs/release/record.md`) measured 93.7 % of
3,803 lines, with all 17 CI and 6 full scenarios. Against the table below, which is from commit
54f87a3, `window_seq.v` has 192 lines (152 covered, 79.2 %) after the window list prefetch, the
sequencer of the bridge 304 (302 covered), and every other file below 95 % has the same figures.
The two sequencer lines left are the format drop of an invalid schedule, which no scenario makes.

`make coverage` at commit 54f87a3: the testbench built with Verilator `--coverage-line`, every
scenario of the CI set (16) and the full set (6, the two rate runs included) run once, the
coverage files merged by `verilator_coverage` and counted per RTL file by
`scripts/coverage_report.py`. Every scenario passed in the coverage build. Verilator counts
statement blocks, so a line is one such block.

```
coverage: pass, 93.4 % of 3769 RTL lines against 90 %
```

The requirements' 90 % is met. Files below 95 %, with the reason for their uncovered lines (the
whole list is `build/tb_cov/uncovered.txt` of the run, read for this table):

| File | Lines | Covered | Percent | Uncovered lines |
|---|---|---|---|---|
| rtl/bridge/capture_expand.v | 109 | 89 | 81.7 | the window overrun and the dropping of a failed window up to its abort, which the bridge unit testbench drives |
| rtl/core/core_regs.v | 146 | 136 | 93.2 | writes and reads of ACTIVE_BANK, the sticky list, combine and bin buffer error bits, and reads of WINDOWS_DONE, EXPONENTS and SAT_GRIDS, which no scenario makes |
| rtl/core/ici.v | 320 | 298 | 93.1 | two grids waiting at once in the hand-over queue of banks and saturation flags |
| rtl/core/trace.v | 116 | 106 | 91.4 | reads of the trace settings (TRC_CTRL, TRC_PRE, masks, matches, TRC_ADDR) and of unmapped words |
| rtl/core/window_seq.v | 182 | 142 | 78.0 | list errors (order, a pass ending inside a window), the pad and zero states after them, and a window list with no window fed |
| rtl/eth/eth_grid_in.v | 16 | 15 | 93.8 | a grid skipped while the output is disabled |
| rtl/eth/eth_mdio.v | 33 | 15 | 45.5 | MDIO reads and writes, which no scenario issues (the PHY model has no MDIO side) |
| rtl/eth/eth_regs.v | 82 | 76 | 92.7 | reads of ETH_STATUS, ETH_TX_FRAMES and the MDIO status, and of unmapped words |
| rtl/eth/eth_tx.v | 225 | 205 | 91.1 | a frame cut on the wire by a lost grid crossing and the drain after it, because the Ethernet TX reset of `resets` falls between grids |
| rtl/host/host_cmd.v | 237 | 200 | 84.4 | malformed addresses (status 2), an access still refused at its time-out, and a load word at its time-out |
| rtl/host/host_regs.v | 57 | 50 | 87.7 | HOST_SCRATCH, HOST_VERSION, TOP_RESET and HOST_FAIL_ADDR reads and unmapped words |
| rtl/link/lnk_regs.v | 78 | 69 | 88.5 | the counter clear, which no scenario writes |
| rtl/link/lnk_window.v | 187 | 176 | 94.1 | an abort after a long hunt with the clock running and its abort entry, because the outage scenarios stop the clock, which resets the link instead |

The other files are at 95 % or more, and their 40 uncovered lines were not read one by one.

## Not covered by this figure

Toggle, branch and expression coverage were not measured. The unit testbenches add no lines to
this figure, because they are built separately.
