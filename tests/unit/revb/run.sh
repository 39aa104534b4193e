#!/usr/bin/env bash
# Revision B unit test, run from the repository root on the patched RTL copy
# (make revb-rtl). SIM names a simulator that takes a file list, --top and
# plusargs; without it the test builds in Verilator.
set -euo pipefail

rtl=${REVB_RTL:-build/revb/rtl}
work=${REVB_UNIT_BUILD:-build/revb/unit}
mkdir -p "$work"
if [ ! -f "$rtl/cab_field_scale.sv" ]; then
  echo "no patched RTL in $rtl"
  exit 1
fi

for file in cab_clock_gate cab_working_set cab_field_scale cab_scatter; do
  echo "$rtl/$file.sv"
done > "$work/files.f"
echo tb/models/ICGx1_ASAP7_75t_L.sv >> "$work/files.f"
echo tests/unit/revb/tb_revb.sv >> "$work/files.f"

if [ -z "${SIM:-}" ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_revb \
    --Mdir "$work/obj" -o tb_revb -f "$work/files.f" > "$work/build.log" 2>&1 || {
    tail -40 "$work/build.log"
    exit 1
  }
  bench=("$work/obj/tb_revb")
else
  read -r -a bench <<< "$SIM -f $work/files.f --top tb_revb"
fi

# Runs. The corrupted ones change one expected displacement or one field
# bit and must fail.
failed=0
run() {
  local name=$1 expect=$2
  shift 2
  local verdict=FAIL
  if timeout 600 "${bench[@]}" "$@" > "$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log" &&
    ! grep -q -e "BENCH FAIL" -e "%Error" "$work/$name.log"; then
    verdict=PASS
  fi
  if [ "$verdict" = "$expect" ]; then
    echo "ok $name ($verdict as expected): $(grep -h -e '^working set' -e '^scatter' "$work/$name.log" | tr '\n' ' ')"
  else
    echo "NOT OK $name: $verdict, expected $expect (see $work/$name.log)"
    grep -m 5 -e MISMATCH -e FAIL "$work/$name.log" || true
    failed=1
  fi
}

run seed1 PASS +seed=1
run seed2 PASS +seed=2
run seed3 PASS +seed=3
run bad_sum FAIL +seed=1 +corrupt=1
run bad_field FAIL +seed=1 +corrupt=2

exit $failed
