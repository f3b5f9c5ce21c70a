# Link receiver, out of context

Synthesis and place and route of `link_rx` alone (frame path, window writer, registers, both
capture FIFOs and the crossings), both clocks at 163.8 MHz.

```
TMPDIR=/tmp yosys -p "read_verilog rtl/link/link_rx.v rtl/link/lnk_frame.v rtl/link/lnk_window.v \
    rtl/link/lnk_regs.v rtl/common/async_fifo.v rtl/common/sync2.v rtl/common/reset_sync.v \
    rtl/common/handshake.v; synth_ecp5 -nowidelut -top link_rx -json build/link/link_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/link/link_rx.json \
    --out-of-context --placer static --freq 163.8
```

## Result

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

## Closing timing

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
