#!/bin/sh
# Unit test of ul_cw_translator behind cpri_rx_framer; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/ul_cw_translator}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module ul_cw_translator_tb --Mdir "$build/obj" -o sim \
  tests/ul_cw_translator/ul_cw_translator_tb.sv rtl/ul_cw_translator.sv rtl/cpri_rx_framer.sv \
  rtl/sram_dp_256x16.sv \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || true
cat "$build/sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/sim.log"; then exit 1; fi
grep -q '^TEST PASS$' "$build/sim.log"
