#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/link_train
mkdir -p "$out"
status=0

# LINT
verilator --lint-only -Wall --top-module lnk_train "$root/rtl/link/lnk_train.v" > "$out/lint.log" 2>&1 ||
  { cat "$out/lint.log"; status=1; }

# BENCH
# Once on the memory model of the RTL and once with SYNTHESIS on the block RAM instances.
iverilog -g2005 -Wno-timescale -o "$out/tb.vvp" -s tb_link_train "$here/tb_link_train.v" \
  "$root/rtl/link/lnk_train.v" "$root/tb/models/ecp5_cells.v" || exit 2
iverilog -g2005 -Wno-timescale -DSYNTHESIS -o "$out/tb_ebr.vvp" -s tb_link_train "$here/tb_link_train.v" \
  "$root/rtl/link/lnk_train.v" "$root/tb/models/ecp5_cells.v" "$here/ebr_model.v" || exit 2
timeout 900 vvp -n "$out/tb.vvp" > "$out/sim.log" 2>&1 &
timeout 900 vvp -n "$out/tb_ebr.vvp" > "$out/sim_ebr.log" 2>&1
wait
for log in sim sim_ebr; do
  echo "$log:"
  grep -E "^(FAIL|PASS)" "$out/$log.log" | head -20
  grep -qx "PASS tb_link_train" "$out/$log.log" && ! grep -q "^FAIL" "$out/$log.log" || status=1
  python3 "$here/check_train.py" "$out/$log.log" || status=1
done

# JITTER SCANS
# Scans over training runs that lane 8 samples inside its edge zone with random bits, three
# seeds of 40 scans side by side. A training header read there passes the check as a normal
# header in about one scan in eleven, so a scan that ends on such a header fails these 120 scans
# with a probability of about 1 - 1e-5.
verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_train_jitter -Mdir "$out/obj_jitter" "$here/tb_train_jitter.v" \
    "$root/rtl/link/lnk_train.v" "$root/tb/models/ecp5_cells.v" > "$out/jitter_build.log" 2>&1 ||
  { grep -m 20 "%Error" "$out/jitter_build.log"; status=1; }
for seed in 1 2 3; do
  timeout 900 "$out/obj_jitter/Vtb_train_jitter" +seed=$seed +scans=40 > "$out/jitter_$seed.log" 2>&1 &
done
wait
for seed in 1 2 3; do
  grep -E "^FAIL" "$out/jitter_$seed.log" | head -10
  grep -q "^PASS tb_train_jitter seed $seed" "$out/jitter_$seed.log" && ! grep -q "^FAIL" "$out/jitter_$seed.log" &&
    echo "jitter seed $seed: 40 scans trained" || { echo "jitter seed $seed: FAIL"; status=1; }
done

# PLANTED FAULT
# The copy keeps the farthest run in place of the nearest, which check_train.py must reject.
bash "$here/plant.sh" || status=1

[ $status = 0 ] && echo "PASS link_train unit checks"
exit $status
