#!/usr/bin/env bash
# usage: run.sh [extra iverilog -D/-P options]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/bridge
mkdir -p "$out"

iverilog -g2012 "$@" -o "$out/tb_bridge.vvp" -s tb_bridge "$here/tb_bridge.v" "$here/sdram_model.v" \
  "$here/ecp5_io_models.v" "$root/rtl/fpga/sdram_io.v" "$root"/rtl/bridge/*.v "$root"/rtl/common/*.v \
  "$root/rtl/host/host_regs.v" "$root/rtl/host/host_test_mem.v" || exit 2
timeout 1800 vvp -n "$out/tb_bridge.vvp" > "$out/sim.log" 2>&1
tail -8 "$out/sim.log"
status=0
grep -qx "PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log" || status=1

# PLANTED FAULTS
# Each copy must fail its case. The last five run side by side to keep the bench near 2.5 minutes.
bash "$here/mutant.sh" no_length_check capture_expand.v '/if (!length_ok)/{N;d}' +cases=short || status=1

bash "$here/mutant.sh" copy_from_markers_only bridge_seq.v \
  "s/lnk_marker \&\& copy_valid/lnk_marker/; s/snap_wait\[3\] \&\& !copy_valid/1'b0/; s/copy_sfn <= lnk_sfn;/& copy_valid <= 1'b1;/" \
  +cases=mem_reset_marker & first=$!
bash "$here/mutant.sh" position_load_on_arrival bridge_seq.v 's/snap_wait\[3\] \&\& !copy_valid/snap_wait[0] \&\& !copy_valid/' \
  +cases=mem_reset_window & second=$!
bash "$here/mutant.sh" write_data_from_fill_slot bridge_channel.v 's/: {sdram_slot, wr_col}/: {fill_slot, wr_col}/' \
  +cases=link_errors & third=$!
bash "$here/mutant.sh" link_drop_bits bridge.v "s/{1'd0, drop_link} +/{1'd0, drop_link[0]} + {1'd0, drop_link[1]} +/" \
  +cases=double_link_drop & fourth=$!
bash "$here/mutant.sh" format3_on_f1 bridge_regs.v "s/uses_f1 <= wdata_q\[2:1\] == 2'd1;/uses_f1 <= wdata_q[1];/" \
  +cases=format3 & fifth=$!
wait $first || status=1
wait $second || status=1
wait $third || status=1
wait $fourth || status=1
wait $fifth || status=1
exit $status
