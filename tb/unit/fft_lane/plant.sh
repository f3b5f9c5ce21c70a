#!/usr/bin/env bash
# Run the directed test on copies of the lane with one planted fault each; every copy must fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."

plant() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=build/fft/plant/$name
  rm -rf "$copy"; mkdir -p "$copy"
  cp rtl/core/fft_lane.v rtl/core/fft_stage.v rtl/core/fft_twiddle.v "$copy/"
  if ! grep -qF -- "$from" "$copy/$file"; then
    echo "plant $name: pattern not found in $file"; failed=1; return
  fi
  python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if FFT_RTL=$copy bash tb/unit/fft_lane/run.sh directed > "$copy/log.txt" 2>&1; then
    echo "plant $name: NOT caught"; failed=1
  else
    echo "plant $name: caught ($(grep -m1 '^FAIL' "$copy/log.txt" || tail -1 "$copy/log.txt"))"
  fi
}

failed=0
plant rotate_round fft_stage.v "raw_up_im <= !(pop && ROTATE != 0 && pending <= HALF_FULL);" "raw_up_im <= 1'b1;"
plant no_drain fft_stage.v "wire drain   = !in_valid && count == 0 && pending != 0;" "wire drain   = 1'b0;"
plant twiddle_truncate fft_twiddle.v "{19'd0, value[15]}" "20'd0"
plant flag_lost fft_stage.v "hold   <= gather | {seen, 1'b0};" "hold   <= {seen, 1'b0};"
plant tag_early fft_lane.v "wire tag_pop  = valid[16] && &out_count;" "wire tag_pop  = valid[16] && out_count == 12'd4094;"
exit $failed
