# Hold on ECP5: the min-delay analysis of nextpnr-ecp5 0.11.1

nextpnr-ecp5 0.11.1 runs a min-delay analysis on the routed design. Its log prints
`N Hold/min time violations` only when N is above zero, and each violation is an error unless
`--timing-allow-fail` is given, so a clean log has no hold line at all. Before we take the absence
of that line as a pass, we placed and routed a small design with a planted hold fault and compared
what the tool reports with the routed delays.

## Planted design

`tests/cases/hold/hold_planted.v` delays its clock through eight LUT4 buffers (`clk_late`, which
nextpnr names `chain[8]`). One register pair launches on `clk` and captures on `clk_late`, the
other launches on `clk_late` and captures on `clk`. The early-to-late pair is the real hold risk,
because its capture edge trails the launch edge by the whole chain. The options are those of
`flow/pnr.sh` without the floorplan, which places the units of the full design.

```
yosys -q -p "read_verilog tests/cases/hold/hold_planted.v; synth_ecp5 -top hold_planted -json build/hold/hold_planted.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/hold/hold_planted.json \
  --lpf tests/cases/hold/hold_planted.lpf --placer static --seed 2 --timing-allow-fail \
  --sdf build/hold/hold_planted.sdf --log build/hold/pnr.log
python3 scripts/timing_check.py build/hold/pnr.log --nextpnr-version "$(nextpnr-ecp5 --version 2>&1)"
```

The analysis runs and the line appears:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
Warning: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.66 -1.66 Net  (63,49) -> (62,49)
Info:   clk-skew -5.34 -7.01 Net  (63,49) -> (62,49)
Info:   clk-to-q  0.38 -6.63 Source late_launch_TRELLIS_FF_Q.Q
Info:    routing  0.59 -6.04 Net late_launch (63,49) -> (62,49)
Info:       hold -0.27 -6.31 Source early_capture_TRELLIS_FF_Q.M
```

Without `--timing-allow-fail` the same run prints `ERROR:` in place of `Warning:` and exits with
status 1. `scripts/timing_check.py` fails the log:

```
hold: 1 hold/min violations in the routed analysis: FAIL
  Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN'
hold: related clocks posedge chain[8] -> posedge clk$TRELLIS_IO_IN, hold between them not checked: FAIL
hold: related clocks posedge clk$TRELLIS_IO_IN -> posedge chain[8], hold between them not checked: FAIL
```

## The flagged pair is the wrong one

nextpnr flags the late-to-early pair and passes the early-to-late one. We recomputed both from the
SDF of the same run, with every routing and cell delay of the speed grade taken at its least value,
then at its greatest.

| Pair | nextpnr hold slack | SDF, least delays | SDF, greatest delays |
|---|---|---|---|
| `early_launch` (clk) to `late_capture` (clk_late) | not flagged | -2.31 ns | -3.28 ns |
| `late_launch` (clk_late) to `early_capture` (clk) | -6.31 ns | +3.69 ns | +5.01 ns |

The clock reaches the late registers 7.78 to 9.82 ns after the pad and the early ones 4.63 to
5.73 ns after it. The chain costs 4.54 to 5.43 ns from the pad to the first LUT, 1.41 to 1.66 ns of
LUT delay and 1.61 to 2.48 ns of routing between the LUTs. nextpnr relates the two clocks by
1.66 ns, which is the eight LUT delays alone (8 x 0.208 ns), and adds that term with the sign
reversed. The reversed sign is the fault described upstream in nextpnr pull request 1801 ("timing:
Fix sign of related clock-to-clock delay"). The missing routing we have seen only in this run.

## What the analysis covers in the full design

- Clocks are related only through fabric logic. Every clock of the design comes from a pin, a PLL
  output or the edge clock and its divider, so the full design has no related clocks and its log
  has no `clk-to-clk` term. `scripts/timing_check.py` fails any log that has one. Hold across
  crossings between unrelated clocks, the SDRAM read crossing included, is not analysed by the tool.
- The global clock network is modelled with no delay. `tests/cases/hold/global_clock.v`, a
  1,024-register shift register run with the same options, has its clock promoted to a global net,
  and all 1,024 clock arcs in its SDF are `(0:0:0)`. None of the 33 critical path reports of the
  full design has a `clk-skew` term. On same-clock paths the check is therefore clock to output plus
  routing against the register hold time (0.215 to 0.268 ns), with no skew.

Within those limits the analysis is live on ECP5. `scripts/timing_check.py` takes a log without a
hold line as a pass only if the log reaches the routed timing report, has no related clocks and
comes from a release in `HOLD_PROVEN` (nextpnr-0.11.1). `flow/pnr.sh` passes the output of
`nextpnr-ecp5 --version`. `tests/test_timing_check.py` places and routes the planted design on
every pytest run and fails if the line is missing or the flagged pair changes, so a new release
will show up there and this record must then be redone.

## Full design

`SEED=2 TAG=hold bash flow/pnr.sh` (the flow of `make pnr`) at the commit of this change:

```
clk_mem        112.42 MHz against  122.880 MHz (  -8.5 %) FAIL
hold: no hold/min violation in the routed analysis of nextpnr-0.11.1 (same-clock paths, global clock network taken without skew) PASS
timing: 8 passed, 1 failed
```

The clk_mem miss is not a hold result. Seed 2 of this tree (37,090 LUTs) no longer meets clk_mem
as it did in run 5 (37,101 LUTs, 133.82 MHz), and nextpnr exits with status 1 on it. The worst
path runs from the Gray-to-binary count of replay FIFO B into the replay count carry chain of
channel B (2.33 ns logic, 6.56 ns routing).

The logs of runs 1 to 5 were judged again. They do not name the nextpnr release, and we gave the
installed one.

| Log | Before | After |
|---|---|---|
| planted design | `no clock frequency in the log`, hold not looked at | 1 hold/min violation and two related clocks, FAIL |
| full design, seed 2, this change | no hold verdict | no hold/min violation, PASS |
| runs 1 to 3, run 4 seeds 2 and 3, run 5 seeds 1 to 3 | no hold verdict | no hold/min violation and no related clocks, PASS |
| run 4, seed 1 | no hold verdict | log ends before the routed report, FAIL |

## Not checked

- Skew of the global clock network, which the tool takes as zero. The device figure for it was not
  looked up.
- Hold across crossings between unrelated clocks. The crossing cells and the SDRAM read phase cover
  them by construction.
- The least hold slack of the full design, because the tool prints hold paths only when they fail.
- Any nextpnr release other than 0.11.1.
