#!/bin/sh
# Lane unit test in Verilator, run from the repository root
#   tests/unit/lane/run.sh [seed] [count] [vector whose expected da is corrupted]
set -eu

seed=${1:-1}
count=${2:-3000}
corrupt=${3:--1}
build=${LANE_BUILD:-build/lane}

mkdir -p "$build"
python3 tests/unit/lane/recip_table.py --check
python3 tests/unit/lane/lane_vectors.py --seed "$seed" --count "$count" --corrupt "$corrupt" --output "$build/vectors.hex"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module cab_lane_tb -Mdir "$build/verilator" -f tests/unit/lane/files.f > "$build/verilator.log" 2>&1

# Bonds back to back with a reset in mid-traffic, then with idle cycles between them
for run in "0 1500" "30 0"; do
  set -- $run
  idle=$1
  reset_at=$2
  status=0
  "$build/verilator/Vcab_lane_tb" +vectors="$build/vectors.hex" +seed="$seed" +idle="$idle" +reset_at="$reset_at" > "$build/sim_idle$idle.log" 2>&1 || status=$?
  grep -E "MISMATCH|vectors|BENCH" "$build/sim_idle$idle.log" || true
  if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$build/sim_idle$idle.log" || ! grep -q "^BENCH PASS" "$build/sim_idle$idle.log"; then
    echo "lane unit test failed"
    exit 1
  fi
done
