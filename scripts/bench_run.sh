#!/usr/bin/env bash
# One run of the top-level bench on the RTL, outside the sign-off list: scripts/bench_run.sh TEST
# The bench is built by sign-off's own bench check, whose cell models the RTL's kit cells need.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
test_name=${1:?usage: scripts/bench_run.sh TEST}
out=$root/build/bench_run
binary=$out/bench/obj/bench

rm -rf "$out"
signoff run signoff/bonobo_iwf.toml --only bench --out "$out" -j 4 > "$out.log" 2>&1 || true
if [[ ! -x $binary ]]; then
  tail -n 20 "$out.log"
  echo "bench $test_name FAIL: no bench build at $binary"
  exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
"$binary" +verilator+seed+1 "+test=$test_name" "+period_ns=$period" > "$out.$test_name.log" 2>&1 || status=$?
tail -n 15 "$out.$test_name.log"
if [[ $status -ne 0 ]] || grep -qE '%Error|FAIL' "$out.$test_name.log"; then
  echo "bench $test_name FAIL"
  exit 1
fi
echo "bench $test_name PASS"
