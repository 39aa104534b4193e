#!/usr/bin/env bash
# Slice unit test, run from the repository root: tests/unit/slice/run.sh [test ...]
# SIM names a simulator that takes a file list, --top and plusargs; without it
# the bench builds in Verilator, which takes several minutes.
set -euo pipefail

work=${SLICE_UNIT_BUILD:-build/slice/unit}
mkdir -p "$work"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic stall rehome workload router park release)
fi

# Build
if [ -z "${SIM:-}" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module cab_slice_tb \
    -Mdir "$work/obj" -o tb -f tests/unit/slice/cab_slice_tb.f > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    exit 1
  }
  bench=("$work/obj/tb")
else
  read -r -a bench <<< "$SIM -f tests/unit/slice/cab_slice_tb.f --top cab_slice_tb"
fi

# Runs
failed=0
for test in "${tests[@]}"; do
  log="$work/$test.log"
  if "${bench[@]}" +test="$test" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" &&
    ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "PASS $test: $(grep -h -e '^FIGURE' -e 'results checked' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $test (see $log)"
    grep -m 5 -e ERROR -e Error -e FATAL "$log" || true
    failed=1
  fi
done

exit $failed
