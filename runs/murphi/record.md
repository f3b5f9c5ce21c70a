# Protocol models

`make model` (rumur v2025.02.02, C compiled with `-O2 -mcx16`) on 2026-12-21 checks both models
and then the planted faults. Both models finish in a few seconds, well inside the five-minute limit.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `bridge_window` | 285,840 | 2,074,984 | 2 s | no error, both liveness properties proved |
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

A third failure was in the model, not the design: the invariant "the core's window is the SDRAM
window" is false once replay has emptied the SDRAM into the FIFO and a load starts. It was
replaced by "SDRAM is not written while a window is replayed from it".

## Planted faults

`murphi/planted.sh` plants each fault in a copy and requires an error.

| Model | Fault | Caught by |
|---|---|---|
| `bridge_window` | the link keeps its arm after opening a window | invariant "armed link implies an armed sequencer or a withdrawal in flight" |
| `bridge_window` | the link acts on `arm_req` before the crossing is ready | same invariant |
| `bridge_window` | replay starts at `eow` without waiting for `disarm` | error "capture entry while the sequencer expects none" |
| `combine_pipeline` | two-ahead forward takes priority over one-ahead | assertion "accumulator sum differs from the sequential result" |
| `combine_pipeline` | no two-ahead forward (SRAM read instead) | read of an undefined SRAM word |
| `combine_pipeline` | slot freed at the start of its window | invariant "an issuing window owns its slot" |

## What the models leave out

* `bridge_window`: one capture FIFO stands for both (FIFO A carries `disarm`). Frames are one data
  entry per window, the short-loss zero fill and the SDRAM timing are not modelled, and drop
  counting is not checked. Window identities run modulo 4.
* `combine_pipeline`: S0 to S5 are folded into the issue, so the slot release is modelled at the
  issue of the last update rather than at the last bin read (S4). Two tones, three taps, two
  windows per grid, values modulo 3, one accumulator bank (the bank hand-over and the correction's
  read port are not modelled). Weight writes appear as bubbles.
