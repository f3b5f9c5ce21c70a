# Host bridge out of context

The host bridge (`host_top`) meets 80 MHz with margin on the first run. The target sides of the
five crossings were timed at their own clocks, set in a pre-pack script, because `--freq` alone
would time them at 80 MHz.

```
mkdir -p build/eth/ooc
printf 'ctx.addClock("clk_host", 80)\nctx.addClock("clk_link", 163.8)\nctx.addClock("clk_mem", 163.8)\nctx.addClock("clk_core", 65.5)\nctx.addClock("clk_eth", 166)\n' > build/eth/ooc/host_clocks.py
TMPDIR=/tmp yosys -p "read_verilog rtl/host/host_usb.v rtl/host/host_cmd.v rtl/host/host_xing.v rtl/host/host_regs.v rtl/host/host_top.v rtl/common/sync2.v rtl/common/reset_sync.v; synth_ecp5 -nowidelut -top host_top -json build/eth/ooc/host.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/eth/ooc/host.json --freq 80 --pre-pack build/eth/ooc/host_clocks.py --placer static --seed 1 --log build/eth/ooc/host_pnr.log
```

| Clock | Target | Achieved |
|---|---|---|
| `clk_host` | 80 MHz | 96.22 MHz |
| `clk_link` (target side) | 163.8 MHz | 289.69 MHz |
| `clk_mem` (target side) | 163.8 MHz | 352.36 MHz |
| `clk_core` (targets 3 and 5) | 65.5 MHz | 302.85 MHz |
| `clk_eth` (target side) | 166 MHz | 339.44 MHz |

Use: 995 TRELLIS_COMB (823 LUT4 after synthesis), 1,548 FF, 2 TRELLIS_RAMW (the receive byte
buffer), 0 EBR, 0 MULT18X18D.

The critical path runs from the parser's access registers through the response word multiplexer
to the reset pin of `out_word` (10.4 ns, mostly routing):

```
Info:   clk-to-q  0.46  0.46 Source u_cmd.acc_last_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q_2.Q
Info:      setup  0.36 10.39 Source u_cmd.out_word_TRELLIS_FF_Q_15.LSR
```

The held request and read words cross without synchronizers. Their largest routed delay is
1.66 ns (`clk_host` to `clk_core`), well below the shortest period involved.

Not checked here: the USB pin timing, which needs the top level and its I/O registers.

## Rerun with the FIFO change

The host bridge uses only `sync2` and `reset_sync` of the common cells, so the change to
`async_fifo` leaves it as it was. It was placed and routed again on three seeds at the commit of
this change (`OOC_DIR=build/ooc_sN SEED=N bash flow/ooc.sh host_top`), with 994 TRELLIS_COMB and
every clock passing.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `clk_host` | 80 MHz | 110.55 MHz | 100.54 MHz | 103.51 MHz |
| `clk_link` (target side) | 163.8 MHz | 368.73 MHz | 306.37 MHz | 327.23 MHz |
| `clk_mem` (target side) | 163.8 MHz | 274.27 MHz | 308.26 MHz | 307.03 MHz |
| `clk_core` (targets 3 and 5) | 65.5 MHz | 272.55 MHz | 271.81 MHz | 264.55 MHz |
| `clk_eth` (target side) | 166 MHz | 256.87 MHz | 304.04 MHz | 258.87 MHz |
