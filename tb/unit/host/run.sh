#!/usr/bin/env bash
# Host bridge and trace unit testbenches (Icarus).
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/eth/host
mkdir -p "$out"
status=0

run() {
  local name=$1; shift
  if ! iverilog -g2005 -Wall -Wno-timescale -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1; then
    echo "$name: FAILED to build"; cat "$out/$name.build.log"; status=1; return
  fi
  vvp -n "$out/$name.vvp" ${PLUSARGS:-} > "$out/$name.log" 2>&1
  grep -E "ERROR|PASS|FAIL" "$out/$name.log" | head -20
  grep -q "^$name: PASS" "$out/$name.log" || { echo "$name: FAILED (see $out/$name.log)"; status=1; }
}

run tb_host tb/unit/host/tb_host.v tb/unit/host/tb_models.v rtl/host/*.v \
  rtl/common/sync2.v rtl/common/reset_sync.v
[ -f tb/unit/host/tb_trace.v ] || { echo "tb_trace: missing"; exit 1; }
run tb_trace tb/unit/host/tb_trace.v rtl/core/trace.v rtl/core/lib/prach_sram_dp.v
exit $status
