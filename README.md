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
| `doc/` | specification, interfaces, review table; `doc/units/` holds each unit's design notes |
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
environment): RTL lint, the core primitive check, the pin-plan check and the check of the LPF
clocks against the specification's clock table, the model, algorithm, script and peer-model
tests, every unit testbench, the short top-level testbench against the model, the four-state run
of the RTL after reset under Icarus, synthesis of the whole design with `synth_ecp5` and the check of
its clock crossings against the specification's crossing table, packing for the device
(`nextpnr-ecp5 --pack-only`) with the check that every interface pin is registered in its I/O
cell, and the planted-fault table.

Outside CI, each of these rebuilds its results from the committed files:

| Command | What it does |
|---|---|
| `make sim-full` | full-size format 0 and format 1 occasions end to end in Verilator |
| `make rates` | four back-to-back full-size occasions of each format, judged by `check_rates.py` |
| `make coverage` | line coverage of the RTL over the CI and full scenario sets |
| `make pnr SEED=n` | place and route, timing judgement, bitstream, placement picture |
| `make ooc` | each unit placed and routed out of context at about a third above its clock |
| `make utilization` | per-unit resources from a hierarchical synthesis |
| `make model` | both Murphi models and their planted faults (Debian's `rumur`) |
| `make netlist-smoke` | the `normal` scenario on the synthesized netlist with Yosys's ECP5 cell models |
| `python3 -m model.algorithm.study --sweep` | the combine and correction comparison |
| `python3 -m model.algorithm.budget --format 0 --headroom` | the rounding error of each step across input levels, and the lane headroom |
| `python3 -m model.algorithm.probes` | the chosen structure with noise, frequency offsets and PUSCH beside the band |

## Status

Figures below name the commit and the run record they come from.

### Met

* The whole design at full size: two 2,048-point FFT lanes for four antennas, four bin buffers, two
  rotate-combine units with the one-cycle accumulator loop and its forwarding, two ICI correction
  units, the link receiver on nine IDDRX2F lanes, the speed bridge with both SDRAM controllers, the
  host bridge, the Ethernet output and trace capture, on the real pins of the LFE5U-85F-7 CABGA554
  with three EHXPLLL.
* The combine and correction algorithm meets the 35 dB target against a direct 24,576-point
  transform on its test preambles across the input range of -55 to -12 dBFS: -38.5 dB worst in
  format 0 and -42.0 dB in format 1, both at -55 dBFS (`runs/algorithm/record.md`, at the commit
  of the FFT scaling and product rounding change). Symbol windows alone reach only about -11 dB in
  format 0, because the cyclic prefixes leave 1,600 sequence samples in no window; a second replay
  pass of windows centred on the prefixes, with raised-cosine crossfades, closes the gap.
* A full-size format 0 occasion, sent over the LVDS link and captured, replayed, transformed,
  combined, corrected and sent over RGMII, matches the bit-exact model on every grid, with -41.67
  to -41.96 dB against the direct transform, and so does a full format 1 occasion, with -46.35 to
  -46.45 dB (`make sim-full`, `runs/tb/record.md`, at the commit of the FFT scaling and product
  rounding change).
* Four full-size occasions of each format, 10 ms apart, pass bit-exact with no drop counted, and
  each SDRAM moves its data at 96.0 % efficiency or better against the 70 % of the requirements
  (`make rates`, `runs/tb/rates.md`, at the commit of the rate runs change). Since the list
  prefetch change every replay pass runs at exactly 80 % of real time, and the 3 ms window replays
  in 3.7500 ms.
* The six CI scenarios pass bit-exact: drifting front-end clock, header errors, a one-bit slip
  each way, ten relocks with the link latency inside one link cycle (4.08 ns spread), occasions
  dropped during a host sample load, and each domain reset alone (`runs/tb/record.md`).
* Every unit is timed out of context (`runs/ooc/summary.md`), and the whole design has been placed
  and routed five times (`runs/pnr/`). On the fifth run (commit 7081ae0) seeds 2 and 3 meet every
  clock with no allow-fail option. On the committed seed 2: link 146.76 MHz, memory 133.82 MHz,
  core 62.22 MHz, host 106.58 MHz, Ethernet TX 151.15 MHz and RX 184.74 MHz against 122.88,
  122.88, 49.152, 60, 125 and 125 MHz. The design uses 37,101 LUTs, 137 EBR and 96 MULT18X18D of
  83,640, 208 and 156, and the bitstream packs. The edge clock takes the dedicated route from
  PCLKT6_0 to the bank 6 ECLK, and the SDRAM read crossing has 1.51 ns of routed delay against its
  5.64 ns budget.
* Every clock crossing of the synthesized design enters through a cell listed in
  the specification's crossing table, and on seeds 1 to 3 at the commit of this change every bound
  of that table is met in the routed delays: 0.93 ns of skew at most on a Gray word, 3.44 ns at
  most on a held word, 1.89 ns at most on the SDRAM read data against 5.64 ns
  (`runs/pnr/crossings.md`).
* Both Murphi models pass under `make model`, and six planted protocol faults are each caught
  (`runs/murphi/record.md`). The window model's counterexamples changed the arm handshake.
* CI plants seven drawn faults in copies of the RTL, the LPF and the model; six are caught and one
  is listed as equivalent (`tests/cases/mutants.csv`).

### Open

* Seed 1 misses the memory clock (119.49 MHz) and the Ethernet TX clock (123.29 MHz) on routing
  across the bridge and Ethernet logic (`runs/pnr/run5.md`). Hold is judged only by the min-delay
  analysis of nextpnr-ecp5 0.11.1, which takes no skew on the global clock network
  (`runs/pnr/hold.md`).
* Out of context the bridge's memory clock reaches 153.12 MHz against the one-third margin of
  163.8 MHz, though well above its clock. The link and the Ethernet output now meet the margin on
  three seeds, with their FIFOs on the EBR output register (`runs/ooc/summary.md`); the bridge
  has not been run again since that change. The ICI uses 5,068 LUTs against 4,500, the combine
  26 EBR against 12 and 12 multipliers against 8 (96 in the device against 88).
* Format 1 grids miss 35 dB for content that differs between the two sequences: noise at an SNR
  of 0 dB and below (-29.4 dB worst) and frequency offsets from 312.5 Hz (-29.5 dB at 625 Hz)
  (`runs/algorithm/probes.md`). The FFT lane saturates from about -7.6 dBFS on the worst preamble
  found, 4.1 dB above the input range. The grid header flags it (bit 5), but the grid is not
  repaired.
* Not run at top level: 300 and 900 us outages inside a capture, schedule writes during a replay, a
  link register read while the forwarded clock is lost. The directed cases
  of the window model's counterexamples are in no testbench.
* Release checks not built: the line coverage figure (`make coverage` exists) and pin timing of the
  SDRAM, USB and RGMII interfaces. The four-state run passes in CI (`runs/fourstate/record.md`), and
  the smoke test on the synthesized netlist passes outside it (`make netlist-smoke`,
  `runs/netlist/record.md`).

The full list, with causes, is in the specification's "Known issues", and each finding of the plan's
review with its covering test is in `doc/design_review.rst`.
