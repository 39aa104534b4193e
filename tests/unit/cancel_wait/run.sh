#!/bin/bash
# Builds and runs the unit testbench of router requests behind a waiting cancel in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/rehome/cancel_wait}

mkdir -p "$(dirname "$work")"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_cancel_wait -Mdir "$work" -o tb -f tests/unit/cancel_wait/files.f > "$work.build.log" 2>&1 \
  || { echo "build failed, see $work.build.log"; exit 1; }
"$work/tb" "$@" | tee "$work.log"
grep -q '^BENCH PASS$' "$work.log"
