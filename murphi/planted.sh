#!/usr/bin/env bash
# Each planted fault must make its model fail.
set -uo pipefail
cd "$(dirname "$0")"
build=${BUILD:-../build/murphi}/planted
mkdir -p "$build"
failures=0

plant() {
  local model=$1 name=$2 pattern=$3 replacement=$4
  local copy=$build/${model}_$name.m
  if ! grep -qF -- "$pattern" "$model.m"; then
    echo "planted $name: pattern not found in $model.m"; failures=$((failures + 1)); return
  fi
  python3 - "$model.m" "$copy" "$pattern" "$replacement" <<'PY'
import sys
source, copy, pattern, replacement = sys.argv[1:]
text = open(source).read()
open(copy, "w").write(text.replace(pattern, replacement, 1))
PY
  rumur --output "$copy.c" "$copy" >/dev/null && gcc -std=c11 -O2 -mcx16 -o "$copy.bin" "$copy.c" -lpthread || {
    echo "planted $name: did not build"; failures=$((failures + 1)); return; }
  timeout 300 "$copy.bin" > "$copy.log" 2>&1
  if grep -q "error(s) found" "$copy.log" && ! grep -q "No error found" "$copy.log"; then
    echo "planted $name: caught ($(sed -n '/error trace for the error/{n;n;p;q}' "$copy.log" | sed 's/^[[:space:]]*//'))"
  else
    echo "planted $name: NOT caught"; failures=$((failures + 1))
  fi
}

# BRIDGE WINDOW PROTOCOL
plant bridge_window second_window_on_one_arm '  if arm.seen & !arm.ack & link_req & !abort_pending & cap_ready & !cap_reset_link then' '  if arm.seen & link_req & !abort_pending & cap_ready & !cap_reset_link then'
plant bridge_window open_while_crossing_down '  if arm.seen & !arm.ack & link_req & !abort_pending & cap_ready & !cap_reset_link then' '  if arm.seen & !arm.ack & link_req & !abort_pending then'
plant bridge_window withdraw_on_idle_code '  elsif !mem_view.seen & !link_req & mem_view.seen = arm.seen & mem_view.ack = arm.ack then' '  elsif !mem_view.seen & !mem_view.ack then'

# ROTATE-ACCUMULATE PIPELINE
plant combine_pipeline forward_priority '    elsif s6.valid & s6.tone = issue_tone then
      next6.addend := ADD_ONE_AHEAD;
    elsif s7.valid & s7.tone = issue_tone then
      next6.addend := ADD_TWO_AHEAD;' '    elsif s7.valid & s7.tone = issue_tone then
      next6.addend := ADD_TWO_AHEAD;
    elsif s6.valid & s6.tone = issue_tone then
      next6.addend := ADD_ONE_AHEAD;'
plant combine_pipeline no_two_ahead '    elsif s7.valid & s7.tone = issue_tone then
      next6.addend := ADD_TWO_AHEAD;' '    elsif false then
      next6.addend := ADD_TWO_AHEAD;'
plant combine_pipeline early_release '  if !issuing & !grid_done & !release & slot[start_ptr] = SLOT_FULL then
    slot[start_ptr] := SLOT_READ;' '  if !issuing & !grid_done & !release & slot[start_ptr] = SLOT_FULL then
    slot[start_ptr] := SLOT_FREE;'

[ $failures -eq 0 ] || { echo "$failures planted fault(s) not caught"; exit 1; }
echo "all planted faults caught"
