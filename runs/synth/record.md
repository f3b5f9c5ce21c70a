# Synthesis warnings

`make synth` (Yosys 0.69, `flow/synth.tcl`, `synth_ecp5 -nowidelut`), log in
`build/synth/synth.log`. The run before this change printed 63 unique warnings (93 in all). Besides
the memories turned into registers, the tri-state notes on `prach_top` and ABC's notes, there were
three flip-flop warnings from the CHECK pass, the last one repeated for each bit of `lnk_frame.l`:

```
Checking module eth_rx...
Warning: Drivers conflicting with a constant 1'0 driver:
    port Q[0] of cell $procdff$18318 ($dff)
Checking module lnk_frame...
Warning: Drivers conflicting with a constant 1'1 driver:
Warning: multiple conflicting drivers for lnk_frame.\l [31]:
```

A CHECK warning belongs to the module named on the line before it. The lines naming `eth_tx`,
`handshake` and `pulse_sync` come just above `eth_rx` and `lnk_frame` in the logs, and those three
modules have no warning of their own. The out-of-context runs of `eth_top`, `link_rx`, `host_top`
and `bridge` show the same two modules and no others.

## Cause

Every flagged cell is a loop index. `proc` builds a register for each `integer` that a clocked
process assigns, with the value left after the loop as its constant input.

| Module | Index | Shared by |
|---|---|---|
| `eth_rx` | `i`, `j` | the clocked Gray decode of the receive counters and the combinational block after it |
| `lnk_frame` | `s` | three clocked processes (candidates, trackers, hit sequence) and two combinational blocks (tracker counts, first hit) |
| `lnk_frame` | `l` | the clocked lane history and the clocked candidate process |

Where a combinational block also assigns the index, its final value drives the same wire as the
register, which gives the "constant driver" warnings. Two clocked processes give the "multiple
conflicting drivers" warnings on `l`.

The warnings were benign. No index is read outside its own loop, and each loop sets its index
before use, so the index registers drove nothing that reaches a port or another register. In simulation
each loop runs to its end without a delay, so a process never sees another's index part way
through. The RTL and the netlist therefore did not differ on any port or register.

## Fix

Each process that loops now declares its own indices in a named block (`shift_lanes`,
`check_candidates`, `match_trackers`, `track_counts`, `shift_trackers`, `pick_hit`, `hold_hits` in
`lnk_frame`, `decode_bytes` and `decode_words` in `eth_rx`). The temporaries `good_above` and
`bad_above` of `eth_rx` moved into their block as well.

| Run | Unique warnings | In all | Flip-flop warnings |
|---|---|---|---|
| before this change | 63 | 93 | 35 (two in `eth_rx`, one in `lnk_frame` and one per bit of `lnk_frame.l`) |
| this change | 29 | 59 | 0 |

The remaining warnings are the memories turned into registers, the two tri-state notes on the
bidirectional pins of `prach_top`, and ABC's notes on carries and combinational networks.

The whole design maps to 24,916 LUT4, 36,866 TRELLIS_FF, 130 DP16KD, 7 PDPW16KD (the link and
bridge FIFOs of 512 words, now placed by `fifo_ram`), 130 TRELLIS_DPR16X4 and 96 MULT18X18D, at
the commit of this change. The EBR total, 137, is unchanged. `make pack` then reports 37,171 LUTs,
137 EBR and 96 multipliers, and the design packs.

## Not checked

The synthesized netlist has not been simulated. The PDPW16KD and DP16KD instances are checked only
against the models in `tb/unit/link/ebr_models.v`, which follow our reading of the primitives.
