# Smoke test on the synthesized netlist

`make netlist-smoke` at the commit of this change (Yosys 0.69+post, Verilator 5.046). The target
reuses the JSON of `make synth` and writes it as Verilog with `flow/netlist.ys`, which renames the
module to `prach_top_gates` and drops the attributes. Nothing is synthesized again. Then
`tb/run_netlist.sh` builds `tb/tb_top.v` around the netlist and runs the `normal` scenario, one
short occasion with stalls and a drifting front-end clock. The testbench checks the host's
register reads itself, and `check_grids.py` compares every grid with the model, as in the RTL run.

The netlist holds 24,835 LUT4, 36,756 TRELLIS_FF, 4,642 CCU2C, 137 DP16KD, 130 TRELLIS_DPR16X4,
96 MULT18X18D and 64 TRELLIS_IO, besides the PLL, clock, DDR and delay cells and nine `$_TBUF_`
on `usb_d` and `eth_mdio` (896,240 lines, 42 MB).

## How the netlist is simulated

* Yosys's ECP5 models are read in place from `yosys-config --datdir` as Verilator libraries:
  `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh` for LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4,
  and `simcells.v` for `$_TBUF_`. `NO_INCLUDES` keeps out the library's BB and I/O flip-flop
  wrappers, so no module is defined twice with `tb/models/ecp5_cells.v`. That file still gives the
  PLL, edge clock, divider, DDR and delay cells. The script fails if any other module is defined
  twice.
* `ecp5/cells_sim.v` is not read, because its DP16KD is an empty black box. DP16KD and
  MULT18X18D are modelled in `tb/models/netlist/ecp5_netlist_cells.v` for the modes the netlist
  uses (widths 4, 9, 18 and 36, READBEFOREWRITE, no output register, no reset, port B read only,
  multipliers without registers). Any other mode stops the run.
* The installed TRELLIS_IO compares T with `z`, which Verilator refuses as a tristate top-level
  port. The same file replaces it with a plain buffer, and the build passes over the duplicate.
* The netlist is flat, so `tb/scripts/netlist_shim.py` writes a `prach_top` that instantiates it
  and rebuilds the names `tb_top.v` reads inside the device, such as `dut.u_sda_io.dq_oe_q` (the
  SDRAM bus turnaround) and `dut.u_core.fft_valid[0]`, from the netlist net of the same flat name.
  52 names are found. 22 were merged or removed by synthesis and are tied low, among them
  `rst_link_n`, `rp0_valid` and `u_trace.arm`. The latency probes are not passed.

The tied names feed only the latency events, the trace probe log and the reset monitors, which
`normal` does not use. Scenarios that need them (`relock`, `resets`, `trace`) cannot be checked on
the netlist this way, and the script runs only `normal`.

## Result

| | RTL (`tb/run_tb.sh ci normal`) | Netlist (`make netlist-smoke`) |
|---|---|---|
| testbench checks | 7 passed, 0 failed | 7 passed, 0 failed |
| grid packets | 12 of 12 | 12 of 12 |
| host commands | 74, 0 errors | 74, 0 errors |
| `check_grids.py` | 16 passed, 0 failed | 16 passed, 0 failed |
| simulation (3 ms) | 53 s | 176 s |
| whole run, build included | 85 s | 1,160 s |

```
FE sent 42880 frames, 6000 lost in 1 gaps, 0 slips, 0 header errors
USB 74 commands, 0 errors
packets 12 of 12, host commands 74, SDRAM pages 24 and 24
7 passed, 0 failed
- Verilator: $finish at 3ms; walltime 175.732 s; speed 15.354 us/s
check_grids: 16 passed, 0 failed
PASS netlist normal
```

The netlist build took 973 s, most of it the C++ compile of the flat netlist. Two earlier runs of
the same netlist gave the same result in 198 s and 205 s of simulation on the shared machine.
Beyond the checks, the received UDP payloads (`udp_payloads.hex`) and the log of register reads
(`usb_reads.log`) are byte for byte the same as in the RTL run of the same commit.

## Constant-driver warnings

Synthesis warns of conflicting drivers in two modules only:

```
Warning: Drivers conflicting with a constant 1'0 driver:
    port Q[0] of cell $procdff$18325 ($dff)
Warning: multiple conflicting drivers for lnk_frame.\l [31]:
    port Q[31] of cell $procdff$20948 ($dff)
    port Q[31] of cell $procdff$20990 ($dff)
```

Each is an integer loop index written by more than one always block. In `eth_rx` the clocked
block at line 151 and the combinational block after it both loop on `i` and `j`, so each gets a
flip-flop from the first and a constant (4 and 3) from the second. In `lnk_frame`, `l` is a loop
index of the clocked blocks at lines 34 and 63. `s` is the index of the clocked blocks at lines
63, 101 and 143 and of the combinational blocks at lines 89 and 136, and the loop at line 138
leaves it at -1. No logic reads an index outside its unrolled loop, so the flip-flops have no load
and are removed. In the netlist `u_eth.u_rx.i`,
`u_eth.u_rx.j` and `u_link.u_frame.s` are constant nets with no reader, and `l` is gone. The
matching run above shows no effect. A separate index per block would silence the warnings. No
other module is named in the log.

## Planted fault

`tb/run_netlist.sh planted` copies the netlist and ties `SIGNEDB` of its first multiplier
(`u_core.g_lane[0].u_combine.g_ant[0].x_im5_MULT18X18D_B9`, a product of the combine) low, so that
operand B is taken as unsigned. It counts as caught only when the simulation reaches its end and a
check fails. The testbench's own checks still pass, because the register reads count grids but do
not read them, and the grid check fails on antenna 0 (build 1,021 s, simulation 210 s):

```
simulation: 7 passed, 0 failed
FAIL differs: occasion 0 antenna 0 part 0 from byte 13
FAIL differs: occasion 0 antenna 0 part 1 from byte 13
FAIL differs: occasion 0 antenna 0 part 2 from byte 13
FAIL rebuilt grid differs: occasion 0 antenna 0
check_grids: 12 passed, 4 failed
netlist planted: caught
```

## Not covered

* The run is zero-delay, with no timing from place and route.
* TRELLIS_FF starts at its set or reset value from the library's `initial`, where the RTL run
  starts from zeros. GSR is not modelled.
* A DP16KD read of a word that port A writes at the same edge returns the old word, as the RTL
  does. The device does not define it, so a design that relied on it would pass here.
* Whether the two 4-bit block RAMs were written and read in `normal` was not checked.
* Only `normal` runs. The full-size occasions and the relock, reset and trace scenarios have not
  been run on the netlist.
