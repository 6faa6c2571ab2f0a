#!/usr/bin/env bash
# Builds and runs the clock_gate unit test on the kit's cell model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/clock_gate
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module clock_gate_tb -Mdir "$build" -o clock_gate_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/rtl/clock_gate.sv" "$root/tests/clock_gate/clock_gate_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "clock_gate test FAIL: build"; exit 1; }

status=0
"$build/clock_gate_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'clock_gate_tb PASS' "$build/run.log"; then
  echo "clock_gate test FAIL"
  exit 1
fi
echo "clock_gate test PASS"
