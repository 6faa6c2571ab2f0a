#!/bin/sh
# Builds and runs the scheduler unit testbench; exits non-zero on failure.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_rp3/scheduler
mkdir -p "$out"
verilator --binary --timing --assert -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module scheduler_tb --Mdir "$out" -o sim \
  "$root/rtl/sync_2ff.sv" "$root/rtl/scheduler.sv" "$root/tests/scheduler/scheduler_tb.sv" > "$out/build.log"
"$out/sim" | tee "$out/run.log"
grep -q "^TEST PASS" "$out/run.log"
