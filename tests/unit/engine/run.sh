#!/usr/bin/env bash
# Engine unit test, run from the repository root. SIM names a simulator that
# takes a file list, --top and plusargs; without it the test builds in Verilator.
set -euo pipefail

root=$(pwd)
work=${ENGINE_BUILD:-$root/build/engine}
engine_rtl=${ENGINE_RTL:-rtl}
lane_sources=${LANE_SOURCES:-"rtl/cab_lane*.sv"}
mkdir -p "$work"

# Cases and expected results
model=tests/unit/engine/engine_cases.py
python3 $model --mix mixed --count 200 --cap 8 --tol 64 --seed 1 --out "$work/mixed.hex"
python3 $model --mix mixed --count 200 --cap 0 --tol 300 --seed 3 --out "$work/cap0.hex"
python3 $model --mix mixed --count 200 --cap 30 --tol 16 --seed 5 --out "$work/long.hex"
python3 $model --mix methyl --count 200 --cap 6 --tol 0 --seed 7 --out "$work/methyl.hex"

# Build
ls $lane_sources > "$work/files.f"
for file in rtl/cab_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv "$engine_rtl"/cab_issue.sv \
  "$engine_rtl"/cab_working_set.sv "$engine_rtl"/cab_convergence.sv "$engine_rtl"/cab_engine.sv \
  tests/unit/engine/tb_engine.sv; do
  echo "$file" >> "$work/files.f"
done

if [ -z "${SIM:-}" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_engine \
    --Mdir "$work/obj" -o tb_engine -f "$work/files.f" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    exit 1
  }
  bench=("$work/obj/tb_engine")
else
  read -r -a bench <<< "$SIM -f $work/files.f --top tb_engine --seed 1"
fi

# Runs
failed=0
run() {
  local name=$1
  shift
  if "${bench[@]}" "$@" > "$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log" &&
    ! grep -q -e "BENCH FAIL" -e "%Error" "$work/$name.log"; then
    echo "PASS $name: $(grep -h -e '^clusters' -e '^FIGURE' "$work/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $name (see $work/$name.log)"
    grep -m 5 -i -e error -e fail "$work/$name.log" || true
    failed=1
  fi
}

run mixed      +cases="$work/mixed.hex"  +cap=8  +tol=64  +stage_gap=5
run cap0       +cases="$work/cap0.hex"   +cap=0  +tol=300 +stage_gap=2
run sparse     +cases="$work/mixed.hex"  +cap=8  +tol=64  +stage_gap=200 +count=60 +expect_gated=1
run long       +cases="$work/long.hex"   +cap=30 +tol=16
run throughput +cases="$work/methyl.hex" +cap=6  +tol=0   +throughput=1
run withheld   +cases="$work/mixed.hex"  +cap=8  +tol=64  +credit_delay=30 +credit_jitter=60 +expect_repeats=1
run starved    +cases="$work/methyl.hex" +cap=6  +tol=0   +credit_delay=150 +expect_repeats=1

exit $failed
