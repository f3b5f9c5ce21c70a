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
