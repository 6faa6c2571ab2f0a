#!/usr/bin/env bash
# Builds the line_fifo test and runs it at the clock ratios of the four line crossings.
# An optional argument names another line_fifo source to put through the same test.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_file=${1:-$root/rtl/line_fifo.sv}
build=$root/build/tests/line_fifo

rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module line_fifo_tb -Mdir "$build" -o line_fifo_tb \
  "$root/rtl/sync_2ff.sv" "$source_file" "$root/tests/line_fifo/line_fifo_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "line_fifo test FAIL: build"; exit 1; }

# write clock, read clock, seed
runs=(
  "13.0208 7.2338 1"
  "7.2338 16.2760 2"
  "16.2760 7.2338 3"
  "7.2338 13.0208 4"
  "7.2338 7.2410 5"
  "7.2410 7.2338 6"
)

failed=0
for run in "${runs[@]}"; do
  read -r wr_period rd_period seed <<< "$run"
  log=$build/run_${wr_period}_${rd_period}.log
  status=0
  "$build/line_fifo_tb" +wr_period_ns="$wr_period" +rd_period_ns="$rd_period" +seed="$seed" > "$log" 2>&1 || status=$?
  grep -E '^DEPTH|Gray|overflow|underflow|expected' "$log" | head -n 12 || true
  if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed' "$log" || ! grep -q 'line_fifo_tb PASS' "$log"; then
    echo "run wr ${wr_period} ns rd ${rd_period} ns: FAIL (see $log)"
    failed=1
  else
    echo "run wr ${wr_period} ns rd ${rd_period} ns: pass"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "line_fifo test FAIL"
  exit 1
fi
echo "line_fifo test PASS"
