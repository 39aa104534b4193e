#!/usr/bin/env bash
# Revision A's top-level testbench on revision B's RTL, run from the repository
# root after make revb-rtl. The bench's model has no field, so a copy of the
# bench compares only the records, and still requires a zero field on arrived
# atoms. Every slice sees INV_DT as 500.5, whatever the ring writes, so that the
# multipliers run in every test.
set -euo pipefail

rtl=${REVB_RTL:-build/revb/rtl}
work=${REVB_BENCH_BUILD:-build/revb/bench}
mkdir -p "$work"
if [ ! -f "$rtl/cab_field_scale.sv" ]; then
  echo "no patched RTL in $rtl"
  exit 1
fi

# Bench with the field left out
bench=tb/cab_tb.sv
masked=$work/cab_tb_field_open.sv
sed -e "s/^    if (value\[223:128\] != '0) begin$/    fields_seen += int'(value[223:128] != '0);\n    if (kind == 2'd3 \&\& value[223:128] != '0) begin/" \
    -e "s/^    if (word\[223:0\] != value) begin$/    if (word[127:0] != value[127:0]) begin/" \
    -e "s/^module cab_tb;$/module cab_tb;\n  initial begin\n    force dut.u_slice_0.cfg_inv_dt = 32'h01F4_8000;\n    force dut.u_slice_1.cfg_inv_dt = 32'h01F4_8000;\n    force dut.u_slice_2.cfg_inv_dt = 32'h01F4_8000;\n    force dut.u_slice_3.cfg_inv_dt = 32'h01F4_8000;\n  end\n  int fields_seen = 0;\n  final \$display(\"fields seen %0d\", fields_seen);/" \
    "$bench" > "$masked"
changed=$(diff "$bench" "$masked" | grep -c '^>' || true)
if [ "$changed" -ne 11 ]; then
  echo "the bench no longer has the lines that the field-open copy changes ($changed of 11 lines)"
  exit 1
fi

# File lists and runs from the slice's design description
python3 - "$rtl" "$work" <<'PYTHON'
import json, sys
rtl, work = sys.argv[1], sys.argv[2]
design = json.load(open("designs/cab_slice.json"))
files = ["rtl/cab_field_scale.sv"] + design["files"] + design["bench"]["files"]
files = [rtl + f[3:] if f.startswith("rtl/") else f for f in files]
open(f"{work}/files.f", "w").write("\n".join(f for f in files if f != "tb/cab_tb.sv") + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
PYTHON

failed=0
passed=0
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cab_tb \
  --Mdir "$work/obj" -o cab_tb -f "$work/files.f" "$masked" > "$work/build.log" 2>&1 || {
  echo "build of the bench failed, see $work/build.log"
  exit 1
}
while read -r plusargs; do
  name=${plusargs#+test=}
  status=0
  timeout 600 "$work/obj/cab_tb" $plusargs +period_ns=0.952 > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$work/$name.log" &&
    ! grep -q -e "BENCH FAIL" -e "%Error" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -h -e '^FIGURE' -e '^fields seen' "$work/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $work/$name.log)"
    grep -m 3 -i -e fail -e error "$work/$name.log" || true
  fi
done < "$work/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
