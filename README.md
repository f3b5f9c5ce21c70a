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
Icarus, synthesis of the whole design with `synth_ecp5`, the check of its clock crossings
against the specification's crossing table and the check that no block RAM holds initial contents
in the 36-bit mode, packing for the device (`nextpnr-ecp5 --pack-only`)
with the check that every interface pin is registered in its I/O cell, and the planted-fault table.
After lint, the model tests, the unit testbenches, the top-level set (built with `-O2`, longest
scenario first), the four-state run, synthesis with packing and the planted faults (each in a copy
of the tree) run side by side. A clean clone of commit 1cee2a6 ran `.ci/run` with an empty HOME in
15 min 33 s on an otherwise idle machine, against the 20-minute aim. The bring-up
change had taken it to 42 min 6 s on CI at f455dfc; `runs/tb/ci_time.md` has the cause and the
three changes. The other targets, `make release` among them, call `python3` and need NumPy and
pytest in it, so we run them with the virtual environment of `.ci/run` first on PATH.

Outside CI, each of these rebuilds its results from the committed files:

| Command | What it does |
|---|---|
| `make sim-full` | the full set: full-size format 0, 1 and 3 occasions with and without frequency offsets, windows of two, four and eight occasions side by side in frequency with their refusals, resets and outages, format sequences and refusals, ten relocks, outages in full captures and the longer memory tests of line faults, in Verilator |
| `make rates` | four back-to-back full-size windows of formats 0, 1 and 3 (`rate_f0`, `rate_f1`, `rate_f3`), of four format 0 occasions every 10 ms (`rate_f0_fdm4`), eight every 20 ms (`rate_f0_fdm8`), two format 1 occasions every 20 ms (`rate_f1_fdm2`) and eight with a tick every 10 ms (`rate_f0_fdm8_busy`), judged by `check_rates.py` with the margin before the next tick |
| `make link-latency` | `link_latency`: lane 8 trained at tap 124, then twenty relocks, seventeen after a lost clock (nine of them with training) and three after a press of the button with the front end sending on, the latency judged in every lock (not run in this form; the form without presses took 14,289 s at commit 5251360) |
| `make sdram-memtest` | every word of both SDRAM models written and read back, in eight ranges side by side (`sdram_memtest_full_0` to `_7`), timed as one |
| `make sdram-lines` | the memory tests of the stuck and shorted address lines A10 to A12 (50 minutes to two hours each), timed |
| `make coverage` | line coverage of the RTL over the CI and full scenario sets |
| `make pnr SEED=n` | place and route, timing and hold judgement, crossing bounds, I/O cell check, bitstream, placement picture |
| `make pnr-seeds` | `make pnr` for seeds 1 to 4 side by side, judged together: every seed placed, routed and reported, and the committed seed and one other meeting every clock and hold. `PLACE_TIMEOUT` (2,700 s) stops a placer that has not converged, and a seed whose static placer stalls is placed again with the heap placer (`FALLBACK_PLACER`) |
| `make ooc` | each unit placed and routed out of context at about a third above its clock |
| `make utilization` | per-unit resources from a hierarchical synthesis |
| `make model` | both Murphi models and their planted faults (Debian's `rumur`) |
| `make netlist-smoke` | the `normal` scenario on the synthesized netlist with Yosys's ECP5 cell models |
| `make release COMMIT=c` | every step of a release from a clean clone of commit `c`: synthesis, `make test`, `make sim-full`, `make rates`, `make pnr-seeds`, `make coverage` and `make netlist-smoke`, each logged with its status and time in `build/release/` of the clone |
| `python3 -m model.algorithm.study --sweep` | the combine and correction comparison |
| `python3 -m model.algorithm.budget --format 0 --headroom` | the rounding error of each step across input levels, and the lane headroom |
| `python3 -m model.algorithm.probes` | the chosen structure with noise, frequency offsets and PUSCH beside the band |
| `python3 -m model.algorithm.occasions` | every occasion of a window of 2, 4 or 8 against the direct transform of its own band, with its neighbours active and alone |
| `python3 -m model.algorithm.offset` | the frequency offset turned back: the error of each part in float, and the bit-exact core on the test preambles with offsets set and set wrong |

## Status

### Load and arm start on a settled check

The RTL is that of commit 0823eb4, with a comment of `bridge_seq.v` reworded later (the
synthesized netlist is byte-identical). Its bridge sequencer takes a load start, a load refusal or an
arm only while no write to the schedule words or `LOAD_LEN` is settling, so a start latches the
format, lengths and second pass that its check read, and the descriptor takes the trained flag of
the decision's cycle. Before it, a write in the one or two cycles before a start could give a
format 2 load, a load of length 0 that never ended, or an arm with mixed fields. The figures below
come from runs at 0823eb4 or at later commits with the same RTL, each named with its run.

#### Met

* The bridge cases `load_write_race` and `arm_write_race` (unit step) sweep a `SCHED_CTRL` write
  to format 2, a `LOAD_LEN` write of 0 and a schedule change across the start decision, 15 write
  times each, and the trained flag falling at an arm. Every try is refused or starts with the
  fields its check read, and both outcomes occur (5 loads started and 10 refused per sweep). On
  the sequencer of bb2f22d both cases fail: loads start with format 2 or length 0 and keep
  waiting, two arms carry mixed fields and one an untrained flag. Three planted faults (the settled
  check removed from the load start, the write strobe removed from `sched_changed`, the trained
  flag latched a cycle late) are caught. `tb/unit/bridge/run.sh` passes with all 14 planted faults
  caught.
* Layout (`runs/pnr/run16.md`, 0823eb4): `make pnr-seeds` passes, and all four seeds meet every
  clock and hold, each placed by the static placer in 450 to 560 s (seed 1: link 142.05, memory
  133.58, core 67.44, host 85.87, Ethernet TX 150.69 and RX 172.74 MHz; memory 122.96 to
  133.58 MHz over the four). The crossing check with its routed bounds passes on every seed
  (1,136 endpoints through the 24 rows), and so do the SDRAM I/O budgets and the I/O cell check.
* `make pack` passes (23 s) and `make netlist-smoke` passes (1,462 s) in the same clone. Packed,
  45,976 LUTs, 160 EBR and 108 multipliers.
* The full set on this RTL: all 61 scenarios pass (`make sim-full` at six jobs in a clean clone
  of 0823eb4, 5,996 s). `make rates`, `make coverage` and the extended `make link-latency` were
  not run.
* CI: clean clones ran `.ci/run` with an empty HOME and passed, b2487ee in 1,307 s beside the
  full set and df45508 in 1,509 s on an otherwise idle machine (`runs/tb/ci_time.md`).

#### Open

* CI takes 1,509 s (25 min 9 s) on an idle machine at df45508, against the 20-minute aim. The
  longest steps are `link_skew` (906 s) and the bridge testbench (810 s), run side by side.
* Seed 3 meets `clk_mem` by 0.07 % (122.96 MHz against 122.88). Its worst path, like seed 1's,
  is channel B's next-command choice in the SDRAM controller, not the mended terms.
* Run 16 set `PLACE_TIMEOUT` to 1,200 s instead of the default 2,700 s. No seed came near it,
  and the stall of runs 14 and 15 did not occur on this netlist, but nothing prevents it.
* A refused load still raises the refusal on two cycles, and a tick that falls while a schedule
  write settles takes its drop cause from the old check (a format 2 write a cycle before a tick
  counts it as busy or link). Neither starts anything, and neither was changed here. The second
  was found by reading the RTL, not by a test.
* The race cases force `maint_busy` and the synchronized trained flag and probe the sequencer's
  fields, and their arms never tick. The top-level path of the fault (a tap move, then
  `LOAD_CTRL` and the racing write in one USB transfer) was not run as a scenario, and writes of
  `WIN_LEN` or the second-pass words at a decision are not swept.
* The open items of the section below stand, except the schedule write and `LOAD_LEN` races,
  which this section closes.

### Design mends after release 1.4

Commit f746032 mends six faults of release 1.4, each at its cause and each with a test in the
project's testbenches that fails on the old RTL and passes now: a list out of pass order now
raises `list_error`, a host reset during a sample load counts its occasions once, a clean training
scan no longer ends as failed on a header that lane 8 reads in its bad zone, the PHY reset is timed
in `clk_mem` so a PHY that stops its reference in reset is released, the link taps survive the
button, and `link_up` comes from a flop. Commit 79f200a adds the placer fallback that run 15 used.
The figures below come from runs at f746032 (or later commits with the same RTL), each named with
its run. Later commits write this status and the run records.

#### Met

* List order: a pass 0 entry read during pass 1 sets `list_error` on both lanes and drops the
  occasion, with `CORE_ERRORS` bits 1 and 2. The core testbench's scenario 5 (`core_list`, unit
  step) failed on the old window sequencer (no `list_error`, `CORE_ERRORS` 0) and passes.
* Host reset during a load: the load start also needs `host_up`, so `DROP_RESET` and `HOST_DROPS`
  read `M`, not `2 M`. The bridge case `load_host_reset` (`M` of 1, 2, 4 and 8, and a reset
  without a load) and its planted fault, and the CI scenario `fdm_load_host_reset` (USB clock
  stopped for 30 us in a load of two occasions, the next grid's drop count 2) failed on the old
  sequencer and pass.
* Training scan: a frame judged while lock is held never ends the scan. `tb_train_jitter` (unit
  step) runs 120 scans whose lane 8 header bits are random in the 24-tap bad zone. The old scan end
  failed 8 of them and the mended one trains all 120.
* PHY reset: `eth_rst_n` comes from `rst_phy_n` in `clk_mem`, and the Ethernet TX domain waits
  for it and the Ethernet PLL's relock. The CI scenarios `phy_reset` (`TOP_RESET` 0x800 with a PHY
  model that stops its reference 200 ns after reset and restarts it 10 us after release) and
  `phy_reset_start` (reference stopped from configuration) failed on the old top level
  (`HOST_CLOCKS` 0x1601, no packet) and pass.
* Link latency across the button, in part: the link keep reset takes the button only until its
  first release after configuration. `link_latency_button` (lane 8 trained at tap 124, two
  presses with the front end sending) failed on the old keep reset (lane 8 back at tap 11, spread
  10.174 ns) and passes at 77fe64c with a pin-to-FIFO spread of 6.105 ns against one link cycle of
  8.138 ns. See Open for the whole relock set.
* `link_up`: `clk_loss` drives it from `link_hold_n`, and the crossing check no longer allows a
  synchronizer fed through logic. The check fails the old netlist on `u_host.u_regs.u_status.meta`
  and a decode case in `tests/test_check_crossings.py`.
* The full set on the mended RTL: all 61 scenarios pass, nine of them in a clean clone of 77fe64c
  (`link_latency_button`, `link_relock` with a spread of 4.070 ns, `link_train_cut`,
  `link_reacquire`, `relock_full`, `outages_full`, `fdm_load`, `fdm_outage`, `link_skew_early`,
  beside `link_untrained` of the CI set) and the other 52 in a clean clone of 79f200a, with the
  same RTL. `make rates` and `make coverage` were not run.
* Layout (`runs/pnr/run15.md`, 79f200a): `make pnr-seeds` passes. Seeds 1, 2 and 3 meet every
  clock and hold (seed 1: link 140.33, memory 135.80, core 70.84, host 85.36, Ethernet TX 161.00
  and RX 206.53 MHz; memory 132.59 to 144.09 MHz over the three), and all four seeds are placed,
  routed and reported. Run 14 at f746032 gave the same figures on seeds 1 to 3 and failed
  `pnr-seeds` on seed 4's stall, which led to the fallback.
* Crossings, packing and netlist: the crossing check with its routed bounds passes on every
  reported seed (1,136 endpoints through the 24 rows). `make pack` (I/O cells) and `make
  netlist-smoke` (2,021 s) pass at f746032, whose netlist is byte-identical with 79f200a's.
* Resources (`make utilization` at f746032 against release 1.4's 8860002): 44,562 to 44,586 LUTs
  and 45,457 to 45,460 FFs before packing, 160 EBR and 108 multipliers in both. Packed, 45,959
  LUTs (45,973 before).
* CI: clean clones ran `.ci/run` with an empty HOME and passed, 77fe64c in 1,771 s beside the
  layout and six full-set simulations, and 79f200a in 1,521 s beside one seed and seven
  simulations (`runs/tb/ci_time.md`).

#### Open

* Link latency across every reset is not shown over the whole relock set. `make link-latency` now
  presses the button three times among its twenty relocks, but that form has not run (about
  4.5 h), so the requirement of one link cycle across every reset and relock stays open. The best
  figure for the button is `link_latency_button`'s 6.105 ns spread over two presses.
* Seed 4 stalls in the static placer (RAM overlap 18.8 %) and is placed again with the heap
  placer, which misses `clk_mem` (96.35 MHz against 122.88, on the memory reset's fan-out,
  run 15). The stall is not prevented.
* The Ethernet TX release after a PHY reset rests on the ECP5 PLL dropping and regaining lock by
  itself when its reference stops and returns, as the cell model does. No vendor statement of it
  was checked, and the first board must confirm it.
* Found and not mended here (specification, "Weaknesses"): a refused load raises the refusal on
  two cycles (the schedule write and `LOAD_LEN` races listed here before are mended in 0823eb4,
  see the section above). A list with pass 1 entries and no second pass drops a
  misordered occasion without `list_error`, because the entry behind is never read.
* CI time was measured only beside other runs (1,521 and 1,771 s), not on an idle machine against
  the 20-minute aim.
* The open items of release 1.4 below stand, its release run among them.

### Release 1.4 (frequency-multiplexed occasions)

The release 1.4 candidate is commit 8860002. It serves up to eight PRACH occasions side by side in frequency in
one window (msg1-FDM of 1, 2, 4 or 8, `SCHED_CTRL[17:16]`). The bridge replays the captured window,
or a host-loaded file, once per occasion with a descriptor of its own that carries the occasion
index, `log2 M` and the occasion's band as a 13-bit sum. Format 3 checks that sum against -1,016 to
728 and refuses an occasion outside into `BAND_REFUSED`, and formats 0 and 1 take it modulo 2,048.
Header bytes 28 and 29 carry the index and `log2 M`, and every counter counts occasions. The core's
loop and tables are the same for every occasion, and a schedule with one occasion behaves as in
release 1.3. The release also makes `ROWS_LOADED` wait for every row's last word, adds a placer time
limit to the place and route flow, and records the cause of release 1.3's seed 2 stall. Its release
run (`make release COMMIT=8860002`, from a clean clone, `runs/release/record_1.4.md`) had not ended when this status
landed, and stopping for the landing ended it. Synthesis, `make test` (2,435 s), `make netlist-smoke`
and `make pnr-seeds` passed. `make rates` had passed four of its seven scenarios, `make sim-full`
39 of its 60 and `make coverage` 83 of its 106, and none had failed. The release run of
1.4 is therefore open.
Later commits write this status and the run records. Each figure below names its run.

#### Met

* Schedule and counting: `SCHED_CTRL[17:16]` holds `log2 M`, latched at arm and load start. A tick
  adds `M` to `OCC_COUNT`, each occasion ends served (`WIN_COUNT`) or in one drop cause, a dropped
  tick adds `M` to its cause, and a cut after `n` served adds `M - n`. The owed count behind
  `HOST_DROPS` is 8 bits. The bridge testbench checks the balance at every idle point at `M` = 8,
  two drops of eight in one cycle (`DROP_LINK` and `HOST_DROPS` +16), a cut in occasion 2 of 4
  (`DROP_RESET` +2), the count written while armed and during capture and replay, and a host file
  with `M` = 2 (review row G2).
* Accuracy in the model (`python3 -m model.algorithm.occasions`, `runs/algorithm/occasions.md`):
  with every occasion of the window carrying its own preamble, each preamble from -55 dBFS up to
  `-12 - 10 log10 M` dBFS (row G3), formats 0 and 1 at `M` 2, 4 and 8 and format 3 at `M` 2 and 4
  meet -35 dB against the direct transform of each occasion's band: worst -38.18 dB without
  offsets, -35.23 dB with offsets of +-625 Hz, and formats 1 and 3 with the offset registers at both
  ends of their range -38.12 and -37.11 dB. Format 0 at the register's ends misses, see Open. The
  neighbours cost at most about 1 dB against the same preamble alone, and no input sample reaches
  full scale. The model's outputs at `M` = 1 are byte-identical with release 1.3 on all 13 vector
  cases.
* Full-size occasions in Verilator, bit-exact with the model on all four antennas and every
  occasion (release run): `fdm_f0_full` (`M` = 8 from band start 800, occasions 4 to 7
  wrapped modulo 2,048, offsets of 625 and -312.5 Hz on two antennas) -36.56 to -37.08 dB per
  occasion against the direct transform with the offsets removed, `fdm_f3_full` (`M` = 4, offset
  registers at 4,095 and -4,096) -39.43 to -39.51 dB, and `fdm_f1_full` (`M` = 2) -43.91 and
  -43.94 dB, each antenna's sum at -12.01 dBFS.
* Refusals (row G1): format 3 with `M` = 8 from band start 0 serves occasions 0 to 2 bit-exact and
  counts 3 to 7 in `BAND_REFUSED` (`fdm_f3_refused8`), and `M` = 4 from 500 serves occasion 0 and
  refuses 1 to 3 (`fdm_f3_refused4`, occasion 1 at 788 is above 728 too). The core testbench
  refuses -1,017, 729, 864, 1,152, 2,016 and -1,800 and serves -1,016 and 728 on 13 bits.
* Modes and errors: `fdm_modes` (`M` of 8, 1 and 2 in turn, written while armed), `fdm_core_reset`
  (a core reset in occasion 2 of 4, `DROP_RESET` 2, the next window served), `fdm_mem_reset`,
  pass in the release run. `fdm_outage` (a link outage inside a capture of four, `DROP_LINK` 4) and
  `fdm_load` (a host file with `M` = 2) passed on the same RTL and scenarios before the release run
  and had not finished in it. CI runs `fdm_short` (two short occasions) and `fdm_cut`
  (a core reset in occasion 1 of 4, `DROP_RESET` 3).
* Rates (G4): `rate_f0_fdm4` served four format 0 occasions every 10 ms, three windows in a row
  with no drop and 83.9 us before the next tick, lowest SDRAM efficiency 95.79 % (release run).
  `rate_f0_fdm8` (eight every 20 ms, 1,161.7 us before the next tick), `rate_f1_fdm2` (two format 1
  occasions every 20 ms, 5,400.6 us) and `rate_f0_fdm8_busy` (eight with a tick every 10 ms, every
  other tick a busy drop of eight, `OCC_COUNT` 56 = `WIN_COUNT` 32 + `DROP_BUSY` 24) passed on the
  same RTL and scenarios (RTL of 36a50cb, scenarios of 145351d, `runs/tb/rates.md`) and were still
  running in the release run. The specification derives the busy time of each format and count and
  the 84.3 us margin of four format 0 occasions in 10 ms.
* One occasion: the stimulus of every release 1.3 scenario is byte-identical to release 1.3's, the
  CI set passes in the release run, and so do the 39 full-set scenarios that finished there, and `rate_f0`, `rate_f1` and `rate_f3` give
  release 1.3's figures (frame n to the next arm 3.2245 ms in formats 0 and 3 and 8.7958 ms in
  format 1, passes of 1.2500 and 3.7500 ms, release run).
* Clocks: `make pnr-seeds` in the release run places, routes and reports all four seeds, and every
  seed meets every clock and hold, with no allow-fail option (seed 1: link 160.98, memory 134.44,
  core 72.10, host 87.83, Ethernet TX 128.12 and RX 190.66 MHz; memory 131.16 to 137.19 MHz over
  the seeds, `runs/pnr/run13.md`).
* Seed 2 of release 1.3: the cause is found. The static placer stacks twin block RAMs (29 pairs
  that share 76 % or more of their neighbour cells) and then holds the RAM overlap above the 15 %
  at which it legalises block RAMs. `flow/pnr.sh` stops a placer that has not started routing
  within `PLACE_TIMEOUT` (2,700 s) and fails the seed with its last overlap line, seen on release
  1.3's seed 2 (`RAM=18.1%`), and `judge_seeds.py` fails a seed that is not placed, routed and
  reported (`runs/pnr/run12.md`).
* `ROWS_LOADED` is set when every row of a format is written, a row counting when its last word is
  stored. The core testbench shows a bank with one row's last word missing refused in `NO_ROWS` and
  served once the word is written.
* Out of context the changed core units meet the one-third margin: the whole core 70.32 and
  68.16 MHz at seeds 1 and 2 against 65.5 (`runs/ooc/summary.md`).
* Resources (`make utilization`, 8b0df30 against 8860002): no new block RAM or multiplier (160
  EBR, 108 multipliers in both), 44,318 to 44,562 LUTs and 45,286 to 45,457 FFs before packing.
  The bridge grows from 6,063 to 6,256 LUTs, the core registers from 856 to 898, and every other
  changed unit by 12 LUTs or less (`runs/release/record_1.4.md`).
* CI: the release run's `make test` passed in 2,435 s beside the other steps: 402 pytest cases, 13
  unit testbenches, 46 CI scenarios, the four-state run (949 control signals, 0 unknown) and 17
  planted faults, row 20 in the occasion loop among them.
* Review rows G1 to G4 stand in `doc/design_review.rst` with their tests and runs.

#### Open

* The release run of 8860002 had not ended when this status landed (see above). `make sim-full`,
  `make coverage` and three rate scenarios were still running, and none of their scenarios had
  failed. It had run for 2 h 35 min against release 1.3's 1 h 50 min, because the ten new
  full-size scenarios and four rate runs of 1.5 to 2.5 h each sit beside the coverage run of both
  sets on 15 cores.
* Format 0 with an offset register at either end of its range (-1,250 or +1,249.7 Hz) misses
  35 dB: -31.13 dB at worst with every occasion active and -31.20 dB with the neighbours silent.
  The pre-rotation turns only the window phase, and its budget covers format 0 to +-625 Hz
  (release 1.1), so the miss is not from the neighbours. Within +-625 Hz format 0 meets the target
  by 0.23 dB at `M` = 8 and -55 dBFS.
* Seed 2's stall is not prevented. Two floorplans that fix the block RAMs placed every seed but
  slowed `clk_mem` (seed 2 122.68 MHz on the release 1.3 netlist), so release 1.4 keeps the RAMs
  free, and a seed whose pairs stack fails on the time limit instead (`runs/pnr/run12.md`).
* Out of context the bridge's `clk_mem` reaches 151.93 MHz at seed 1 against 163.8 (142.90 before),
  and the link's `clk_link` 145.54 MHz (release 1.3, unchanged RTL).
* Coverage: `make coverage` did not finish in the release run (83 of 106 scenarios had passed
  under coverage), so the 90 % line coverage over both sets is not measured for this release
  (release 1.3: 94.8 % of 5,113 lines). `make sim-full` had 21 scenarios left.
* SDRAM: `make sdram-memtest` (the whole range) and `make sdram-lines` (A10 to A12) were started on
  the release commit beside the release run at low priority and stopped after 1 h 34 min to give
  the release run the machine, so neither has run to the end on this release. The line faults A0 to A4 and BA0, BA1 pass in the CI set of the
  release run
* `link_latency` was not run on this release. It last passed as a whole at commit 5251360.
* Resources: 160 EBR against the 150 estimated, the link receiver 7,177 LUTs against 3,600.
* CI time was not measured on an idle machine for this release. A clean clone of an earlier commit
  of this change ran `.ci/run` with an empty HOME in 3,211 s at load 50 to 70 beside a release run
  and a memory test, and failed there on the mutant runner's 1,800 s limit for the bridge
  testbench. The testbench now stops at its 40th error, and the release run's `make test` took
  2,435 s beside the release steps.
* The link, SDRAM and RGMII settings still rest on assumed figures until a board is measured.

### Release 1.3 (long preamble format 3)

Release 1.3 is commit 8b0df30. It serves long preamble format 3 beside formats 0 and 1: format 3
takes the window, second pass and window list of format 0, its own combine weights (classes 8 to
15, fitted with the off-grid fine tones as zeros) and its own three correction rows, formed in
logic, with a shift and a rows-loaded flag per bank and format. The bin buffers keep 320 bins.
Format 2 stays a format drop, because its 102,992 samples (3.35 ms) exceed the 3 ms window. The
release also registers the link FIFO read enable of release 1.2's seed 2 miss, stores every SDRAM
row a test touches with a memory test for every stuck and shorted address and bank line, and moves
the front-end model's inverted restart edge off the first bit. Its release run
(`make release COMMIT=8b0df30`, from a clean clone, `runs/release/record_1.3.md`) passed all seven steps in about 1 h 50 min, with seed 2 of the place and route stopped by hand when its placer did not converge. Later
commits write this status and the run records. Each figure below names its run.

#### Met

* Format 3 accuracy in the model: the bit-exact model meets -35 dB against the direct transform at
  every fourth 1.25 kHz tone on its 24 test preambles (six roots and shifts, band starts -1,016,
  -36, 100 and 728, delays 0 to 3,168): -53.82 dB at -12 dBFS and -41.02 dB at -55 dBFS at worst,
  and with the offset registers at their ends (-4,096 and 4,095) -39.43 and -41.55 dB at -12 dBFS,
  -37.33 and -38.50 dB at -55 dBFS (`runs/algorithm/record.md`, "Format 3").
* Format 3 probes: white noise at 0 and -10 dB SNR gives -43.8 and -38.5 dB with the noise at
  -20.6 dBFS in band, and PUSCH beside the band and on the rest of the carrier -49.9 dB or better
  (`runs/algorithm/probes_format3.md`). In ideal arithmetic the grid is -54.1 dB on white input,
  and -38.5 dB at -10 dB SNR against -30.8 dB with format 0's weights (review row F3).
* Full-size format 3 occasions in Verilator, bit-exact with the model on all four antennas:
  -41.43 to -53.88 dB against the direct transform (`f3_full`), and -37.57 to -41.59 dB with the offset registers at
  both ends of their range (`f3_offset`, release run).
* Modes: formats 0, 3, 1 and 3 in turn (`f3_mixed`), formats 0 and 3 alternating on one bank,
  bit-exact (`f3_alternate`, row F2), a format 3 occasion on a bank without format 3 rows counted
  in `NO_ROWS` and the next one served (`f3_no_rows`), a band start outside -1,016 to 728 counted in
  `BAND_REFUSED` (`f3_band_refused`), format 2 counted in `DROP_FORMAT` (`format2_drop`) and a
  host-loaded format 3 file of 30,720 frames served (`f3_load`, row F1), all in the release run.
  CI runs `ci_f3_short` and `ci_f3_offset`.
* Rates: `make rates` served four full-size occasions of each of formats 0, 1 and 3 10 ms apart with
  no drop. The 1 ms window of format 3 replays in 1.2500 ms, and the lowest SDRAM efficiency of any
  phase is 95.80 % against 70 % (release run).
* Formats 0 and 1 are unchanged: -41.67 to -41.96 dB and -46.35 to -46.45 dB against the direct
  transform, -36.85 to -39.98 dB and -43.95 to -46.35 dB with offsets removed, equal to release 1.2
  (release run).
* Clocks: `make pnr-seeds` in the release run meets every clock and hold on the committed seed 1
  and on seeds 3 and 4 with no allow-fail option (seed 1: link 165.10, memory 132.82, core 64.72,
  host 94.94, Ethernet TX 134.97 and RX 191.06 MHz against 122.88, 122.88, 49.152, 60, 125 and
  125 MHz). Seed 2 is open, see below (`runs/pnr/run11.md`).
* Out of context every changed core unit meets the one-third margin at seed 1 of commit 8b0df30:
  bin buffer 169.38, combine 87.87, window sequencer 92.20, correction 126.29 and core registers
  120.64 MHz against 65.5 MHz, and the whole core 75.83 and 78.06 MHz at seeds 1 and 2
  (`runs/ooc/summary.md`).
* Resources (`make utilization`, ee28590 against 8b0df30): 43,659 to 44,318 LUTs and 44,862 to
  45,286 FFs before packing, 152 to 160 EBR, 108 multipliers in both. Each bin buffer takes three
  EBR against one, so a lane uses 32 against the 28 the requirements give it, and the design 160
  against their estimate of 150 (review row F5). Per unit in `runs/release/record_1.3.md`.
* Coverage: 94.8 % of 5,113 RTL lines over both sets against 90 %, with no format 3 line left
  uncovered, and the netlist smoke test passes (release run). The CI set of the release run passed
  44 scenarios, 11 unit testbenches, 364 pytest cases, the four-state run and 16 planted faults
  (row 19 in the format 3 combine).
* The SDRAM models store every row a test touches, and every address line A0 to A12 and bank line
  BA0 and BA1, stuck low, stuck high and shorted to its neighbour, is caught by the memory test with
  its chip, first address and bit: A0 to A4 and the bank lines in CI, A5 to A9 in the full set
  (release run), A10 to A12 in `make sdram-lines` (see Open).
* CI time: a clean clone of commit 8b0df30 ran `.ci/run` with an empty HOME in 14 min 24 s on an
  otherwise idle machine, against the 20-minute aim, with the CI set grown from 22 to 44 scenarios
  (`make test` took 1,942 s in the release run beside the other steps).
* The front-end model's inverted restart puts its extra edge half a bit before the first bit, and
  `test_sampled_bits_independent_of_event_order` (CI) finds no clock edge in the time step of a
  lane change. It failed on the model of release 1.2 at its three inverted restarts.

#### Open

* Out of context the bridge's `clk_mem` and the link's `clk_link` still miss the one-third margin
  (142.90 and 145.54 MHz at seed 1 of commit 8b0df30 against 163.8, bridge 157.33 and 145.84 MHz at
  seeds 2 and 3). Their worst paths are the memory check's judgement and the link training's lane
  write into the trained flag, not the format logic (`runs/ooc/summary.md`).
* Two format 3 probes miss where the noise floor sits at -55 dBFS and the preamble below the input
  range: -34.6 dB at -10 dB SNR and -33.2 dB at -15 dB SNR. Lane rounding at -65 dBFS adds to the
  off-grid leak there. Offsets beyond the register (1,875 and 2,500 Hz, -36.9 and -32.9 dB in
  float) are not served (review row F4).
* The memory tests of lines A10 to A12 (`make sdram-lines`, 50 minutes to two hours each) passed on
  a tree with the release's SDRAM models and memory test but an earlier core and FIFO, not on the
  release commit, and `make sdram-memtest` (the whole range, eight parts side by side) has not run.
* Seed 2 of `make pnr-seeds`: its static placer held the block RAM overlap at 18.1 % for 80 minutes
  on the release netlist and was stopped, so it has no timing. On the tree of 08:13 that day, before
  the core's last two timing fixes, seed 2 met every clock (memory 126.55 MHz against 114.59 MHz in
  release 1.2). `flow/pnr.sh` sets no limit on the placer (`runs/pnr/run11.md`).
* Resources: 160 EBR against the 150 estimated, the link receiver 7,177 LUTs against 3,600.
* The link, SDRAM and RGMII settings still rest on assumed figures until a board is measured.

### Release 1.2 (board bring-up)

Release 1.2 is commit ee28590. It prepares the design for its first board:
per-lane link training (a DELAYF per lane, lane offsets of -1, 0 and +1 bit, training frames, the
hunt step, the two-phase scan, eye maps and forced taps, the trained flag in the link status and
every grid header, windows cut by training frames), the SDRAM pins on `clk_mem` alone with the read
taken by an IDDRX1F behind a fixed delay, each chip clock on a DELAYF with a host-started sweep and
memory test, the self-test RAM and ROM, the RGMII receive DELAYF and `doc/bringup.rst`. Its release
run (`make release COMMIT=ee28590`, from a clean clone, `runs/release/record_1.2.md`) passed all
seven steps in 2 h 38 min. Two earlier release runs failed on time limits of the testbench scripts beside the other steps
(e2715eb and 6939db3, the same RTL), and the record gives each cause and fix. Later commits write
this status and the run records. Each figure below names its run.

#### Met

* Link skew: after one training run every lane is error-free with skews different on every lane
  and spread over one bit period, with the forwarded clock at lane 8's centre (`link_skew`), half a
  bit off (`link_skew_half`, one hunt step), early (`link_skew_early`) and with lane 8's own edge
  inside its scan (`link_lane8_edge`), all passed in the release run. `link_skew_half` fails on the
  release 1.1 design, with no lock at all (`runs/link/record.md`).
* Eye maps: each lane's window, tap and offset read back equal to the front-end model's, inside
  the 3 taps allowed (`link_skew` in the release run).
* Reacquisition: in `link_reacquire` the link locked 33.85 us after the clock's return, trained
  again and served the next window 642 us after the return, within the 1 ms (release run).
* The trained flag, required training before an arm (`link_untrained`) and windows cut by training
  frames (`link_train_cut`) pass in the release run.
* SDRAM margins: every command and data setup and hold margin of the budget is 1.95 ns or more on
  the assumed figures, against the 1.0 ns asked and 0.37 / 0.67 ns in release 1.1
  (`runs/io/sdram_single_clock.md`).
* SDRAM corners: captures and replays are bit-exact at the budget's setting at all six corners of
  clock to pad 3.5, 4.5 and 5.5 ns and tAC 5.0 and 6.0 ns, and the sweep of each corner reports
  both chips' edges within 3 taps of the model's figures (release run). The release 1.1 structure
  fails at tco 5.5 / tAC 6.0 (`runs/sdram/record.md`).
* Memory test: a stuck DQ bit and a shorted address line are each found with the right chip, first
  failing address and bit (`sdram_memtest_stuck`, `sdram_memtest_short`), and the test is refused
  while armed.
* Clocks: `make pnr-seeds` in the release run meets every clock and hold on the committed seed 1
  and on seeds 3 and 4 with no allow-fail option (seed 1: link 146.84, memory 146.93, core 65.34,
  host 89.43, Ethernet TX 147.60 and RX 206.87 MHz against 122.88, 122.88, 49.152, 60, 125 and
  125 MHz). Seed 2 misses `clk_mem` at 114.59 MHz on a link capture FIFO's read enable. Every
  crossing goes through the 24 rows of the crossing table (1,120 endpoints) with every routed bound
  met, and every interface pin register sits in its I/O cell.
* Resources, after packing: 45,019 LUTs, 152 EBR and 108 MULT18X18D, against 38,435, 148 and 108
  in release 1.1. The figures of each unit before and after are in `runs/release/record_1.2.md`.
* The CI set of the release run (`make test`, 1,258 s there): 22 top-level scenarios, 10 unit
  testbenches, 321 pytest cases, the four-state run (956 control signals, none unknown) and 15
  planted faults, two of them in the link training logic and the SDRAM I/O, all passed. The
  netlist smoke test passes `normal` on the synthesized netlist (16 grids), and line coverage over
  both scenario sets is 94.7 % of 5,068 RTL lines against 90 % (`make coverage` in the release run).
* The full set of the release run: 29 scenarios passed, `link_relock` among them (four relocks with
  and without training, spread 4.070 ns against 8.138 ns).
* Link latency: `make link-latency` passed at commit 5251360 (the release RTL). Over 21 locks, ten
  of them without training, lane 8 came back at all four slips, the pin-to-FIFO spread was 6.105 ns
  against one link cycle of 8.138 ns and all 336 grid checks passed (`runs/link/record.md`).
  Review row B5 is closed with it, so all five rows are.
* CI time: a clean clone of commit 1cee2a6 ran `.ci/run` with an empty HOME in 15 min 33 s on an
  otherwise idle machine against the 20-minute aim (6939db3 took 15 min 24 s beside one
  simulation), after the top-level testbench was built with `-O2`, the planted faults moved beside
  the other steps and the CI scenarios started longest first (`runs/tb/ci_time.md`).
* Full-size occasions in the release run: -41.67 to -41.96 dB (format 0) against the direct
  transform, and -36.85 to -39.98 dB with offsets of +-625 and +-312.5 Hz removed, equal to the
  model, as in release 1.1.
* Rates: `make rates` in the release run served four full-size occasions of each format 10 ms
  apart with no drop (`rate_f0` 2,505 s and `rate_f1` 2,980 s of simulation). The 3 ms window
  replays in 3.7500 ms, 80 % of real time, and the lowest SDRAM efficiency of any phase is 95.80 %
  against the 70 % of the requirements.
* `make model` passes again on the renumbered combine pipeline and the bring-up change
  (`runs/murphi/record_1.2.md`). `sat_turn` is folded into one saturation function, and its
  planted-fault row follows it. Rows B1 to B5 of the plan's review are in `doc/design_review.rst`
  with their tests.

#### Open

* Out of context, the bridge's `clk_mem` misses the one-third margin at seeds 1 to 3 (155.38,
  141.72 and 151.93 MHz against 163.8) and the link's `clk_link` at seeds 1 and 3 (148.08 and
  136.15 MHz, 167.73 at seed 2), at commit e2715eb (`runs/ooc/summary.md`).
* Resources: the link receiver takes 7,183 LUTs against 3,600 estimated (the tap controller and
  per-lane error counts), and the design uses 152 EBR against the 150 of the requirements'
  estimate (self-test RAM and ROM, eye maps), of 208.
* The whole-range memory test has not run (`make sdram-memtest`, 0.28 s of simulated time at about
  13 us a second).
* The link, SDRAM and RGMII settings still rest on assumed figures until a board is measured, and
  the 36-bit block RAM mode has had no board test. The self-tests and `doc/bringup.rst` are there
  to settle them.

### Release 1.1

Release 1.1 is commit 4e0b439. It adds the one later change of the requirements, a per-antenna
frequency offset turned back inside the rotate-and-combine units, and settles three points left
open by release 1.0: the half order of the 36-bit block RAM mode, a directed case for two link drops
in one memory cycle, and the RGMII receive budget. Its release run (`make release COMMIT=4e0b439`,
from a clean clone) passed all seven steps and is recorded in `runs/release/record_1.1.md`, beside
the record of release 1.0 (commit 051f4e4, `runs/release/record.md`). Later commits add that record,
this status and the coverage record, make `make test` run four of its steps side by side, which
changes neither the design nor any check, give the `host_load` scenario frequency offsets, so
that a loaded file is checked with them too, and let the offset study and the grid checker use
the model's float run and register decoding instead of copies, with the same figures. Each figure below names its run.

#### Met

* The whole design at full size: two 2,048-point FFT lanes for four antennas, four bin buffers, two
  rotate-combine units with the one-cycle accumulator loop and its forwarding and the per-antenna
  frequency offset, two ICI correction units, the link receiver on nine IDDRX2F lanes, the speed
  bridge with both SDRAM controllers, the host bridge, the Ethernet output and trace capture, on the
  real pins of the LFE5U-85F-7 CABGA554 with three EHXPLLL. Every port has its pin and I/O standard
  (`doc/pin_plan.rst`, generated and checked in CI). The core carries no FPGA primitive
  (`scripts/lint_core.py` in CI), and the edge clock and link gearing sit on the left, in bank 6.
* Every clock with hold on all four seeds of the release run, at the clocks of release 1.0 and
  with no allow-fail option (`runs/release/record_1.1.md`, the same figures as `runs/pnr/run9.md`).
  On the committed seed 1: link 178.92 MHz, memory 131.46 MHz, core 66.24 MHz, host 91.04 MHz,
  Ethernet TX 143.45 MHz and RX 174.98 MHz against 122.88, 122.88, 49.152, 60, 125 and 125 MHz.
  The memory clock has 7.0 % to 14.4 % in hand across the seeds and the core clock 26.9 % to 35.8 %.
  The design uses 38,435 LUTs, 148 EBR and 108 MULT18X18D of 83,640, 208 and 156, and the bitstream
  packs. Hold is judged by nextpnr-ecp5's min-delay analysis, shown to run on ECP5 with a planted
  violation (`runs/pnr/hold.md`).
* Every clock crossing is listed in the specification's crossing table, a netlist check fails on an
  unlisted one after every synthesis in CI, and every bound of the table is met in the routed
  delays of each seed, the SDRAM write hand-over judged bit by bit with its launch edge (read
  crossing 1.90 to 2.32 ns against 5.64 ns, hand-over 3.04 to 3.29 ns against 4.97 ns, release run).
* Each external interface has a timing budget with its assumed figures marked (specification,
  "Interface budgets"), and every SDRAM, USB, RGMII and link pin register sits in its I/O cell
  (`make pack`, in CI). The RGMII receive budget now closes in numbers for a PHY in RGMII-RXID mode,
  which the pin plan states (`runs/io/rgmii.md`).
* The frequency offset: each antenna has a 13-bit register in units of 2^-12 tone (0.305 Hz,
  -1,250 to +1,249.7 Hz), whose rounding costs -67 dB in format 0 and -62 dB in format 1. The
  offsets are latched at arm, carried in the descriptor and named in the grid header, and a write
  in flight applies from the next arm. With each register set to its samples' offset anywhere in
  +-625 Hz, the grid matches the direct transform with the offset removed to -35.32 dB worst in
  format 0 and -41.03 dB in format 1 on the 24 test preambles at -55 and -12 dBFS, with four
  different offsets in every occasion (`runs/algorithm/offset.md`). Format 1, which missed from
  312.5 Hz without the register, now reaches -41.03 dB at worst at 625 Hz. Settings 10, 50 and 100 Hz off
  give -25.4 to -29.7, -11.7 to -16.8 and -5.9 to -10.8 dB, what an estimator upstream must reach. With every offset at zero the model's
  grids of every existing case equal those of release 1.0, bit for bit.
* The offset costs the two combines 214 LUTs together: 2,114 per copy against 2,007 at commit
  051f4e4 (`make utilization`), 5.3 % more. Counted after packing out of context, as in the
  specification's resource table, the combine grows from 2,052 to 2,211 cells, 7.7 %, and runs at
  94.87 MHz against 65.5 MHz (`runs/ooc/summary.md`). The figures
  before and after, unit and whole design, are in `runs/release/record_1.1.md`.
* The top-level testbench passes 18 scenarios in CI and the 8 of the full set bit-exact through the
  pins in the release run: slips, header errors and ten relocks with the link latency inside one
  link cycle in every lock (4.073 ns spread against 8.138 ns), lost clocks with host traffic (relock
  33.84 us against 1 ms), outages inside format 1 captures, schedule, offset and table writes in
  flight, four different offsets per occasion in both formats, sample loads cancelled and refused,
  every domain reset alone with a register access in its first cycle, the link reset while the
  bridge is armed, trace capture of all eight probe buses, Ethernet receive and the window
  protocol's counterexamples. Full-size occasions reach -41.67 to -41.96 dB (format 0) and -46.35
  to -46.45 dB (format 1) against the direct transform, and with offsets of +-625, +-312.5 and
  +-100 Hz -36.85 to -39.98 dB and -43.95 to -46.35 dB against the transform with each offset
  removed, equal to the model.
* Four full-size occasions of each format, 10 ms apart, pass with no drop, every SDRAM phase runs
  at 95.88 % efficiency or better against the 70 % of the requirements, and the 3 ms window replays
  in 3.7500 ms, exactly 80 % of real time (`make rates` in the release run).
* Line coverage of the RTL over both scenario sets is 93.8 % against 90 %, the smoke test passes on
  the synthesized netlist (8 checks, 16 grids), and the four-state run shows no unknown on 909
  control signals after reset (release run; `runs/coverage/record.md`, `runs/netlist/record.md`,
  `runs/fourstate/record.md` for the tables and the planted faults).
* The combine and correction algorithm meets the 35 dB target against a direct 24,576-point
  transform on its test preambles across the input range of -55 to -12 dBFS that the specification
  derives: -38.5 dB worst in format 0 and -42.0 dB in format 1 (`runs/algorithm/record.md`). Format
  0 also meets it with noise, frequency offsets up to 625 Hz and PUSCH beside the band
  (`runs/algorithm/probes.md`).
* The 36-bit block RAM mode: Yosys and nextpnr-ecp5 put the low half of a word on DIA and DOA,
  which settles the half order of the core's 22 RAMs in that mode from the tools' sources. ROMs
  leave the mode, whose INITVAL row order is not settled, and `check_ebr_modes.py` fails a netlist
  with an initialised 36-bit block (specification, "36-bit block RAM mode").
* `HOST_DROPS` counts two link drops of one memory cycle as two, in a directed case of the bridge
  testbench that reads 1 with the line before the fix.
* The hand-off: the pin and bank plan, the clock and reset plan and the floorplan with its
  placement picture are in `doc/` (`doc/handoff.rst` lists where each item is kept), and
  `doc/interface.rst` gives every port, every register and the outcome wherever requests meet, with
  its port and register tables checked against the RTL in CI. The design review of the offset
  change is in `doc/design_review.rst` (rows P1 to P9).
* Both Murphi models pass under `make model` (`runs/murphi/record.md`), and CI plants the drawn
  faults of `tests/cases/mutants.csv` in copies of the RTL, the LPF and the model.

#### Open

* Out of context, the bridge's memory clock misses the one-third margin on two of three seeds
  (166.00, 160.95 and 160.31 MHz against 163.8 MHz at commit 439a104, `runs/ooc/summary.md`; 153.61,
  163.05 and 171.17 MHz before the offset) after three rounds of fixes. Its worst paths are five or
  six LUTs across the capture expanders and the sequencer with three quarters of the delay in
  routing. Every other unit meets the margin at seed 1.
* The frequency offset turns only the window phase. The spectrum shift inside each window is left
  (about -38.5 dB of error at 625 Hz in format 0), so format 0 at 625 Hz and -55 dBFS meets the
  target by 0.32 dB only, on the 24 test preambles. The core does not check a list entry's `turn`.
* Hold and the crossing bounds are judged without clock skew, because nextpnr-ecp5 0.11.1 takes the
  global clock network without delay (`runs/pnr/hold.md`).
* Format 1 grids miss 35 dB for content that differs between the two sequences: noise at an SNR
  of 0 dB and below (-29.4 dB worst) and, with the offset registers at zero, frequency offsets from
  312.5 Hz (-29.5 dB at 625 Hz) (`runs/algorithm/probes.md`). The FFT lane saturates from about
  -7.6 dBFS on the worst preamble found, 4.1 dB above the input range. The grid header flags it
  (bit 5), but the grid is not repaired.
* The interface budgets rest on assumed board, device and chip figures, and no tool checks pin
  timing. The SDRAM write and read setup margins are thin (0.37 ns over tIS, 0.67 ns before the
  read window). The RGMII receive budget closes with 0.66 ns of setup and 0.80 ns of hold margin
  for a PHY in RGMII-RXID mode, but only if the SCLK_CENTERED data delay balances the insertion
  delay of RXC, which no tool here reports. The RGMII transmit drive cannot be set at 2.5 V with
  nextpnr-ecp5 0.11.1.
* The 22 RAMs of the core in the 36-bit block RAM mode have had no board test. Yosys and nextpnr
  agree on their half order, and ROMs stay out of the mode because its INITVAL row order is not
  known (four more EBR).
* Deviations from the resource estimates: the ICI uses 5,120 LUTs against 4,500 out of context, the combine 26
  EBR and 18 multipliers against 12 and 8, the FFT lane 20 EBR against 18 and the link 8 EBR
  against 4. The whole design stays inside the 51,000 LUTs and 150 EBR of the requirements and uses
  108 multipliers against 88.
* The netlist smoke test runs only `normal`, because synthesis removes 29 of the internal names
  that the other scenarios read.

The full list, with causes, is in the specification's "Known issues", and each finding of the plan's
review and of the offset change's review with its covering test is in `doc/design_review.rst`.
