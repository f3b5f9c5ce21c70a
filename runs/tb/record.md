# Top-level testbench on the whole design

`bash tb/run_tb.sh ci` and `bash tb/run_tb.sh full` (Verilator 5.046, `--binary --timing`). The
testbench drives `prach_top` through its pins: the front-end board model on its own oscillator
(+80 ppm with a slow drift of 40 ppm, or up to +-100 ppm), both SDRAM models with their timing
checks, the USB FIFO host running the model's register script, and the RGMII monitor checking
every FCS and IPv4 checksum. Every grid payload is compared bit-exact with the model, and the
absolute grid is rebuilt from the packets alone.

## Current results

The release run of release 1.0, commit 051f4e4 (`runs/release/record.md`), passed all 17 scenarios
of the CI set (`link_reset_armed` added) and all 6 of the full set. The wall times below come from
the earlier runs of the CI set at commit e6344b6 (`.ci/run`, six scenarios side by side on a
loaded machine) and of the full set at commit 29a46d1. The rate scenarios of the full set are in
`runs/tb/rates.md`. The offset scenarios were added later, and their rows come from the run in
"Frequency offsets" below.

| Scenario | Set | What it does | Wall time |
|---|---|---|---|
| normal | CI | one short occasion with stalls and a drifting front-end clock | 46 s |
| header_errors | CI | a header error and a one-bit slip (bit added) inside the window | 57 s |
| slip | CI | a slip each way inside the window and a header error | 78 s |
| relock | CI | five windows 1 ms apart, a lost clock after each of the first four, latency in every lock, the fifth served | 185 s |
| host_load | CI | a sample file loaded over USB while two live occasions pass as drops, then the loaded and a live window | 191 s |
| resets | CI | link, memory, core and Ethernet TX reset by `TOP_RESET` pulses, Ethernet RX inside a received frame, host by the USB clock; a register read waiting behind each release, the first cycle after every release checked | 176 s |
| mem_reset | CI | a memory reset in a replay, the next occasion in the same radio frame | 168 s |
| trace | CI | buses 0 to 6 captured on a trigger inside an occasion, read back during and after the capture | 186 s |
| trace_bus7 | CI | the combine's accumulator writes on bus 7 | 76 s |
| load_cancel | CI | five refused loads and a load cancelled after two blocks, around one live occasion | 93 s |
| clock_loss_host | CI | link register reads at and inside seven lost clocks, the last 1.9 ms long, relock timed | 128 s |
| outages | CI | lost clocks of 300 and 900 us inside two format 1 captures, 20 frames zero-filled in a third window | 148 s |
| config_in_flight | CI | every schedule register and the bank in use written during arm, capture and both replay passes | 192 s |
| eth_rx | CI | twenty receive frames of six kinds while the grids leave | 57 s |
| mem_reset_window | CI | a memory reset inside an open capture window, the next occasion one radio frame later | 223 s |
| arm_withdraw | CI | schedule writes landing a few memory cycles after arms at twelve clock returns | 101 s |
| link_reset_armed | CI | the link reset by `TOP_RESET` while armed: a pulse and a held bit across frame n (link drops), a held bit with a withdrawal inside it and a pulse released before frame n, then an occasion with no reset | 89 s |
| freq_offset | CI | a short format 0 and a short format 1 occasion, four different frequency offsets on each, registers read back | 136 s |
| relock_full | full | eleven windows, ten lost clocks, latency in every lock | 320 s |
| full_f0 | full | one full-size format 0 occasion | 89 s |
| full_f1 | full | one full-size format 1 occasion (3 ms window, both passes) | 270 s |
| outages_full | full | a full format 1 occasion with 20 frames zero-filled, lost clocks of 300 and 900 us late in two format 1 captures, an occasion in bank 1 | 477 s |
| full_f0_offset | full | one full-size format 0 occasion, offsets of +-625 and +-312.5 Hz | 114 s |
| full_f1_offset | full | one full-size format 1 occasion, offsets of +-625 and +-100.1 Hz | 308 s |

`link_reset_armed` was added after that run. Its row and the regression with `normal`,
`arm_withdraw` and `mem_reset_window` were run at the commit of this change (see "Link reset while
armed").

The full-size occasions against the direct 24,576-point transform of the same samples:

| Occasion | Antenna 0 | Antenna 1 | Antenna 2 | Antenna 3 | Grid checks |
|---|---|---|---|---|---|
| full_f0 | -41.96 dB | -41.82 dB | -41.76 dB | -41.67 dB | 20 of 20 |
| full_f1 | -46.39 dB | -46.45 dB | -46.41 dB | -46.35 dB | 20 of 20 |
| outages_full, zero-filled window | -46.36 dB | -46.41 dB | -46.33 dB | -46.32 dB | 36 of 36 |
| full_f0_offset, offsets removed | -36.93 dB | -36.85 dB | -39.98 dB | -39.88 dB | 24 of 24 |
| full_f1_offset, offsets removed | -43.98 dB | -43.95 dB | -46.35 dB | -46.28 dB | 24 of 24 |

Every figure equals the model's to the digit. Link latency from the pin to the capture FIFO write
in `relock_full`, one segment per lock:

```
segment  frames  writes  pin to aligner ns  aligner to FIFO ns    pin to FIFO ns
      1   38840    6144    78.330   78.336     8.138    8.139    86.471   86.475
      2   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
     ...
     10   29380    6144    74.261   74.267     8.138    8.139    82.402   82.405
     11   63100    6144    74.261   74.267     8.138    8.139    82.402   82.405
spread of pin to FIFO 4.073 ns against one link cycle of 8.138 ns
```

The two values come from the bit slip found at each lock, so the latency stays inside one link
cycle. The first cycle after every release in `resets`:

```
RESET eth_tx register port: crossing up 1 host cycles after the release, access started in that cycle
RESET link register port: crossing up 1 host cycles after the release, access started in that cycle
RESET core register port: crossing up 0 host cycles after the release, access started in that cycle
RESET memory register port: crossing up 1 host cycles after the release, access started in that cycle
```

The sections below keep the history of each scenario, with the faults it found and the runs
before their fixes.

# History

## Scenarios at earlier commits

| Scenario | What it does | Result | Wall time |
|---|---|---|---|
| normal | one short occasion with stalls and a drifting front-end clock | pass | 50 s |
| header_errors | a header error and a one-bit slip (bit added) inside the window | pass, headers included | 48 s |
| slip | a slip each way inside the window and a header error | pass | 65 s |
| host_load | a sample file loaded over USB while two live occasions pass as drops, then the loaded and a live window | pass | 186 s |
| load_cancel | five refused loads and a load cancelled after two blocks, around one live occasion | pass | 95 s |
| clock_loss_host | link register reads at and inside seven lost clocks, the last 1.9 ms long over one occasion | pass | 118 s |
| outages | lost clocks of 300 and 900 us inside two format 1 captures, 20 frames zero-filled in a third window | pass | 115 s |
| config_in_flight | every schedule register and the bank in use written during arm, capture and both replay passes | pass | 171 s |
| eth_rx | twenty receive frames of six kinds while the grids leave | pass | 44 s |
| mem_reset_window | a memory reset inside an open capture window, the next occasion one radio frame later | **fail**, SDRAM tRAS max, grids exact | 173 s |
| arm_withdraw | schedule writes landing a few memory cycles after arms at twelve clock returns | pass | 89 s |
| full_f0 (`full`) | one full-size format 0 occasion | pass, 20 of 20 checks | 98 s |
| full_f1 (`full`) | one full-size format 1 occasion (3 ms window, both passes) | pass, 20 of 20 checks | 226 s |
| outages_full (`full`) | a full format 1 occasion with 20 frames zero-filled, lost clocks of 300 and 900 us late in two format 1 captures, an occasion in bank 1 | pass, 36 of 36 checks | 473 s |

The first CI set (six scenarios, two at a time, build included) took 5 min 18 s. The CI set of
thirteen scenarios, three at a time on a shared and loaded machine, took 8 min 48 s with 12 passed
and 1 failed (`mem_reset_window`). The wall times of the added rows come from it, and the first six
took 37 to 173 s in it. A scenario runs at about 60 to 110 us of simulated time per second.

The CI set was run again at the commit of the FIFO output register change (`async_fifo` reads one
more cycle late on every FIFO, and the link window writer registers its lock and crossing states).
All six scenarios passed, and `relock` gave the same stages and the same spread of 4.076 ns.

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
* The first trace run read the link counters after the front end had stopped, so the link had
  lost its clock and every read timed out. The trace scenarios now end with a longer tail.
* The host reset forced the host PLL lock inside the device. The EHXPLLL model now drops LOCK when
  its input stops, and `resets` resets the host domain by holding `usb_clkout` low.

* The resume pulse of a time marker moved the testbench's 1 us poll by 10 ns each time, so the
  resumes drifted off their 10 us steps. The poll now keeps to whole microseconds.
* A state marker set and cleared in one time step was never seen by the testbench, so the first
  runs of `config_in_flight` passed without checking the sequencer. The script now holds each
  marker for 1 ns and the testbench compares the number of checks with the script's.

## Lost forwarded clock with host traffic

`clock_loss_host` runs the front end at a fixed -40 ppm with no drift, so the script knows every
stop time to the nanosecond, and a time marker resumes the host exactly on its 10 us step. Six short
losses of 300 frames each come 50 ns later against a link register read. At every stop the testbench
samples the link register crossing. At stop 2 the read had raised its request and the link side
was still waiting for `rb_ack`, so it was accepted just before the clock stopped. At stop 7, the
start of the long loss, another read was caught the same way.

```
clock stop 2 at 738.660 us: link access host side 1, link side 1
USB response at 742125.000 ns: status 1 after 215 host cycles
USB slowest bounded response 215 host cycles
clock stops 7, link accesses in flight at a stop 2
```

Every link access during a loss, and every one caught at a stop, ended with status 1 after 215 host
cycles from the last command byte, by the host bridge's 200-cycle time-out, against the 256 of the
interface. The link register crossing is not reset by the clock-loss detector, so these go by the
time-out and not at once. `HOST_TIMEOUTS` read 12 at the end.

The long loss starts 500 frames before the tick of occasion 0 and ends 2,000 frames before
occasion 1. Read during the loss, `HOST_CLOCKS` was 0x1f03 (link clock absent), `DROP_LINK`,
`OCC_COUNT` and `HOST_DROPS` were 1 and the sequencer stayed in `IDLE` with the schedule enabled.
After the return `HOST_CLOCKS` was 0x1f07 and occasion 1 was served bit-exact.

| From the clock's return to | Measured | Limit |
|---|---|---|
| lock | 33.84 us after every one of the eight returns | 1 ms |
| good position word | 34.96 to 35.88 us | 36 us to valid timing (specification) |
| first served occasion | 65.19 us | 1 ms |

The last figure is set by the schedule, because the occasion was placed 2,000 frames (65.1 us) after
the return.

```
relock after stop 7: clock back at 5196.520 us, lock 33.844 us, position 34.967 us, window 65.193 us later
```

## Outages inside a capture

A lost clock resets the link domain, so only a loss of lock with the clock running is zero-filled.
`outages` stops the clock for 300 us and then 900 us, each 2,000 frames into a format 1 capture
(92,160 frames armed), and corrupts 20 consecutive headers inside a third window. Only the start of
each 3 ms window is simulated, because the capture ends at the loss, and whatever follows a loss
does not depend on its length past the 33 us qualification. `outages_full` makes the same losses
1.5 ms and 2.5 ms into their captures and puts the 20 bad headers inside a full format 1 occasion.

| Read | `outages` | `outages_full` |
|---|---|---|
| `DROP_LINK` during the first loss, the second | 1, 2 | 1, 2 |
| `LNK_ZF`, `LNK_BAD_HDR`, `LNK_UNLOCKS`, `LNK_ABORTS` | 20, 4, 1, 0 | 20, 4, 1, 0 |
| `LNK_WINDOWS`, `OCC_COUNT`, `WIN_COUNT` | 3, 3, 1 | 4, 4, 2 |

```
occasion 0 antenna 0: -46.36 dB against the direct transform (model -46.36 dB)
occasion 0 antenna 2: -46.24 dB against the direct transform (model -46.24 dB)
check_grids: 36 passed, 0 failed
```

`outages_full` was run again after the state markers were counted (below) and passed with its one
state check in 473 s.

## Configuration in flight

`config_in_flight` writes all eight schedule registers with other values while occasion 0 is armed
(the arm is withdrawn and taken again with them), during its capture, during replay pass 0 and
during pass 1. Occasion 1 (bank 1, band -36, 5,000 frames, no second pass, period 2) and occasion 2
(bank 0, band 100) each take the values written last before their arm. Tables of bank 0 are written
during both replay passes of occasion 0 and during the arm of occasion 1, while the correction of
occasion 0 still holds the bank, and bank 1 during the replay of occasion 1. Each time `CORE_STATUS`
showed the bank in use, `CORE_ERRORS[0]` was set, and `SH`, the list count and the first list entry
read back unchanged. All 14 state markers matched (`REPLAY` with pass 0 and pass 1 where asked),
and the three windows were bit-exact (48 of 48 checks).

## Host load, Ethernet receive

In `load_cancel`, `LOAD_CTRL` read 2 (request cleared, refused) after each of a `LOAD_LEN` of 0 and
92,161, format 2, format 3, and a second pass ending at frame 5,496 of a 5,000-frame file. The first
two refusals were made with the schedule disabled and the last three while armed. The cancelled load
left `LOAD_CTRL` at 0, sent no descriptor and counted no drop, the block sent after it was
discarded, and the live occasion was exact.

In `eth_rx` the PHY sent frames of 64 and 1,518 bytes and ordinary ones, and frames with a bad FCS,
RX_ER on one byte, no SFD, or 63 bytes. `ETH_RX_GOOD` and `ETH_RX_BAD` read 10 and 10, as sent.

## Memory reset inside a window (fails)

`mem_reset_window` resets the memory domain 2,000 frames into an open capture window. The next
occasion, one radio frame later after the next marker, was bit-exact from frame n (16 of 16
checks), with `LNK_ABORTS` and `LNK_OVF` at 0. The scenario fails on the SDRAM pins:

```
SDRAM-NOTE A at 1456250.641 ns: refresh overdue, contents lost
SDRAM-ERROR A at 1536598.929 ns: row open longer than tRAS max
SDRAM-ERROR B at 1536598.929 ns: row open longer than tRAS max
```

The reset came at about 1,333 us during a full-page write burst. `sdram_ctrl` restarts with the
power-up sequence, NOP with CKE and DQM high for 25,000 cycles (203 us), so both chips keep the
burst running, masked, with the row open. The PRECHARGE ALL at 1,536.6 us closes a row opened
before the reset, past the 100 us tRAS max of the model. This is an RTL fault and is left failing.
The fix belongs in `sdram_ctrl`: issue PRECHARGE ALL in the first command cycle after a reset, or
skip the power-up wait when the chip was already initialized and only the memory domain was reset.

The first run also reported "PRE inside tWR" on both chips. The model counted write recovery from
the last beat of the interrupted burst although DQM masked it, which JEDEC allows, so it now counts
from the last beat with a byte enabled.

| Run | Errors per chip |
|---|---|
| before the model change | row open longer than tRAS max, PRE inside tWR |
| after | row open longer than tRAS max |

### After the SDRAM restart change

At the commit of that change, `TB_JOBS=3 bash tb/run_tb.sh ci mem_reset_window relock
arm_withdraw config_in_flight load_cancel host_load normal` passed six of the seven. Each
controller now keeps `chip_ready` through a memory soft reset and issues PRECHARGE ALL in the first
cycle after the release, so the row that the reset left open closes 2 us after its burst was cut.
`mem_reset_window` passes with no SDRAM error (8 of 8 checks, 16 of 16 grid checks, `OCC_COUNT` 1
and `WIN_COUNT` 1).

| Scenario | Before | After |
|---|---|---|
| `mem_reset_window` | row open longer than tRAS max on both chips | pass |
| `relock` | pass, `OCC_COUNT` 3 against `WIN_COUNT` 1 and `DROP_RESET` 4 | fails on the served grid's occasion number, `OCC_COUNT` 5 |
| `arm_withdraw`, `config_in_flight`, `load_cancel`, `host_load`, `normal` | not run | pass |

The same change counts every tick on a new start frame, where the 1.07 ms hold-off used to drop
the second of two ticks 1 ms apart, and counts a window captured without a tick of its own.
`relock` still expects occasion number 2 on its served window and gets 4, so its grid check
reports occasion 2 missing and occasion 4 unexpected. Its eight simulation checks pass. With the
expected number set to 4 in a scratch copy of `tb/scripts/scenarios.py`, `check_grids.py` passed
16 of 16 on the same received packets. The scenario is left as it is and fails until its
expectation follows.

A first run of this change registered the capture close with the guard of the cycle before, which
let the previous window's `done` close a capture at once. `config_in_flight` (bridge state
markers, responses and packet count) and `relock` (a read value) failed on it, and the flag now
also needs the `CAPTURE` state.

## Arm withdrawn before seen

`arm_withdraw` stops the clock twelve times and rewrites `SCHED_BAND` during each loss, so the
sequencer waits in `IDLE` and arms as soon as the capture crossing is up, 33.74 to 33.75 us after the
return. A second write is queued 25 ns later at each return. At one return the arm was withdrawn one
memory cycle after it rose, before the link had shown `seen`, so the 16-cycle hold-off decided the
outcome. The link showed `seen` within 5 cycles in every other case.

```
arm at 1026.320 us, 33.744 us after the clock came back
arm withdrawn or taken after 1 memory cycles, seen not yet shown
arm at 1026.475 us, 33.899 us after the clock came back
```

One window opened (`LNK_WINDOWS` 1, `LNK_OCC_BUSY` 0) and the occasion was exact. In a calibration
run the same offset landed 8 cycles after the arm instead of 1, so the host path latency varies by
about 130 ns between runs for reasons we did not find. The twelve offsets span that, and the
testbench fails the run if no arm is withdrawn within 8 cycles before `seen`.

## Link reset while armed

`link_reset_armed` resets the link domain through `TOP_RESET` while the sequencer is in `ARMED`
and the forwarded clock runs. This is the path of the window model's first counterexample, now
with the link receiver itself. `clock_loss_host` already lost the clock over an armed tick, but a
lost clock holds the link in reset for the 33 us qualification after its return, longer than the
tick's time-out, so there the link never takes the stale arm again. Here it comes back within a
microsecond. Four `ci_short`
occasions fall in one radio frame, 1 ms apart, each with its own noise seed so that a stale window
cannot pass for the expected one.

We took the outcome of each placement from the specification ("Resets", "Capture and the arm
handshake", "Occasions and drops"):

* `ARMED` lists no input for the fall of `cap_up`, and unlisted inputs are ignored, so the
  sequencer stays armed through the reset.
* An armed tick without `ack` for 2,048 cycles is a link drop, and no window opens after its start
  frame has passed.
* An arm that is still requested is taken again after the release, and the window opens on frame
  n if lock and a good position word came first (at most 70 frames).
* A withdrawal inside the reset ends on the idle code, and the sequencer arms again only once the
  capture crossing is up.
* A soft reset clears the link counters, so they count from the last link reset.

| Occasion | Reset in `ARMED` | Against frame n at the pins | Expected | Result |
|---|---|---|---|---|
| 0 | pulse | from 0.48 us before to 0.61 us after | link drop at the time-out, no window | as expected |
| 1 | held bit, `SCHED_BAND` written in it | from 71 us to 41 us before | `IDLE` in the reset, armed again at the release | as expected |
| 1 | pulse | from 21.2 us to 20.2 us before | window opens, occasion served | bit-exact |
| 2 | held bit | from 11 us before to 52 us after | link drop at the time-out, `IDLE` until the release | as expected |
| 3 | none | | occasion served | bit-exact |

The pulse is placed to the nanosecond from the front end's frame times. Its write reaches
`TOP_RESET` 0.27 us after it is queued, and the tick of the timing copy came 0.12 us after frame n,
so the pulse covers both with about 0.48 us to spare. The other resets are placed on the 10 us
steps of the host script.

The host reads `BR_STATUS` inside every reset. It read 0x3B2 (`ARMED`, `arm_req`, timing copy
valid, link unlocked) at each assertion and 0x331 (`IDLE`, no arm) after the withdrawal and after
the time-out. `LNK_STATUS` showed `seen` about 5 us after each of the four releases, the first time
while the sequencer was still waiting out the time-out of occasion 0. The sequencer armed again
33 to 36 ns after each held bit was cleared. `DROP_LINK`, `OCC_COUNT` and `WIN_COUNT` read 1, 1
and 0 after occasion 0 and 2, 3 and 1 inside the reset of occasion 2. At the end `OCC_COUNT` was
4, `WIN_COUNT` 2, `DROP_LINK` and `HOST_DROPS` 2, and the link counters since the last reset were
one lock, one window and no busy occasion. The testbench logs:

```
link reset at 1260.992 us, sequencer state 2, arm_req 1
occasion tick at 1261.591 us, link in reset, sequencer state 2
link released at 1262.074 us
link reset at 3250.275 us, sequencer state 2, arm_req 1
occasion tick at 3261.531 us, link in reset, sequencer state 2
link released at 3313.157 us
link resets while armed 4 of 4, occasion ticks with the link in reset 2 of 2
bridge state checks 9 of 9
packets 24 of 24, host commands 113, SDRAM pages 24 and 24
10 passed, 0 failed
check_grids: 32 passed, 0 failed
```

A fifth link reset at 4,592 us is the lost clock at the end of the stream, in `REPLAY`, and is not
counted. The scenario takes 89 s alone and fits the CI set.

The regression was run at the commit of this change with `TB_JOBS=2 bash tb/run_tb.sh ci
link_reset_armed normal arm_withdraw mem_reset_window`. `link_reset_armed` was then run once more
alone after a `LNK_STATUS` read was added behind the second pulse, with the same testbench build.
`bash tb/run_fourstate.sh` passed on the changed testbench (907 control signals, 0 unknown, the
planted request caught).

| Scenario | Result | Wall time |
|---|---|---|
| `link_reset_armed` | pass, 10 checks, 32 grid checks | 87 s (89 s alone) |
| `normal` | pass | 39 s |
| `arm_withdraw` | pass | 68 s |
| `mem_reset_window` | pass | 151 s |

The specification bounds the time from a release to lock and a good position word at 70 frames but
does not fix it. A release less than 70 frames before frame n can therefore leave the occasion
served or make it a link drop, and the scenario keeps clear of that range. With the pulse moved
2.25 us earlier it ended 50.6 frames before frame n, and the link opened the window and the
occasion was captured.

## Frequency offsets

The scenarios below test the per-antenna frequency offset from the interface and the
specification alone ("Bridge registers (target 2)", "Combine", "Where requests meet", "Frequency
offset pre-rotation", "Offset register", "Resets"). A case now carries `freq_offsets`, four
register values, and the model turns each antenna's samples by `value / 4096` tones from the
sequence start before rounding them to 16 bits. The descriptor carries the same values, so the
expected grids come from `grid.run_core` with the registers set. The schedule of such a case writes
`FREQ_OFS01` and `FREQ_OFS23` ahead of `SCHED_CTRL`.

`freq_offset` serves `ci_offset` (format 0, 6,144 frames, offsets 2,048, -333, 1,023 and -2,048)
and then `ci_offset_f1` (format 1, bank 1, offsets -2,048, 1,500, -777 and 2,048). A short format 1
capture from frame n would hold no window, so `ci_offset_f1` is captured from frame 18,880 of the
full window and keeps four entries of the list: the first window (centre at -96 samples, turn -1),
the prefix window at 21,000 (centre 1,000), and the windows at 44,032 and 46,240 on either side of
the second sequence start (centres 24,032 and 26,240, turns 0 and 1). With odd register values the
floor of `f T / 4096` differs from truncation in both formats. Both occasions were bit-exact, and
the registers read back with antennas 0 and 2 in bits 12:0 and antennas 1 and 3 in bits 28:16.

`config_in_flight` now writes the offsets with every other schedule field. In its first version
occasion 0 was armed with decoy offsets and then only `FREQ_OFS01` and `FREQ_OFS23` were written,
which had to withdraw the arm. The design review of the change then showed that such a withdrawal
just before frame n loses the occasion, so an offset write no longer withdraws an arm. The
scenario now arms occasion 0 with its own offsets and then writes decoy offsets alone while armed,
which must neither withdraw the arm nor reach the occasion. Decoy offsets are
also written during its capture and replay pass 0, and those of occasion 1 during pass 1. The
three occasions carry different offsets, the register extremes -4,096 and 4,095 among them, and
were bit-exact.

`resets` writes new offsets for occasion 1, which the core reset cuts in replay. After the reset
the host reads them back and writes the schedule of occasion 2 without them, and occasion 2 was
bit-exact with those kept offsets. `mem_reset` does the same across the memory reset, where both
words read back 0 and occasion 2 was bit-exact with zero offsets.

The full cases `f0_offset` and `f1_offset` carry the antenna offsets of the specification's study.
`check_grids.py` now takes the direct transform of the captured samples turned back by each
antenna's offset from the descriptor, and the two scenarios bound the figure at -35 dB. Without
the offsets removed the format 1 reference at 625 Hz is zero, because the two sequences cancel.

```
occasion 0 antenna 0: -36.93 dB against the direct transform with +625.0 Hz removed (model -36.93 dB)
occasion 0 antenna 1: -36.85 dB against the direct transform with -625.0 Hz removed (model -36.85 dB)
occasion 0 antenna 2: -39.98 dB against the direct transform with +312.5 Hz removed (model -39.98 dB)
occasion 0 antenna 3: -39.88 dB against the direct transform with -312.5 Hz removed (model -39.88 dB)
check_grids: 24 passed, 0 failed
occasion 0 antenna 0: -43.98 dB against the direct transform with -625.0 Hz removed (model -43.98 dB)
occasion 0 antenna 1: -43.95 dB against the direct transform with +625.0 Hz removed (model -43.95 dB)
occasion 0 antenna 2: -46.35 dB against the direct transform with +100.1 Hz removed (model -46.35 dB)
occasion 0 antenna 3: -46.28 dB against the direct transform with -100.1 Hz removed (model -46.28 dB)
check_grids: 24 passed, 0 failed
```

The figures sit close to the worst of the specification's bit-exact table (-36.66 and -43.87 dB at
625 Hz and -12 dBFS). The format 0 figure at 625 Hz keeps 1.85 dB in hand.

`bash tb/run_tb.sh ci` passed 18 of 18 in 6 min 24 s with the build, six scenarios side by side on
a machine with a load average of about 8 from other work. The two full scenarios ran side by side
with four CI scenarios and took 114 s and 308 s. `tb/unit/ici/run_core.py --case ci_offset`
passed, because its testbench now takes the offsets from `descriptor.txt`.

Planted faults, each in a copy of the repository with its own build:

| Check | Bad input | Result |
|---|---|---|
| `freq_offset` grids | antenna 3 written one LSB above the model's value in both occasions | occasion 1 antenna 3 differs, 4 FAIL. Occasion 0 passes, see below |
| `config_in_flight` grids, first version | an offset write alone is not a schedule write (`changed` ignores words 0x003 and 0x007), which is now the design | occasion 0 differs on all four antennas, 16 FAIL |
| the same | the descriptor takes the shadow offsets when it leaves, not those latched at the arm | occasions 0 and 1 differ, 32 FAIL |
| `mem_reset` read-back and grids | a memory reset keeps the offsets | both `FREQ_OFS` reads `USB-ERROR`, and the occasion after the reset differs on all four antennas (16 FAIL) |
| `resets` grids | the model expects the core reset to clear the offsets | occasion 2 differs on all four antennas, 16 FAIL |
| `check_grids.py --limit-db` | `f0_offset` with the offsets of `descriptor.txt` set to 0 (pytest) | +3.01, +3.03, -1.39 and -1.38 dB, 4 FAIL |

Note that one LSB moves `f T / 4096` by `T / 4096` of a phase step, which the floor hides for
most window centres below 4,096 samples. The short format 0 capture has centres of 208 and 1,304
samples, so it cannot tell a register one LSB off. On antenna 3 of `ci_offset` the grid first
changes at four LSB above -2,048. The format 1 capture tells one LSB (the plant above), and by the
same arithmetic so do the full cases, whose centres reach 24,336 and 48,176 samples.

In the first run of the `config_in_flight` plants, decoy offsets that equalled or nearly equalled
those of occasion 0 on antennas 2 and 3 hid those antennas, so the decoys were changed and both
plants run again with the results above.

Not run: a reset by the button or a loss of system PLL lock, which also clear the offsets, a write
timed into the few cycles between an `ack` and the withdrawal, and offsets with an impaired link.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| a read in flight at a clock stop | the first `clock_loss_host`, reads queued 100 to 350 ns before the stops | FAIL |
| response bound (`T`) | bound of 200 host cycles | `USB-ERROR status later than the bound` on every time-out |
| state marker | `CAPTURE` expected while armed | `FAIL bridge state 2` |
| relock limit | 30 us | both relock checks FAIL |
| quick withdrawal | each timed write 300 ns later | FAIL |
| link resets in `ARMED`, ticks with the link in reset | the pulse of `link_reset_armed` 2.25 us earlier, released 50.6 frames before frame n | `occasion ticks with the link in reset 1 of 2`, window of occasion 0 captured |
| the same | the held bit of occasion 2 set 40 us later, inside the open window | `link resets while armed 3 of 4`, `1 of 2`, state marker and `BR_STATUS` read, while the drop counters read as in the passing run |

## Not run

The access after each reset comes about 15 host cycles after the release. A link register write
during a lost clock, an abort owed across a capture crossing reset, and receive frames with a
damaged preamble were not run.

Not run at top level: a register access in the first cycle after a link release from a lost clock,
where the link registers stay out of reset. The Ethernet TX reset of `resets` falls between grids,
not inside a frame on the wire, because the monitor would count the cut frame as an error.

Outages of 300 and 900 us inside a capture, schedule writes during a replay and a link register
read while the forwarded clock is lost. The access after each reset comes about 15 host cycles after the release.

`link_reset_armed` does not check the link latency, because three of its five locks capture no
window and `check_latency.py` fails a lock without a FIFO write. It also has no register access
waiting behind its link resets, which `resets` covers. A withdrawal placed a few cycles after the
capture crossing returns from a link reset was not run at top level.

# Bridge unit testbench

`bash tb/unit/bridge/run.sh` (Icarus Verilog 13.0) at the commit of this change: 4.387 ms simulated,
PASS, then four planted faults, each caught. The build and simulation alone took 2 min 11 s and the
whole script 2 min 28 s, on a machine with a load average of about 10 on 15 cores.
`tb/run_units.sh` was not run.

The testbench joins two versions written at the same time. One added the cases below, the handshake
assertions and `+cases`. The other came with the RTL change that loads the memory copy of the radio
timing from the link's position snapshot (ports `lnk_time`, `lnk_time_valid`, `lnk_fpos` and
`lnk_sfn`), and added the snapshot crossing, the copy trail checks, the memory reset across a marker
and the burst buffer clash count.

The link side is a model that follows the arm handshake of the interface: the Gray-coded
`{seen, ack}` with done held for four link cycles, an arm and a window taken only with both capture
crossings up, a crossing reset closing the window with no abort entry, and lock and a valid position
8 and 40 frames after a reset or a loss. It sends `{marker, pos_valid, sfn, fpos}` of the next frame
through a `handshake` cell whenever the last snapshot has been taken, and holds a marker in
`marker_pend` until a snapshot is free, as the link receiver does. Radio frames are cut to 2,500
link frames, every radio frame has an occasion at subframe 0, and windows are 400 frames with a
second pass of 60 from frame 100. The core model stalls both lanes 30 % of the time.

Every case starts with the sequencer armed and the six counters read, and reads them again once
the bridge has replayed the next window. Each occasion must land in exactly one counter, a failed
window must send no descriptor, and every replayed window is checked word by word.

| Case | What it does | Occasions | Windows | Busy | Link | Format | Reset |
|---|---|---|---|---|---|---|---|
| `link_errors` | a header error and a five-frame gap | 2 | 2 | 0 | 0 | 0 | 0 |
| `abort_in_window` | abort entry on frame 200 | 2 | 1 | 0 | 1 | 0 | 0 |
| `host_load` | 300-frame file while live occasions pass | 3 | 2 (1 host) | 2 | 0 | 0 | 0 |
| `core_reset` | core reset at word 300 of pass 0 | 2 | 1 | 0 | 0 | 0 | 1 |
| `link_down` | link lost over two occasions | 3 | 1 | 0 | 2 | 0 | 0 |
| `format` | format 2 over two occasions | 3 | 1 | 0 | 0 | 2 | 0 |
| `overrun` | 550 frames against 400 armed, `eow` on the last | 2 | 1 | 0 | 1 | 0 | 0 |
| `short` | `eow` on frame 391 | 2 | 1 | 0 | 1 | 0 | 0 |
| `second_sow` | a second `sow` on frame 150 | 2 | 1 | 0 | 1 | 0 | 0 |
| `load_cancel` | request cleared after 200 words, the host sends the rest | 2 | 2 | 0 | 0 | 0 | 0 |
| `load_refused` | `LOAD_LEN` 0, 92,161 and 159 (pass end 160), format 2 and 3 | 1 | 1 | 0 | 0 | 0 | 0 |
| | then a file of exactly 160 frames | 1 | 1 (1 host) | 1 | 0 | 0 | 0 |
| `withdraw` | arm withdrawn about five cycles after it rises, six offsets | 7 | 3 | 4 | 0 | 0 | 0 |
| `link_reset_armed` | link reset while armed, four variants | 4 | 4 | 0 | 0 | 0 | 0 |
| `link_reset_window` | link reset on frame 150 of a window | 2 | 1 | 0 | 1 | 0 | 0 |
| `link_reset_replay` | link in reset from the replay until after the next occasion | 3 | 2 | 0 | 1 | 0 | 0 |
| `abort_relock` | signal lost for 20 frames from frame 0, where the abort entry replaces the `sow` | 2 | 1 | 0 | 1 | 0 | 0 |
| | the same from frame 2 | 2 | 1 | 0 | 1 | 0 | 0 |
| `mem_reset_armed` | memory reset while armed, the core still reading | 1 | 1 | 0 | 0 | 0 | 0 |
| `mem_reset_window` | memory reset on frame 100 of a window | 1 | 1 | 0 | 0 | 0 | 0 |
| `mem_reset_marker` | memory reset from 30 frames before a marker to 30 frames after it | 1 | 1 | 0 | 0 | 0 | 0 |
| `double_link_drop` | two windows held in `CAPTURE` with the link down, each failed by the next tick, see below | 5 | 1 | 0 | 4 | 0 | 0 |

The counters of the three memory reset cases start from zero at the reset. In each of them the
timing copy was valid 98 to 99 ns after the release, from the first position snapshot, and the next
occasion was served as occasion 0 with a `drop_count` of 0. In `mem_reset_marker` the first snapshot
after the release carried the marker that met the reset, and the invalid copy ignored it.

Every cycle of the run also checks the rules of the protocol model:

* an arm rises only with both capture crossings up, the arm code idle and no capture entry waiting;
* a withdrawal ends after at least 16 cycles, with the link idle and its copy of `arm_req` low;
* every window the link opens is captured, unless a memory reset comes in between;
* at most two words past the armed length reach a channel, and a window that closes has exactly
  two words per frame on each chip;
* no SDRAM WRITE from `DESC` to the end of `REPLAY`;
* a live descriptor carries the band start that was written when its arm rose.

It also measures how far the timing copy trails the link, from the link cycle that starts a frame
to the `clk_mem` cycle in which the copy enters it. A load must land inside the bounds of the
specification (more than 5 and at most 18 link cycles after a marker load, at most 9 after a
position load), and between loads the copy may fall back by up to 4 more cycles. No burst buffer
read may meet a write to its word.

The withdrawal sweep moves the arm from about 2.5 to 12.5 link cycles ahead of the occasion frame:

```
withdraw sweep 0: arm 20.1 ns before the edge, takes armed 20 withdrawing 0, exits 13
withdraw sweep 1: arm 36.6 ns before the edge, takes armed 20 withdrawing 1, exits 14
withdraw sweep 2: arm 53.0 ns before the edge, takes armed 20 withdrawing 2, exits 14
withdraw sweep 3: arm 69.4 ns before the edge, takes armed 20 withdrawing 2, exits 15
withdraw sweep 4: arm 85.8 ns before the edge, takes armed 20 withdrawing 2, exits 17
withdraw sweep 5: arm 102.2 ns before the edge, takes armed 20 withdrawing 2, exits 19
withdraw sweep: occasions +7 windows +3 (host 0) busy +4 link +0 format +0 reset +0
```

At 4.5 and 6.5 cycles the link opened the window during the withdrawal and the sequencer captured
it, with the band start of the arm and not the one written to withdraw it. At the other four
offsets the link never acked and the occasion was a busy drop. The run ends with

```
SDRAM errors A 0 B 0, refreshes 619, max refresh gap 11499.0 ns
descriptors 33, windows checked 31 (2 cut), link windows 39, captures 38 (7 failed), cut pulses 3 3
arm taken while armed 37, while withdrawing 2, withdrawals ended 23
copy lag after 49 marker loads 5.17 to 15.66 link cycles
copy lag after 4 position loads 6.19 to 8.74 link cycles
copy lag between loads at most 16.65 link cycles
burst buffer reads that met a write to their word: 0
PASS
no_length_check: caught, 34 error lines, first: TB ERROR: window closed with the wrong word count
position_load_on_arrival: caught, 2 error lines, first: TB ERROR: copy lag after a position load
write_data_from_fill_slot: caught, 77 error lines, first: SDRAM B ERROR: write data X
copy_from_markers_only: caught, 39 error lines, first: TB ERROR: timing copy still invalid at the marker after a memory reset
```

## Link clock drift

The first run of the joined testbench passed with every copy trail a whole number of cycles (6.00
to 18.00 after marker loads, 6.00 to 9.00 after position loads) and no more between loads than at a
load. The link clock was meant to run about 100 ppm fast, but at the testbench's 1 ps precision its
half period of 4.0686 ns rounds to 4.069 ns, the same as `clk_mem`, so the copy never drifted and the
check between loads could not fail. The testbench now runs at 100 fs precision and the link period
is 8.1372 ns as written. The trail now moves by about one link cycle per radio frame of 2,500 frames,
as the drift predicts.

| Run | 1 ps | 100 fs |
|---|---|---|
| link clock period as simulated | 8.138 ns | 8.1372 ns |
| trail after 48 or 49 marker loads | 6.00 to 18.00 | 5.17 to 15.66 |
| trail after 4 position loads | 6.00 to 9.00 | 6.19 to 8.74 |
| largest trail between loads | 18.00 | 16.65 |
| windows taken during a withdrawal | 3 | 2 |
| occasions during `load_cancel` | 1 | 2 |
| simulated time | 4.306 ms | 4.387 ms |

The lowest trail after a marker load, 5.17 cycles, is close to the bound of 5. The withdrawal sweep
now lands half a cycle later against the occasion edge, so one offset fewer is taken during the
withdrawal, and one more occasion passes during the load cancel. Neither case checks those counts.

## Planted faults

`tb/unit/bridge/mutant.sh` plants each fault in a copy of `rtl/bridge` and runs the named case
alone (`+cases=NAME`). `run.sh` plants the first five in every run and fails if one is not caught.
The others were run by hand before the testbenches were joined and were not run again on it.

| Fault | Case | First error |
|---|---|---|
| end-of-window length check removed | `short` | window closed with the wrong word count |
| timing copy loaded from markers only | `mem_reset_marker` | timing copy still invalid at the marker after a memory reset, then the first occasion not served and a marker load trailing by 129 cycles |
| position load taken on arrival instead of four cycles later | `mem_reset_window` | copy lag after a position load (3.99 and 4.02 cycles) |
| SDRAM write data fetched from the slot being filled | `link_errors` | SDRAM write data X, 16 burst buffer reads that met a write, replay word mismatches |
| link drops added to `HOST_DROPS` bit by bit | `double_link_drop` | HOST_DROPS after two link drops in one cycle |
| overrun check removed | `overrun` | overrun window written past its length |
| second-`sow` check removed | `second_sow` | counter deltas (no link drop) |
| withdrawal hold-off removed | `withdraw` | withdrawal ended before the hold-off |
| `ack` ignored during a withdrawal | `withdraw` | withdrawal ended while the link could still open a window |
| arm without `cap_up` | `link_reset_replay` | arm raised while the capture crossing is down |
| load cancel ignored | `load_cancel` | load cancel not taken |
| load length check removed | `load_refused` | load not refused: length 92161 |
| load format check removed | `load_refused` | load not refused: format 2 |
| load second-pass check removed | `load_refused` | load not refused: second pass outside |
| descriptor sent before the last pages are written | `link_errors` | SDRAM written while a window is replayed from it |
| band start latched when a withdrawn arm is acked | `withdraw` | band start differs from the schedule at arm |
| busy drop not counted | `host_load` | occasion not accounted exactly once |
| `window_done` never raised | `link_errors` | timed out waiting for a replayed window, then descriptors against windows |

A copy of the testbench whose link model drops a marker that finds the snapshot crossing busy,
instead of holding it, failed `mem_reset_marker` on "no marker held across the memory reset" and
at the end on "no marker load of the timing copy".

Letting an invalid copy take a marker is not a fault that can be caught. The position load
overwrites the copy four cycles later, before it is valid, so the two designs are equivalent.

The arm state check of the sequencer (arm only on the idle code) is not caught by itself: with
done held for four link cycles the code is always idle again before a failed capture returns the
sequencer to `IDLE`, even with the abort entry in place of the `sow`. With the check removed and a
link model that holds done for 40 cycles, `abort_relock` failed on "arm raised while the arm state
is not idle", and the same link model passes with the check in place.

A copy of the testbench whose link model owes an abort across a memory reset failed
`mem_reset_window` as the model predicts: a capture entry was waiting at the next arm, that window
was a link drop, and the window after it captured the stale window's frames.

Before these cases, the testbench was seen to fail on tRCD of 2 cycles, `RD_LAT` of 5, gap records
not expanded and a core reset that does not cut the replay. Those four were not run again.

## Two link drops in one cycle

`HOST_DROPS` is the bridge's `drops_total`, which adds the drops of each cycle and counts them out
one per cycle. Until commit 354ffe4 it added the two bits of `drop_link`, which is a count of 0 to
2, so two link drops in one cycle added 1. `DROP_LINK` and the descriptor's `drop_count` always
took the count. No case had put two link drops into one cycle, and the testbench did not read
`HOST_DROPS` at all.

Two link drops meet only when a tick finds the link unlocked outside `ARMED` in the cycle in which a
capture fails. The armed tick's time-out cannot meet either of them, because a capture clears it
and ticks on other start frames are far more than 2,048 cycles apart. Ticks come once per radio
frame, so the capture has to last until the next one. The testbench now gates the read side of
both capture FIFOs (`cap_hold`). `double_link_drop` takes the link down on the first frame of a
window, keeps the abort entry from the bridge until the next tick, and releases it so that the
capture fails four cycles later, one cycle after the tick in the first pass and in its cycle in the
second. It checks on `drop_link` that the drops fell there. `drops_gray` now feeds `host_regs`, and
every case also checks `HOST_DROPS` against the four drop counters, which covers single drops of
each cause.

`bash tb/unit/bridge/run.sh` passed, with five planted faults caught, and `make units` passed all
nine units in two runs (bridge 207 s and 173 s). From the log:

```
link drops 2, 1 cycles apart, HOST_DROPS 0 to 2
link drops 2, 0 cycles apart, HOST_DROPS 2 to 4
link drops in one cycle: occasions +5 windows +1 (host 0) busy +0 link +4 format +0 reset +0
```

The copy with the line as it was before the fix (`link_drop_bits`, now planted in every run):

```
link drops 2, 0 cycles apart, HOST_DROPS 2 to 3
TB ERROR: HOST_DROPS after two link drops in one cycle
TB ERROR: link drops in one cycle: HOST_DROPS against the drop counters
```

| `HOST_DROPS` rise | Before the fix | After the fix |
|---|---|---|
| two link drops a cycle apart | 2 | 2 |
| two link drops in one cycle | 1 | 2 |
| over the whole case (`DROP_LINK` +4) | 3 | 4 |

Two more copies were run by hand. One that adds `drop_link` twice over failed both passes (4 for
2), and a testbench that releases the FIFOs a cycle early failed on "link drops not placed as
planned" (2 and 1 cycles apart).

The case adds 0.406 ms of simulated time (4.388 to 4.793 ms). Run side by side on the same machine,
the earlier cases alone took 2 min 9 s and the whole set 2 min 23 s, and `run.sh` took 3 min 15 s
at a load average of about 9. The added marker loads bring the lowest trail after a marker load to
5.05 link cycles, against the bound of 5. No top-level scenario drives two link drops into one
cycle.

## Not covered

* The link is a model here. The link's rules with `rtl/link/lnk_window.v` run in
  `tb/unit/link/run.sh` (memory reset in mid-window) and at top level, where `link_reset_armed`
  resets the link while the bridge is armed. The withdrawals 0 and 4 cycles after the crossing
  returns run only here, because a host write cannot be placed to the memory cycle.
* Format 1, a start subframe above 0, an SFN period above 1 and full-size windows.
* A host reset during a load (a reset drop), and schedule writes during a replay.
* A memory reset while the link is unlocked, where the copy must wait for the first valid snapshot.

## Host load with frequency offsets

After release 1.1 the `host_load` scenario got frequency offsets. The schedule written before the
load carries the offsets of the loaded file, and the schedule written during the load carries
others, which must not reach the loaded window. `bash tb/run_tb.sh ci host_load` passed (163 s).
In a copy whose descriptor takes the live shadow offsets instead of those latched at load start,
the loaded window differed on antenna 3 and the scenario failed.
