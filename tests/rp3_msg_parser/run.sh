#!/bin/sh
# Builds and runs the rp3_msg_parser unit testbench; exits non-zero on failure.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_rp3b/rp3_msg_parser
mkdir -p "$out"
if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rp3_msg_parser_tb --Mdir "$out" -o sim \
  "$root/rtl/address_map.sv" "$root/rtl/rp3_msg_parser.sv" "$root/tests/rp3_msg_parser/rp3_msg_parser_tb.sv" \
  > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "rp3_msg_parser test FAIL: build"
  exit 1
fi
status=0
"$out/sim" > "$out/run.log" 2>&1 || status=$?
head -n 40 "$out/run.log"
if [ $status -ne 0 ] || grep -qE '%Error|Assertion failed' "$out/run.log" || ! grep -q '^rp3_msg_parser_tb PASS' "$out/run.log"; then
  echo "rp3_msg_parser test FAIL"
  exit 1
fi
echo "rp3_msg_parser test PASS"
