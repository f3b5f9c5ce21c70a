# Four-state run after reset

In the release run of release 1.0 (commit 051f4e4, `runs/release/record.md`): `fourstate: 909
control signals (32 output ports), 0 unknown`, and the planted fault was caught (15 unknown
signals).

`bash tb/run_fourstate.sh` (Icarus 13.0): the whole RTL with the board, SDRAM, USB and PHY models,
driven by the `normal` scenario from power-up to 260 us, after the link has locked. Every output
port of `prach_top` and every net named as a valid, ready, enable, write enable, output enable,
request, acknowledge or reset (854 nets) is dumped from 5 us, once every domain has left reset,
and must never be unknown.

## First run

The first run showed every domain's flops unknown long after the button was released. The
testbench started with the button and the PLL lock already low, so no reset synchronizer saw a
falling edge and none was reset. Under Verilator, which starts from zeros with `--x-initial-edge`,
this never showed. The PLL model's `LOCK` and the button now start unknown and fall 0.5 ns after
time zero, the way a configured device leaves its power-up state.

The USB host model then reported setup errors under Icarus only. Its output-enable mask was taken
from the live pin while the other pins were seen 1 ps late, so a bus turnaround launched by the
clock edge counted as a change before it. The mask now uses the delayed pin.

## Unknown control signals found

| Nets | Cause | Fix |
|---|---|---|
| `rb_we` of the five register crossings (`hold_we`, `bus_we`), the `rb_stage` and `core_regs` input stages (`we_q`) | write flag held with the address and data in flops without reset | flag reset with its request |
| `rp_ready` of both window sequencers, and through them `rep0_ready`, `rep1_ready` | ready decoded from `rp_sow` of an empty replay FIFO, whose word is unknown | decode qualified by `rp_valid`, the same ready whenever a word is offered |

After the fixes: `fourstate: 854 control signals (32 output ports), 0 unknown`, and the top-level
CI set passes unchanged.

## Planted fault

The run script removes the reset of the host crossing's target-side request in a copy of the RTL.
The copy fails with 15 unknown nets, and the run fails if it does not.

## Not covered

Data buses, sideband bits that travel with a valid (`sow`, `eow`, descriptors) and the SDRAM and
USB data pins are not checked, because an unknown word is legal there while its valid is low. The
run ends at 260 us, so a control net that is first used later in an occasion is seen only in its
reset state.
