# Host bridge out of context

The host bridge (`host_top`) is timed alone at about a third above its clocks: `clk_host` at
80 MHz against its 60 MHz, and the target sides of the five crossings at their own clocks, set in
the pre-pack script, because `--freq` alone would time them at 80 MHz. The commands are those of
the `host_top` entry of `flow/ooc.sh` (seed 1, `--placer static`), run for this unit alone:

```
yosys -q -p "read_verilog -defer -DSYNTHESIS <rtl/fpga/lib rtl/common rtl/core rtl/link rtl/bridge rtl/host rtl/eth>; \
  synth_ecp5 -nowidelut -top host_top -json host_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json host_top.json --out-of-context \
  --pre-pack clocks.py --placer static --seed 1 --report report.json --log pnr.log
```

## First access after a release

An access to a crossing in reset used to be refused at once. It now waits in `A_QUEUE`, and
`tgt_start` is formed from the crossing's ready and idle levels in the same cycle, so the request
leaves in the first host cycle in which the crossing is up. `TOP_RESET` gained five pulse bits,
each with a seven-bit down counter. We ran the unit before and after the change on the same tools
(Yosys 0.69, nextpnr-0.11.1) at the commit of this change, side by side.

| Figure | Before | After |
|---|---|---|
| `clk_host` (target 80 MHz) | 99.97 MHz | 94.68 MHz |
| `clk_link` (163.8 MHz) | 328.30 MHz | 334.67 MHz |
| `clk_mem` (163.8 MHz) | 325.95 MHz | 319.28 MHz |
| `clk_core` (65.5 MHz) | 290.02 MHz | 281.53 MHz |
| `clk_eth` (166 MHz) | 251.57 MHz | 323.52 MHz |
| LUT4 after synthesis | 832 | 884 |
| CCU2C after synthesis | 65 | 85 |
| TRELLIS_FF | 1,953 | 1,992 |
| TRELLIS_COMB after placement | 1,004 | 1,116 |
| largest routed delay between clocks | 1.82 ns | 1.89 ns |

```
Info: Max frequency for clock 'clk_host': 94.68 MHz (PASS at 80.00 MHz)
Info: Max delay posedge clk_host -> posedge clk_mem : 1.89 ns
```

The new start path is not the critical one. The worst `clk_host` path still runs from the
parser's access registers through the received-byte logic to the enable of a parser register,
10.56 ns with 8.02 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source u_cmd.acc_last_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_2.Q
Info:      setup  0.00 10.56 Source u_cmd.acc_last_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_1.CE
Info: 2.54 ns logic, 8.02 ns routing
```

The 20 extra carry cells and about 50 LUTs are the five pulse counters. The held request and read
words cross without synchronizers, and their largest routed delay (1.89 ns, `clk_host` to `clk_mem`)
stays far below the shortest period involved (8.14 ns).

Earlier runs of this unit gave 96.22 MHz on `clk_host` (before `flow/ooc.sh` existed) and
110.55 MHz (the whole `make ooc` at commit 7081ae0, `summary.md`). Only seed 1 was run here, so
whether the drop of 5 MHz comes from the logic or from placement is not known. The unit keeps 18 %
above its 80 MHz target.

## Not checked here

The USB pin timing needs the top level and its I/O registers. The whole `make ooc` was not run
again, so `summary.md` keeps the figures of commit 7081ae0 for every unit.
