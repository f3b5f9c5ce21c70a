#!/bin/bash
# Run the normal scenario of the top-level testbench on the synthesized netlist and check it against the model.
set -u -o pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
OUT=$ROOT/build/netlist
MODE=${1:-netlist}
export PYTHONPATH=$ROOT/model${PYTHONPATH:+:$PYTHONPATH}
export TMPDIR=/tmp

case $MODE in
  netlist|planted) ;;
  *) echo "usage: tb/run_netlist.sh [netlist|planted]"; exit 2 ;;
esac

fail() {
  echo "FAIL netlist $MODE: $1"
  exit 1
}

for tool in verilator yosys-config python3 iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# NETLIST
# make netlist writes it from the JSON of make synth.
JSON=$ROOT/build/synth/prach_top.json
NETLIST=$OUT/prach_top_gates.v
[ -f "$JSON" ] || fail "no $JSON, run make synth"
[ -f "$NETLIST" ] || fail "no $NETLIST, run make netlist"
[ "$NETLIST" -nt "$JSON" ] || fail "$NETLIST is older than $JSON, run make netlist"

# PLANTED FAULT
# The first multiplier in the netlist takes operand B as unsigned, which must change the grids.
RUN=$OUT/$MODE
rm -rf "$RUN"
mkdir -p "$RUN"
if [ "$MODE" = planted ]; then
  sed "0,/\.SIGNEDB(1'h1)/s//.SIGNEDB(1'h0)/" "$NETLIST" > "$RUN/prach_top_gates.v"
  cmp -s "$NETLIST" "$RUN/prach_top_gates.v" && fail "no SIGNEDB(1'h1) to plant on"
  NETLIST=$RUN/prach_top_gates.v
  grep -B 200 -m 1 "\.SIGNEDB(1'h0)" "$NETLIST" | grep "^  MULT18X18D" | tail -n 1 |
    sed -E 's/^ *MULT18X18D +\\?([^ ]+).*/planted in \1/'
fi

# CELL MODELS
# The link unit's FIFO testbench runs on fifo_ram's block RAM instances with these models in place
# of its own, which checks their bit order and output register before the long build.
for shape in 72x9 32x10; do
  log=$RUN/cells_$shape.log
  iverilog -g2005 -Wno-timescale -DSYNTHESIS -Ptb_cdc.WIDTH=${shape%x*} -Ptb_cdc.ADDR_WIDTH=${shape#*x} \
    -o "$RUN/tb_cdc_$shape" tb/unit/link/tb_cdc.v tb/models/netlist/ecp5_netlist_cells.v rtl/common/*.v \
    > "$log" 2>&1 || { head -n 20 "$log"; fail "cell models, fifo_ram $shape does not build"; }
  vvp -n "$RUN/tb_cdc_$shape" >> "$log" 2>&1
  if ! grep -q "^PASS" "$log" || grep -q "FAIL" "$log"; then
    grep -m 5 -E "FAIL|ERROR|fatal" "$log"
    fail "cell models, fifo_ram $shape"
  fi
  echo "cell models, fifo_ram $shape: $(grep "^PASS" "$log")"
done

# STIMULUS
if ! python3 tb/scripts/scenarios.py normal --out "$RUN/scenarios" > "$RUN/scenarios.log"; then
  cat "$RUN/scenarios.log"
  fail "stimulus"
fi
SCENARIO=$RUN/scenarios/normal

# WRAPPER
# Names that tb/tb_top.v reads inside prach_top, taken from the flat netlist or tied low.
python3 tb/scripts/netlist_shim.py --json "$JSON" --testbench tb/tb_top.v --out "$RUN/prach_top_shim.v" \
  > "$RUN/shim.log" || { cat "$RUN/shim.log"; fail "wrapper"; }
head -n 1 "$RUN/shim.log"

# CELL LIBRARY
# Yosys's own ECP5 models are read where they are installed, as a library. NO_INCLUDES leaves out
# its I/O and flip-flop wrappers (BB and the like), which tb/models/ecp5_cells.v defines for the
# RTL, and cells_sim.v is not read because its DP16KD is an empty black box. tb/models/netlist adds
# DP16KD, PDPW16KD and MULT18X18D, and its TRELLIS_IO replaces the installed one, which Verilator
# cannot build. simcells.v gives the tristate buffers on usb_d and eth_mdio.
YOSYS_CELLS=$(yosys-config --datdir)
LIBRARY=("$YOSYS_CELLS/ecp5/common_sim.vh" "$YOSYS_CELLS/ecp5/ccu2c_sim.vh" "$YOSYS_CELLS/simcells.v")
for file in "${LIBRARY[@]}"; do
  [ -f "$file" ] || fail "no cell models at $file"
done
SOURCES=(tb/models/netlist/ecp5_netlist_cells.v $(ls tb/models/*.v) "$NETLIST" "$RUN/prach_top_shim.v" tb/tb_top.v)

duplicates=$(grep -hoE "^module +[^ (#]+" "${LIBRARY[@]}" "${SOURCES[@]}" | awk '{print $2}' | sort | uniq -d |
             grep -vx TRELLIS_IO)
[ -z "$duplicates" ] || fail "modules defined twice: $duplicates"

# BUILD
started=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial-edge --timescale 1ns/1ps \
     --top-module tb_top -DNO_INCLUDES -Mdir "$RUN/obj" -o vtb_top -j 3 \
     $(printf -- "-v %s " "${LIBRARY[@]}") "${SOURCES[@]}" > "$RUN/build.log" 2>&1; then
  grep -m 20 "%Error" "$RUN/build.log"
  fail "build, see $RUN/build.log"
fi
built=$(date +%s)
echo "build $(( built - started )) s"

# RUN
timeout 5400 "$RUN/obj/vtb_top" $(cat "$SCENARIO/plusargs.txt") > "$SCENARIO/sim.log" 2>&1
status=$?
echo "simulation $(( $(date +%s) - built )) s, status $status"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$SCENARIO/sim.log" | tail -n 1)

# CHECK
verdict=pass
if [ $status -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q " 0 failed"; then
  grep -E "FAIL|ERROR|fatal" "$SCENARIO/sim.log" | head -n 20
  echo "simulation: ${summary:-no summary}"
  verdict=fail
else
  echo "simulation: $summary"
  cases=$(python3 -c "import json,sys; print(' '.join('--case ' + c for c in json.load(open(sys.argv[1]))['cases']))" \
          "$SCENARIO/scenario.json")
  if python3 tb/scripts/check_grids.py --received "$SCENARIO/udp_payloads.hex" \
       --expected "$SCENARIO/expected_packets.hex" $cases > "$SCENARIO/grids.log"; then
    tail -n 1 "$SCENARIO/grids.log"
  else
    grep FAIL "$SCENARIO/grids.log" | head -n 20
    tail -n 1 "$SCENARIO/grids.log"
    verdict=fail
  fi
fi

# A planted run counts as caught only when the simulation ran to its end and a check failed.
if [ "$MODE" = planted ]; then
  [ -n "$summary" ] || fail "the simulation did not finish (status $status)"
  [ $verdict = fail ] || fail "the planted multiplier was not caught"
  echo "netlist planted: caught"
  exit 0
fi
[ $verdict = pass ] || fail "normal scenario"
echo "PASS netlist normal"
