# mallow-prach

FPGA prototype of a radio unit's PRACH extraction subsystem on a Lattice LFE5U-85F (speed grade 7,
CABGA554). Four antennas of 30.72 Msps samples arrive over a nine-lane LVDS link, a speed bridge
captures each PRACH occasion into two SDR SDRAMs and replays it at 80% of real time into an
ASIC-style core (FFT lanes, bin buffers, rotate-combine, ICI correction) at 49.152 MHz, and the
long-preamble grids leave as UDP frames over RGMII. A USB FIFO bridge carries registers, tables,
trace and sample files.

The design is described in `doc/specification.rst`, its ports, registers and data formats in
`doc/interface.rst`, and the review of the plan with the test or run that covers each finding in
`doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, review table, hand-off pages (`doc/handoff.rst`); `doc/units/` holds each unit's design notes |
| `rtl/core/` | ASIC-style core (no FPGA primitive), its generic memories in `rtl/core/lib/`, generated tables in `rtl/core/tables/` |
| `rtl/link/`, `rtl/bridge/`, `rtl/host/`, `rtl/eth/`, `rtl/common/` | link receiver, speed bridge, host bridge, Ethernet, crossing cells |
| `rtl/fpga/` | top level, PLLs, I/O gearing and the FPGA mapping of the core's memories |
| `constraints/` | pin and bank plan, LPF |
| `model/` | bit-exact NumPy model (`prach_model`) and the combine and correction study (`algorithm`) |
| `murphi/` | protocol models |
| `tb/` | top-level testbench, peer models, unit testbenches |
| `tests/` | pytest suites; `tests/cases/` holds inputs the project writes |
| `flow/`, `scripts/` | synthesis, packing, place and route, checks |
| `runs/` | records of runs that decided something |

## Test command

```
make test
```

This is what CI runs (`.ci/run`, which also installs NumPy and pytest in a fresh virtual
environment): RTL lint, the core primitive check, the pin-plan check, the check that the generated
`doc/pin_plan.rst` is current, the check of the LPF clocks against the specification's clock table
and the check of the interface document's port and register tables against the top level and the
register decodes, the model, algorithm, script and peer-model tests, every unit testbench, the
short top-level testbench against the model, the four-state run of the RTL after reset under
Icarus, synthesis of the whole design with `synth_ecp5` and the check of its clock crossings
against the specification's crossing table, packing for the device (`nextpnr-ecp5 --pack-only`)
with the check that every interface pin is registered in its I/O cell, and the planted-fault table.
A clean clone of commit 22dd253 ran `.ci/run` with an empty HOME in 17 min 23 s on an otherwise
idle machine, against the 20-minute aim.

Outside CI, each of these rebuilds its results from the committed files:

| Command | What it does |
|---|---|
| `make sim-full` | the full set: full-size format 0 and format 1 occasions with and without frequency offsets, ten relocks, outages in full captures and the rate scenarios, in Verilator |
| `make rates` | four back-to-back full-size occasions of each format, judged by `check_rates.py` |
| `make coverage` | line coverage of the RTL over the CI and full scenario sets |
| `make pnr SEED=n` | place and route, timing and hold judgement, crossing bounds, I/O cell check, bitstream, placement picture |
| `make pnr-seeds` | `make pnr` for seeds 1 to 4 side by side, judged together: the committed seed and one other must meet every clock and hold |
| `make ooc` | each unit placed and routed out of context at about a third above its clock |
| `make utilization` | per-unit resources from a hierarchical synthesis |
| `make model` | both Murphi models and their planted faults (Debian's `rumur`) |
| `make netlist-smoke` | the `normal` scenario on the synthesized netlist with Yosys's ECP5 cell models |
| `make release COMMIT=c` | every step of a release from a clean clone of commit `c`: synthesis, `make test`, `make sim-full`, `make rates`, `make pnr-seeds`, `make coverage` and `make netlist-smoke`, each logged with its status and time in `build/release/` of the clone |
| `python3 -m model.algorithm.study --sweep` | the combine and correction comparison |
| `python3 -m model.algorithm.budget --format 0 --headroom` | the rounding error of each step across input levels, and the lane headroom |
| `python3 -m model.algorithm.probes` | the chosen structure with noise, frequency offsets and PUSCH beside the band |

## Status

Release 1.0 is commit 051f4e4. Its release run (`make release COMMIT=051f4e4`, from a clean
clone) passed all seven steps and is recorded in `runs/release/record.md`. Later commits add that
record, this status and documents, and make two check scripts take shared pieces from their twins
(`judge_seeds.py` its clock list from `timing_check.py`, `check_interface.py` its file reading
from `check_pins.py`) with no change of behaviour. Each figure below names its run.

### Met

* The whole design at full size: two 2,048-point FFT lanes for four antennas, four bin buffers, two
  rotate-combine units with the one-cycle accumulator loop and its forwarding, two ICI correction
  units, the link receiver on nine IDDRX2F lanes, the speed bridge with both SDRAM controllers, the
  host bridge, the Ethernet output and trace capture, on the real pins of the LFE5U-85F-7 CABGA554
  with three EHXPLLL. Every port has its pin and I/O standard (`doc/pin_plan.rst`, generated and
  checked in CI). The core carries no FPGA primitive (`scripts/lint_core.py` in CI), and the edge
  clock and link gearing sit on the left, in bank 6.
* Every clock with hold on all four seeds of the release run, with no allow-fail option
  (`runs/release/record.md`, the same figures as `runs/pnr/run8.md`). On the committed seed 1: link
  159.77 MHz, memory 143.95 MHz, core 67.06 MHz, host 86.04 MHz, Ethernet TX 147.67 MHz and RX
  209.42 MHz against 122.88, 122.88, 49.152, 60, 125 and 125 MHz. The memory clock has 8.9 % to
  17.1 % in hand across the seeds. The design uses 37,883 LUTs, 144 EBR and 96 MULT18X18D of
  83,640, 208 and 156, and the bitstream packs. Hold is judged by nextpnr-ecp5's min-delay
  analysis, shown to run on ECP5 with a planted violation (`runs/pnr/hold.md`).
* Every clock crossing is listed in the specification's crossing table, a netlist check fails on an
  unlisted one after every synthesis in CI, and every bound of the table is met in the routed
  delays of each seed, the SDRAM write hand-over judged bit by bit with its launch edge (read
  crossing 1.89 to 2.15 ns against 5.64 ns, hand-over 3.04 to 3.07 ns against 4.97 ns,
  `runs/pnr/crossings.md`).
* Each external interface has a timing budget with its assumed figures marked (specification,
  "Interface budgets"), and every SDRAM, USB, RGMII and link pin register sits in its I/O cell
  (`make pack`, in CI).
* The top-level testbench passes 17 scenarios in CI and the 6 of the full set bit-exact through the
  pins in the release run: slips, header errors and ten relocks with the link latency inside one
  link cycle in every lock (4.073 ns spread against 8.138 ns), lost clocks with host traffic (relock
  33.84 us against 1 ms), outages inside format 1 captures, schedule and table writes in flight,
  sample loads cancelled and refused, every domain reset alone with a register access in its first
  cycle, the link reset while the bridge is armed, trace capture of all eight probe buses, Ethernet
  receive and the window protocol's counterexamples. Full-size occasions reach -41.67 to -41.96 dB
  (format 0) and -46.35 to -46.45 dB (format 1) against the direct transform, equal to the model.
* Four full-size occasions of each format, 10 ms apart, pass with no drop, every SDRAM phase runs
  at 95.88 % efficiency or better against the 70 % of the requirements, and the 3 ms window replays
  in 3.7500 ms, exactly 80 % of real time (`make rates` in the release run).
* Line coverage of the RTL over both scenario sets is 93.7 % against 90 %, the smoke test passes on
  the synthesized netlist, and the four-state run shows no unknown on 909 control signals after
  reset (release run; `runs/coverage/record.md`, `runs/netlist/record.md`,
  `runs/fourstate/record.md` for the tables and the planted faults).
* The combine and correction algorithm meets the 35 dB target against a direct 24,576-point
  transform on its test preambles across the input range of -55 to -12 dBFS that the specification
  derives: -38.5 dB worst in format 0 and -42.0 dB in format 1 (`runs/algorithm/record.md`). Format
  0 also meets it with noise, frequency offsets up to 625 Hz and PUSCH beside the band
  (`runs/algorithm/probes.md`).
* The hand-off: the pin and bank plan, the clock and reset plan and the floorplan with its
  placement picture are in `doc/` (`doc/handoff.rst` lists where each item is kept), and
  `doc/interface.rst` gives every port, every register and the outcome wherever requests meet, with
  its port and register tables checked against the RTL in CI.
* Both Murphi models pass under `make model` (`runs/murphi/record.md`), and CI plants the drawn
  faults of `tests/cases/mutants.csv` in copies of the RTL, the LPF and the model.

### Open

* Out of context, the bridge's memory clock misses the one-third margin on two of three seeds
  (153.61, 163.05 and 171.17 MHz against 163.8 MHz, `runs/ooc/bridge.md`) after three rounds of
  fixes. Its worst paths are five or six LUTs across the capture expanders and the sequencer with
  three quarters of the delay in routing. Every other unit meets the margin at seed 1
  (`runs/ooc/summary.md`).
* Hold and the crossing bounds are judged without clock skew, because nextpnr-ecp5 0.11.1 takes the
  global clock network without delay (`runs/pnr/hold.md`).
* Format 1 grids miss 35 dB for content that differs between the two sequences: noise at an SNR
  of 0 dB and below (-29.4 dB worst) and frequency offsets from 312.5 Hz (-29.5 dB at 625 Hz)
  (`runs/algorithm/probes.md`). The FFT lane saturates from about -7.6 dBFS on the worst preamble
  found, 4.1 dB above the input range. The grid header flags it (bit 5), but the grid is not
  repaired.
* The interface budgets rest on assumed board, device and chip figures, and no tool checks pin
  timing. The SDRAM write and read setup margins are thin (0.37 ns over tIS, 0.67 ns before the
  read window). The RGMII receive budget closes with 0.66 ns of setup and 0.80 ns of hold margin
  for a PHY in RGMII-RXID mode, but only if the SCLK_CENTERED data delay balances the insertion
  delay of RXC, which no tool here reports. The RGMII transmit drive cannot be set at 2.5 V with
  nextpnr-ecp5 0.11.1.
* The 22 RAMs of the core in the 36-bit block RAM mode have had no board test. Yosys and nextpnr
  agree on their half order, and ROMs stay out of the mode because its INITVAL row order is not
  known (four more EBR).
* Deviations from the resource estimates: the ICI uses 5,068 LUTs against 4,500, the combine 26
  EBR and 12 multipliers against 12 and 8, the FFT lane 20 EBR against 18 and the link 8 EBR
  against 4. The whole design stays
  inside the 51,000 LUTs and 150 EBR of the requirements and uses 96 multipliers against 88.
* The later change, the per-antenna frequency-offset pre-rotation in the rotate-and-combine units,
  has not been started.
* The netlist smoke test runs only `normal`, because synthesis removes 29 of the internal names
  that the other scenarios read.

The full list, with causes, is in the specification's "Known issues", and each finding of the plan's
review with its covering test is in `doc/design_review.rst`.
