#!/bin/bash
# Four-state run: the RTL under Icarus from power-up, with every control signal checked for unknowns.
set -u -o pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
OUT=$ROOT/build/fourstate
export PYTHONPATH=$ROOT/model${PYTHONPATH:+:$PYTHONPATH}
export TMPDIR=/tmp
mkdir -p "$OUT"

command -v iverilog >/dev/null && command -v vvp >/dev/null || { echo "FAIL fourstate: Icarus not found"; exit 1; }

# STIMULUS
# The normal scenario's stream and host script; the dump ends after the link has locked.
if ! python3 tb/scripts/scenarios.py normal --out "$OUT/scenarios" > "$OUT/scenarios.log"; then
  echo "FAIL fourstate: stimulus"
  exit 1
fi
SCENARIO=$OUT/scenarios/normal

# one run: source folder, name; prints the checker's verdict, returns its status
run() {
  local rtl=$1 name=$2
  local sources
  sources=$(ls $rtl/fpga/lib/*.v $rtl/common/*.v $rtl/core/*.v $rtl/link/*.v $rtl/bridge/*.v $rtl/host/*.v \
               $rtl/eth/*.v $rtl/fpga/*.v)
  if ! iverilog -g2012 -o "$OUT/$name.vvp" -s tb_top -s fourstate_dump -I$rtl/core/tables \
       $sources tb/models/*.v tb/tb_top.v tb/fourstate/dump.v > "$OUT/$name.build.log" 2>&1; then
    head -n 20 "$OUT/$name.build.log"
    echo "FAIL fourstate $name: build"
    return 1
  fi
  if ! (cd "$rtl/.." && timeout 900 vvp -n "$OUT/$name.vvp" $(cat "$SCENARIO/plusargs.txt") \
        +dump_start_us=5 +dump_stop_us=260 +vcd="$OUT/$name.vcd") > "$OUT/$name.sim.log" 2>&1 ||
     ! grep -q "^fourstate: dump" "$OUT/$name.sim.log"; then
    tail -n 20 "$OUT/$name.sim.log"
    echo "FAIL fourstate $name: simulation"
    return 1
  fi
  python3 tb/fourstate/check_fourstate.py "$OUT/$name.vcd" --top $rtl/fpga/prach_top.v > "$OUT/$name.check.log"
  local status=$?
  rm -f "$OUT/$name.vcd"
  return $status
}

# PLANTED UNRESET REGISTER
# The crossing's request loses its reset, so the check must fail on the copy.
PLANT=$OUT/planted/rtl
rm -rf "$OUT/planted"
mkdir -p "$OUT/planted"
cp -r rtl "$PLANT"
if ! grep -q "^            bus_req      <= 1'b0;" "$PLANT/host/host_xing.v"; then
  echo "FAIL fourstate planted: line to plant not found in rtl/host/host_xing.v"
  exit 1
fi
sed -i "/^            bus_req      <= 1'b0;/d" "$PLANT/host/host_xing.v"

# RUNS
# The design and the planted copy side by side.
( run "$PLANT" planted > "$OUT/planted.out" 2>&1; echo $? > "$OUT/planted.status" ) &
run "$ROOT/rtl" rtl
status=$?
wait
grep -m 40 "^FAIL" "$OUT/rtl.check.log"
tail -n 1 "$OUT/rtl.check.log"

if [ "$(cat "$OUT/planted.status")" = 0 ]; then
  echo "FAIL fourstate planted: an unreset request was not caught"
  exit 1
fi
if ! grep -q "^FAIL unknown" "$OUT/planted.check.log" 2>/dev/null; then
  cat "$OUT/planted.out"
  echo "FAIL fourstate planted: the copy failed for another reason"
  exit 1
fi
echo "fourstate planted: caught ($(grep -c '^FAIL unknown' "$OUT/planted.check.log") unknown signals)"

[ $status -eq 0 ] && echo "fourstate: pass" || echo "fourstate: FAIL"
exit $status
