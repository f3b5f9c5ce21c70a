#!/usr/bin/env bash
# Verilator lint of the whole FPGA design and of the core alone (ASIC view).
set -uo pipefail
out=build/lint
mkdir -p "$out"
# The testbench's models of the ECP5 cells stand in for the vendor library.
cells=tb/models/ecp5_cells.v
[ -f "$cells" ] || { echo "lint: no ECP5 cell models at $cells"; exit 1; }

sources() { for d in "$@"; do ls $d/*.v 2>/dev/null; done; }

status=0
run() {
  local name=$1 top=$2; shift 2
  verilator --lint-only -Wall --top-module "$top" -Irtl/core/tables "$@" > "$out/$name.log" 2>&1
  local rc=$?
  # Warnings inside the vendor cell library are not ours; any other message fails.
  local ours
  ours=$(grep -E '^%(Warning|Error)' "$out/$name.log" | grep -v "$cells" || true)
  if [ $rc -ne 0 ] && [ -z "$ours" ]; then
    ours=$(grep -E '^%' "$out/$name.log" | head -5)
    [ -n "$ours" ] || ours="verilator exit $rc with no message"
  fi
  if [ -n "$ours" ]; then
    echo "lint $name: FAILED"; echo "$ours" | head -40; status=1
  else
    echo "lint $name: clean"
  fi
}

# CORE, ASIC VIEW
run core prach_core $(sources rtl/core/lib rtl/core)

# WHOLE DESIGN, FPGA VIEW
# Unconnected outputs of vendor cells and status ports are left open on purpose, and the
# behavioural DDR output models drive their pad from both clock edges.
run top prach_top -Wno-fatal -Wno-PINCONNECTEMPTY -Wno-MULTIDRIVEN $cells $(sources rtl/fpga/lib rtl/common rtl/core rtl/link rtl/bridge rtl/host rtl/eth rtl/fpga)

exit $status
