# Link training scenarios on the release 1.1 link

The front-end board model (`tb/models/fe_board.v`) now gives every lane its own skew, places the
forwarded clock anywhere against lane 8, and drives a 0.6 ns edge zone around every bit boundary in
which each lane carries the inverse of the bits on either side, so a sample taken there is always
wrong. That leaves 1.43 ns of valid data per bit, 57 taps of 25 ps, with a bad zone of 24 taps. The
board sends a run of `+fe_train_run` training frames from the first frame after every start of its
clock and whenever a frame's control word (bit 5) or the `request_training` task asks for one. A
return can be made quiet (bit 6), restart the clock from its other level (bit 7) or send up to
three idle bits before its first frame (bits 9:8).

`tb/scripts/check_link.py` works out from these settings what the scan must find: the hold tap of
lane 8 after the hunt steps, every eye map, every chosen window, tap and offset. It reads the reset
tap from the `DEL_VALUE` of the lane DELAYF in the gearing RTL and compares the values logged over
USB (taps and windows within 3 taps, maps exact away from an edge, offsets exact, hunt steps exact).
It also checks the trained flag (bit 6 of the flags word) in every grid header, read from the
header bytes because the model does not set that bit yet, and that lane 8 came back at every slip.

We ran every new scenario against the link of release 1.1 as it is in this worktree. It has the
shared DELAYG in ECLK_CENTERED mode, which the cell model treats as zero delay, and no training
logic. All of them must fail there, and all of them did.

## Settings

| Setting | Value |
|---|---|
| lane skews 0 to 8 | 1900, 380, 1500, 120, 640, 1720, 240, 1620, 0 ps (1.9 ns in all) |
| clock against lane 8 | reset tap x 25 ps (nominal), + 1017 ps (half a bit), - 600 ps, 583 ps absolute (lane 8's zone centred on tap 64) |
| edge zone | 600 ps |
| training run | 8,192 frames from every start, LNK_TRAIN_CTRL at its reset value (16 frames per tap) |

No lane is near half a bit from lane 8. There its two nearest windows would be almost equally far
from lane 8's tap, and the choice would rest on a single tap. For every reset tap from 0 to 127
and every clock position above, the nearest window of each lane leads the next by more than the
3-tap tolerance (`tests/test_check_link.py`).

## Results on the release 1.1 link

| Scenario | Set | How it failed on release 1.1 |
|---|---|---|
| link_skew | CI | lock only after the training run (266.8 us), window 935 us after the start, grids differ from byte 15 on, LNK_STATUS 0x21b, LNK_TRAINS 0, trained flag clear in the grid headers, reset tap not found |
| link_skew_half | full | no lock at all (LNK_STATUS 0x200), no window, no packet: lane 8 is sampled in its edge zone at every slip |
| link_lane8_edge | full | lock after the training run, grids differ (`check_grids: 0 passed, 16 failed`), never trained, reset tap not found |
| link_skew_early | full | as link_skew: lock after the run, grids differ (0 passed, 16 failed), never trained |
| link_reacquire | CI | lock 266.8 us after each start, LNK_STATUS never trained, LNK_TRAINS 0, grids differ |
| link_untrained | CI | SCHED_CTRL bit 11 has no effect, so the second window was captured (DROP_UNTRAINED 0, LNK_WINDOWS 3) and cut by the requested run as a link drop, the flag never set |
| link_train_cut | CI | both cuts counted as link drops (DROP_LINK 2, DROP_TRAIN and LNK_TRAIN_CUT 0), grids differ |
| link_relock | CI | lanes corrupted by the skews (`check_grids: 0 passed, 80 failed`), never trained. The latency held (spread 4.070 ns over five locks), and the six LNK_STATUS reads gave slips 0, 2, 1, 1, 2, 2 |
| link_latency | full | run before the clock inversion was added, cut by the 3,600 s time-out of `run_tb.sh` at 16 ms of 44 ms, after eight locks. Lock came 266.9 us after returns with training and 33.8 us after quiet ones, never trained. Slips 0, 2, 1, 1, 2, 2, 1, 1 |

The grids and link checks were run by hand on the outputs of the failed simulations, because
`run_tb.sh` stops at the simulation's verdict. `link_untrained` has no skew, so its grids were
exact on release 1.1 (`check_grids: 32 passed, 0 failed`), and its failures are the registers and
the flag of the third window.

The LNK_LANE_ERR reads of `link_skew` returned 0 on release 1.1 because those addresses read as 0
there, so that part of the check passed without meaning anything. The eye maps, taps and windows
were not compared at all, because `check_link.py` finds no lane DELAYF in the release 1.1 gearing
and fails on the missing reset tap.

## Delay cell model under Verilator

The zone test (`tests/test_fe_link.py`) samples lane 3 through a DELAYF at every tap and a DELAYG
at 40 taps, and compares each sample with where the skews put it. Under Icarus it passed at once.
Under Verilator every tap from 58 up was wrong on all 751 samples, well inside the eye. Verilator
reads the right-hand side of `Z <= #(delay) A` only when the delay has run out, so a change that
follows within the delay overtakes the one before. The zone pulses are 0.3 ns apart and the delays
reach 3.2 ns. The same holds for any tap above 81 with no zone, where the delay exceeds a bit.
DELAYG and DELAYF in `tb/models/ecp5_cells.v` now queue each change with its due time, as
`tb_delay` in the testbench does.

| Zone test under Verilator | Before | After |
|---|---|---|
| taps wrong outside the zone | 58 to 127, every sample | none |
| taps right inside the zone | none | none |

## Existing scenarios with the changed models

With the new board model and the queued delay cells, and none of the new settings, `normal`, `slip`
(40 ps per lane through the old `+fe_skew_ps`) and `relock` passed on release 1.1 (`TB_JOBS=1 bash
tb/run_tb.sh ci normal slip relock`, `3 passed, 0 failed`). The frame, host and expected packet
files of `normal`, `relock` and `outages` are the same byte for byte as before the change, and the
other existing scenarios still build.

| relock, pin to FIFO | Before | After |
|---|---|---|
| spread over five locks | 4.073 ns | 4.073 ns |

## Not checked

- None of the scenarios has run against release 1.2's link, which is not in this worktree. Every
  expected number comes from the model settings and the decisions, and none from a design reading.
- The trained flag is taken from the grid header bytes. `check_grids.py` compares the whole
  payload, so it also needs the model to set bit 6 from the occasion's `trained` entry.
- `link_latency` needs 44 ms of simulated time, more than the per-scenario time-out of `run_tb.sh`
  (3,600 s) allows at the 6.3 us/s we saw on a loaded machine. Its USB log was lost with the run, so
  the slips above come from the simulator's mismatch messages.
- On release 1.1 the slip at a return followed the parity of the bits and clock edges sent since
  the start (0 idle bits gave slip 2, one and two gave 1, three gave 2), because the divided clock
  restarts on a rising edge. Slips 0 and 3 were never reached in eight locks. Restarting the clock
  from its other level (control bit 7) moved the slip only between the same two values, in a
  scratch run of `link_relock` with the inversion on returns 2 and 3 (slips 0, 2, 1, 2, 2 from the
  latency segments, 74.26 ns + slip x 2.03 ns pin to aligner). The other two slips need the
  restart to land on the other rising edge of the divided clock, which only the drift between the
  two oscillators moves (about 1 ns per return at the 90 ppm of these scenarios). Whether twenty
  returns reach every slip on the merged link is not known, and the slip check of `link_latency`
  may fail for that reason alone.

## Trained flag of the window after a reacquire

`link_reacquire` failed in CI with a clean simulation (`11 passed, 0 failed`) and every grid of
occasion 1 different from byte 15, the flags word (`trained flag differs: occasion 1 antenna 0
part 0 is 0, model 1`, 24 of 44 grid checks failed). The scenario expected the flag set because
the link reads trained and `LNK_TRAINS` reads 2 before that window opens.

The flag is latched into the descriptor at the arm, as the specification ("Occasions and drops")
and the descriptor table of the interface document state. The arm of occasion 1 is raised as soon
as the replay of occasion 0 ends, which is during the training run after the clock returns. A
scratch run with the flag and the idle start printed (probes not kept) gave the order:

```
arm at 2069.934 us, 174.069 us after the clock came back
idle start with the synchronized flag 0 at 2069.926 us
link flag set at 2136.061 us, in clk_mem at 2136.073 us
first frame of window 1 at 2537.864 us
```

The crossing took 12 ns, and nothing in the RTL was wrong. The scenario now expects the flag clear
in occasion 1, both in the model's grids and in `check_link.py`, and the specification says which
window carries the flag clear when a scan completes after its arm.

| link_reacquire | Before | After |
|---|---|---|
| simulation checks | 11 passed, 0 failed | 11 passed, 0 failed |
| check_grids | 20 passed, 24 failed | 32 passed, 0 failed |
| trained flags, occasions 0 and 1 | 1 and 0, expected 1 and 1 | 1 and 0, expected 1 and 0 |

`link_untrained` and `link_skew` passed with the same build, and `make lint` is clean. The margin
between the arm and the end of the scan is 66 us in this scenario. A change that slows the replay
by that much would move the arm after the scan and set the flag, and the scenario would then fail
on the flag again.

## Late returns in link_latency

`make link-latency` at commit 34a63e8 held the latency over 21 locks (spread 4.070 ns) but its
slip check failed, because lane 8 came back at slips 0, 1 and 2 only. From commit af02bdb the
front-end model can hold a returning clock back by two bit periods (frame control bit 10), which
is half a `clk_mem` cycle, so the restart sequence, timed in `clk_mem`, meets the returned clock
one edge clock edge earlier or later. `link_latency` sends returns 8 to 15 late, so every mix of
idle bits and clock level is sent both ways.

We started `make link-latency` at af02bdb in a clean clone at 18:13 UTC on 2026-12-22, beside the
release run, where it simulated about 2 us a second. After 3 hours its 14,400 s time-out would
have cut it at about 24 ms of 44 ms, so the simulator was left running without it, and the figures
below come from `check_latency.py` and `check_grids.py` run by hand on its partial output at
21:35 UTC (13 locks, occasions 0 to 12). The scenario's own verdict, its LNK_STATUS reads and the
last eight returns were not reached in this run.

```
segment  frames  writes  pin to aligner ns  aligner to FIFO ns    pin to FIFO ns
      1   47332    6144    82.678   82.679     8.138    8.139    90.816   90.817
      2   60100    6144    86.747   86.748     8.138    8.139    94.886   94.887
      3   60100    6144    84.712   84.713     8.138    8.139    92.851   92.852
      4   60100    6144    84.712   84.713     8.138    8.139    92.851   92.852
      5   60101    6144    86.747   86.748     8.138    8.139    94.886   94.887
     ...
     10   60100    6144    82.678   82.679     8.138    8.139    90.816   90.817
     11   60100    6144    84.712   84.713     8.138    8.139    92.851   92.852
     12   60100    6144    88.782   88.783     8.138    8.139    96.920   96.921
     13   60100    6144    86.747   86.748     8.138    8.139    94.886   94.887
check_grids: 208 passed (occasions 0 to 12), the later occasions not yet sent
```

Pin to aligner takes four values 2.03 ns apart, one per slip, where the twenty locks of 34a63e8
gave three. The fourth (88.78 ns) came after return 10, the first late return with an even number
of idle bits; the late returns with odd idle bits came back at the slip of their on-time twins.
The occasion that followed it, with every lane at its trained offset against lane 8, is
bit-exact. The pin-to-FIFO spread is now 6.105 ns, inside the 8.138 ns of one link cycle.

A second look at 22:40 UTC, with the simulator still running, found 17 locks and occasions 0 to
15 bit-exact (`check_grids: 256 passed`, the rest not yet sent). Returns 12 to 15, late and
restarting the clock from its other level, came back at all four values (segments 14 to 17:
88.78, 84.71, 82.68 and 86.75 ns), and the spread stayed at 6.105 ns.

Not checked: which of the four values is slip 3 in LNK_STATUS (the USB log is written at the end
of the run), and returns 16 to 19.

### Whole run at 5251360

`make link-latency` in a clean clone of commit 5251360 (the release RTL, the testbench built with
`-O2`) started at 00:41 UTC on 2026-12-23 beside the CI and release runs and passed after 14,289 s
of simulation, inside its 28,800 s limit. The scenario's own checks all ran.

```
     12   60100    6144    88.782   88.783     8.138    8.139    96.920   96.921
     ...
     21   63101    6144    86.747   86.748     8.138    8.139    94.886   94.887
spread of pin to FIFO 6.105 ns against one link cycle of 8.138 ns
check_latency: 1 passed, 0 failed
slips seen in lock: [0, 1, 2, 3]
check_link: 1 passed, 0 failed
check_grids: 336 passed, 0 failed
PASS link_latency (14289 s)
```

Pin to aligner took its four values in 21 locks (82.68 ns in 3, 84.71 ns in 8, 86.75 ns in 8 and
88.78 ns in 2), and every occasion after a lock carried the trained flag and matched the model.
The LNK_STATUS reads taken in lock show lane 8 at slips 0, 1, 2 and 3. Which slip goes with
which delay was not compared.
