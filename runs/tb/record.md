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

# Bridge unit testbench

`bash tb/unit/bridge/run.sh` (Icarus Verilog 13.0) at the commit of this change: 4.31 ms simulated,
PASS, then the copy with the end-of-window length check removed, caught. Both took 2 min 46 s on a
machine with a load average of about 12 on 15 cores, and 161 s inside `tb/run_units.sh` (all eight
units passed).

The link side of the testbench is a model that follows the arm handshake of the interface: the
Gray-coded `{seen, ack}` with done held for four link cycles, an arm and a window taken only with
both capture crossings up, a crossing reset closing the window with no abort entry, and lock and a
valid position 8 and 40 frames after a reset or a loss. Radio frames are cut to 2,500 link frames,
every radio frame has an occasion at subframe 0, and windows are 400 frames with a second pass of
60 from frame 100. The core model stalls both lanes 30 % of the time.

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
| `load_cancel` | request cleared after 200 words, the host sends the rest | 1 | 1 | 0 | 0 | 0 | 0 |
| `load_refused` | `LOAD_LEN` 0, 92,161 and 159 (pass end 160), format 2 and 3 | 1 | 1 | 0 | 0 | 0 | 0 |
| | then a file of exactly 160 frames | 1 | 1 (1 host) | 1 | 0 | 0 | 0 |
| `withdraw` | arm withdrawn about five cycles after it rises, six offsets | 7 | 4 | 3 | 0 | 0 | 0 |
| `link_reset_armed` | link reset while armed, four variants | 4 | 4 | 0 | 0 | 0 | 0 |
| `link_reset_window` | link reset on frame 150 of a window | 2 | 1 | 0 | 1 | 0 | 0 |
| `link_reset_replay` | link in reset from the replay until after the next occasion | 3 | 2 | 0 | 1 | 0 | 0 |
| `abort_relock` | signal lost for 20 frames from frame 0, where the abort entry replaces the `sow` | 2 | 1 | 0 | 1 | 0 | 0 |
| | the same from frame 2 | 2 | 1 | 0 | 1 | 0 | 0 |
| `mem_reset_armed` | memory reset while armed, the core still reading | 1 | 1 | 0 | 0 | 0 | 0 |
| `mem_reset_window` | memory reset on frame 100 of a window | 2 | 1 | 1 | 0 | 0 | 0 |

The counters of the two memory reset cases start from zero at the reset. In `mem_reset_window` the
schedule is written again before the next marker, and the occasion on that marker is a busy drop,
because the timing copy only becomes valid with it. With a start subframe above 0 the bridge would
arm in time.

Every cycle of the run also checks the rules of the protocol model:

* an arm rises only with both capture crossings up, the arm code idle and no capture entry waiting;
* a withdrawal ends after at least 16 cycles, with the link idle and its copy of `arm_req` low;
* every window the link opens is captured, unless a memory reset comes in between;
* at most two words past the armed length reach a channel, and a window that closes has exactly
  two words per frame on each chip;
* no SDRAM WRITE from `DESC` to the end of `REPLAY`;
* a live descriptor carries the band start that was written when its arm rose.

The withdrawal sweep moves the arm from 2 to 12 link cycles ahead of the occasion frame:

```
withdraw sweep 0: arm 16.3 ns before the edge, takes armed 19 withdrawing 0, exits 13
withdraw sweep 1: arm 32.6 ns before the edge, takes armed 19 withdrawing 1, exits 14
withdraw sweep 2: arm 48.8 ns before the edge, takes armed 19 withdrawing 2, exits 14
withdraw sweep 3: arm 65.1 ns before the edge, takes armed 19 withdrawing 3, exits 14
withdraw sweep 4: arm 81.4 ns before the edge, takes armed 19 withdrawing 3, exits 15
withdraw sweep 5: arm 97.7 ns before the edge, takes armed 19 withdrawing 3, exits 17
withdraw sweep: occasions +7 windows +4 (host 0) busy +3 link +0 format +0 reset +0
```

At 4, 6 and 8 cycles the link opened the window during the withdrawal and the sequencer captured
it, with the band start of the arm and not the one written to withdraw it. At the other three
offsets the link never acked and the occasion was a busy drop. The run ends with

```
SDRAM errors A 0 B 0, refreshes 603, max refresh gap 11059.5 ns
descriptors 32, windows checked 30 (2 cut), link windows 38, captures 37 (7 failed), cut pulses 2 2
arm taken while armed 35, while withdrawing 3, withdrawals ended 21
PASS
no_length_check: caught, 34 error lines, first: TB ERROR: window closed with the wrong word count
```

## Planted faults

`tb/unit/bridge/mutant.sh` plants each fault in a copy of `rtl/bridge` and runs the named case
alone (`+cases=NAME`). `run.sh` plants the first one in every run and fails if it is not caught.

| Fault | Case | First error |
|---|---|---|
| end-of-window length check removed | `short` | window closed with the wrong word count |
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

## Not covered

* The link is a model here. The link's rules with `rtl/link/lnk_window.v` run in
  `tb/unit/link/run.sh` (memory reset in mid-window) and at top level, where no scenario yet holds
  the link in reset while the bridge is armed.
* Format 1, a start subframe above 0, an SFN period above 1 and full-size windows.
* A host reset during a load (a reset drop), and schedule writes during a replay.
