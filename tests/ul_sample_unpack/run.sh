#!/bin/sh
# Builds and runs the ul_sample_unpack unit testbench; exits non-zero on failure.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/tests/ul_sample_unpack
mkdir -p "$out"
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ul_sample_unpack_tb --Mdir "$out" -o sim \
  "$rtl/ul_sample_unpack.sv" "$root/tests/ul_sample_unpack/ul_sample_unpack_tb.sv" \
  > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "ul_sample_unpack test FAIL: build"
  exit 1
fi
status=0
"$out/sim" +verilator+seed+1 > "$out/run.log" 2>&1 || status=$?
head -n 20 "$out/run.log"
if [ $status -ne 0 ] || grep -qE '%Error|Assertion failed' "$out/run.log" || ! grep -q '^ul_sample_unpack_tb PASS' "$out/run.log"; then
  echo "ul_sample_unpack test FAIL"
  exit 1
fi
echo "ul_sample_unpack test PASS"
