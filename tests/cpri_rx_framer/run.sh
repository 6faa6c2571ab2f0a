#!/bin/sh
# Unit tests of cpri_rx_framer; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/cpri_rx_framer}
mkdir -p "$build"
cd "$root"
status=0

# sync, loss, HFN, basic frames, control words
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cpri_rx_framer_tb --Mdir "$build/obj" -o sim \
  tests/cpri_rx_framer/cpri_rx_framer_tb.sv rtl/cpri_rx_framer.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || true
cat "$build/sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/sim.log" || ! grep -q '^TEST PASS$' "$build/sim.log"; then status=1; fi

# SOFT_RESET.CPRI_RX between clock edges, through reset_ctrl
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cpri_rx_framer_reset_tb --Mdir "$build/reset_obj" -o sim \
  tests/cpri_rx_framer/cpri_rx_framer_reset_tb.sv rtl/cpri_rx_framer.sv rtl/reset_ctrl.sv rtl/sync_2ff.sv \
  > "$build/reset_build.log" 2>&1 || { tail -30 "$build/reset_build.log"; exit 1; }
"$build/reset_obj/sim" > "$build/reset_sim.log" 2>&1 || true
cat "$build/reset_sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/reset_sim.log" || ! grep -q '^TEST PASS$' "$build/reset_sim.log"; then status=1; fi

exit $status
