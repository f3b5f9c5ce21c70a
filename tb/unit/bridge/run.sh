#!/usr/bin/env bash
# usage: run.sh [extra iverilog -D/-P options]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BRIDGE_OUT:-$root/build/unit/bridge}
export BRIDGE_OUT=$out
mkdir -p "$out"

faults=()

# PLANTED FAULTS, SEVERAL OCCASIONS PER WINDOW
# Each copy must fail its case. They run beside the main run.
bash "$here/mutant.sh" band_wraps_at_11_bits bridge_seq.v 's/d_band_step <= d_band + /d_band_step <= {{2{d_band[10]}}, d_band[10:0]} + /' \
  +cases=fdm_windows & faults+=($!)
bash "$here/mutant.sh" owed_count_4_bits bridge.v 's/reg  \[7:0\]  drops_owed;/reg  [3:0]  drops_owed;/' \
  +cases=fdm_drops & faults+=($!)
bash "$here/mutant.sh" reset_drop_whole_window bridge_seq.v \
  "s/(replay_cut || load_cut) ? occasions_left/(replay_cut || load_cut) ? (4'd1 << d_occ_log2)/" +cases=fdm_core_cut & faults+=($!)
bash "$here/mutant.sh" count_live_in_descriptor bridge_seq.v 's/d_band, d_occ_index, d_occ_log2,/d_band, d_occ_index, sched_occ_log2,/' \
  +cases=fdm_sched_write & faults+=($!)
bash "$here/mutant.sh" load_replayed_once bridge_seq.v \
  "s/occasion_more <= sched_occasions != 4'd1;/occasion_more <= !can_load \&\& sched_occasions != 4'd1;/" +cases=fdm_host_load & faults+=($!)
bash "$here/mutant.sh" load_start_without_host bridge_seq.v 's/ host_up && !maint_busy;/ !maint_busy;/' \
  +cases=load_host_reset & faults+=($!)
bash "$here/mutant.sh" load_start_while_settling bridge_seq.v 's/load_request \&\& load_ok \&\& settled_check \&\&/load_request \&\& load_ok \&\&/' \
  +cases=load_write_race & faults+=($!)
bash "$here/mutant.sh" schedule_change_a_cycle_late bridge_regs.v 's/assign sched_changed = sched_write || /assign sched_changed = /' \
  +cases=arm_write_race & faults+=($!)
bash "$here/mutant.sh" trained_after_decision bridge_seq.v 's/d_trained <= trained_checked;/d_trained <= lnk_trained;/' \
  +cases=arm_write_race & faults+=($!)

iverilog -g2012 "$@" -o "$out/tb_bridge.vvp" -s tb_bridge "$here/tb_bridge.v" "$here/sdram_model.v" \
  "$here/ecp5_io_models.v" "$root/rtl/fpga/sdram_io.v" "$root"/rtl/bridge/*.v "$root"/rtl/common/*.v \
  "$root/rtl/host/host_regs.v" "$root/rtl/host/host_test_mem.v" || { wait; exit 2; }
timeout 1800 vvp -n "$out/tb_bridge.vvp" > "$out/sim.log" 2>&1
tail -8 "$out/sim.log"
status=0
grep -qx "PASS" "$out/sim.log" && ! grep -q "^FAIL" "$out/sim.log" || status=1

# PLANTED FAULTS
# Each copy must fail its case. The last five run side by side to keep the bench near 2.5 minutes.
bash "$here/mutant.sh" no_length_check capture_expand.v '/if (!length_ok)/{N;d}' +cases=short || status=1

bash "$here/mutant.sh" copy_from_markers_only bridge_seq.v \
  "s/lnk_marker \&\& copy_valid/lnk_marker/; s/snap_wait\[3\] \&\& !copy_valid/1'b0/; s/copy_sfn <= lnk_sfn;/& copy_valid <= 1'b1;/" \
  +cases=mem_reset_marker & faults+=($!)
bash "$here/mutant.sh" position_load_on_arrival bridge_seq.v 's/snap_wait\[3\] \&\& !copy_valid/snap_wait[0] \&\& !copy_valid/' \
  +cases=mem_reset_window & faults+=($!)
bash "$here/mutant.sh" write_data_from_fill_slot bridge_channel.v 's/: {sdram_slot, wr_col}/: {fill_slot, wr_col}/' \
  +cases=link_errors & faults+=($!)
bash "$here/mutant.sh" link_drop_bits bridge.v "s/{1'd0, drop_link} +/{1'd0, drop_link[0]} + {1'd0, drop_link[1]} +/" \
  +cases=double_link_drop & faults+=($!)
bash "$here/mutant.sh" format3_on_f1 bridge_regs.v "s/uses_f1 <= wdata_q\[2:1\] == 2'd1;/uses_f1 <= wdata_q[1];/" \
  +cases=format3 & faults+=($!)

for job in "${faults[@]}"; do
  wait $job || status=1
done
exit $status
