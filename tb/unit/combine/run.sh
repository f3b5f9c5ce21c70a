#!/bin/bash
# Run the combine unit testbench on every combine case, or on the cases named (SIM=verilator for Verilator).
set -u
cd "$(dirname "$0")/../../.."
ROOT=$(pwd)
OUT=${COMBINE_OUT:-$ROOT/build/combine/tb}
export PYTHONPATH=$ROOT/model${PYTHONPATH:+:$PYTHONPATH}

CASES=("$@")
[ ${#CASES[@]} -eq 0 ] && CASES=(chosen default taps8 tiny single offset f3)

RTL="rtl/core/bin_buffer.v ${COMBINE_RTL:-rtl/core/combine.v} rtl/core/phasor_rom.v rtl/core/lib/prach_rom.v
     rtl/core/lib/prach_sram_dp.v rtl/core/lib/prach_sram_sp.v tb/unit/combine/tb_combine.v"
failed=0

# every phase through the phasor ROM
dir=$OUT/phasor
rm -rf "$dir" && mkdir -p "$dir"
if iverilog -g2005 -o "$dir/sim.vvp" -s tb_phasor -Ptb_phasor.TABLE_DIR=\"$ROOT/rtl/core/tables/\" \
     tb/unit/combine/tb_phasor.v rtl/core/phasor_rom.v rtl/core/lib/prach_rom.v \
   && (cd "$dir" && vvp -n sim.vvp > sim.log 2>&1) \
   && python3 tb/unit/combine/combine_case.py phasor --out "$dir"; then
  echo "PASS phasor"
else
  echo "FAIL phasor"; failed=1
fi

for name in "${CASES[@]}"; do
  dir=$OUT/$name
  rm -rf "$dir" && mkdir -p "$dir"
  if ! python3 tb/unit/combine/combine_case.py gen --case "tests/cases/combine_$name.json" --out "$dir"; then
    echo "FAIL $name: stimulus"; failed=1; continue
  fi

  if [ "${SIM:-icarus}" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DASSERTIONS --top-module tb_combine \
      $(sed 's/-Ptb_combine\./-G/g' "$dir/params.txt") -GTABLE_DIR=\"$ROOT/rtl/core/tables/\" \
      -Mdir "$dir/obj" -o sim -j 2 $RTL > "$dir/compile.log" 2>&1
    built=$?
    run=("$dir/obj/sim")
  else
    iverilog -g2005 -DASSERTIONS -o "$dir/sim.vvp" -s tb_combine $(cat "$dir/params.txt") \
      -Ptb_combine.TABLE_DIR=\"$ROOT/rtl/core/tables/\" $RTL > "$dir/compile.log" 2>&1
    built=$?
    run=(vvp -n "$dir/sim.vvp")
  fi
  if [ $built -ne 0 ]; then
    cat "$dir/compile.log"; echo "FAIL $name: compile"; failed=1; continue
  fi

  (cd "$dir" && timeout 1800 "${run[@]}" $(cat plusargs.txt) > sim.log 2>&1)
  status=$?
  tail -n 3 "$dir/sim.log"
  if [ $status -ne 0 ] || grep -q "ERROR" "$dir/sim.log" || ! grep -q "^PASS" "$dir/sim.log"; then
    grep -m 10 "ERROR" "$dir/sim.log"
    echo "FAIL $name: simulation (status $status)"; failed=1; continue
  fi

  if ! python3 tb/unit/combine/combine_case.py check --out "$dir"; then
    echo "FAIL $name: results"; failed=1; continue
  fi
  echo "PASS $name"
done

exit $failed
