#!/usr/bin/env bash
# usage: mutant.sh NAME FILE SED-EXPRESSION [PLUSARG...]; exits 0 only if the testbench fails on the planted copy
set -uo pipefail
name=$1; file=$2; expr=$3; shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
copy=${BRIDGE_OUT:-$root/build/unit/bridge}/mutant/$name
rm -rf "$copy"; mkdir -p "$copy"; cp "$root"/rtl/bridge/*.v "$copy/"
sed -i "$expr" "$copy/$file"
cmp -s "$root/rtl/bridge/$file" "$copy/$file" && { echo "$name: sed changed nothing"; exit 2; }

iverilog -g2012 -o "$copy/tb.vvp" -s tb_bridge "$here/tb_bridge.v" "$here/sdram_model.v" \
  "$here/ecp5_io_models.v" "$root/rtl/fpga/sdram_io.v" "$copy"/*.v "$root"/rtl/common/*.v \
  "$root/rtl/host/host_regs.v" "$root/rtl/host/host_test_mem.v" || exit 2
timeout 1500 vvp -n "$copy/tb.vvp" "$@" > "$copy/sim.log" 2>&1
if grep -qx "PASS" "$copy/sim.log" && ! grep -q "^FAIL" "$copy/sim.log"; then
  echo "$name: NOT caught"; exit 1
fi
grep -q "TB ERROR\|SDRAM .* ERROR\|TIMEOUT" "$copy/sim.log" || { echo "$name: no result"; exit 2; }
echo "$name: caught, $(grep -c 'ERROR' "$copy/sim.log") error lines, first: $(grep -m1 'ERROR' "$copy/sim.log" | sed 's/^ *[0-9]* //')"
