#!/usr/bin/env bash
set -euo pipefail
mkdir -p build/pack

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/prach_top.json --lpf constraints/prach_top.lpf \
  --pack-only --report build/pack/report.json --write build/pack/packed.json --log build/pack/pack.log

python3 scripts/report_util.py build/pack/report.json
python3 scripts/check_io_cells.py build/pack/packed.json
