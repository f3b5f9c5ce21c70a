#!/usr/bin/env bash
# Each unit alone, placed and routed out of context about a third above its clock.
set -uo pipefail
out=build/ooc
mkdir -p "$out"
export TMPDIR=/tmp

# unit top | clock target in MHz | sources
units=(
  "fft_lane|65.5|rtl/fpga/lib/prach_sram_dp.v rtl/fpga/lib/prach_rom.v rtl/core/fft_stage.v rtl/core/fft_twiddle.v rtl/core/fft_lane.v"
)
[ -f flow/ooc_units.txt ] && mapfile -t -O ${#units[@]} units < <(grep -v '^#' flow/ooc_units.txt | grep .)

run_unit() {
  local top=$1 freq=$2 sources=$3 dir=$out/$1
  mkdir -p "$dir"
  yosys -q -l "$dir/synth.log" -p "read_verilog -defer -Irtl/core/tables $sources; \
    synth_ecp5 -nowidelut -top $top -json $dir/$top.json" || { echo "$top: synthesis failed"; return 1; }
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$dir/$top.json" \
    --out-of-context --freq "$freq" --placer static --seed "${SEED:-1}" \
    --report "$dir/report.json" --log "$dir/pnr.log" >/dev/null 2>&1
  local rc=$?
  local fmax
  fmax=$(grep -E "Max frequency for clock" "$dir/pnr.log" | tail -n 1 | sed 's/^Info: //')
  [ -n "$fmax" ] || fmax="no frequency reported"
  echo "$top (target $freq MHz, exit $rc): $fmax"
  return $rc
}

status=0
pids=()
for entry in "${units[@]}"; do
  IFS='|' read -r top freq sources <<< "$entry"
  run_unit "$top" "$freq" "$sources" > "$out/$top.summary" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$out"/*.summary
exit $status
