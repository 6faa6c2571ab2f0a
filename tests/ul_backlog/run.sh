#!/usr/bin/env bash
# Top-level bench runs on the RTL built with LINE_FIFO_DEPTH 16, the largest legal depth, which the
# bench cannot set itself because it keeps the design's parameters: line_errors, which ends with the
# uplink pauses at UL_OFFSET 8, offsets, which ends with a jump of the received HFN, and reset_rp3_tx,
# which ends with CPRI receive resets just after a basic frame's entry and a link back at another phase.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tests/ul_backlog
rtl=${RTL_DIR:-$root/rtl}
depth=16
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build/rtl"

# the top level with its default depth changed, as synthesis sets it
sed "s/parameter int LINE_FIFO_DEPTH = 6/parameter int LINE_FIFO_DEPTH = $depth/" "$rtl/bonobo_iwf.sv" > "$build/rtl/bonobo_iwf.sv"
if ! grep -q "LINE_FIFO_DEPTH = $depth" "$build/rtl/bonobo_iwf.sv"; then
  echo "ul_backlog test FAIL: no LINE_FIFO_DEPTH default in $rtl/bonobo_iwf.sv"
  exit 1
fi
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=()
for file in $sources; do
  if [[ $file == rtl/bonobo_iwf.sv ]]; then
    rtl_files+=("$build/rtl/bonobo_iwf.sv")
  else
    rtl_files+=("$rtl/${file#rtl/}")
  fi
done

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module bonobo_iwf_tb -Mdir "$build/obj" -o bench -I"$root/tb" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tests/ul_backlog/pads.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "${rtl_files[@]}" "$root/tb/bonobo_iwf_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "ul_backlog test FAIL: build"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
for test in line_errors offsets reset_rp3_tx; do
  status=0
  "$build/obj/bench" +verilator+seed+1 "+test=$test" "+line_fifo_depth=$depth" "+period_ns=$period" > "$build/$test.log" 2>&1 || status=$?
  tail -n 6 "$build/$test.log"
  if [[ $status -ne 0 ]] || grep -qE '%Error|Assertion failed|BENCH FAIL' "$build/$test.log" || ! grep -q 'BENCH PASS' "$build/$test.log"; then
    echo "ul_backlog test: $test FAIL at depth $depth"
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "ul_backlog test FAIL"
  exit 1
fi
echo "ul_backlog test PASS"
