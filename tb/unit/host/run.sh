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

# PLANTED FAULT
# The request leaves a cycle after the crossing is up. tb_host must fail on this copy.
plant=$out/plant
mkdir -p "$plant"
sed 's/(access_state == A_QUEUE) \&\& tgt_up\[target\]/(access_state == A_QUEUE) \&\& up_seen[target]/' \
  rtl/host/host_cmd.v > "$plant/host_cmd.v"
if cmp -s rtl/host/host_cmd.v "$plant/host_cmd.v"; then
  echo "tb_host plant: FAILED, the planted line was not found in host_cmd.v"; status=1
elif ! iverilog -g2005 -Wall -Wno-timescale -o "$plant/tb_host.vvp" tb/unit/host/tb_host.v \
       tb/unit/host/tb_models.v "$plant/host_cmd.v" rtl/host/host_usb.v rtl/host/host_regs.v \
       rtl/host/host_xing.v rtl/host/host_top.v rtl/host/host_test_mem.v rtl/common/sync2.v rtl/common/reset_sync.v \
       > "$plant/build.log" 2>&1; then
  echo "tb_host plant: FAILED to build"; cat "$plant/build.log"; status=1
else
  vvp -n "$plant/tb_host.vvp" > "$plant/tb_host.log" 2>&1
  if grep -q "^tb_host: PASS" "$plant/tb_host.log" || \
     ! grep -q "request not in the first cycle" "$plant/tb_host.log"; then
    echo "tb_host plant: FAILED, a late request was not caught (see $plant/tb_host.log)"; status=1
  else
    echo "tb_host plant: caught, $(grep -c 'ERROR request not in the first cycle' "$plant/tb_host.log") late requests"
  fi
fi

# SELF-TEST MEMORIES, RTL AND MAPPED CELLS
# The netlist is mapped by the synthesis flow and read with the project's DP16KD model, which
# reads a 36-bit word as the even INITVAL row on DOA and the odd row on DOB.
run tb_test_mem tb/unit/host/tb_test_mem.v rtl/host/host_test_mem.v
if ! yosys -q -l "$out/test_mem_gates.log" -p "read_verilog rtl/host/host_test_mem.v; \
     synth_ecp5 -top host_test_mem -run :map_ram; script flow/narrow_rom.ys; \
     synth_ecp5 -top host_test_mem -json $out/test_mem_gates.json -run map_ram:; \
     rename host_test_mem host_test_mem_gates; write_verilog -noattr $out/test_mem_gates.v" > /dev/null 2>&1; then
  echo "tb_test_mem_gates: FAILED to synthesize (see $out/test_mem_gates.log)"; status=1
elif ! python3 scripts/check_ebr_modes.py --self-test-rom rom.0.0 "$out/test_mem_gates.json"; then
  status=1
else
  run tb_test_mem_gates -DNETLIST tb/unit/host/tb_test_mem.v "$out/test_mem_gates.v" \
    tb/models/netlist/ecp5_netlist_cells.v
fi

[ -f tb/unit/host/tb_trace.v ] || { echo "tb_trace: missing"; exit 1; }
run tb_trace tb/unit/host/tb_trace.v rtl/core/trace.v rtl/core/lib/prach_sram_dp.v
exit $status
