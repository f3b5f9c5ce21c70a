# SDRAM pins on clk_mem alone

Runs at the commit of this change: synthesis with its crossing and EBR checks, `make pack`,
`make pnr SEED=1` twice, the bridge unit testbench, `tb/run_tb.sh ci`, the four-state run and the
pytest suites. The budget itself is derived in the specification's
"Interface budgets", SDRAM.

## Cause

The DQ output, enable and input registers shared `clk_mem_rd`, because an ECP5 I/O cell has one
clock. The write launch and the read capture therefore moved together, and the write setup (0.37 ns
over tIS) traded one for one against the read margin (0.67 ns) with either the read phase or the
chip clock delay. The falling-edge stage on `clk_mem` that fed the DQ cells was a crossing that
nextpnr did not constrain, held in place by 66 floorplan regions.

## Fix

Every DQ cell now runs on `clk_mem`. The output and enable registers launch with the commands on
the rising edge, and the input is an IDDRX1F whose falling-edge sample (`Q1`) is the read capture,
4.5 cycles after the READ leaves. A fixed input DELAYG of 42 taps places that edge in the read
window, and the chip clock passes an ODDRX1F and a DELAYF (12 taps after reset) that the bridge can
move. `RD_LAT` becomes 7. `clk_mem_rd`, the falling-edge stage, its floorplan regions and the two
SDRAM crossing rows are gone, and CLKOS of the system PLL is free.

The packed netlist holds all of one DQ pin in a single top-side IOLOGIC:

```
u_sda_io.g_dq[21].u_pad$IOL SIOLOGIC MODE=IDDRX1_ODDRX1 OUTREG.OUTREGMODE=FF TSREG.OUTREGMODE=FF
  DELAY.DEL_VALUE=42 DELAY.OUTDEL=DISABLED, RXDATA1 connected, RXDATA0 open
sdram_clk$tr_io$IOL SIOLOGIC MODE=IDDRX1_ODDRX1 DELAY.DEL_VALUE=12 DELAY.OUTDEL=ENABLED,
  MOVE, LOADN and DIRECTION connected
```

## Place and route, seed 1

nextpnr exited with status 0, and the bitstream packs. Every clock meets its target with no
allow-fail option. The `clk_mem` critical path lies in the bridge registers and sequencer
(7.43 ns, 5.72 ns of it routing), and no SDRAM path is near it.

```
Info: Max frequency for clock               '$glbnet$clk_mem': 134.63 MHz (PASS at 122.88 MHz)
SDRAM I/O SDRAM A, controller to DQ output and enable registers: 64 paths in clk_mem, arrival 1.61 to 4.26 ns PASS
SDRAM I/O SDRAM A, IDDRX1F to controller: 32 paths in clk_mem, arrival 1.83 to 3.52 ns PASS
SDRAM I/O SDRAM B, controller to command registers: 19 paths in clk_mem, arrival 1.54 to 5.24 ns PASS
SDRAM I/O SDRAM B, IDDRX1F to controller: 32 paths in clk_mem, arrival 2.21 to 3.77 ns PASS
timing: 15 passed, 0 failed
```

| Figure, seed 1 | Release 1.1 (`runs/pnr/run9.md`) | This change | Target |
|---|---|---|---|
| clk_link | 178.92 MHz | 168.10 MHz | 122.88 MHz |
| clk_mem | 131.46 MHz | 134.63 MHz | 122.88 MHz |
| clk_core | 66.24 MHz | 70.06 MHz | 49.152 MHz |
| clk_host | 91.04 MHz | 88.40 MHz | 60 MHz |
| clk_eth_tx | 143.45 MHz | 146.52 MHz | 125 MHz |
| eth_rxc | 174.98 MHz | 199.40 MHz | 125 MHz |
| global clocks (DCCA) | 8 | 7 | |
| LUTs | 38,435 | 38,399 | |
| SDRAM crossings | read 5.64 ns, hand-over 4.97 ns budgets | none | |

The first `make pnr` ended with status 1. Its SDRAM path check expected a path into every
command register, and five command pins of each chip (CS#, CKE and row bits 9, 11 and 12) are
constants in the netlist. The check now counts only the 64 DQ paths and the 32 read paths per chip.
`make pnr SEED=1` was then run again in full and ended with status 0, with the same frequencies,
the lines above, `check_crossings.py` (every bound met) and `check_io_cells.py` (147 pins).

## Edges in the bridge testbench

The bridge unit testbench delays every output by the clock to pad plus 0.5 ns and the read data by
0.5 + 1.408 ns, which is the setup side of the budget. Run with `+cases=short`, a chip clock
setting and the model's tAC, it passes and fails at the taps that the budget gives.

| Clock to pad, tAC | Passing taps run | Failing tap run | Budget's read high edge |
|---|---|---|---|
| 4.5 ns, 6.0 ns | 0, 12, 92 | 93 | 92 |
| 5.5 ns, 6.0 ns | 12, 52 | 53 | 52 |
| 5.5 ns, 5.0 ns | 12, 92 | 93 | 92 |
| 3.5 ns, 5.0 ns | 0, 12, 98 | | not found |
| 3.5 ns, 6.0 ns and 4.5 ns, 5.0 ns | 12 | | not found |

`RD_LAT` of 6 and of 8 were each planted in `bridge.v` through `tb/unit/bridge/mutant.sh` and
caught (39 error lines, first `replay word mismatch`).

## Checks shown to fail

- `check_io_cells.py` on the SDRAM A pins with the IDDRX1F replaced by a fabric flip-flop:
  `SDRAM A 57 pins, 32 faults FAIL`, `sda_dq[0]: no DDR input cell`.
- `timing_check.py` on the release 1.1 log case: `clock $glbnet$clk_mem_rd is not one of the
  clocks of the design: FAIL`. With the read nets of SDRAM B left out of the report:
  `IDDRX1F to controller: 0 paths timed, at least 32 expected: FAIL`.
- `check_crossings.py` with the read word taken in a second clock, and with a DELAYF carrying a
  `clk_mem` bit into that clock: `crossing clk_mem -> clk_other ... is not in the table`.

## Tests

| Command | Result |
|---|---|
| `make lint` | clean |
| `make pack` | `io cells: PASS`, 147 pins |
| `bash tb/unit/bridge/run.sh` | PASS, the five planted faults caught |
| `TB_JOBS=2 bash tb/run_tb.sh ci` | 18 passed, 0 failed |
| `bash tb/run_fourstate.sh` | pass |
| `python3 -m pytest -q tests` | 238 passed |

## Not checked

- Only seed 1 was placed and routed. Seeds 2 to 4 were not run with this change.
- No tool checks pin timing. The edges above come from the bridge testbench, whose model has no
  tIS or tIH check and puts the setup-side input delay on both edges of the read word.
- The IDDRX1F setup and hold are Trellis figures for its rising edge, taken for the falling one.
- The chip clock taps were not moved in any simulation of the top level, and the taps are still
  held at 12 in `prach_top`.
- `make sim-full`, `make coverage`, `make mutants` and `make netlist-smoke` were not run. Of the
  unit testbenches only the bridge bench ran, because no other one reads a changed file.
