# Top-level testbench on the whole design

`bash tb/run_tb.sh ci` and `bash tb/run_tb.sh full` (Verilator 5.046, `--binary --timing`): the CI
set at commit 66da2a8 (and again at 7081ae0), the full-size occasions at 7081ae0 and again after the FFT scaling and product rounding change, and the scenarios
under "Relocks, resets and trace" at the commit of this change. The testbench drives `prach_top` through its pins: the front-end board model on its
own oscillator (+80 ppm with a slow drift of 40 ppm, or up to +-100 ppm), both SDRAM models with
their timing checks, the USB FIFO host running the model's register script, and the RGMII monitor
checking every FCS and IPv4 checksum. Every grid payload is compared bit-exact with the model, and
the absolute grid is rebuilt from the packets alone.

| Scenario | What it does | Result | Wall time |
|---|---|---|---|
| normal | one short occasion with stalls and a drifting front-end clock | pass | 50 s |
| header_errors | a header error and a one-bit slip (bit added) inside the window | pass, headers included | 48 s |
| slip | a slip each way inside the window and a header error | pass | 65 s |
| host_load | a sample file loaded over USB while two live occasions pass as drops, then the loaded and a live window | pass | 186 s |
| full_f0 (`full`) | one full-size format 0 occasion | pass, 20 of 20 checks | 98 s |
| full_f1 (`full`) | one full-size format 1 occasion (3 ms window, both passes) | pass, 20 of 20 checks | 226 s |

The CI set (six scenarios, two at a time, build included) took 5 min 18 s, and 5 min 15 s after
the scaling change, all six passing again.

The full format 0 occasion, rebuilt from the received packets, against the direct 24,576-point
transform of the same samples, after the FFT scaling and product rounding change (lane gain 1/256,
products `>>> 12`, `E = e + SH - 12`):

```
occasion 0 antenna 0: -41.96 dB against the direct transform (model -41.96 dB)
occasion 0 antenna 1: -41.82 dB against the direct transform (model -41.82 dB)
occasion 0 antenna 2: -41.76 dB against the direct transform (model -41.76 dB)
occasion 0 antenna 3: -41.67 dB against the direct transform (model -41.67 dB)
check_grids: 20 passed, 0 failed
```

The full format 1 occasion:

```
occasion 0 antenna 0: -46.39 dB against the direct transform (model -46.39 dB)
occasion 0 antenna 1: -46.45 dB against the direct transform (model -46.45 dB)
occasion 0 antenna 2: -46.41 dB against the direct transform (model -46.41 dB)
occasion 0 antenna 3: -46.35 dB against the direct transform (model -46.35 dB)
check_grids: 20 passed, 0 failed
```

## Relocks, resets and trace

The rows below were run at the commit of this change, the CI set three at a time on a shared
machine (load average about 14), so the wall times are high by up to a third. The whole CI set,
nine scenarios with the build, took 6 min 35 s and ended `6 passed, 3 failed`.

| Scenario | What it does | Result | Wall time |
|---|---|---|---|
| relock | five windows 1 ms apart with the core held in reset, a lost clock after each of the first four, the fifth served | pass, a FIFO write in every lock | 154 s |
| relock_full (`full`) | the same with eleven windows and ten lost clocks | pass | 297 s |
| resets | Ethernet TX, Ethernet RX (inside a received frame), host (USB clock held 3 us), link and core (in a replay) resets alone, every release followed to its first cycle | fail, listed below | 153 s |
| mem_reset | a memory reset in a replay, then an occasion in the same radio frame | fail, occasion missed | 154 s |
| trace | three occasions, buses 0 to 6 captured and read back during and after the capture | pass, 170 entries compared | 140 s |
| trace_bus7 | bus 7 armed to trigger on any sample through one occasion | fail, never triggered | 53 s |

### Latency at every lock

Each release of `rst_link_n` starts a segment, and every segment now holds a captured window. In
`relock_full` (ten lost clocks, `check_latency.py`):

```
segment  frames  writes  pin to aligner ns  aligner to FIFO ns    pin to FIFO ns
      1   38840    6144    78.330   78.336     8.138    8.139    86.471   86.475
      2   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
      3   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
      4   29380    6144    78.330   78.336     8.138    8.139    86.471   86.475
      5   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
      6   29380    6144    78.330   78.336     8.138    8.139    86.471   86.475
      7   29380    6144    78.330   78.336     8.138    8.139    86.471   86.475
      8   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
      9   29381    6144    78.330   78.336     8.138    8.139    86.471   86.475
     10   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
     11   63100    6144    74.261   74.267     8.138    8.139    82.402   82.405
spread of pin to FIFO 4.073 ns against one link cycle of 8.138 ns
```

The pin-to-aligner stage takes one of two values, 4.07 ns apart, set by the bit slip found at
each lock, and the aligner-to-FIFO stage is one link cycle in every lock. `LNK_PROBE` read 4 link
cycles from E1 to E5 after every window. Across the `TOP_RESET[0]` link reset of `resets` the two
segments gave 86.456 to 86.463 ns from pin to FIFO (the scenario failed on other checks, so this
was run by hand on its event log).

| Measure | Before | After |
|---|---|---|
| locks with a capture FIFO write | 1 of 11 | 11 of 11 |
| pin-to-FIFO spread over all locks | 4.076 ns (sum of two stage spreads) | 4.073 ns (whole path per frame) |
| relock CI wall time | 49 s | 154 s (four relocks) |

### First cycle after each release

`+reset_monitor` follows every release to the next edge of the domain's clock:

```
RESET eth_tx released, first cycle at 2722796.000 ns: grid word or register request not presented, grid crossing down and nothing sent seen
RESET eth_tx register port: first request 55 cycles after the release
RESET eth_rx released, first cycle at 2792880.944 ns: frame under way (RX_CTL high) presented, counted bad, read back in ETH_RX_BAD seen
RESET host released, first cycle at 2797891.667 ns: USB byte waiting (RXF# low) presented, no byte taken in that cycle seen
RESET link released, first cycle at 2801275.117 ns: frame beats on the lanes presented, no capture FIFO write and its write side not ready seen
RESET link register port: first request 55 cycles after the release
RESET core released, first cycle at 3533056.773 ns: replay word, descriptor or register request not presented, replay and descriptor ports not ready seen
RESET core register port: first request 24 cycles after the release
RESET memory released, first cycle at 3532828.776 ns: register request or capture entry not presented, capture crossing down and no register answer seen
RESET memory register port: first request 54 cycles after the release
```

The link lanes, the USB FIFO and the RGMII receive pins carried an access in the first cycle, and
each outcome was the specified one. The memory, core and Ethernet TX domains have no port that the
pins can reach in that cycle. Each port is behind a crossing that is reset with the domain and held
two more cycles by its own `reset_sync`, a host access to a crossing in reset is refused at once,
and a request then needs the two-flop request synchronizer and the bus stage. The monitor therefore
fails those three releases, and that stays so until the design or the requirement changes.

The core reset fails `resets` a second time: the occasion after it is not served (12 of 24
packets), because `WL_COUNT` and `SH` return to their reset values and the scenario no longer
rewrites them. `mem_reset` misses its third occasion (`LNK_WINDOWS` 2 of 3) because the timing copy
stays invalid until the next marker.

### Trace

`check_trace.py` on `trace`, every entry read over USB against the bus rebuilt from its source
signals (entries past the `TRC_COUNT` read just before are skipped as not yet written):

```
capture 0 bus 0: 28 entries read (0 during the capture), 28 compared
capture 1 bus 2: 40 entries read (16 during the capture), 40 compared
capture 2 bus 5: 24 entries read (12 during the capture), 24 compared
capture 3 bus 1: 28 entries read (0 during the capture), 28 compared
capture 4 bus 3: 40 entries read (16 during the capture), 40 compared
capture 5 bus 6: 24 entries read (12 during the capture), 4 compared
capture 6 bus 4: 6 entries read (3 during the capture), 6 compared
check_trace: 170 passed, 0 failed
```

Buses 0 and 1 keep 4,064 entries before the trigger and finish 31 entries after it, so they are read
only when done. Every entry read during a capture held its three words together, as the
specification gives. Bus 6 has eight samples in an occasion, so most entries read there lie past
the count. Bus 4 showed that when both lanes present window information in one cycle only lane 1's
is kept. In `trace_bus7` the trace stays armed through the whole occasion (`TRC_STATUS` 1, expected
the triggered bit), because bus 7 carries nothing yet, and no word format for it is given.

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
* The first trace run read the link counters after the front end had stopped, so the link had
  lost its clock and every read timed out. The trace scenarios now end with a longer tail.
* The host reset forced the host PLL lock inside the device. The EHXPLLL model now drops LOCK when
  its input stops, and `resets` resets the host domain by holding `usb_clkout` low.

## Not run

Outages of 300 and 900 us inside a capture, schedule writes during a replay and a link register
read while the forwarded clock is lost. The Ethernet TX reset of `resets` falls between grids, not
inside a frame on the wire, because the monitor would count the cut frame as an error. A register
access in the first cycle after a link release from a lost clock, where the link registers stay
out of reset, was not attempted. `relock_full` was run once, before `relock` became its four-lock
form, with the same steps.
