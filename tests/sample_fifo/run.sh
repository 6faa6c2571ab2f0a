#!/usr/bin/env bash
# Builds and runs the sample_fifo unit test with the kit's functional SRAM model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/sample_fifo
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module sample_fifo_tb -Mdir "$build" -o sample_fifo_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/sram_sp_256x32.sv" "$root/rtl/sample_fifo.sv" "$root/tests/sample_fifo/sample_fifo_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "sample_fifo test FAIL: build"; exit 1; }

status=0
"$build/sample_fifo_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'sample_fifo_tb PASS' "$build/run.log"; then
  echo "sample_fifo test FAIL"
  exit 1
fi
echo "sample_fifo test PASS"
