#!/usr/bin/env bash
# usage: run.sh [directed|random SEED WINDOWS] [icarus|verilator]
set -euo pipefail
cd "$(dirname "$0")/../../.."
export PYTHONPATH=$PWD/model${PYTHONPATH:+:$PYTHONPATH}

mode=${1:-directed}
if [ "$mode" = random ]; then
  seed=${2:-1}; windows=${3:-12}; sim=${4:-icarus}
  work=build/fft/tb_random_$seed${FFT_RTL:+_planted}
  gen_args="--seed $seed --random $windows"
else
  sim=${2:-icarus}
  work=build/fft/tb_directed${FFT_RTL:+_planted}
  gen_args="--seed 1"
fi
mkdir -p "$work"

# FFT_RTL points the lane sources at a planted copy
rtl=${FFT_RTL:-rtl/core}
sources="tb/unit/fft_lane/tb_fft_lane.v $rtl/fft_lane.v $rtl/fft_stage.v $rtl/fft_twiddle.v
         rtl/core/lib/prach_sram_dp.v rtl/core/lib/prach_rom.v"

# LINT (the planted copies are judged by the check alone)
if [ -z "${FFT_RTL:-}" ]; then
  verilator --lint-only -Wall --top-module fft_lane $(echo $sources | cut -d' ' -f2-)
fi

# VECTORS
python3 tb/unit/fft_lane/fft_vectors.py gen "$work" $gen_args

# SIMULATION
rm -f "$work/out.txt"
case $sim in
  icarus)
    iverilog -g2005 -Wall -o "$work/tb.vvp" -s tb_fft_lane $sources
    vvp -n "$work/tb.vvp" +stim="$work/stim.txt" +out="$work/out.txt" | tee "$work/sim.log" ;;
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_fft_lane \
      -Mdir "$work/obj" -o tb $sources >/dev/null
    "$work/obj/tb" +stim="$work/stim.txt" +out="$work/out.txt" | tee "$work/sim.log" ;;
  *) echo "run.sh: unknown simulator $sim" >&2; exit 2 ;;
esac

# CHECK
status=0
if grep -q "framing error" "$work/sim.log"; then
  echo "FAIL the lane reported a window framing error"; status=1
fi
python3 tb/unit/fft_lane/fft_vectors.py check "$work" || status=1
exit $status
