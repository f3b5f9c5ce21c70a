# Link receiver, out of context

Synthesis and place and route of `link_rx` alone (frame path, window writer, registers, both
capture FIFOs and the crossings), both clocks at 163.8 MHz through the pre-pack script of
`flow/ooc.sh`.

```
OOC_DIR=build/ooc_s1 SEED=1 bash flow/ooc.sh link_rx
```

## FIFO output register and lock state

At commit 7081ae0 the unit reached 161.06 MHz on `clk_link` and 153.85 MHz on `clk_mem` (seed 1,
`runs/ooc/summary.md`). The `clk_mem` limit was the capture FIFO's block RAM read straight into
the fabric skid register, 5.05 ns of DP16KD clock to output, because Yosys maps no EBR output
register. `fifo_ram` now places PDPW16KD (512 deep) or DP16KD (1,024 deep and more) with
`REGMODE` `OUTREG` for synthesis, and `async_fifo` steps the read latch and the output register
with their own enables (`CER` and `OCER`), both from registers. The read side keeps its
valid/ready behaviour and takes one more `clk_mem` cycle. The write side, and so the pin-to-FIFO
latency, is unchanged.

```
Info:   clk-to-q  0.46  0.46 Source u_fifo_b.rd_gray_TRELLIS_FF_Q_1.Q
Info:      setup  0.30  5.20 Source u_fifo_b.u_ram.g_pdp.g_tile[0].u_ebr.CEB
Info: 1.59 ns logic, 3.61 ns routing
```

After the FIFO change the worst `clk_mem` path is the empty compare into the EBR clock enable
(run 5, seed 1, above).
On `clk_link` each fix exposed the next path of five to seven LUTs with about 4.5 ns of routing.
Each run below is seed 1 unless stated. The unit testbench was run after most steps and on the
committed design, and it passed each time with 4 link cycles from E1 to E5 on every frame.

| Run | `clk_link` | `clk_mem` | Worst `clk_link` path | Fix |
|---|---|---|---|---|
| 7081ae0 | 161.06 MHz | 153.85 MHz | lock state into the window writer (1.50 ns logic, 4.71 ns routing) | FIFO on EBR `OUTREG`, `locked` registered in `lnk_window` |
| 1 | 162.50 MHz | 228.99 MHz | hunt tracker count compare into `hit_any` | count compare taken a cycle early from the ring entry that leaves next |
| 2 | 153.54 MHz | 178.51 MHz | capture crossing reset synchronizer (`fifo_up`) through `open_now` into the window writer | `fifo_up` registered in `lnk_window` |
| 3 | 158.83 MHz, seed 2 153.82 MHz | 190.48 MHz | seed 1 the header CRC-4 (ABC shared the `cand_seq` adder), seed 2 the arm state through `open_now` into `eow` | CRC of the eight older bits taken a cycle early, arm condition registered |
| 4 | 154.63 MHz, seeds 2 and 3 159.74 and 166.67 MHz | 190.48 MHz | seed 1 the remaining count compare into `eow`, seed 2 the locked slip's header judge | last-frame flags registered with the counts, locked slip's CRC and flags picked a cycle ahead |
| 5 | 168.66 MHz, seeds 2 and 3 184.98 and 190.29 MHz | 192.16 MHz | hunt time counter enable in `lnk_regs` | request checked again on the occasion frame (a protocol fix, see below) |
| 6 | 171.50 MHz, seed 2 158.96 MHz | 201.33 MHz | seed 2 the hunt time counter's saturation compare into its 24 enables | saturation kept in a flag beside the counter |
| 7 | 171.61 MHz | 190.95 MHz | locked state into the selected slip's flags | none |

The locked state is copied into `lnk_window` one cycle late, so the frame that loses lock carries
`f_unlock` and the first locked cycle `lock_event`, which correct the copy on the two cycles it
differs. The crossing state is registered without correction, because its fall comes from an
asynchronous reset and a cycle of delay gives no case that the reset could not give. The arm
condition is registered too. In runs 4 and 5 it replaced the request on the frame, which would let
a window open on the cycle the request fell while the arm state went back to idle without
`arm_ack`. From run 6 the synchronized request is checked again on the occasion frame. That case
was found by reading, not by a test, and no testbench drives it.

Run 7 is the design as committed:

| Seed | `clk_link` | `clk_mem` | Result |
|---|---|---|---|
| 1 | 171.61 MHz | 190.95 MHz | pass |
| 2 | 177.94 MHz | 184.20 MHz | pass |
| 3 | 173.85 MHz | 190.84 MHz | pass |

```
Info:   clk-to-q  0.46  0.46 Source u_frame.locked_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_CE.Q
Info:      setup  0.00  5.83 Source u_frame.sel_flags_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.12 ns routing
```

Use on seed 1: 2,816 TRELLIS_COMB, 2,388 TRELLIS_FF, 4 DP16KD (the four PDPW16KD of the two
FIFOs), no multiplier, against the requirements' 3,600 LUTs and 4 EBR. The worst crossing paths
are 1.88 ns (`clk_link` to `clk_mem`) and 1.74 ns the other way, reported but not constrained.

Figures in this section are at the commit of this change.

## Earlier history

The tables below are from the first closure of the unit, before the runs above.

### Result of the first closure

| Figure | Value | Budget |
|---|---|---|
| `clk_link` | 171.23 MHz | 163.8 MHz |
| `clk_mem` | 190.01 MHz | 163.8 MHz |
| TRELLIS_COMB | 2,766 | 3,600 LUTs |
| TRELLIS_FF | 2,006 | |
| DP16KD | 4 | 4 EBR |
| MULT18X18D | 0 | 0 |

```
Info: Max frequency for clock 'clk_link': 171.23 MHz (PASS at 163.80 MHz)
Info: Max frequency for clock  'clk_mem': 190.01 MHz (PASS at 163.80 MHz)
Info:   clk-to-q  0.46  0.46 Source u_frame.cand_seq[2]_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.84 Source u_frame.locked_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 4.13 ns routing
```

The critical `clk_link` path (5.84 ns, 71% routing) runs from a header candidate count through
the hunt tracker compare and count update into the registered hit flag. In `clk_mem` (5.26 ns)
it is the capture FIFO read side, from the read pointer through the empty compare to the block
RAM clock enable. The margin on `clk_link` is 4.5% on the committed seed.

| Seed | `clk_link` | `clk_mem` |
|---|---|---|
| 1 (default) | 171.23 MHz | 190.01 MHz |
| 2 | 179.82 MHz | 190.29 MHz |
| 3 | 173.73 MHz | 194.33 MHz |

The worst crossing paths are 1.66 ns (`locked` into its synchronizer) and 1.35 ns (a read
pointer bit into the write-side synchronizer). nextpnr reports them but they carry no constraint.

### Closing timing

The first run reached 93.7 MHz. Each run moved the worst path to the next stage, and every fix
kept the pin-to-FIFO latency at 4 link cycles (E1 to E5), checked by the unit testbench after
each step.

| Run | `clk_link` | Worst path | Fix |
|---|---|---|---|
| 1 | 93.7 MHz | gap and remaining count subtractions into `eow` | worked out between frames |
| 2 | 100.4 MHz | position word CRC-8 and compare into `fpos` | word checked, then loaded a cycle later |
| 3 | 101.4 MHz | hunt hit through the slip mux and +1 into the lock count | hit registered first |
| 4 | 106.6 MHz | registered hit through the slip mux and +1 | +1 registered per slip, mux after it |
| 5 | 145.0 MHz | header judge into the 128 sample zeroing gates | `cand_good` per slip, registered |
| 6 | 149.2 MHz | position compare gating the `fpos` load | load always, compare only for the counter |
| 7 | 141.1 MHz | CRC-4 of the header candidates | CRC and sync taken a cycle early from held bits |
| 8 | 150.5 MHz | PRBS mask XOR tree | mask built from two registered halves |
| 9 | 154.0 MHz | position mismatch compare | compare split and registered |
| 10 | 154.7 MHz | FIFO full compare into the RAM write enable | `wr_ready` registered, one word early |
| 11 | 147.7 MHz | `locked` and beat phase into the frame strobe (routing, 78%) | frame strobe registered a cycle ahead |
| 12 | 169.1 MHz | hunt tracker count | none needed at this point |
| 13 | 153.0 MHz | position word CRC-8 into `pw_good`, after a one-line change moved the placement | CRC-8 taken one bit per frame |
| 14 | 170.6 MHz, seed 3 157.6 MHz | lock state from the judged frame and the run of bad headers | judged flag for the locked slip and the last-bad flag registered |
| 15 | 171.2 MHz, all three seeds pass | hunt tracker count | none |

## FIFO storage in the 18-bit mode

Yosys maps a 36-bit memory with the low half on DIA and DOA, while nextpnr-ecp5 0.11.1 converts a
PDPW16KD with DO0 to DO17 on DOB, so the two tools disagree on the half order of the 36-bit mode.
`fifo_ram` now places its 512-word FIFOs in the 1,024 x 18 mode of DP16KD with the top address bit
low, the mode it already used for deeper FIFOs. Each 512 x 72 capture FIFO takes four EBR in place
of two, so the unit takes eight against its budget of four. Seed 1, same command:

| Figure | PDPW16KD (commit 87f7b32) | DP16KD x 18 |
|---|---|---|
| `clk_link` | 184.40 MHz | 180.64 MHz |
| `clk_mem` | 190.29 MHz | 189.79 MHz |
| LUTs | 2,807 | 2,816 |
| EBR | 4 | 8 |

`tb/unit/link/run.sh` passes the 72 x 9 and 32 x 10 FIFO shapes on the EBR instances with the
block RAM models (`PASS tb_cdc: 5023 words, 671 handshakes, 30 resets`).

## Gearbox

`lnk_gearbox` was placed and routed on its own with a scratch constraint file (`lnk_clk` on H2,
the nine lanes on bank 6 A and C sites, LVDS). The log shows the dedicated edge clock path, with no
PLL and no fabric hop:

```
Info: pin 'lnk_clk$tr_io' constrained to Bel 'X0/Y47/PIOC'.
Info: Promoted 'u.eclk' to bank 6 ECLK0.
Info:     trying dedicated routing for edge clock source lnk_clk$TRELLIS_IO_IN
```

The scratch pin sites are not the board pin plan, which must be checked again on the full design.

## Not covered

- `clk_loss` was not timed on its own. It is a small state machine in `clk_mem`.
- Hold was not checked.
