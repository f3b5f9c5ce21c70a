#!/usr/bin/env bash
set -uo pipefail
seed=${SEED:-1}
placer=${PLACER:-static}
out=build/pnr/seed$seed${TAG:+_$TAG}
mkdir -p "$out"
extra=()
floorplan=${FLOORPLAN-flow/floorplan.py}
[ -n "$floorplan" ] && extra=(--pre-place "$floorplan")

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/prach_top.json --lpf constraints/prach_top.lpf \
  --placer "$placer" --seed "$seed" "${extra[@]}" \
  --textcfg "$out/prach_top.config" --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --log "$out/pnr.log"
status=$?
echo "nextpnr exit status $status" | tee "$out/summary.txt"

# BITSTREAM
if [ -f "$out/prach_top.config" ]; then
  ecppack --compress "$out/prach_top.config" "$out/prach_top.bit" || status=1
fi

# FIGURES
python3 scripts/timing_check.py "$out/pnr.log" --report "$out/report.json" \
  --nextpnr-version "$(nextpnr-ecp5 --version 2>&1)" | tee -a "$out/summary.txt" || status=1
python3 scripts/check_crossings.py --netlist build/synth/prach_top.json --report "$out/report.json" 2>&1 \
  | tee -a "$out/summary.txt" || status=1
python3 scripts/report_util.py "$out/report.json" | tee -a "$out/summary.txt" || status=1
python3 scripts/check_io_cells.py "$out/routed.json" | tee -a "$out/summary.txt" || status=1
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
exit $status
