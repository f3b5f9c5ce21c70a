# CI time after the bring-up change

The 20-minute aim of `.ci/run` was last met at commit ed45f47 (15 min 55 s). The bring-up change
took it to 45 min 38 s (clean clone of af02bdb, one simulation beside it) and 49 min 45 s (clean
clone of c7074ac, beside a release run), and CI took 2,526 s (42 min 6 s) on commit f455dfc. Five
long scenarios had already moved to the full set. This record is of the three changes that
followed and of the runs that measured them, on the 15-core machine.

## Where the time went

In the release run of e2715eb, `make test` took 2,861 s. Its top-level scenarios alone took
11,718 s of wall time together, eight at a time, then the planted faults ran after everything
else: first each check on the tree as it is (the bridge testbench among them, 513 s), then the
faults. The model tests ran alone before the parallel steps (175 s).

`perf record -g` on the top-level testbench running `normal` (80 s sampled) put 18 % of the time
in `eval_act`, 9 % in the trigger evaluation and most of the rest in Verilator's timing scheduler:
`VlTriggerScheduler` resume and trigger, coroutine handles and `shared_ptr` copies. The design's
own logic was a few per cent. Since the bring-up change, the front-end model drives each lane and
the clock through its own delay and every lane and each SDRAM DQ pin has its delay cell, so the
scheduler has many more separate time steps and waiting processes. Verilator builds both the
generated code and its runtime with `-Os` by default.

## Changes

1. `tb/run_tb.sh` builds with `-MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"`. `normal` run from the
   same stimulus on three builds side by side (commit f455dfc, otherwise idle machine but one
   release step):

   | Build | Wall | CPU (user) |
   |---|---|---|
   | default (`-Os`) | 280.4 s | 200.3 s |
   | `-O2` | 185.1 s | 130.1 s |
   | `-O3` | 204.8 s | 133.9 s |

   The three runs wrote byte-identical `udp_payloads.hex`, `events.log`, `usb_reads.log` and
   `fe_times.txt`, and 8 testbench checks passed in each. `-O3` was no quicker, so `-O2` was taken.
2. `scripts/mutants.py` runs each check on an unchanged copy of the tree, side by side with the
   faults in their copies and longest first, instead of first on the tree itself. The check of
   the unchanged copy still decides: with the CRC-8 polynomial changed in the tree, `mutants.py run
   --only 1` printed `1 of 1 checks fail on the unchanged tree, so no fault counts: FAILED` and
   exited 1. Because it no longer writes into `build/`, `make test` runs it beside the model tests,
   the unit testbenches, the top-level set, the four-state run and packing, after lint.
3. The CI scenarios start longest first (`CI_SECONDS` in `tb/scripts/scenarios.py`, figures from
   the run of change 1 and 2 below). In that run `sdram_sweep` started thirteenth, in name order,
   and ended the set 5 minutes after the others. `tests/test_scenario_order.py` fails if a CI
   scenario has no figure (seen with `sdram_memtest_stuck` removed).

## Runs

| Run | Commit | Time | Beside it |
|---|---|---|---|
| `make test` in a worktree, changes 1 and 2 | 5251360 | 1,330 s (22 min 10 s), passed | `link_latency` (one simulation) |
| `.ci/run`, clean clone, empty HOME, changes 1 to 3 | 6939db3 | 924 s (15 min 24 s), rc 0 | `link_latency` (one simulation) |
| `.ci/run`, clean clone, empty HOME, with the longer limits and the late-return pytest | 1cee2a6 | 933 s (15 min 33 s), rc 0 | nothing |

In the second run the longest scenarios were `link_skew` 730 s, `sdram_sweep` 620 s, `relock`
489 s and `mem_reset` 483 s, the planted faults ended before the top-level set (15 passed), pytest
took 203 s (318 passed) and the bridge testbench 379 s. The set now ends with `link_skew`, which
started first, so more parallel scenarios would not shorten it; a quicker `link_skew` would.

## After the six design mends

| Run | Commit | Time | Beside it |
|---|---|---|---|
| `.ci/run`, clean clone, empty HOME, 48 CI scenarios | 3ae1f80 | 1,472 s (24 min 32 s), rc 0 | eight unit and top-level simulations (load 7 to 27) |
| `.ci/run`, clean clone, empty HOME, 49 CI scenarios, the jitter scans | 77fe64c | 1,771 s (29 min 31 s), rc 0 | four place and route seeds, the netlist smoke test and six full-set scenarios (load 18 to 25) |
| `.ci/run`, clean clone, empty HOME, the placer fallback tests | 79f200a | 1,521 s (25 min 21 s), rc 0 | one place and route seed and seven full-set scenarios (load 9 to 12) |

None ran on an idle machine, so the 20-minute aim is not measured for these commits. The
commits add three CI scenarios (`phy_reset` 162 s, `phy_reset_start` 159 s and
`fdm_load_host_reset` 266 s, each alone), the core testbench's scenario 5 (about 150 s) and 120
jitter scans to the link training step (about 35 s).

## After the settled start check

| Run | Commit | Time | Beside it |
|---|---|---|---|
| `.ci/run`, clean clone, empty HOME, the two race cases and three planted faults in the bridge testbench | b2487ee | 1,307 s (21 min 47 s), rc 0 | the full set at six jobs (load about 7) |
| `.ci/run`, clean clone, empty HOME, documents and a reworded comment since b2487ee | df45508 | 1,509 s (25 min 9 s), rc 0 | nothing |

The bridge testbench took 770 s in the first run and 810 s in the second (379 s in the 6939db3
run). Its three new planted faults run beside the others, and the two cases add about 2 s of
simulation. The second run had the machine to itself and took 1,509 s, so the 20-minute aim is
missed by about 5 minutes. Its longest steps were `link_skew` 906 s, the bridge testbench 810 s,
`sdram_sweep` 748 s and `mem_reset` 608 s, all side by side. Nothing was changed for it here.
