# Self-test memories and the RGMII receive delay in synthesis

The self-test RAM and ROM must each take one DP16KD in the 36-bit mode, and the ROM must read back
its file through the mapped cells. The RAM took the mode at once. The ROM took three more tries,
each found by `tb/unit/host/run.sh`, which synthesizes `host_test_mem` alone with the project flow,
checks it with `scripts/check_ebr_modes.py --self-test-rom rom.0.0` and reads every word of the
netlist on the DP16KD model of `tb/models/netlist`.

## Cause and fix

- Left to `synth_ecp5`, the 512 x 36 ROM went to one block at 18/18 bits, reading the two halves
  through both ports, because a ROM has no write port for the 36-bit form. We marked it `wide_ebr`
  and map it in `flow/narrow_rom.ys` with `flow/wide_ebr.txt`, which offers only `$__PDPW16KD_`.
- With `widths 36` alone in that file, `memory_libmap` took 36 bits as its unit and left the read
  address on ADB0 to ADB8, so every read returned word 0. The widths are those of Yosys's own
  block again (1 to 36), and both ports carry `width 36`. With the read port free, the block came
  out at 36/18 bits, which the check failed:

```
check_ebr_modes: FAIL self-test ROM rom.0.0: DP16KD 36/18 bits, expected an initialised block at 36/36
```

- The first contents held the row number in plain binary with a constant mark. Yosys turned the
  constant columns and those equal to an address bit into logic, 18 LUT4 and a flip-flop beside the
  block, so part of the ROM no longer tested INITVAL. Each row now holds a bijection of its number
  and eight check bits (`scripts/test_rom.py`), with no column constant or equal to an address bit.
  The netlist of `host_test_mem` is two DP16KD and nothing else.

```
check_ebr_modes: pass, 2 blocks, 2 in the 36-bit mode, initialised only the self-test ROM rom.0.0
tb_test_mem_gates: PASS, 512 ROM and 512 RAM words
```

In the whole design (`make pack`):

```
check_ebr_modes: pass, 150 blocks, 24 in the 36-bit mode, initialised only the self-test ROM u_host.u_regs.u_test_mem.rom.0.0
check_crossings: pass, 1296 crossing endpoints in the netlist, all through the 25 rows of the table
RGMII       11 pins, 0 faults PASS
```

The packed netlist puts each receive DELAYF into the IOLOGIC of its pin with `DELAY.DEL_VALUE`
0100111 (39) and LOADN, MOVE and DIRECTION on fabric nets, the same value that the DELAYG in
SCLK_CENTERED mode had. `scripts/check_crossings.py` now passes a DELAYF from A to Z only, since its
step controls change its tap and never reach Z as data.

## Resources

`synth_ecp5` of each unit alone with the project flow, and `make synth` of the whole design, before
and after the change.

| Synthesis | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| `host_top`, before | 912 | 85 | 2,007 | 0 |
| `host_top`, after | 983 | 85 | 2,017 | 2 |
| `eth_top`, before | 1,713 | 162 | 2,647 | 2 |
| `eth_top`, after | 1,748 | 173 | 2,669 | 2 |
| `prach_top`, before | 25,774 | 4,772 | 39,029 | 148 |
| `prach_top`, after | 25,868 | 4,783 | 39,061 | 150 |

The design now uses 150 EBR, the figure of the requirements.

## Netlist smoke test

The first `make netlist-smoke` after the change did not build. Synthesis had folded
`u_host.tgt_start`, which now also feeds the self-test decodes, into the target logic, and the
shim tied it low as a single bit, which `tb/tb_top.v` indexes:

```
netlist_shim: 72 names from the netlist, 29 tied low
%Error: tb/tb_top.v:528:56: Illegal bit or array select; type does not have a bit range, or bad dimension: data type is 'logic'
```

`host_top` now marks `tgt_start` with `keep`. The run then passed with the 28 names tied low of
the release:

```
netlist_shim: 73 names from the netlist, 28 tied low
simulation: 8 passed, 0 failed
check_grids: 16 passed, 0 failed
PASS netlist normal
```

## Not run

Place and route, `make ooc` and `make utilization` were not run for this change. The readings
that the specification predicts for the tools' order rest on the project's DP16KD model, which
reads the even INITVAL row of a 36-bit word on DOA. No board has been read.
