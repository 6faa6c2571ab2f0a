#!/bin/sh
# Unit test of dl_cw_translator; exits non-zero on any failure
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/dl_cw_translator}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module dl_cw_translator_tb --Mdir "$build/obj" -o sim \
  tests/dl_cw_translator/dl_cw_translator_tb.sv rtl/dl_cw_translator.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/sim" > "$build/sim.log" 2>&1 || true
cat "$build/sim.log"
if grep -q -e '%Error' -e 'Assertion failed' "$build/sim.log"; then exit 1; fi
grep -q '^TEST PASS$' "$build/sim.log"
