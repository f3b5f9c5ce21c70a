#!/usr/bin/env bash
# Each unit alone, placed and routed out of context about a third above its clock.
# usage: flow/ooc.sh [unit ...]   (SEED, OOC_DIR and JOBS override the seed, folder and parallel runs)
set -uo pipefail
out=${OOC_DIR:-build/ooc}
jobs_max=${JOBS:-6}
mkdir -p "$out"
export TMPDIR=/tmp
sources=$(ls rtl/fpga/lib/*.v rtl/common/*.v rtl/core/*.v rtl/link/*.v rtl/bridge/*.v rtl/host/*.v rtl/eth/*.v | tr "\n" " ")

# unit | placer | clock=MHz ... | parameter=value ...
units=(
  "fft_lane|static|clk=65.5"
  "bin_buffer|heap|clk=65.5"
  "combine|static|clk=65.5|FORMAT3=1 NB=320 BM=16 KA=902 UM=32"
  "window_seq|static|clk=65.5"
  "ici|static|clk=65.5"
  "core_regs|static|clk=65.5"
  "trace|static|clk=65.5"
  "link_rx|static|clk_link=163.8 clk_mem=163.8"
  "clk_loss|static|clk=163.8"
  "bridge|static|clk_mem=163.8 clk_core=65.5 clk_host=80"
  "host_top|static|clk_host=80 clk_link=163.8 clk_mem=163.8 clk_core=65.5 clk_eth=166"
  "eth_top|static|clk_core=65.5 clk_eth=166 clk_eth_rx=166"
  "prach_core|static|clk=65.5"
)

run_unit() {
  local top=$1 placer=$2 clocks=$3 params=$4 dir=$out/$1 chparam=""
  mkdir -p "$dir"
  : > "$dir/clocks.py"
  for clock in $clocks; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock##*=})" >> "$dir/clocks.py"
  done
  for param in $params; do
    chparam="$chparam chparam -set ${param%%=*} ${param##*=} $top;"
  done

  # Out of context there are no pads, so registers meant for the I/O cells stay in the fabric.
  yosys -q -l "$dir/synth.log" -p "read_verilog -defer -DSYNTHESIS $sources; \
    $chparam synth_ecp5 -nowidelut -top $top -run :map_ram; script flow/narrow_rom.ys; \
    synth_ecp5 -nowidelut -top $top -run map_ram:; setattr -unset syn_useioff; write_json $dir/$top.json" \
    || { echo "$top: synthesis failed"; return 1; }
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$dir/$top.json" --out-of-context \
    --pre-pack "$dir/clocks.py" --placer "$placer" --seed "${SEED:-1}" \
    --report "$dir/report.json" --log "$dir/pnr.log" >/dev/null 2>&1
  local rc=$?
  echo "$top (exit $rc)"
  grep -E "Max frequency for clock" "$dir/pnr.log" | tail -n $(echo $clocks | wc -w) | sed 's/^Info: /  /'
  grep -E "TRELLIS_COMB|DP16KD|MULT18X18D" "$dir/pnr.log" | tail -n 3 | sed 's/^Info: /  /'
  return $rc
}

# A named unit that is not in the table is an error, not a skip.
selected=()
for entry in "${units[@]}"; do
  top=${entry%%|*}
  if [ $# -eq 0 ] || printf '%s\n' "$@" | grep -qx "$top"; then selected+=("$entry"); fi
done
for name in "$@"; do
  printf '%s\n' "${units[@]}" | grep -q "^$name|" || { echo "ooc: no unit $name"; exit 1; }
done

status=0
pids=()
summaries=()
for entry in "${selected[@]}"; do
  IFS='|' read -r top placer clocks params <<< "$entry"
  rm -f "$out/$top.summary"
  run_unit "$top" "$placer" "$clocks" "$params" > "$out/$top.summary" 2>&1 &
  pids+=($!)
  summaries+=("$out/$top.summary")
  # nextpnr uses one core
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 5; done
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "${summaries[@]}"
exit $status
