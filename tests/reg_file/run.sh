#!/usr/bin/env bash
# Builds and runs the spi_slave and reg_file unit test.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/reg_file

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module reg_file_tb -Mdir "$build" -o reg_file_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/spi_slave.sv" "$root/rtl/reg_file.sv" "$root/tests/reg_file/reg_file_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "reg_file test FAIL: build"; exit 1; }

status=0
"$build/reg_file_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'reg_file_tb PASS' "$build/run.log"; then
  echo "reg_file test FAIL"
  exit 1
fi
echo "reg_file test PASS"
