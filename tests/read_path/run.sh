#!/bin/sh
# Core read path latency, from the synchronized basic-frame strobe to the write into the
# transmit crossing FIFO. Fails unless every request gives the same count, at most 8.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/read_path}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
limit=8
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module read_path_tb --Mdir "$build/obj" -o sim \
  tests/read_path/read_path_tb.sv "$rtl/dl_frame_builder.sv" "$rtl/sample_fifo.sv" \
  "$rtl/sram_sp_256x32.sv" "$rtl/sync_2ff.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "read path: build failed"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || { cat "$build/sim.log"; echo "read path: simulation failed"; exit 1; }
grep '^read_path_cycles' "$build/sim.log" | sort | uniq -c
if grep -q -e '%Error' -e 'Assertion failed' -e 'BENCH ERROR' "$build/sim.log"; then
  grep -e '%Error' -e 'Assertion failed' -e 'BENCH ERROR' "$build/sim.log" | head -5
  echo "read path: errors in the simulation"
  exit 1
fi
requests=$(sed -n 's/^read_path_requests \([0-9]*\) measured \([0-9]*\).*/\1 \2/p' "$build/sim.log")
set -- $requests
if [ "$#" -ne 2 ] || [ "$1" -ne "$2" ]; then
  echo "read path: not every request was measured ($requests)"
  exit 1
fi
values=$(sed -n 's/^read_path_cycles \([0-9][0-9]*\)$/\1/p' "$build/sim.log" | sort -u)
count=$(echo "$values" | grep -c . || true)
if [ "$count" -ne 1 ]; then
  echo "read path: latency varies or is missing: $(echo $values)"
  exit 1
fi
if [ "$values" -gt "$limit" ]; then
  echo "read path: $values cycles, above the limit of $limit"
  exit 1
fi
echo "read path: $values cycles for all $1 requests, limit $limit"

# DL_ENABLE pauses and CARRIER_ENABLE changes behind latch-based clock gates
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module enable_tb --Mdir "$build/enable_obj" -o sim \
  tests/read_path/enable_tb.sv "$rtl/dl_frame_builder.sv" "$rtl/sample_fifo.sv" \
  "$rtl/sram_sp_256x32.sv" "$rtl/sync_2ff.sv" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/enable_build.log" 2>&1 || { tail -30 "$build/enable_build.log"; echo "read path enables: build failed"; exit 1; }
"$build/enable_obj/sim" > "$build/enable_sim.log" 2>&1 || true
grep '^enable test:' "$build/enable_sim.log" || true
if grep -q -e '%Error' -e 'Assertion failed' -e 'BENCH ERROR' "$build/enable_sim.log" || ! grep -q '^enable test PASS' "$build/enable_sim.log"; then
  grep -e '%Error' -e 'Assertion failed' -e 'BENCH ERROR' "$build/enable_sim.log" | head -5
  echo "read path enables: FAIL"
  exit 1
fi
echo "read path enables: PASS"
