# Clock crossings: the table against the netlist, and the routed bounds

The specification listed fourteen crossings by hand, with no bound and no check that the list was
whole. We now find the crossings in the synthesized netlist with `scripts/check_crossings.py` and
compare them with the crossing table, and after place and route we judge each against a bound
taken from nextpnr's arrival times. The runs below are at the commit of this change, with the
floorplan of `flow/floorplan.py` and no allow-fail option.

```
make synth                      # ends with scripts/check_crossings.py on build/synth/prach_top.json
make pnr SEED=2                 # flow/pnr.sh now writes report.json with --detailed-timing-report
python3 scripts/check_crossings.py --report build/pnr/seed2/report.json
make pnr SEED=1 & make pnr SEED=3   # flow/pnr.sh now ends with the same check
```

## What the netlist showed

The check traces the clock of every register, RAM port, I/O register and edge clock control back
to the clock table and follows each data, enable and synchronous reset cone back to its source
registers. It found 1,061 crossing endpoints, and several were in no row of the old table:

* the link's `locked` level into `clk_mem` (`u_link.u_locked`), which feeds `mem_locked`,
* the schedule fields of the arm, latched in `clk_link` from `clk_mem` registers held stable
  while `arm_req` is high (`u_link.u_window.s_start`, `s_mask`, `s_offset`, `s_len` and
  `win_occasion`),
* the restart controls of `clk_loss`: `clkdiv_rst` into the nine IDDRX2F resets and the CLKDIVF,
  and `eclk_stop` into the ECLKSYNCB,
* `link_up` and the two PLL lock outputs into the host status synchronizer.

The `cut` row of the old table is no crossing. `cut` is the edge of the replay FIFO's read-side
reset synchronizer, a `clk_core` register whose reset a memory reset asserts, so it falls under
the reset rule. The 58 asynchronous resets fed from another clock all end in a `reset_sync`.

One entry needed a written exception. `link_up` is `state == RUN` of `clk_loss`, a decode of three
`clk_mem` registers in front of the host's `sync2`:

```
check_crossings: note: u_host.u_regs.u_status.meta is fed through logic from 3 registers of clk_mem, as the table allows
```

RUN is entered from START with one bit changing and left to HOLD, and no code on either way
decodes as RUN, so the level does not pulse. The row says so, and the specification lists feeding
the synchronizer from `link_hold_n` as the fix.

| | Old table | New table |
|---|---|---|
| rows | 14 | 24, one per cell and clock pair, plus the reset rule |
| bounds | none (the `host_xing` words against the shorter period in the text) | skew or delay per row |
| checked against the netlist | no | every `make synth` |
| checked in the routed delays | SDRAM read data only (`timing_check.py`) | every row with a bound |

## Routed bounds

The arrival at each first stage comes from the detailed net timing of nextpnr's report, measured
from the launching clock edge. Skew rows judge the spread among the bits of one synchronized word,
and delay rows the latest bit.

| Seed | Worst Gray word skew | Worst held word delay | SDRAM read data | Bounds missed |
|---|---|---|---|---|
| 1 | 0.93 ns (`u_link.u_fifo_a.u_rd_gray`, bound 8.14 ns) | 3.44 ns (`u_link.u_window.s_offset`, bound 8.14 ns) | 1.79 ns against 5.64 ns | 0 of 61 groups |
| 2 | 0.79 ns (`u_bridge.u_replay_b.u_wr_gray`, bound 8.14 ns) | 3.22 ns (`u_link.u_window.s_offset`, bound 8.14 ns) | 1.89 ns against 5.64 ns | 0 of 61 groups |
| 3 | 0.80 ns (`u_link.u_fifo_a.u_wr_gray`, bound 8.14 ns) | 3.42 ns (`u_link.u_window.s_offset`, bound 8.14 ns) | 1.84 ns against 5.64 ns | 0 of 61 groups |

```
  u_bridge.u_replay_b.u_wr_gray.meta: 10 bits, arrival 1.08 to 1.87 ns, skew 0.79 ns against skew under 8.14 ns PASS
  u_eth.u_rx.u_good.meta: 32 bits, arrival 0.88 to 1.68 ns, skew 0.79 ns against skew under 8.00 ns PASS
  u_bridge.u_desc.dst_word: 129 bits, arrival 0.89 to 2.12 ns, skew 1.23 ns against delay under 8.14 ns PASS
  u_bridge.u_channel_b.u_ctrl.rd_data_q: 32 bits, arrival 1.16 to 1.89 ns, skew 0.72 ns against delay under 5.64 ns PASS
check_crossings: pass, 1061 crossing endpoints in the netlist, all through the 24 rows of the table, every bound met
```

The smallest margin is 3.75 ns, on the SDRAM read data of seed 2. Seeds 1 and 3 were run side by
side after seed 2 with the same flow. All three met every clock at this commit, with no hold
violation in the routed analysis (`scripts/timing_check.py`):

| Clock | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| clk_link | 160.80 MHz | 154.44 MHz | 144.63 MHz | 122.88 MHz |
| clk_mem | 123.98 MHz | 131.72 MHz | 135.30 MHz | 122.88 MHz |
| clk_core | 65.02 MHz | 65.85 MHz | 65.84 MHz | 49.152 MHz |
| clk_host | 113.28 MHz | 110.31 MHz | 106.46 MHz | 60 MHz |
| clk_eth_tx | 152.23 MHz | 144.65 MHz | 129.92 MHz | 125 MHz |
| eth_rxc | 198.10 MHz | 205.25 MHz | 179.18 MHz | 125 MHz |

Seed 1 missed `clk_mem` and `clk_eth_tx` in run 5 (`run5.md`) and meets both here. The RTL has
changed since that run, and we did not look for the change that moved it.

## Launch edge of the SDRAM write hand-over

The write data and the DQ enable leave a falling-edge stage on `clk_mem` and are taken by the DQ
I/O cells on `clk_mem_rd`. The check read the launch event of every routed net but kept only its
clock, so a stage moved to the rising edge would have been judged like the falling one, with
4.07 ns of its budget gone. The hand-over row was not judged by this check at all. nextpnr packs
the DQ output and enable flip-flops into an IOLOGIC cell named after the pad
(`u_sda_io.g_dq[0].u_pad$IOL`), so the netlist names found no arrival, and the row carried no
bound. `scripts/timing_check.py` judged only the worst path of the clock pair.

We changed `scripts/check_crossings.py` as follows:

* Every arrival keeps the edge of its launch event, and an event that is neither `posedge`,
  `negedge` nor `<async>` stops the check.
* A row is launched on the rising edge unless its source clock is followed by "falling". The
  hand-over row now reads `clk_mem` falling, with a bound of delay under 4.97 ns.
* A bit launched on an edge other than the row's fails, whatever its delay.
* The netlist check after `make synth` applies the same rule to the source registers of every
  crossing, where a flip-flop or RAM port with an inverted clock launches on the falling edge.
* An output or enable flip-flop of an I/O cell is looked up under the pad's IOLOGIC cell, on
  `TXDATA0` for the data and `TSDATA0` for the enable, so the two pins of one cell are kept apart.

We ran the changed check on the four saved reports of run 7 (`build/pnr/seed1` to `seed4`). The
netlist is that of `make synth` at the commit of this change, because the one saved with run 7 had
been replaced by a later synthesis. Every one of its 1,212 crossing endpoints found its arrival in
each report, so the cell names agree with those of run 7.

```
make synth
python3 scripts/check_crossings.py --report <run 7>/pnr/seedN/report.json
```

All four passed. The netlist check of `make synth` passed as well:
`check_crossings: pass, 1212 crossing endpoints in the netlist, all through the 25 rows of the table`. The hand-over lines of seed 2, the latest arrival of the four:

```
   128 endpoints  clk_mem falling -> clk_mem_rd register u_sda_io.dq_out_q, u_sda_io.dq_release, u_sdb_io.dq_out_q, u_sdb_io.dq_release
  u_sda_io.dq_out_q: 32 bits, arrival 1.48 to 2.27 ns, skew 0.79 ns from the falling edge against delay under 4.97 ns PASS
  u_sda_io.dq_release: 32 bits, arrival 0.82 to 3.19 ns, skew 2.37 ns from the falling edge against delay under 4.97 ns PASS
  u_sdb_io.dq_out_q: 32 bits, arrival 1.59 to 2.44 ns, skew 0.85 ns from the falling edge against delay under 4.97 ns PASS
  u_sdb_io.dq_release: 32 bits, arrival 1.25 to 2.49 ns, skew 1.24 ns from the falling edge against delay under 4.97 ns PASS
check_crossings: pass, 1212 crossing endpoints in the netlist, all through the 25 rows of the table, every bound met
```

| Seed | Write data, latest | DQ enable, latest | `timing_check.py` pair | Groups with a bound | Result |
|---|---|---|---|---|---|
| 1 | 2.64 ns | 2.97 ns | 3.07 ns | 66 | pass |
| 2 | 2.44 ns | 3.19 ns | 3.29 ns | 66 | pass |
| 3 | 2.63 ns | 2.97 ns | 3.07 ns | 66 | pass |
| 4 | 2.71 ns | 2.95 ns | 3.05 ns | 66 | pass |

The pair figure of `timing_check.py` (from `run7.md`) is 0.10 ns above the latest enable on every
seed, which is the setup of the IOLOGIC register that nextpnr adds to its path. Both are judged
against 4.97 ns, which already allows 0.3 ns of setup.

| | Before | After |
|---|---|---|
| hand-over row | no bound, 128 bits "not timed by nextpnr" | delay under 4.97 ns, 128 bits judged |
| launch edge, routed | dropped | kept, and fails against the row's edge |
| launch edge, netlist | not looked at | from the clock mux of each source register |
| seed 1 with the old row (no "falling") | pass | 128 netlist errors and 4 routed groups fail |

The case for the tests is a thin top around the real `sdram_io` (`tests/cases/crossings/xing_sdram.v`)
and the 33 nets into the DQ cells of `u_sda_io`, copied unchanged from the report of run 7,
seed 1 (`xing_sdram_report.json`, 15 KB). It passes as it is. With the launch event of
`dq_release_fall` set to `posedge`, the enable fails and the data bits do not:

```
  u_sda_io.dq_release: 32 of 32 bits launched on the rising clk_mem edge (u_sda_io.g_dq[0].u_release), the row gives falling: FAIL
```

The tests also fail the unmodified case against a row without "falling", a report with the enable
pin of one cell removed, and an unknown clock event. A copy of `sdram_io.v` with the stage on
`posedge clk_mem` fails the netlist check without any report:

```
check_crossings: error: crossing clk_mem -> clk_mem_rd into u_sda_io.dq_release from u_sda_io.dq_release_fall is launched on the rising edge, the row gives falling
check_crossings: FAIL (64 table errors, 0 routed checks failed)
```

## Not checked

* Seed 4 in the first runs above. The run 7 reports include it.
* No place and route was run for the launch-edge change, so the figures are those of the saved
  run 7 reports.
* nextpnr-ecp5 0.11.1 gives no arrival for the `clkdiv_rst` inputs of the IDDRX2F cells or for the
  PLL lock inputs, so those rows are printed as not timed. They carry no bound, because each level
  is held for at least eight `clk_mem` cycles or changes once.
* The report has no clock skew between `clk_mem_rd` and `clk_mem`, because the tool takes the
  global network without delay. The SDRAM read crossing keeps its assumed 0.5 ns allowance.
  `scripts/timing_check.py --report` uses a routed skew instead whenever a report carries one.
* The same holds for every other pair, so the skew among bits includes no clock skew.
* Bits that synthesis removed do not cross and are not judged. Of the snapshot 11 of 31 bits remain
  (`fpos` feeds only a testbench probe), and of the descriptor 129 of 146.
