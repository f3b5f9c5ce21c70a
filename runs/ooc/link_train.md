# Link tap controller, out of context

Synthesis and place and route of `lnk_train` alone at 163.8 MHz, a third above `clk_link`. The
unit has no entry in the table of `flow/ooc.sh`, so its two commands were run by hand with the
same options and a pre-pack script holding `ctx.addClock("clk", 163.8)`:

```
yosys -p "read_verilog -defer -DSYNTHESIS rtl/link/lnk_train.v; synth_ecp5 -nowidelut -top lnk_train -run :map_ram; script flow/narrow_rom.ys; synth_ecp5 -nowidelut -top lnk_train -json lnk_train.json -run map_ram:"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json lnk_train.json --out-of-context --pre-pack clocks.py --placer static --seed 1
```

## Paths fixed

The first version of the unit reached 69.40 MHz. Each fix below exposed the next path, most of
them five to seven LUTs with 4 to 5 ns of routing. Every run is seed 1, and the unit testbench
passed after each step.

| Run | `clk` | Worst path | Fix |
|---|---|---|---|
| 1 | 69.40 MHz | writer lane index times 3 in a MULT18X18D, into the result bit select | results of a tap shifted out of a register |
| 2 | 114.43 MHz | shadow compares through the idle flag into the sequencer | idle flag registered with goal commands counted as moving, frame inputs registered |
| 3 | 126.07 MHz | sequencer state through the stop condition into search enables | count reached flag registered, stop condition worked out in the input stage |
| 4 | 137.36 MHz | EBR port A read, 5.05 ns clock to output, into the search shift register | DP16KD placed with `REGMODE_A` `OUTREG` |
| 5 | 150.78 MHz | shadow through the hunt step adder into the goals | stepped taps registered every cycle |
| 6 | 145.79 MHz | frame count compare into the enables of the scan results | results written outside the sequencer |
| 7 | 139.66 MHz | sequencer state and the stop condition into a wide enable | scan flag kept in a register, stop condition taken straight from the inputs |
| 8 | 144.99 MHz | next scan tap adder into 63 goal bits | goals follow a command a cycle later |
| 9 | 155.50 MHz | host write lane times 7 (Yosys adders) into the goals | lane fields picked by a compare per lane |
| 10 | 153.70 MHz | best centre compare into the best run's enables | comparison in two cycles |
| 11 | 163.67 MHz | sequencer state into the enable of `scan_failed` | failure flags set from the scan events a cycle later |
| 12 | 165.43 MHz | sequencer state into the map memory address | none |

```
Info: Max frequency for clock 'clk': 165.43 MHz (PASS at 163.80 MHz)
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    1602/  83640     1%
Info: 	        TRELLIS_COMB:    3017/  83640     3%
```

Seed 2 on the same netlist reached 166.56 MHz. Seeds 3 and 4 were not run.

| | Run 1 | Run 12 |
|---|---|---|
| LUT4 | 2,191 | 1,811 |
| CCU2C | 456 | 450 |
| TRELLIS_FF | 1,490 | 1,602 |
| DP16KD | 2 | 2 |
| MULT18X18D | 1 | 0 |

## Host read path

The eye map words leave EBR port B without the output register, because the register read must
be valid the cycle after the address. A wrapper that registers `tr_rdata` behind a 2-to-1 mux, in
the place of the read stage of `lnk_regs`, reached 139.04 MHz at 163.8 MHz on seed 1:

```
Info:   clk-to-q  5.05  5.05 Source u_train.map_block[1].u_ebr.DOB5
Info:      setup  0.00  7.19 Source pick_TRELLIS_FF_Q_18.DI
Info: 5.46 ns logic, 1.73 ns routing
```

That is 0.95 ns inside the 8.14 ns of `clk_link`, but `link_rx` out of context at 163.8 MHz will
fail on it once the unit is placed there. The wrapper is not part of the repository, and
`link_rx` with the unit was not run.

## Inside link_rx

With the unit placed in `link_rx`, the receiver was run out of context at 163.8 MHz for `clk_link`
and `clk_mem`, seeds 1 and 2 side by side on the same netlist:

```
SEED=1 OOC_DIR=build/ooc_s1 bash flow/ooc.sh link_rx
SEED=2 OOC_DIR=build/ooc_s2 bash flow/ooc.sh link_rx
```

Before the first run the worst paths were in the sequencer of `lnk_train`. The goal command bits
(one of them merged by Yosys with `event_fail`) went through `goal_cmd != 0` and the run counter
compare into `scan_start`, and from there into the enables of `scan_tap` and `clear_addr`. That was
seven LUTs with 5.6 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source u_train.event_fail_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.34 Source u_train.scan_start_LUT4_Z.F
Info:      setup  0.00  7.34 Source u_train.ram_addr_LUT4_Z_2_D_LUT4_Z_D_LUT4_B_Z_TRELLIS_FF_DI.CE
Info: 1.71 ns logic, 5.63 ns routing
```

We fixed each worst path at its cause and read the critical paths of both seeds before the next
run. The unit testbench gave the same scans after every change (25,174 cycles for the first scan,
as before).

| Run | Seed 1 `clk_link` | Seed 2 `clk_link` | `clk_mem` (1, 2) | Worst paths | Fix |
|---|---|---|---|---|---|
| 0 | 136.24 MHz | 134.41 MHz | 194.48, 181.46 MHz | goal commands and run count into `scan_start`, then scan enables | none |
| 1 | 149.28 MHz | 154.97 MHz | 185.22, 190.91 MHz | `missing != 0` into `goal_posted`, nine goal commands as a priority chain into `tap_goal` | `goal_posted` flag, `run_full` flag, scan counters cleared in every idle cycle, saved taps follow the shadows while idle |
| 2 | 154.34 MHz | 151.29 MHz | 175.53, 166.42 MHz | `per_tap` compare into the enable of `errors_seen` | `any_missing` flag, `last_tap` a cycle late, goals as AND-OR terms per lane |
| 3 | 155.62 MHz | 129.85 MHz | 187.93, 190.69 MHz | `tr_addr[3:0] <= 8` on a carry chain, shared with the write decode of `lnk_regs` | counted frames gated by `count_done` |
| 4 | 156.64 MHz | 146.80 MHz | 183.02, 173.04 MHz | `frame_count` enable, `first_hit` into `exp_seq` (`lnk_frame`) | lane range checks as gates |
| 5 | 156.96 MHz | 155.23 MHz | 178.16, 174.79 MHz | lane 8 shadow compare into `moving_q`, host write into `offsets` | `frame_count` only in the count states with `settle_count` apart, first hit count as AND-OR |
| 6 | 151.29 MHz | 158.45 MHz | 176.80, 192.09 MHz | `train_word` decode in `lnk_regs` (both seeds) | offsets from the registered write decode, busy compare as an XOR |
| 7 | 164.69 MHz | 159.54 MHz | 184.33, 175.78 MHz | `fpos == FPOS_LAST` into the `sfn` enable (`lnk_window`), `sel_flags` at 6.07 ns | tap controller decode in two register stages |
| 8 | 152.67 MHz | 158.30 MHz | 187.76, 179.12 MHz | `tr_addr` through `frame_lane_write` into the enable of `trained_q`, `gap_last` | `fpos_last` flag, header flags taken from `sel_header` |
| 9 | 148.50 MHz | 164.74 MHz | 190.48, 175.78 MHz | shadow compare into `moving_q` (seed 1) | `gap_last` on eight bits |

Note that run 7 synthesised the `lnk_regs` decode with nine-bit constants. The file now compares a
zero-extended address against the full constants, which `check_interface.py` needs. The logic is
the same, and runs 8 and 9 used the final text.

Seed 1 ends on the shadow compare of lane 1 into `moving_q`, five LUTs where the compare should
take two:

```
Info:   clk-to-q  0.46  0.46 Source u_train.lane_busy_LUT4_Z_6_D_CCU2C_S0_A1_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.36 Source u_train.lane_busy_LUT4_Z_6.F
Info:      setup  0.00  6.73 Source u_train.goal_posted_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 5.03 ns routing
```

Writing the compare as an XOR did not separate it from the carry chain of the direction compare.
A registered busy flag per lane would cut the path, but it makes `moving` one cycle longer after a
goal that moves no lane, so it was not used. The host write into the enable of `trained_q`
(6.55 ns on seed 1 in run 8) is also still open. A registered lane decode would break the unit
testbench, which raises `tr_we` in the cycle of the address.

| | Run 0, seed 1 | Run 9, seed 1 |
|---|---|---|
| TRELLIS_COMB | 7,713 | 7,587 |
| TRELLIS_FF | 5,595 | 5,606 |
| DP16KD | 10 | 10 |

Changes in behaviour:

* `count_done`, a cycle late, stops the frame count. Frames are at least four cycles apart, so
  it is current on every counted frame. A write to `LNK_TRAIN_CTRL` during a count now reaches the
  compare a cycle later.
* `lnk_regs` raises `tr_we` two cycles after the bus stage instead of one. The acknowledge stays
  at five cycles.
* A host lane write sets the offset a cycle later, in the same cycle as the goal.

Both seeds never passed on the same netlist. Seeds 3 and 4 were not run.
