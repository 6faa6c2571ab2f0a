#!/usr/bin/env bash
# Builds and runs the SRAM wrapper unit test with the kit's functional SRAM models.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/sram_dp_256x16
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module sram_dp_256x16_tb -Mdir "$build" -o sram_dp_256x16_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$root/rtl/sram_sp_256x32.sv" "$root/rtl/sram_dp_256x16.sv" "$root/tests/sram_dp_256x16/sram_dp_256x16_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "sram_dp_256x16 test FAIL: build"; exit 1; }

status=0
"$build/sram_dp_256x16_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'sram_dp_256x16_tb PASS' "$build/run.log"; then
  echo "sram_dp_256x16 test FAIL"
  exit 1
fi
echo "sram_dp_256x16 test PASS"
