#!/bin/bash
# Builds and runs the unit testbench of late and used-up copies in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${UNIT_BUILD:-$root/build/rehome/copy}

mkdir -p "$(dirname "$work")"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_rehome_copy -Mdir "$work" -o tb -f tests/unit/rehome_copy/files.f > "$work.build.log" 2>&1 \
  || { echo "build failed, see $work.build.log"; exit 1; }
"$work/tb" "$@" | tee "$work.log"
grep -q '^BENCH PASS$' "$work.log"
