#!/usr/bin/env bash
# Ethernet output testbench (Icarus) and its frame check against the model.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ETH_OUT:-build/eth/eth}
mkdir -p "$out"
export PYTHONPATH="$PWD/model${PYTHONPATH:+:$PYTHONPATH}"
status=0

# SIMULATION
if ! iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_eth.vvp" tb/unit/eth/tb_eth.v \
     tb/models/ecp5_cells.v rtl/eth/*.v rtl/fpga/rgmii_io.v rtl/common/*.v > "$out/build.log" 2>&1; then
  echo "tb_eth: FAILED to build"; cat "$out/build.log"; exit 1
fi
rm -f "$out/frames.txt" "$out/grids.txt"
vvp -n "$out/tb_eth.vvp" +out="$out" > "$out/tb_eth.log" 2>&1
grep -E "ERROR|PASS|FAIL|gap" "$out/tb_eth.log" | head -20
grep -q "^tb_eth: PASS" "$out/tb_eth.log" || { echo "tb_eth: FAILED (see $out/tb_eth.log)"; status=1; }

# FRAMES AGAINST THE MODEL
# One frame is cut on purpose by the Ethernet reset in mid-frame.
python3 tb/unit/eth/check_frames.py "$out/frames.txt" "$out/grids.txt" --max-bad 1 || status=1

# The same check on a planted bad frame must fail.
if python3 tb/unit/eth/check_frames.py "$out/frames.txt" "$out/grids.txt" --max-bad 1 --plant \
     > "$out/plant.log" 2>&1; then
  echo "check_frames: planted frame NOT caught"; status=1
else
  echo "check_frames: planted frame caught ($(grep -m1 ERROR "$out/plant.log"))"
fi
if python3 tb/unit/eth/check_frames.py "$out/frames.txt" "$out/grids.txt" --max-bad 1 --plant-occasion \
     > "$out/plant_occasion.log" 2>&1; then
  echo "check_frames: planted occasion index NOT caught"; status=1
else
  echo "check_frames: planted occasion index caught ($(grep -m1 "ERROR.*occasion word" "$out/plant_occasion.log"))"
fi
exit $status
