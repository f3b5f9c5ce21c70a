# SDRAM board corners on the release 1.1 I/O structure

The SDRAM models now take the board corners as plusargs: the FPGA clock to pad (`+sdram_tco_ns`,
3.5, 4.5 assumed, 5.5 ns) and tAC (`+sdram_tac_ns`, 5.0 and 6.0 ns). The board model
(`sdram_board` in `tb/models/sdram_model.v`) places the corner's round trip on the read data and
judges every DQ capture against the 0.762 ns window that the input path needs (1.055 ns and
0.378 ns setup, 0.956 ns and 0.285 ns hold). A capture outside it stops the run. The six
`sdram_corner_*` scenarios capture and replay one short occasion at the budget tap and compare the
grids with the model.

We ran the six corners once against the I/O structure of release 1.1 (`rtl/fpga/sdram_io.v` at
the start of this change), where the DQ input register and the write data share `clk_mem_rd`.
The testbench default follows the release 1.2 structure (capture on the falling `clk_mem` edge
behind 42 taps), so this run was built by a copy of `tb/run_tb.sh` that adds
`-DTB_SDRAM_CAPTURE=dut.clk_mem_rd -DTB_SDRAM_DQ_TAPS=0` and is otherwise unchanged.

## Result

One corner fails: clock to pad 5.5 ns with tAC 6.0 ns. The first read of the replay is captured
before its word is valid, on both chips, and the run stops there.

```
SDRAM-NOTE A: clock to pad 5.50 ns, tAC 6.00 ns, DQ input delay 0 taps, timing violations stop the run
SDRAM-ERROR A at 1465992.856 ns: read capture outside the data window
SDRAM-ERROR A: run stopped on a timing violation
SDRAM-ERROR B at 1465992.856 ns: read capture outside the data window
FAIL sdram_corner_tco55_tac60: simulation (status 0, no summary, 49 s)
```

The other five corners pass with bit-exact grids. In release 1.1 the word must be at the pin 0.67 ns
before it is valid at the assumed figures, and a pad 1.0 ns slower moves the word 1.0 ns later,
which leaves -0.33 ns. tAC 5.0 ns gives the nanosecond back, so (5.5, 5.0) still passes. The same
build on the `normal` stimulus passes at 5.15 ns and stops at 5.19 ns, against 5.17 ns from the
budget, so the board model reproduces the budget to within the step of the probe.

| Clock to pad, tAC (ns) | Release 1.1, run | Release 1.1 read margin, before and after (ns) | Release 1.2 read margin, before and after (ns) | Sweep high edge expected |
|---|---|---|---|---|
| 3.5, 5.0 | PASS | 2.67, 2.20 | 3.99, 0.88 | not found |
| 3.5, 6.0 | PASS | 1.67, 2.20 | 2.99, 0.88 | not found |
| 4.5, 5.0 | PASS | 1.67, 3.20 | 2.99, 1.88 | not found |
| 4.5, 6.0 | PASS | 0.67, 3.20 | 1.99, 1.88 | 91 |
| 5.5, 5.0 | PASS | 0.67, 4.20 | 1.99, 2.88 | 91 |
| 5.5, 6.0 | FAIL, read capture | -0.33, 4.20 | 0.99, 2.88 | 51 |

The margins and edges come from `python3 tb/scripts/sdram_window.py`, which uses the figures of
the testbench (no trace skew on the read data, 0.8 ns of skew on commands and write data). The
sweep range is taps 0 to 98, and the low edge is not found at any corner.

## Fix

Release 1.2 launches the write data with the commands on `clk_mem` and captures the read in an
IDDRX1F on the falling `clk_mem` edge behind a fixed input delay, so the read margin no longer
trades against the write setup. That RTL belongs to another part of this change and was not in
this worktree. To exercise the default build of the testbench we wrote a stand-in `sdram_io` in
the build folder only (rising-edge DQ launch, 42-tap DELAYG, falling-edge capture into the
unchanged 1.1 controller). With it, `normal` and both CI corners pass, including (5.5, 6.0). On the
`normal` stimulus the capture check stops at a clock to pad of 6.55 ns and 2.55 ns and passes at
6.45 ns and 2.65 ns (tAC 6.0 ns), against 6.49 ns and 2.62 ns from `sdram_window.py`.

The stand-in can also start at another chip clock tap (MOVE pulses after configuration), which
stands for one step of a sweep. These runs judged only the testbench checks, and the grids of
tap 48.

| Corner (ns) | Tap | Result | Expected |
|---|---|---|---|
| 5.5, 6.0 | 48, 50 | pass (tap 48 grids bit-exact) | pass up to tap 51 |
| 5.5, 6.0 | 51, 52 | read capture outside the window | fail from tap 52 |
| 3.5, 5.0 | 97 | pass | pass up to tap 98 |
| 3.5, 5.0 | 100 | command or address inside tIH | fail from tap 99 |

Tap 51 has 15 ps of margin in the computation and fails in the simulation, so the model's edges
differ from the computation by less than one tap. The sweep scenarios accept an edge within three
taps of the computed one.

## Not run

* The corners, sweeps and memory tests on the merged release 1.2 RTL. The stand-in above is not
  the design.
* `sdram_sweep`, the six `sdram_sweep_*` scenarios and the three memory tests, because the sweep
  and memory test registers (bridge words 0x020 to 0x02F) do not exist yet. Their register names
  and fields are assumed in one table at the top of the SDRAM part of `tb/scripts/scenarios.py`,
  as is the order of the memory test, and both must be checked against the interface document.
* `make sdram-memtest` (every word of both chips), for the same reason.

# Sweep and memory test scenarios on the built register map

The SDRAM scenarios were written before bridge words 0x020 to 0x02C existed. We moved them to
`CHIP_TAP_A/B`, `SWEEP_CTRL`, `SWEEP_A/B` and `MEMTEST_CTRL`, `MEMTEST_FIRST`, `MEMTEST_LAST`,
`MEMTEST_FAIL`, `MEMTEST_DIFF` with the documented fields. The sweep steps now also read the
passed, working-tap and several-runs bits, and both tap registers (tap 12, no refusal). The memory
test runs words 0x000100 to 0x000A7F in CI, and `MEMTEST_DIFF` is checked as well.

The first run against the new map failed `sdram_memtest_short`, whose test found no fault:

```
R 200000a0 00000008 0
USB-ERROR at 719541.667 ns, step 23: read value differs
FAIL sdram_memtest_short: simulation (status 0, 7 passed, 1 failed, 68 s)
```

The expectation shorted the column of every word, but the model shorts the address pins, and the
chip counts the column on by itself through a page burst. A short is therefore seen only where
two bursts land on the same words. `sdram_window.first_failure` now works burst by burst, and the
planted short is A0 with A4 on chip A, which moves row 1 onto row 0 inside the CI range. The
memory test's pattern and order, taken from the specification, match `mem_check.v`.

| Scenario | Before | After |
|---|---|---|
| `sdram_sweep` | not run (no map) | PASS, both chips high edge 91 (88 to 94), low not found, taps 12 |
| `sdram_memtest_stuck` | not run | PASS, chip B, 0x000200, bit 9, difference 0x200 |
| `sdram_memtest_short` | FAIL (no fault found) | PASS, chip A, 0x000100, bit 11, difference 0x800 |
| `sdram_sweep_tco55_tac60`, `sdram_sweep_tco35_tac50` | not run | PASS |
| `sdram_corner_tco55_tac60`, `normal` | | PASS |

The memory test scenarios serve no occasion, so `check_grids.py --no-grids` now reports that and
fails if any payload is expected or received. It failed on `normal`'s payloads with the option,
and on an empty expected file without it. The chip field failed on a run with the stuck bit moved
to chip A.

## Not run

* Four of the six `sdram_sweep_*` scenarios (tco35_tac60, tco45_tac50, tco45_tac60, tco55_tac50).
* `make sdram-memtest`, because the top-level model runs at about 13 us per second and the
  full range is 0.28 s of simulated time.
* No bad-input run was made for the new `SWEEP_A/B` and `CHIP_TAP` field reads.
* The model's high edge of 91 lies one tap below the 92 of "Interface budgets", because the
  testbench takes 0.378 ns of capture setup against 0.353 ns there.
