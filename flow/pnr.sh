#!/usr/bin/env bash
set -uo pipefail
seed=${SEED:-1}
placer=${PLACER:-static}
netlist=${NETLIST:-build/synth/prach_top.json}
out=${OUT:-build/pnr/seed$seed${TAG:+_$TAG}}
mkdir -p "$out"
rm -f "$out"/pnr*.log "$out/summary.txt"
place_timeout=${PLACE_TIMEOUT:-2700}
case $place_timeout in
  ''|*[!0-9]*)
    echo "PLACE_TIMEOUT must be a whole number of seconds, not '$place_timeout'"
    exit 2 ;;
esac
extra=()
floorplan=${FLOORPLAN-flow/floorplan.py}
[ -n "$floorplan" ] && extra=(--pre-place "$floorplan")

# PLACE AND ROUTE
# A static placer whose overlap stops falling runs on without end, so nextpnr is stopped when it
# has not started routing PLACE_TIMEOUT seconds after it began (packing included). Four seeds side
# by side on a loaded machine start routing within 19 minutes, and the default is over twice that.
# The static placer can stack twin block RAMs and stall, so such a seed is placed again with
# FALLBACK_PLACER (empty for none) under the same limit.
fallback=${FALLBACK_PLACER-heap}
place_and_route() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf constraints/prach_top.lpf \
    --placer "$1" --seed "$seed" "${extra[@]}" \
    --textcfg "$out/prach_top.config" --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --log "$out/pnr.log" &
  pnr=$!
  start=$SECONDS
  placed=
  stalled=
  while kill -0 "$pnr" 2>/dev/null; do
    if grep -q '^Info: Routing globals' "$out/pnr.log" 2>/dev/null; then
      placed=$((SECONDS - start))
      break
    elif [ $((SECONDS - start)) -ge "$place_timeout" ]; then
      kill "$pnr"
      wait "$pnr"
      last=$(grep 'overlap:' "$out/pnr.log" | tail -n 1)
      [ -n "$last" ] || last=$(grep -v '^Info: *$' "$out/pnr.log" | tail -n 1)
      stalled="seed $seed: placer did not finish within PLACE_TIMEOUT=$place_timeout s and was stopped, last placer line: ${last:-none}"
      return 3
    fi
    sleep 2
  done
  wait "$pnr"
}

place_and_route "$placer"
status=$?
if [ -n "$stalled" ] && [ -n "$fallback" ] && [ "$fallback" != "$placer" ]; then
  echo "$stalled: placing again with the $fallback placer" | tee -a "$out/summary.txt"
  mv "$out/pnr.log" "$out/pnr_$placer.log"
  placer=$fallback
  place_and_route "$placer"
  status=$?
fi
if [ -n "$stalled" ]; then
  echo "$stalled: FAIL" | tee -a "$out/summary.txt"
  exit 3
fi
echo "nextpnr exit status $status" | tee -a "$out/summary.txt"
echo "placement ${placed:--} s of PLACE_TIMEOUT=$place_timeout s, $placer placer" | tee -a "$out/summary.txt"

# BITSTREAM
if [ -f "$out/prach_top.config" ]; then
  ecppack --compress "$out/prach_top.config" "$out/prach_top.bit" || status=1
fi

# FIGURES
python3 scripts/timing_check.py "$out/pnr.log" --report "$out/report.json" \
  --nextpnr-version "$(nextpnr-ecp5 --version 2>&1)" | tee -a "$out/summary.txt" || status=1
python3 scripts/check_crossings.py --netlist "$netlist" --report "$out/report.json" 2>&1 \
  | tee -a "$out/summary.txt" || status=1
python3 scripts/report_util.py "$out/report.json" | tee -a "$out/summary.txt" || status=1
python3 scripts/check_io_cells.py "$out/routed.json" | tee -a "$out/summary.txt" || status=1
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
exit $status
