# Smoke test on the synthesized netlist

In the release run of release 1.0 (commit 051f4e4, `runs/release/record.md`) the smoke test passed:
8 testbench checks and 16 of 16 grids.

`make netlist-smoke` at the commit of this change (Yosys 0.69+post, Verilator 5.046, Icarus 13.0).
The target reuses the JSON of `make synth` and writes it as Verilog with `flow/netlist.ys`, which
renames the module to `prach_top_gates` and drops the attributes. Nothing is synthesized again.
Then `tb/run_netlist.sh` builds `tb/tb_top.v` around the netlist and runs the `normal` scenario,
one short occasion with stalls and a drifting front-end clock. The testbench checks the host's
register reads itself, and `check_grids.py` compares every grid with the model, as in the RTL run.

The netlist holds 25,737 LUT4, 37,659 TRELLIS_FF, 4,684 CCU2C, 130 DP16KD, 7 PDPW16KD,
130 TRELLIS_DPR16X4, 96 MULT18X18D and 64 TRELLIS_IO, besides the PLL, clock, DDR and delay cells
and nine `$_TBUF_` on `usb_d` and `eth_mdio` (926,935 lines, 42 MB).

## The run on the RTL with the SDRAM pins in their I/O cells

The passing run above was made on a branch that did not yet hold the SDRAM and USB pin registers
in their I/O cells, the falling-edge write stage or the window list prefetch. On the RTL of commit
bd9a109, which has all three, the smoke test failed: `simulation: 8 passed, 0 failed`, then
`check_grids: 0 passed, 16 failed`, with every grid at exponent 6 and the wrong samples. The same
failure came from the synthesis of bd9a109 alone and from that of the later FIFO storage change,
so the FIFO change was not the cause.

The testbench resolved each DQ bus with `dut.u_sda_io.dq_oe_q`, a wire that existed only for the
testbench. Synthesis removed it, the wrapper tied it low, and no write word ever reached the SDRAM
models, which then returned nothing written. The testbenches now take the enable from the
`dq_release` net of the enable registers, which keeps its name in the netlist, and the wire is
gone from `sdram_io.v`.

| | bd9a109 | after the fix |
|---|---|---|
| names from the netlist, tied low | 70, 30 | 72, 29 |
| testbench checks | 8 passed | 8 passed |
| grids | 0 of 16 | 16 of 16 |
| netlist build, simulation | 878 s, 162 s | 735 s, 160 s |

```
cell models, fifo_ram 72x9: PASS tb_cdc: 5023 words, 671 handshakes, 30 resets
netlist_shim: 72 names from the netlist, 29 tied low
simulation: 8 passed, 0 failed
check_grids: 16 passed, 0 failed
PASS netlist normal
```

The passing run was made on the synthesis of commit 39c2b42 with the testbench fix and the first
form of the write path change of 34d1ffd (its `dq_oe` still reset). The release run repeats it on
the release commit. The netlist now holds no PDPW16KD, so the half order question below concerns
only the 36-bit memories that Yosys infers.

## What changed since the last passing run

Two things stopped the run at this commit.

* `fifo_ram` now places PDPW16KD (512 x 36) and DP16KD with `REGMODE_B` `OUTREG` itself, and the
  link FIFOs, the bridge's replay, load and burst buffers and the Ethernet tone FIFO use it. There
  was no PDPW16KD model. `tb/models/netlist/ecp5_netlist_cells.v` now has one, written from the
  cell's port list and parameters. The DP16KD model already had an output register stage, and
  its description now gives the enable and reset rules it follows.
* `tb_top.v` now reads the combine's probe ports inside the lane loop
  (`dut.u_core.g_lane[1].u_combine.probe_update`). The wrapper script cut the name at the index,
  tied a scalar `g_lane` low, and Verilator refused the build. `netlist_shim.py` now rebuilds a
  scope with an index as a generate loop whose elements are branches of an if-else chain on the
  loop index, all with the same block name.

`tb/run_netlist.sh` also runs the link unit's FIFO testbench (`tb/unit/link/tb_cdc.v`) under
Icarus on `fifo_ram`'s block RAM instances with the netlist models in place of
`tb/unit/link/ebr_models.v`, at 72 x 512 (two PDPW16KD) and 32 x 1,024 (two DP16KD at 18 bits),
before the long build. On a copy of the models with the PDPW16KD read halves swapped the step
stops the script (`FAIL fifo bit 18 of word 4000`, then
`FAIL netlist netlist: cell models, fifo_ram 72x9`), and on a copy whose DP16KD output register
ignores OCEB the FIFO testbench fails at 32 x 1,024 (`FAIL fifo word 000d expected 000c`).

| | Last passing run | This change |
|---|---|---|
| DP16KD, of them with `OUTREG` | 137, 0 | 130, 6 |
| PDPW16KD | 0 | 7 |
| LUT4, TRELLIS_FF | 24,835, 36,756 | 25,737, 37,659 |
| names found by the wrapper, tied low | 52, 22 | 72, 28 |
| testbench checks | 7 passed | 8 passed |
| netlist build | 973 s | 878 s |
| simulation (3 ms) | 176 s | 204 s |

## Block RAM models

The netlist models follow the cells' documented port lists (Yosys's `cells_bb.v`) and the way
`fifo_ram` and Yosys drive them:

* A read loads the read latch when CE is high and the chip selects match `CSDECODE`. With
  `REGMODE` `OUTREG` the word passes one more register, clocked by the read port's clock and loaded
  whenever OCE (OCER on PDPW16KD) is high, whatever CE is. This is the two-stage read that the
  inferred branch of `fifo_ram` and `ebr_models.v` also model, with `rd_en` on CE and `out_en` on
  OCE.
* RST clears the latch and the output register, at the clock edge with `RESETMODE` `SYNC` and at
  once with `ASYNC`. Every block RAM in this netlist has RST tied low. GSR is not modelled.
* A read of a word written at the same edge returns the old word.
* Any mode outside this netlist stops the run. For PDPW16KD that is a width other than 36, an
  INITVAL, or a read with ADR0 to ADR4 high.

The bit order of the 36-bit word is the open point:

* The PDPW16KD model returns on DO*n* the bit written on DI*n*, for n = 0 to 35. That is the bit
  order of the cell's port list, the one `fifo_ram` assumes when it wires `di[n]` to DI*n* and DO*n*
  to `dq[n]`, and the one `ebr_models.v` implements.
* The DP16KD model at 36 bits puts the low half on DIA and DOA, the order of Yosys's own mapping
  (`brams_map_16kd.v` in the installed Yosys), which the 26 inferred 36-bit memories of the core
  use (FFT line memories, bin buffers, twiddle tables, ICI history, list memory).
* nextpnr-ecp5 0.11.1 converts PDPW16KD into DP16KD with DI0 to DI17 on DIA, but DO0 to DO17 on
  DOB and DO18 to DO35 on DOA. We checked this on a one-cell design packed by the installed
  nextpnr. OCER goes to OCEB only, `REGMODE` is copied to both ports, and OCEA is left to the tool's
  tie-off.

Yosys reads the low half from DOA and nextpnr from DOB, so after place and route one of the two
groups (the 7 PDPW16KD of `fifo_ram` or the 26 inferred 36-bit memories) reads its halves swapped
on the device. The netlist is simulated before nextpnr, with each model self-consistent, so this
run cannot show which group is affected. The models follow the documented port order, and the
result is not a hardware check. No Lattice memory guide is available on this machine to settle the
order, and no board test has been made. Whether the DOA half of a converted PDPW16KD is held by
OCEB, which `fifo_ram` relies on while `out_en` is low, is also open.

The half order was settled later from the tools' sources (specification, "36-bit block RAM
mode"). PDPW16KD reads the half written on DI0 to DI17 on DO18 to DO35, as Lattice's generator
wires it, so nextpnr's conversion and Yosys's mapping agree, and the bit-for-bit PDPW16KD model
above described a wiring that reads its halves swapped on the device. The design holds no
PDPW16KD. The row order of INITVAL in the 36-bit mode is still open, so ROMs now stay at 18 bits.
`make netlist-smoke` on that synthesis (148 DP16KD, 22 of them at 36 bits, none initialised)
passed: `build 813 s`, `simulation 183 s, status 0`, `simulation: 8 passed, 0 failed`,
`check_grids: 16 passed, 0 failed`.

The three models agree otherwise. The differences are outside what `fifo_ram` uses:
`ebr_models.v` and the inferred branch start with unknown latches where the netlist models start
at zero, and `ebr_models.v` reports a reset or an ADR0 to ADR4 read as a failure where the netlist
models reset or stop.

## How the netlist is simulated

* Yosys's ECP5 models are read in place from `yosys-config --datdir` as Verilator libraries:
  `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4,
  and `simcells.v` for `$_TBUF_`. `NO_INCLUDES` keeps out the library's BB and I/O flip-flop
  wrappers, so no module is defined twice with `tb/models/ecp5_cells.v`. That file still gives the
  PLL, edge clock, divider, DDR and delay cells. The script fails if any other module is defined
  twice.
* `ecp5/cells_sim.v` is not read, because its DP16KD is an empty black box. DP16KD, PDPW16KD and
  MULT18X18D are modelled in `tb/models/netlist/ecp5_netlist_cells.v` for the modes the netlist
  uses (DP16KD widths 4, 9, 18 and 36, READBEFOREWRITE or NORMAL, with or without the output
  register, port B read only, PDPW16KD at 36 bits, multipliers without registers).
* The installed TRELLIS_IO compares T with `z`, which Verilator refuses as a tristate top-level
  port. The same file replaces it with a plain buffer, and the build passes over the duplicate.
* The netlist is flat, so `tb/scripts/netlist_shim.py` writes a `prach_top` that instantiates it
  and rebuilds the names `tb_top.v` reads inside the device, such as `dut.u_sda_io.dq_oe_q` and
  `dut.u_core.g_lane[0].u_combine.probe_sum`, from the netlist net of the same flat name. 72 names
  are found. 28 were merged or removed by synthesis and are tied low, among them `rst_link_n`,
  `rp0_valid`, `u_trace.arm`, the bridge sequencer's `state` and the SDRAM controllers'
  `req_valid` and `rd_valid`. The latency probes are not passed.

The tied names feed only the latency events, the trace probe log, the reset monitors, the bridge
state markers and the rate log, none of which `normal` uses. Scenarios that need them (`relock`,
`resets`, `trace`, the rate scenarios and those with state markers) cannot be checked on the
netlist this way, and the script runs only `normal`.

## Result

| | RTL (`tb/run_tb.sh ci normal`) | Netlist (`make netlist-smoke`) |
|---|---|---|
| testbench checks | 8 passed, 0 failed | 8 passed, 0 failed |
| grid packets | 12 of 12 | 12 of 12 |
| host commands | 74, 0 errors | 74, 0 errors |
| `check_grids.py` | 16 passed, 0 failed | 16 passed, 0 failed |
| simulation (3 ms) | 42 s | 204 s |
| whole run, build included | 72 s | 1,099 s |

```
cell models, fifo_ram 72x9: PASS tb_cdc: 5023 words, 671 handshakes, 30 resets
cell models, fifo_ram 32x10: PASS tb_cdc: 5023 words, 671 handshakes, 30 resets
netlist_shim: 72 names from the netlist, 28 tied low
build 878 s
simulation 204 s, status 0
simulation: 8 passed, 0 failed
check_grids: 16 passed, 0 failed
PASS netlist normal
```

The received UDP payloads (`udp_payloads.hex`) and the log of register reads (`usb_reads.log`) are
byte for byte the same as in the RTL run of the same commit. The two simulation logs differ only in
the relock line, where the netlist run prints `lock -1.000 us` because the latency probes are not
passed. Six of the seven PDPW16KD and all six DP16KD with the output register sit in the link
FIFOs, the SDRAM burst buffers, the replay FIFOs and the Ethernet tone FIFO, which carry every grid
of the run. The seventh PDPW16KD is the bridge's sample load FIFO (`u_bridge.u_load`), which only
host sample loads use, and `normal` loads none.

Synthesis no longer warns of conflicting drivers. The loop indices of `eth_rx` and `lnk_frame`
are now declared in each block, and the only warning left besides memories turned into registers
is Yosys's note on tristate logic at `rtl/fpga/prach_top.v:300`.

## Planted fault

`tb/run_netlist.sh planted` copies the netlist and ties `SIGNEDB` of its first multiplier
(`u_core.g_lane[0].u_combine.g_ant[0].x_im5_MULT18X18D_B9`, a product of the combine) low, so that
operand B is taken as unsigned. It counts as caught only when the simulation reaches its end and a
check fails. The testbench's own checks still pass, because the register reads count grids but do
not read them, and the grid check fails on antenna 0 (build 900 s, simulation 204 s):

```
simulation: 8 passed, 0 failed
FAIL differs: occasion 0 antenna 0 part 0 from byte 13
FAIL differs: occasion 0 antenna 0 part 1 from byte 13
FAIL differs: occasion 0 antenna 0 part 2 from byte 13
FAIL rebuilt grid differs: occasion 0 antenna 0
check_grids: 12 passed, 4 failed
netlist planted: caught
```

## Not covered

* The run is zero-delay, with no timing from place and route.
* The netlist is simulated before nextpnr, so it cannot show the half order of a 36-bit block RAM
  read on the device, which rests on the tools' sources (see above). No board test has been made.
* TRELLIS_FF starts at its set or reset value from the library's `initial`, where the RTL run
  starts from zeros. GSR is not modelled.
* A block RAM read of a word written at the same edge returns the old word, as the RTL does. The
  device does not define it, so a design that relied on it would pass here.
* Whether the two 4-bit block RAMs were written and read in `normal` was not checked. The sample
  load FIFO is not used by `normal`.
* Only `normal` runs. The full-size occasions and the relock, reset, trace and rate scenarios have
  not been run on the netlist.
