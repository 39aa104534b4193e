#!/bin/bash
# Builds and runs the rehoming unit testbench in Verilator; extra words go to the run (+test=NAME, +inject)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/rehome/unit}

mkdir -p "$(dirname "$work")"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_cab_rehome_top -Mdir "$work" -o tb -f tests/unit/rehome/files.f > "$work.build.log" 2>&1 \
  || { echo "build failed, see $work.build.log"; exit 1; }
"$work/tb" "$@" | tee "$work.log"
grep -q '^BENCH PASS$' "$work.log"
