# mallow-prach

FPGA prototype of a radio unit's PRACH extraction subsystem on a Lattice LFE5U-85F (speed grade 7,
CABGA554). Four antennas of 30.72 Msps samples arrive over a nine-lane LVDS link, a speed bridge
captures each PRACH occasion into two SDR SDRAMs and replays it at 80% of real time into an
ASIC-style core (FFT lanes, bin buffers, rotate-combine, ICI correction) at 49.152 MHz, and the
long-preamble grids leave as UDP frames over RGMII. A USB FIFO bridge carries registers, tables,
trace and sample files.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interfaces, design review table |
| `rtl/core/` | ASIC-style core (no FPGA primitive) and its generic memories in `rtl/core/lib/` |
| `rtl/link/`, `rtl/bridge/`, `rtl/host/`, `rtl/eth/`, `rtl/common/` | link receiver, speed bridge, host bridge, Ethernet, crossing cells |
| `rtl/fpga/` | top level, PLLs, I/O gearing and the FPGA mapping of the core's memories |
| `constraints/` | pin and bank plan, LPF |
| `model/` | bit-exact NumPy model and the combine and correction study |
| `murphi/` | protocol models (`make model`) |
| `tb/` | top-level testbench, peer models, unit testbenches |
| `tests/` | pytest suites, `tests/cases/` for inputs the project writes |
| `flow/`, `scripts/` | synthesis, packing, place and route, checks |
| `runs/` | records of runs that decided something |

## Test command

```
make test
```

This is what CI runs (`.ci/run`): RTL lint and the core primitive check, the pin-plan check, the
model and script tests, the short top-level testbench against the model, synthesis of the whole
design with `synth_ecp5`, packing for the device (`nextpnr-ecp5 --pack-only`) and the planted
fault checks. Full-size runs are separate targets: `make sim-full` (a full format 0 occasion),
`make pnr` (place and route, bitstream), `make ooc` (each unit out of context) and `make model`
(Murphi, needs Debian's `rumur`).

## Status

Status is being filled in as the units land.
