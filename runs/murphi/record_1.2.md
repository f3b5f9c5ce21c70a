# Protocol models, release 1.2

We ran `make model` again (rumur v2025.02.02, C compiled with `-O2 -mcx16`) after the bridge
gained the training drops and the not-ready input. Both models and all six planted faults gave the
same verdicts as in the first record (`runs/murphi/record.md`). The models had not been run since
release 1.1 renumbered the combine pipeline.

## Why the window model did not change

The release adds no state and no message to the window protocol.

* A window cut by a training frame ends with the abort entry that a long loss already writes. Only
  its new `train` bit differs, and that bit selects the drop counter after the capture has failed.
* With training required, or while a sweep or memory test runs, the sequencer stays in `IDLE` and
  does not arm. The model's rule `mem: arm` may already be left unfired for any number of steps.
* A not-ready bridge withdraws an arm it holds. That is the withdrawal of rule `mem: armed tick
  times out`, which fires from `ARMED` with no further guard and so stands for every cause.
* A load held back while the bridge is not ready is a delay of rule `mem: start load`.

## Results

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `bridge_window` | 664,320 | 6,328,804 | 4 s | no error, both liveness properties proved |
| `combine_pipeline` | 82,520 | 1,320,320 | 3 s | no error, liveness proved |

The state counts equal those of the first record, as expected for unchanged models. The log of
`bridge_window` ends with

```
	No error found.
	664320 states, 6328804 rules fired in 4s.
```

and `murphi/planted.sh` printed `all planted faults caught`, each fault caught by the assertion or
invariant listed in the first record.

## Stage numbers of the combine model

`combine_pipeline.m` names its stages as the ten-stage pipeline before the frequency offset.
Release 1.1 added the turn of the second antenna's coefficient ahead of the accumulator, so the
model's S6 (read), S7 (addend chosen), S8 (sum written) and S9 (sum held) are the RTL's S8 to S11,
and its bin read of S3 is the RTL's S5. The read, write and forward distances are unchanged, and
the rerun shows that the model still holds with them. We left the model's stage names as they are.

## Not checked

The models say nothing about which drop counter a failed window reaches or about the trained flag
in the descriptor. Those are checked in the bridge testbench (`tb/unit/bridge/run.sh`, cases
`untrained`, `train_abort` and `maint_busy`).
