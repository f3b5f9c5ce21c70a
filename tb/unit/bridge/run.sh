#!/usr/bin/env bash
# usage: run.sh [extra iverilog -D/-P options]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/bridge
mkdir -p "$out"

iverilog -g2012 "$@" -o "$out/tb_bridge.vvp" -s tb_bridge "$here/tb_bridge.v" "$here/sdram_model.v" \
  "$here/ecp5_io_models.v" "$root/rtl/fpga/sdram_io.v" "$root"/rtl/bridge/*.v "$root"/rtl/common/*.v || exit 2
timeout 600 vvp -n "$out/tb_bridge.vvp" > "$out/sim.log" 2>&1
tail -4 "$out/sim.log"
status=0
grep -qx "PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log" || status=1

# The end-of-window length check removed from a copy must fail the short-window case.
bash "$here/mutant.sh" no_length_check capture_expand.v '/if (!length_ok)/{N;d}' +cases=short || status=1
exit $status
