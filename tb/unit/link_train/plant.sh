#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
copy=$root/build/unit/link_train/plant
mkdir -p "$copy"
sed 's/(distance < best_distance)/(distance > best_distance)/' "$root/rtl/link/lnk_train.v" > "$copy/lnk_train.v"
cmp -s "$root/rtl/link/lnk_train.v" "$copy/lnk_train.v" && { echo "plant: sed changed nothing"; exit 2; }

iverilog -g2005 -Wno-timescale -o "$copy/tb.vvp" -s tb_link_train "$here/tb_link_train.v" \
  "$copy/lnk_train.v" "$root/tb/models/ecp5_cells.v" || exit 2
timeout 900 vvp -n "$copy/tb.vvp" > "$copy/sim.log" 2>&1
python3 "$here/check_train.py" "$copy/sim.log" > "$copy/check.log"
if [ $? = 0 ]; then
  echo "plant farthest_run: NOT caught"; exit 1
fi
grep -q "^FAIL check_train" "$copy/check.log" || { echo "plant farthest_run: no result"; exit 2; }
echo "plant farthest_run: caught, $(grep -m1 '^    ' "$copy/check.log" | sed 's/^ *//')"
