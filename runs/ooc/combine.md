# Out-of-context timing: combine and bin buffer

Both units were timed alone at 65.5 MHz, a third above the 49.152 MHz core clock, with the FPGA
memory mappings from `rtl/fpga/lib`. Default structure (J 4, KA 896, NB 96, BM 12, 4 slots).

```
yosys -p "read_verilog -defer rtl/fpga/lib/prach_rom.v rtl/fpga/lib/prach_sram_dp.v \
  rtl/fpga/lib/prach_sram_sp.v rtl/core/phasor_rom.v rtl/core/combine.v; hierarchy -top combine; \
  synth_ecp5 -nowidelut -top combine -json combine.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json combine.json \
  --freq 65.5 --placer static --seed 1
```

The bin buffer was run the same way with `rtl/fpga/lib/prach_sram_dp.v rtl/core/bin_buffer.v`.

## Results

| Unit | Placer | Fmax (MHz) | LUT4 + carry (TRELLIS_COMB) | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| combine | static | 89.95 | 2,045 | 1,579 | 26 | 12 |
| bin buffer | static | no result, stopped after 600 s | | | | |
| bin buffer | heap | 168.78 | 124 | 61 | 1 | 0 |

```
Info: Max frequency for clock 'clk': 89.95 MHz (PASS at 65.50 MHz)
Info: 7.18 ns logic, 3.94 ns routing
```

## Critical path of the combine

The limit is the accumulator loop, as planned. It runs from the block RAM output of an
accumulator bank through the three LUT levels of the forwarding multiplexer into the 32-bit
carry chain of the adder, and ends at the S8 sum register (11.12 ns).

| Step | Delay (ns) | Total (ns) |
|---|---|---|
| DP16KD clock to DOB (`g_ant[1].g_bank[0].u_acc`) | 5.05 | 5.05 |
| routing to the forwarding multiplexer | 1.02 | 6.07 |
| three LUT4 levels of the multiplexer | 1.88 | 7.95 |
| routing to the adder | 1.54 | 9.49 |
| 32-bit CCU2C chain of `next_im` | 1.63 | 11.12 |

The sum register to adder recurrence (the one-cycle loop) is shorter than this path, since the
RAM clock-to-output is the largest single delay. The multipliers, the phasor fold and the
serial start-phase step are all below it.

## Against the requirements

| Resource | Combine | Requirements per copy | Bin buffer | Requirements per copy |
|---|---|---|---|---|
| LUTs | 2,045 | 3,800 | 124 | 400 |
| EBR | 26 | 12 | 1 | 8 |
| MULT18X18D | 12 | 8 | 0 | 0 |

The EBR of the combine is missed. Sixteen blocks hold the four 1,024 x 64 accumulator banks, six
the phasor ROM and four the weights, and the accumulators alone need more than 12 blocks at
32 bits per component. With its two bin buffers a lane uses 28 EBR, which is what the
requirements estimate for the lane (12 + 2 x 8). The multipliers are over by four per combine
because `c` is formed once and each of the two antennas has its own product.

## Not done

- The static placer did not converge on the bin buffer alone. The flip-flop overlap stayed at
  32.8 % through 22,000 iterations until the 600 s limit, so the bin buffer figure comes from the
  heap placer. The combine, which is larger, placed with the static placer without trouble.
- One seed only. Timing was not repeated for J 8 and KA 1,024.
