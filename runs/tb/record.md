# Top-level testbench on the whole design

`bash tb/run_tb.sh ci` and `bash tb/run_tb.sh full` (Verilator 5.046, `--binary --timing`): the CI
set at commit 66da2a8 (and again at 7081ae0), the full-size occasions at 7081ae0. The testbench drives `prach_top` through its pins: the front-end board model on its
own oscillator (+80 ppm with a slow drift of 40 ppm, or up to +-100 ppm), both SDRAM models with
their timing checks, the USB FIFO host running the model's register script, and the RGMII monitor
checking every FCS and IPv4 checksum. Every grid payload is compared bit-exact with the model, and
the absolute grid is rebuilt from the packets alone.

| Scenario | What it does | Result | Wall time |
|---|---|---|---|
| normal | one short occasion with stalls and a drifting front-end clock | pass | 50 s |
| header_errors | a header error and a one-bit slip (bit added) inside the window | pass, headers included | 48 s |
| slip | a slip each way inside the window and a header error | pass | 65 s |
| relock | ten lost clocks, latency measured at every lock | pass | 49 s |
| host_load | a sample file loaded over USB while two live occasions pass as drops, then the loaded and a live window | pass | 186 s |
| resets | each domain alone in reset with an access after its release, the core reset cutting a window in replay | pass | 162 s |
| full_f0 (`full`) | one full-size format 0 occasion | pass, 20 of 20 checks | 98 s |
| full_f1 (`full`) | one full-size format 1 occasion (3 ms window, both passes) | pass, 20 of 20 checks | 226 s |

The CI set (six scenarios, two at a time, build included) took 5 min 18 s.

Link latency in `relock`, stage by stage, from the front-end model's send time to the capture FIFO
write (`check_latency.py`):

```
segment  frames  pin to aligner ns (min, max)  aligner to FIFO ns (min, max)
      1    5380  78.332 78.336  -
      2    1060  74.264 74.265  -
     ...
     11   13520  78.331 78.336  8.138 8.139
spread 4.076 ns against one link cycle of 8.138 ns
```

The two values of the pin-to-aligner stage come from the bit slip found at each lock, so the
latency stays inside one link cycle.

The full format 0 occasion, rebuilt from the received packets, against the direct 24,576-point
transform of the same samples:

```
occasion 0 antenna 0: -41.95 dB against the direct transform (model -41.95 dB)
occasion 0 antenna 1: -41.82 dB against the direct transform (model -41.82 dB)
occasion 0 antenna 2: -41.69 dB against the direct transform (model -41.69 dB)
occasion 0 antenna 3: -41.67 dB against the direct transform (model -41.67 dB)
check_grids: 20 passed, 0 failed
```

The full format 1 occasion:

```
occasion 0 antenna 0: -46.39 dB against the direct transform (model -46.39 dB)
occasion 0 antenna 1: -46.45 dB against the direct transform (model -46.45 dB)
occasion 0 antenna 2: -46.31 dB against the direct transform (model -46.31 dB)
occasion 0 antenna 3: -46.36 dB against the direct transform (model -46.36 dB)
check_grids: 20 passed, 0 failed
```

## Core reset without a table reload

A core reset used to clear `WL_COUNT` and set `SH0` and `SH1` to 16, so the `resets` scenario wrote
them again after it. The shifts and counts now sit on their own reset from the button and the
system PLL lock, and `SH` powers up at 18, the chosen structure's value. The scenario's
`core_restore` step now reads the six registers back and compares them with the values the host
loaded before the reset, and writes nothing. We ran the CI set at the commit of this change, and
all six scenarios passed (`resets` in 154 s). The reads after the core reset:

```
R 30000060 00000012 0
R 30000064 00000012 0
R 30000080 00000002 0
R 30000084 00000000 0
R 30000088 00000000 0
R 3000008c 00000000 0
```

We also ran `resets` once, by hand, with a copy of `core_regs.v` whose shifts and counts take the
core soft reset again:

| Build | `WL_COUNT0` after the core reset | Third occasion | Scenario |
|---|---|---|---|
| counts on the core soft reset (planted) | 0, expected 2 | no grid (12 of 24 packets) | fail, 4 passed, 3 failed |
| counts on `rst_core_tables_n` | 2 | bit-exact | pass |

```
USB-ERROR at 4647775.000 ns, step 88: read value differs
    address 30000080 read 00000000 expected 00000002 mask ffffffff
FAIL grid packet count
packets 12 of 24, host commands 98, SDRAM pages 24 and 24
```

## Faults the bring-up found

* The scenario builder named registers that the RTL does not have; it now uses the register maps.
* The model's receiver locked one frame early and hunted again after every loss, while the link
  takes lock on the frame after the one completing four good headers and retakes a slip at once.
  The model follows the link now. A slip that adds a bit made the link retake a frame already
  written and read it as a 127-frame gap, which aborts the window; the link now drops such frames.
* The SDRAM controller drove CKE low in reset, which the SDRAM model rejects.
* The SDRAM model reported a missed refresh during the 203 us re-initialization after a memory
  reset; it now forgets the contents and reports only a chip used again without initialization.
* The ODDRX1F model drove its pad from two always blocks, which Verilator turned into an inverted
  SDRAM clock.

## Not run

Outages of 300 and 900 us inside a capture, schedule writes during a replay and a link register
read while the forwarded clock is lost. The access after each reset comes about 15 host cycles after the release.
