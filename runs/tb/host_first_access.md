# Host bridge: first access after a release

`bash tb/unit/host/run.sh` (Icarus) at the commit of this change, with the unit figures below, and
the top-level CI set `bash tb/run_tb.sh ci` (Verilator 5.046, two scenarios at a time) on the same
tree.

## Cause and fix

The top-level testbench could not put a register access in the first cycle after a memory, core
or Ethernet TX release. `host_cmd` refused an access to a crossing in reset at once with status 1,
so no access could wait for the release, and a held `TOP_RESET` bit was released only by a second
host write, after which the next command arrived about 15 host cycles later.

An access now waits in `A_QUEUE` until its crossing is up and idle. `tgt_start` is formed in the
same cycle from the crossing's ready and idle levels, so the request leaves in the first host cycle
in which the crossing is up. The 200-cycle time-out still runs from the start of the access and
ends it with status 1 while the crossing is down. `TOP_RESET` bits 12:8 hold their domain for 64
host cycles and release it by themselves, so the host writes the pulse and sends the access at once.

The unit testbench now passes each domain reset through a `reset_sync`, as the top level does, and
its load sink is not ready while the memory crossing is down. A monitor records the cycle in which
each crossing comes up and the cycle of each request start.

```
target 1: access waiting from cycle 6095, crossing up in cycle 6130, request in cycle 6130 (0 extra)
target 2: access waiting from cycle 6220, crossing up in cycle 6260, request in cycle 6260 (0 extra)
target 3: access waiting from cycle 6351, crossing up in cycle 6396, request in cycle 6396 (0 extra)
target 4: access waiting from cycle 6480, crossing up in cycle 6520, request in cycle 6520 (0 extra)
target 5: access waiting from cycle 6587, crossing up in cycle 6645, request in cycle 6645 (0 extra)
TOP_RESET[10] pulse 64 host cycles
load word waiting from cycle 6747, crossing up in cycle 6774, taken in cycle 6775
worst status byte 219 host cycles after the last command byte
tb_host: PASS
```

| Figure | Before | After |
|---|---|---|
| access to a crossing in reset | status 1 after 14 to 16 host cycles | waits, status 1 after 215 to 218 if still down |
| read waiting for a testbench reset release | not possible, refused | status 0, request in the first up cycle |
| read behind a `TOP_RESET` pulse, five targets | no pulse bits | status 0, request in the first up cycle (0 extra cycles) |
| crossing up after the pulse ends | | 2 host cycles (link, memory, Ethernet TX), 4 (core) |
| access start after the pulse starts | | 10 (one transfer), 23 to 31 (write answered first) |
| status byte behind a pulse | | 62 to 90 host cycles |
| worst status byte (limit 256) | 219 | 219 (lost link clock, request sent and never answered) |
| `tb_host` with the new checks | 25 errors (old `host_cmd`) | pass |

The "before" column comes from the new testbench run on the old `host_cmd` with the new
`host_regs`, and from the old testbench for the first and last rows.

The script also runs `tb_host` on a copy of `host_cmd` whose request leaves one cycle after the
crossing is up (`up_seen` in place of `tgt_up` in the start term). The testbench rejects it:

```
ERROR request not in the first cycle with the crossing up
tb_host: FAIL, 6 errors
tb_host plant: caught, 6 late requests
```

## Other runs

`bash tb/run_units.sh` passes all eight unit testbenches, `make lint` is clean and `make synth`
completes. The top-level CI set ends `6 passed, 3 failed`, the same split as before the change.
`resets` still fails its core and Ethernet TX first-cycle checks, because the scenario releases
each domain with a second write and looks for `rb_req` in the domain's own first clock cycle.
The first register request now reaches the Ethernet TX, link and core registers 53, 52 and 23
cycles after their release, against 55, 55 and 24 before. `mem_reset` and `trace_bus7` fail on
their known causes (`LNK_WINDOWS` 2 of 3, bus 7 never triggers).

## Not run

No top-level scenario uses the pulse bits yet, so the first host cycle of a register port after a
release has been checked at unit level only. The Ethernet TX pulse drives `eth_rst_n` for 1.07 us,
and no PHY model checks that width.
