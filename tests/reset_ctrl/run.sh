#!/usr/bin/env bash
# Builds and runs the reset_ctrl unit test with its synchronizers.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/reset_ctrl

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module reset_ctrl_tb -Mdir "$build" -o reset_ctrl_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_ctrl.sv" "$root/tests/reset_ctrl/reset_ctrl_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "reset_ctrl test FAIL: build"; exit 1; }

status=0
"$build/reset_ctrl_tb" > "$build/run.log" 2>&1 || status=$?
grep -vE '^- ' "$build/run.log" | head -n 20
if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$build/run.log" || ! grep -q 'reset_ctrl_tb PASS' "$build/run.log"; then
  echo "reset_ctrl test FAIL"
  exit 1
fi
echo "reset_ctrl test PASS"
