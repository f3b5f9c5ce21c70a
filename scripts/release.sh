#!/usr/bin/env bash
# Release run of one commit from a clean checkout, every step logged with its exit status and time.
# usage: scripts/release.sh [COMMIT]   (RELEASE_DIR sets the checkout folder)
set -uo pipefail
origin=$(git rev-parse --show-toplevel)
commit=$(git -C "$origin" rev-parse "${1:-HEAD}") || exit 2
dir=${RELEASE_DIR:-/tmp/mallow-release-${commit:0:7}}

# CHECKOUT
rm -rf "$dir"
git clone -q --no-local "$origin" "$dir" || exit 2
cd "$dir" || exit 2
git checkout -q "$commit" || exit 2
if [ -n "$(git status --porcelain --ignored)" ]; then
  echo "release: checkout of $commit is not clean"
  exit 2
fi
out=build/release
mkdir -p "$out"
{
  echo "commit $commit"
  echo "started $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  yosys -V; nextpnr-ecp5 --version 2>&1; ecppack --version 2>&1 | head -n 1
  verilator --version; iverilog -V 2>&1 | head -n 1; python3 --version
} > "$out/tools.txt"

step() {
  local name=$1 start status
  shift
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  echo "$name exit $status, $(( $(date +%s) - start )) s" >> "$out/steps.txt"
  return $status
}

# STEPS
# Synthesis runs once up front, because every later target depends on its netlist.
: > "$out/steps.txt"
step synth make synth || { cat "$out/steps.txt"; exit 1; }
( step test make test; step sim-full make sim-full ) &
step pnr-seeds make pnr-seeds &
step rates make rates &
step coverage make coverage &
step netlist-smoke make netlist-smoke &
wait

# VERDICT
echo "ended $(date -u +%Y-%m-%dT%H:%M:%SZ)" >> "$out/tools.txt"
cp build/pnr/seed1/placement.png "$out/placement_seed1.png" 2>/dev/null
cat "$out/steps.txt"
failed=$(grep -vc " exit 0," "$out/steps.txt")
steps=$(wc -l < "$out/steps.txt")
if [ "$steps" -ne 7 ] || [ "$failed" -ne 0 ]; then
  echo "release $commit: $failed of $steps steps failed (7 expected): FAIL"
  exit 1
fi
echo "release $commit: 7 steps passed"
