#!/bin/sh
# Unit test of cpri_rx_framer; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/cpri_rx_framer}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cpri_rx_framer_tb --Mdir "$build/obj" -o sim \
  tests/cpri_rx_framer/cpri_rx_framer_tb.sv rtl/cpri_rx_framer.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || true
cat "$build/sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/sim.log"; then exit 1; fi
grep -q '^TEST PASS$' "$build/sim.log"
