#!/usr/bin/env bash
# Builds and runs the unit test of the line FIFO resets behind SOFT_RESET.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/fifo_reset}

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module fifo_reset_tb -Mdir "$build" -o fifo_reset_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/spi_slave.sv" "$root/rtl/reg_file.sv" "$root/rtl/reset_ctrl.sv" \
  "$root/rtl/line_fifo.sv" "$root/tests/fifo_reset/fifo_reset_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "fifo_reset test FAIL: build"; exit 1; }

status=0
"$build/fifo_reset_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'fifo_reset_tb PASS' "$build/run.log"; then
  echo "fifo_reset test FAIL"
  exit 1
fi
echo "fifo_reset test PASS"
