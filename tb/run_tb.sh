#!/bin/bash
# Build the top-level testbench with Verilator, run the scenarios and check them against the model.
set -u -o pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
OUT=${TB_OUT:-$ROOT/build/tb}
MODE=${1:-ci}
shift || true
ONLY="$*"
export PYTHONPATH=$ROOT/model${PYTHONPATH:+:$PYTHONPATH}
export TMPDIR=/tmp

finish() {
  echo "$1 passed, $2 failed"
  [ "$2" -eq 0 ]
  exit $?
}

case $MODE in
  ci|full) ;;
  *) echo "usage: tb/run_tb.sh ci|full [scenario ...]"; exit 2 ;;
esac

# TOP LEVEL
# The testbench needs the whole device, so a top level that is still a port list is a failure.
if ! python3 - "$ROOT/rtl/fpga/prach_top.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
body = text[text.index(");") + 2:text.rindex("endmodule")]
sys.exit(0 if body.strip() else 1)
PY
then
  echo "FAIL top level: rtl/fpga/prach_top.v has no body yet, so the top-level testbench cannot run"
  finish 0 1
fi

# LATENCY PROBES
# Hierarchical names in the link receiver, as macros for tb/tb_top.v.
PROBES=(
  -DTB_PROBE_LINK_CLK=dut.clk_link
  -DTB_PROBE_FRAME_VALID=dut.lat_probe[0]
  -DTB_PROBE_FRAME_SEQ=dut.u_link.f_seq
  -DTB_PROBE_CAPTURE_WRITE=dut.lat_probe[1]
  -DTB_PROBE_CAPTURE_SOW=dut.u_link.wr_entry_a[7]
)

# STIMULUS
mkdir -p "$OUT"
LIST=ci
[ "$MODE" = full ] && LIST=full
SELECT=(--list $LIST)
[ -n "$ONLY" ] && SELECT=($ONLY)
if ! python3 tb/scripts/scenarios.py "${SELECT[@]}" --out "$OUT/scenarios" | tee "$OUT/scenarios.log"; then
  echo "FAIL stimulus"
  finish 0 1
fi

# BUILD
SOURCES=$(ls rtl/fpga/lib/*.v rtl/common/*.v rtl/core/*.v rtl/link/*.v rtl/bridge/*.v rtl/host/*.v \
              rtl/eth/*.v rtl/fpga/*.v tb/models/*.v tb/tb_top.v 2>/dev/null)
# COVERAGE=1 adds line coverage, and each scenario leaves its coverage.dat.
# The C++ is compiled with -O2 in place of Verilator's -Os: the simulation is mostly the timing
# scheduler's coroutines, which -O2 runs in about two thirds of the CPU time, with the same output.
COVERAGE_FLAGS=()
[ "${COVERAGE:-0}" = 1 ] && COVERAGE_FLAGS=(--coverage-line)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial-edge --timescale 1ns/1ps \
     --top-module tb_top -Irtl/core/tables "${PROBES[@]}" "${COVERAGE_FLAGS[@]}" -Mdir "$OUT/obj" -o vtb_top -j 2 \
     -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" $SOURCES > "$OUT/build.log" 2>&1; then
  grep -m 20 "%Error" "$OUT/build.log"
  echo "FAIL build, see $OUT/build.log"
  finish 0 1
fi

# RUN AND CHECK
# Eight scenarios run side by side (TB_JOBS). Each leaves its verdict in result.txt, printed in start order.
# A simulation that runs past TB_TIMEOUT seconds (3,600 unless set) fails.
JOBS=${TB_JOBS:-8}
TIMEOUT=${TB_TIMEOUT:-3600}

run_scenario() {
  local directory=$1
  local name log status summary cases relocks started none
  name=$(basename "$directory")
  log=$directory/sim.log
  started=$(date +%s)
  rm -f "$directory/coverage.dat"
  timeout "$TIMEOUT" "$OUT/obj/vtb_top" $(cat "$directory/plusargs.txt") +verilator+coverage+file+"$directory/coverage.dat" \
    > "$log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
  {
    if [ $status -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q " 0 failed"; then
      grep -E "FAIL|ERROR" "$log" | head -n 20
      echo "FAIL $name: simulation (status $status, ${summary:-no summary}, $(( $(date +%s) - started )) s)"
      return
    fi

    cases=$(python3 -c "import json,sys; print(' '.join('--case ' + c for c in json.load(open(sys.argv[1]))['cases']))" \
            "$directory/scenario.json")
    limit=$(python3 -c "import json,sys; v = json.load(open(sys.argv[1])).get('direct_limit_db'); print('' if v is None else '--limit-db %s' % v)" \
            "$directory/scenario.json")
    none=$(python3 -c "import json,sys; print('--no-grids' if json.load(open(sys.argv[1])).get('no_grids') else '')" \
           "$directory/scenario.json")
    if ! python3 tb/scripts/check_grids.py --received "$directory/udp_payloads.hex" \
         --expected "$directory/expected_packets.hex" $cases $limit $none > "$directory/grids.log"; then
      grep FAIL "$directory/grids.log" | head -n 20
      echo "FAIL $name: grids"
      return
    fi

    if grep -q '"latency": true' "$directory/scenario.json"; then
      relocks=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['relocks'])" "$directory/scenario.json")
      if ! python3 tb/scripts/check_latency.py --sends "$directory/fe_times.txt" --events "$directory/events.log" \
           --relocks "$relocks" > "$directory/latency.log"; then
        cat "$directory/latency.log"
        echo "FAIL $name: latency"
        return
      fi
      cat "$directory/latency.log"
    fi
    buses=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('trace', ''))" "$directory/scenario.json")
    if [ -n "$buses" ]; then
      if ! python3 tb/scripts/check_trace.py --reads "$directory/usb_reads.log" --probes "$directory/probes.log" \
           --buses "$buses" > "$directory/trace.log"; then
        grep FAIL "$directory/trace.log" | head -n 20
        echo "FAIL $name: trace"
        return
      fi
      cat "$directory/trace.log"
    fi
    if grep -q '"link_check": {' "$directory/scenario.json"; then
      if ! python3 tb/scripts/check_link.py --scenario "$directory/scenario.json" --reads "$directory/usb_reads.log" \
           --payloads "$directory/udp_payloads.hex" > "$directory/link.log"; then
        grep FAIL "$directory/link.log" | head -n 20
        echo "FAIL $name: link"
        return
      fi
      cat "$directory/link.log"
    fi
    echo "PASS $name ($(( $(date +%s) - started )) s)"
  } > "$directory/result.txt"
}

# Scenarios start in the order of the stimulus log, which puts the longest first.
DIRECTORIES=()
for name in $(sed -n 's/^\([A-Za-z0-9_]*\):.*/\1/p' "$OUT/scenarios.log"); do
  rm -f "$OUT/scenarios/$name/result.txt"
  DIRECTORIES+=("$OUT/scenarios/$name")
done

running=0
for directory in "${DIRECTORIES[@]}"; do
  run_scenario "$directory" &
  running=$((running + 1))
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for directory in "${DIRECTORIES[@]}"; do
  if [ -f "$directory/result.txt" ]; then
    cat "$directory/result.txt"
  else
    echo "FAIL $(basename "$directory"): no result"
  fi
  if tail -n 1 "$directory/result.txt" 2>/dev/null | grep -q "^PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

finish $passed $failed
