# Protocol models

`make model` (rumur v2025.02.02, C compiled with `-O2 -mcx16`) on 2026-12-21 checks both models
and then the planted faults. Both models finish in a few seconds, well inside the five-minute limit.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `bridge_window` | 664,320 | 6,328,804 | 4 s | no error, both liveness properties proved |
| `combine_pipeline` | 82,520 | 1,320,320 | 4 s | no error, liveness proved |

## What the window model found

The first runs of `bridge_window` failed twice on the protocol as first written in the interface
(an `arm_seen` echo beside the capture FIFO). Each counterexample changed the design.

* The link reset, re-armed from the still-high `arm_req`, the sequencer withdrew and then saw the
  crossing reset and went idle, and the link's later withdrawal arrived while the sequencer
  expected nothing. Fix: the link acts on `arm_req` only while the capture crossing is ready on
  both sides.
* A window aborted on a long loss, the link relocked, and a second occasion opened a second window
  before the sequencer had read the first `sow`. Fix: one arm opens exactly one window.
* Before either run, the `arm_seen` echo was replaced by a `disarm` entry in capture FIFO A, because
  the echo and the FIFO are two crossings with no order between them.

Both rules carried over to the handshake as built. The bridge testbench (`tb/unit/bridge/run.sh`)
replays the first trace as case `link_reset_armed`: a link reset while armed, with a withdrawal
inside the reset, or 0 or 4 cycles after the capture crossing comes back. The second is case
`abort_relock`, an abort on frame 0 (the abort entry in place of the `sow`) and on frame 2, each
with a relock 20 frames later and no second window on the arm. The bridge testbench cannot bring
the next occasion before the sequencer reads the first `sow`, because occasions there are a radio
frame apart. That part of the race stays with the model and with the link's own rule that it
leaves `ack` only when `arm_req` falls.

A third failure was in the model, not the design: the invariant "the core's window is the SDRAM
window" is false once replay has emptied the SDRAM into the FIFO and a load starts. It was
replaced by "SDRAM is not written while a window is replayed from it". No directed case is needed
for a model fault, but the bridge testbench asserts the new invariant on every cycle (no WRITE
command from `DESC` to the end of `REPLAY`).

## Second version: the handshake as built

The link and the sequencer were built with a Gray-coded two-bit arm code `{seen, ack}` (idle 00,
seen 10, ack 11, done 01) instead of the `disarm` entry, so `bridge_window` was rewritten to follow
the RTL. Against the RTL's rules it failed four times. Each failure is a rule that the RTL must
follow, and the model now has it.

| Counterexample | Rule | Directed case in the bridge testbench |
|---|---|---|
| a link reset leaves the link re-armed from a stale `arm_req`; it opens a window into a capture crossing that is still down, owes an abort, writes it later, and that abort fails the next window | the link takes an arm and opens a window only while the capture crossing is up on both sides | `link_reset_armed`, `link_reset_window` |
| a memory reset during a window: the link keeps writing the window's frames into the fresh FIFO, or owes an abort across the reset | on a capture crossing reset the link closes its window with no abort entry, because the memory side sees the same reset | `mem_reset_window`, `mem_reset_armed` |
| the sequencer withdraws an arm a few cycles after raising it and leaves on the idle code before the link has even shown `seen`; the link then opens a window that nobody captures | a withdrawal ends only after a hold-off longer than the round trip of `arm_req` and the code, with the code idle | `withdraw` |
| after a reset the sequencer arms before the capture crossing is up | the sequencer arms only while the capture crossing is up | `link_reset_replay` |

The bridge testbench checks the sequencer's rules on the RTL of `bridge_seq.v` directly. The rules
of the link live in `rtl/link/lnk_window.v`, which the bridge testbench replaces by a model that
follows the interface, so there the cases check what the bridge does around those events: the
counters, no capture entry waiting at an arm, no window the sequencer leaves uncaptured, and the
next window bit-exact. The link's own side is reached by `tb/unit/link/run.sh` (a memory reset in
mid-window, then a clean window). The top-level scenario `link_reset_armed` holds the real link
in reset through `TOP_RESET[0]` while `BR_STATUS` shows `ARMED`, released before the occasion and
held across it, and compares the next two windows with the model (`runs/tb/record.md`).

Four assumptions stand for real durations and are written in the model: the done code is held for
four link cycles, so an armed or withdrawing sequencer acts on an ack before it changes; a link
reset holds the capture crossing down longer than the code takes to cross; the crossing comes up
only after `arm_req` has crossed; and the memory reset with the SDRAM initialization after it
(at least 1.07 us and 0.63 us) outlasts all of these.

## Planted faults

`murphi/planted.sh` plants each fault in a copy and requires an error.

| Model | Fault | Caught by |
|---|---|---|
| `bridge_window` | a second window opens on one arm | assertion "entry of a stale window" |
| `bridge_window` | the link opens a window while the capture crossing is down | invariant "no capture entry waits while the sequencer is idle and disarmed" |
| `bridge_window` | the withdrawal ends on the idle code without the hold-off | same invariant |
| `combine_pipeline` | two-ahead forward takes priority over one-ahead | assertion "accumulator sum differs from the sequential result" |
| `combine_pipeline` | no two-ahead forward (SRAM read instead) | read of an undefined SRAM word |
| `combine_pipeline` | slot freed at the start of its window | invariant "an issuing window owns its slot" |

## What the models leave out

* `bridge_window`: one capture FIFO stands for both. Frames are one data entry per window, the
  short-loss zero fill, the expander's length checks and the SDRAM timing are not modelled, and
  drop counting is not checked. Window identities run modulo 4. Time is not modelled, so the four
  duration assumptions above carry what the RTL gets from its clocks.
* `combine_pipeline`: S0 to S5 are folded into the issue, so the slot release is modelled at the
  issue of the last update rather than at the last bin read (S4). Two tones, three taps, two
  windows per grid, values modulo 3, one accumulator bank (the bank hand-over and the correction's
  read port are not modelled). Weight writes appear as bubbles.
