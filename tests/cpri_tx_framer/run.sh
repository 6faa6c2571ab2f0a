#!/bin/sh
# Unit tests of cpri_tx_framer; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/cpri_tx_framer}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
status=0

# byte stream, marks, stale entries
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module cpri_tx_framer_tb --Mdir "$build/obj" -o sim \
  tests/cpri_tx_framer/cpri_tx_framer_tb.sv rtl/cpri_tx_framer.sv rtl/sync_2ff.sv rtl/sram_dp_256x16.sv \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || true
cat "$build/sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/sim.log" || ! grep -q '^TEST PASS$' "$build/sim.log"; then status=1; fi

# SOFT_RESET.CORE between clock edges, through reset_ctrl and the transmit FIFO
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cpri_tx_framer_reset_tb --Mdir "$build/reset_obj" -o sim \
  tests/cpri_tx_framer/cpri_tx_framer_reset_tb.sv rtl/cpri_tx_framer.sv rtl/line_fifo.sv rtl/reset_ctrl.sv rtl/sync_2ff.sv \
  > "$build/reset_build.log" 2>&1 || { tail -30 "$build/reset_build.log"; exit 1; }
"$build/reset_obj/sim" > "$build/reset_sim.log" 2>&1 || true
cat "$build/reset_sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/reset_sim.log" || ! grep -q '^TEST PASS$' "$build/reset_sim.log"; then status=1; fi

exit $status
