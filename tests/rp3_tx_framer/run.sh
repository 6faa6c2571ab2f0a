#!/bin/sh
# Builds and runs the RP3 transmit framer unit testbenches; exits non-zero on failure.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_rp3/rp3_tx_framer
mkdir -p "$out"
status=0

# looped back into the receive framer
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rp3_tx_framer_tb --Mdir "$out" -o sim \
  "$root/rtl/sync_2ff.sv" "$root/rtl/rp3_tx_framer.sv" "$root/rtl/rp3_rx_framer.sv" \
  "$root/tests/rp3_tx_framer/rp3_tx_framer_tb.sv" > "$out/build.log"
"$out/sim" | tee "$out/run.log"
grep -q "^TEST PASS" "$out/run.log" || status=1

# SOFT_RESET.CORE between clock edges, through reset_ctrl and the transmit FIFO
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rp3_tx_framer_reset_tb --Mdir "$out/reset" -o sim \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_ctrl.sv" "$root/rtl/line_fifo.sv" "$root/rtl/rp3_tx_framer.sv" \
  "$root/tests/rp3_tx_framer/rp3_tx_framer_reset_tb.sv" > "$out/reset_build.log"
"$out/reset/sim" | tee "$out/reset_run.log"
grep -q "^TEST PASS" "$out/reset_run.log" || status=1

exit $status
