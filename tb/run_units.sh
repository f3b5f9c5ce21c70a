#!/usr/bin/env bash
# Every unit testbench, side by side; each must pass.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/unit_runs
mkdir -p "$out"

declare -A benches=(
  [fft_lane]="bash tb/unit/fft_lane/run.sh directed icarus"
  [combine]="bash tb/unit/combine/run.sh"
  [link]="env ICARUS=0 bash tb/unit/link/run.sh"
  [link_train]="bash tb/unit/link_train/run.sh"
  [bridge]="bash tb/unit/bridge/run.sh"
  [host]="bash tb/unit/host/run.sh"
  [eth]="bash tb/unit/eth/run.sh"
  [ici]="python3 tb/unit/ici/run_ici.py --out build/unit_runs/ici_tb"
  [core]="python3 tb/unit/ici/run_core.py --case ci_short --scenario 0 --out build/unit_runs/core_tb"
  [core_sat]="python3 tb/unit/ici/run_core.py --case core_sat --scenario 0 --out build/unit_runs/core_sat_tb"
  [core_f3]="python3 tb/unit/ici/run_core.py --case ci_f3_short --scenario 0 --out build/unit_runs/core_f3_tb"
  [core_fdm]="python3 tb/unit/ici/run_core.py --case ci_fdm2 --scenario 4 --out build/unit_runs/core_fdm_tb"
  [core_f3_fdm]="python3 tb/unit/ici/run_core.py --case ci_f3_fdm2 --scenario 4 --out build/unit_runs/core_f3_fdm_tb"
  [core_list]="python3 tb/unit/ici/run_core.py --case ci_offset_f1 --scenario 5 --out build/unit_runs/core_list_tb"
)

for name in "${!benches[@]}"; do
  ( start=$(date +%s)
    ${benches[$name]} > "$out/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$out/$name.status" ) &
done
wait

passed=0; failed=0
for name in $(printf '%s\n' "${!benches[@]}" | sort); do
  if [ ! -f "$out/$name.status" ]; then
    echo "unit $name: no result"; failed=$((failed + 1)); continue
  fi
  read -r rc seconds < "$out/$name.status"
  if [ "$rc" = 0 ]; then
    echo "unit $name: pass (${seconds} s)"; passed=$((passed + 1))
  else
    echo "unit $name: FAIL (exit $rc, ${seconds} s), log in $out/$name.log"; tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "units: $passed passed, $failed failed"
[ "$failed" = 0 ]
