#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs or its command changed.
# usage: run_stage.sh NAME "INPUT FILES..." "OUTPUT FILES..." COMMAND...
set -euo pipefail
name=$1; inputs=$2; outputs=$3; shift 3
stamp_dir=${STAGE_DIR:-build/stamps}
mkdir -p "$stamp_dir"
stamp=$stamp_dir/$name.sha

digest=$( { for f in $(printf '%s\n' $inputs | sort -u); do
              [ -f "$f" ] || { echo "run_stage: missing input $f" >&2; exit 2; }
              sha256sum "$f"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1 )

present=1
for f in $outputs; do [ -e "$f" ] || present=0; done

if [ $present = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ "${FORCE:-0}" != 1 ]; then
  echo "[$name] inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "[$name] running"
"$@"
echo "$digest" > "$stamp"
