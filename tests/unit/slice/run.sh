#!/usr/bin/env bash
# Slice unit test, run from the repository root: tests/unit/slice/run.sh [test ...]
# SIM names a simulator that takes a file list, --top, -G and plusargs; without
# it the bench builds in Verilator. SLICE_LANES lists the lane counts to build.
set -euo pipefail

work=${SLICE_UNIT_BUILD:-build/slice/unit}
mkdir -p "$work"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic stall rehome workload router park release)
fi

# The laid-out slice has one lane; two lanes are its other legal setting.
lanes_list=(${SLICE_LANES:-1 2})
list=${SLICE_UNIT_LIST:-tests/unit/slice/cab_slice_tb.f}

failed=0
for lanes in "${lanes_list[@]}"; do
  build="$work/lanes$lanes"
  mkdir -p "$build"

  # Build
  if [ -z "${SIM:-}" ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module cab_slice_tb \
      -GLANES="$lanes" -Mdir "$build/obj" -o tb -f "$list" > "$build/build.log" 2>&1 || {
      tail -40 "$build/build.log"
      exit 1
    }
    bench=("$build/obj/tb")
  else
    read -r -a bench <<< "$SIM -f $list --top cab_slice_tb -GLANES=$lanes"
  fi

  # Runs
  for test in "${tests[@]}"; do
    log="$build/$test.log"
    if "${bench[@]}" +test="$test" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" &&
      ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      echo "PASS $test, $lanes lanes: $(grep -h -e '^FIGURE' -e 'results checked' "$log" | tr '\n' ' ')"
    else
      echo "FAIL $test, $lanes lanes (see $log)"
      grep -m 5 -e ERROR -e Error -e FATAL "$log" || true
      failed=1
    fi
  done
done

exit $failed
