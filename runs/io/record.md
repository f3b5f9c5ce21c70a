# Interface pins in the I/O cells, and the SDRAM write data

Runs at the commit of this change: `make synth pack`, `make pnr SEED=2` three times, the unit
testbenches and the top-level CI set. The figures of the budgets are derived in the
specification's "Interface budgets". This record keeps what the tools showed.

## Pin registers before the change

`scripts/check_io_cells.py` was first run on the packed netlist of the previous commit. The SDRAM
DQ output and enable registers were fabric flip-flops, and the enable reached every pad through a
LUT. None of the USB pin registers was in an I/O cell, because the flip-flops carried no
`syn_useioff`, RD# also fed the receive logic, TXE# was read straight from the pin, and the
inferred tristate put nextpnr's inverter (`$tr_io$invert_T`) in front of every data pad.

```
SDRAM A     57 pins, 64 faults FAIL
  sda_dq[0]: output register is not in the I/O cell, pad driven by fabric flip-flop u_sda_io.dq_out_q_TRELLIS_FF_Q_31
  sda_dq[0]: enable register is not in the I/O cell, enable driven by TRELLIS_COMB u_sda_io.dq_oe_q_LUT4_D
SDRAM B     57 pins, 64 faults FAIL
USB FIFO    13 pins, 29 faults FAIL
  usb_d[0]: enable register is not in the I/O cell, enable driven by TRELLIS_COMB usb_d[0]$tr_io$invert_T
  usb_rd_n: output register is not in the I/O cell, pad driven by fabric flip-flop u_host.u_usb.usb_rd_n_TRELLIS_FF_Q
  usb_txe_n: input register taken by fabric flip-flop usb_txe_n_TRELLIS_FF_DI
RGMII       11 pins, 0 faults PASS
LVDS link    9 pins, 0 faults PASS
io cells: FAIL
```

## Fix

An ECP5 I/O cell has a single clock, and nextpnr stops with "conflicting clocks" when the
registers of one cell take two. The DQ input register must stay on `clk_mem_rd`, so the DQ output
and enable registers moved to `clk_mem_rd` in the same cell, fed from a falling-edge stage on
`clk_mem`. The word reaches the chip edge it reached before, so the controller is unchanged. It
now leaves 1.70 ns after the commands, which alone would leave 0.07 ns of write setup. A DELAYG of
40 taps on each SDRAM clock pad (packed as `DELAY.OUTDEL` `ENABLED`, `DEL_VALUE` 40) takes the
clock 1.0 ns later.

`host_usb` now has one register per pin that feeds only its pad, with `syn_useioff`. RD# is kept
apart from the receive logic, which takes its copy from the mode. TXE# is read through its input
register only. The data pins' input, output and enable registers share one cell, so they share
its reset and have no clock enable. `prach_top` drives the data pads through BB cells, so the
enable register reaches T directly.

Two more delay settings were found in the packed netlist. The link gearbox passed `DEL_VALUE` 0
with its `ECLK_CENTERED` mode, and nextpnr takes an explicit value over the mode, so every lane
had 0 taps instead of 11. The RGMII receive data had no delay at all. Both now carry their
named mode, and the packed netlist shows 11 taps on every link lane and 39 on every RGMII
receive pin.

```
SDRAM A     57 pins, 0 faults PASS
SDRAM B     57 pins, 0 faults PASS
USB FIFO    13 pins, 0 faults PASS
RGMII       11 pins, 0 faults PASS
LVDS link    9 pins, 0 faults PASS
io cells: PASS
```

## Place and route

Three routed runs on seed 2 decided the hand-over. The first met every clock, but the write
hand-over took 5.88 ns against its 4.97 ns budget. One enable stage flip-flop fed all 32 DQ cells
of SDRAM B, and the placer had put it beside the controller, because only its `clk_mem` side is
timed.

```
Info: Critical path report for cross-domain path 'negedge $glbnet$clk_mem' -> 'posedge $glbnet$clk_mem_rd':
Info:   clk-to-q  0.46  0.46 Source u_sdb_io.dq_release_fall_TRELLIS_FF_Q.Q
Info:    routing  5.32  5.78 Net u_sdb_io.dq_release_fall (70,37) -> (126,77)
```

`flow/floorplan.py` now holds every stage register of `sdram_io` near its pads, and
`scripts/timing_check.py` reads the falling-edge crossing and fails it above its budget. A first
try with one enable stage per pin and regions of 5 by 3 tiles beside each pad stalled in the
static placer's strict legalisation and was stopped after 10 minutes. With regions of 13 by 6
tiles the second run placed, and the hand-over fell to 2.14 ns, but `clk_mem` missed by 0.6 %.
The one `dq_oe` register and its inverter now fed 32 stage registers along the pads on a half
cycle.

```
ERROR: Max frequency for clock               '$glbnet$clk_mem': 122.19 MHz (FAIL at 122.88 MHz)
Info: Critical path report for clock '$glbnet$clk_mem' (posedge -> negedge):
Info:    routing  2.00  4.09 Net u_bridge.u_channel_b.u_ctrl.early_oe_TRELLIS_FF_DI_Q_LUT4_D_Z (120,49) -> (120,73)
```

The enable went back to one stage register per chip, held in a region of 13 by 13 tiles around
the mean position of its 32 pads, so that the fanout falls on the slower crossing. Each data
stage register has the same region around its own pad.

| Figure, seed 2 | Run 1 | Run 2 | Run 3 | Target |
|---|---|---|---|---|
| clk_mem | 129.53 MHz | 122.19 MHz | 130.62 MHz | 122.88 MHz |
| clk_link | 171.20 MHz | 154.37 MHz | 170.15 MHz | 122.88 MHz |
| clk_core | 64.98 MHz | 69.14 MHz | 64.80 MHz | 49.152 MHz |
| clk_host | 91.93 MHz | 89.06 MHz | 93.84 MHz | 60 MHz |
| clk_eth_tx | 138.47 MHz | 149.90 MHz | 139.24 MHz | 125 MHz |
| eth_rxc | 190.26 MHz | 210.04 MHz | 223.02 MHz | 125 MHz |
| SDRAM read crossing | 2.28 ns | 2.38 ns | 2.09 ns | 5.64 ns |
| SDRAM write hand-over | 5.88 ns | 2.14 ns | 3.07 ns | 4.97 ns |
| `timing_check.py`, read again | 9 passed, 1 failed (hand-over) | 9 passed, 1 failed (clk_mem) | 10 passed, 0 failed | |

Run 3 meets every clock with no allow-fail option, and its bitstream packs. The longest hand-over
is now the SDRAM A enable, from the middle of the DQ pads to the pad at the far end, and the
`clk_mem` critical path lies in the bridge sequencer.

```
Info:    routing  2.51  2.97 Net u_sda_io.dq_release_fall (49,2) -> (9,0)
SDRAM write hand-over 3.07 ns against 4.97 ns (half period plus 1.7 ns phase, less 0.3 ns setup, 0.5 ns skew) PASS
timing: 10 passed, 0 failed
```

`make pack` and the routed netlist of run 3 both give `io cells: PASS` on the 147 pins.

## 2.5 V drive

A one-register design with an LVCMOS25 output on J6 (`eth_txc`) was placed with DRIVE 4, 8, 12
and none. nextpnr-ecp5 0.11.1 warned `Trellis limitation: DRIVE can only be set on 3V3 IO pins.`
for each, and the four configurations it wrote were identical. The RGMII transmit drive is listed
in the known issues.

## Tests

| Command | Result |
|---|---|
| `bash tb/unit/bridge/run.sh` | PASS, with the four planted faults caught |
| `bash tb/run_units.sh` | 9 passed, 0 failed |
| `bash tb/run_tb.sh ci` | 15 passed, 1 failed (`mem_reset_window` on tRAS max, listed in the known issues before this change) |
| `python3 -m pytest -q tests` | 146 passed |
| `bash tb/run_fourstate.sh` | pass, 893 control signals, 0 unknown, planted fault caught |
| `make lint` | clean |

`tests/test_check_io_cells.py` packs a small design with the USB pins and sees the check pass, and
fail on a copy with RD# in a fabric flip-flop. Both SDRAM models now use the budget's tAC 6.0 ns
and tOH 2.5 ns. The bridge unit model had them already, and the top-level one now also takes the
controller table's tRCD, tRP, tRC, tRAS, tWR and tRFC. No scenario reported a tIS violation.

## Not checked

- Only seed 2 was placed and routed. Seeds 1, 3 and 4 were not run with this change.
- No tool checks pin timing. The budgets rest on assumed figures, and the RGMII receive budget is
  not closed in numbers.
- No SDRAM model checks tIH, and the delay of the SDRAM clock is modelled as 40 taps of 25 ps.
- `make sim-full`, `make coverage`, `make mutants` and `tests/plant_model_fault.py` were not run.
  The unit set ran with one enable stage per pin, and only the bridge bench ran again with the
  final one per chip.
