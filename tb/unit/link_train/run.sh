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

# PLANTED FAULT
# The copy keeps the farthest run in place of the nearest, which check_train.py must reject.
bash "$here/plant.sh" || status=1

[ $status = 0 ] && echo "PASS link_train unit checks"
exit $status
