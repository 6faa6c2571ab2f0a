#!/usr/bin/env bash
# Four-state reset check of the chip outputs: scripts/four_state_reset.sh [netlist.v] [+run_ns=N]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "four-state FAIL: $tool not found"; exit 1; }
done

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=$root/tests/four_state/four_state_tb.v
for file in "${models[@]}" "$bench"; do
  [[ -f $file ]] || { echo "four-state FAIL: $file missing"; exit 1; }
done

# Arguments
given=
plusargs=()
for argument in "$@"; do
  if [[ $argument == +* ]]; then
    plusargs+=("$argument")
  elif [[ -z $given ]]; then
    given=$argument
  else
    echo "four-state FAIL: more than one netlist given"
    exit 1
  fi
done

# Netlist under test
# Icarus does not take the RTL itself, because its output ports are variables that meet the pads' inout
# ports. Yosys elaborates it instead and writes it back as plain Verilog, flops without reset kept as such.
# The bit-wise muxes of indexed writes are split into single-bit muxes, which write_verilog can print.
if [[ -n $given ]]; then
  [[ -f $given ]] || { echo "four-state FAIL: $given missing"; exit 1; }
  netlist=$(realpath "$given")
  build=$root/build/four_state/$(basename "$netlist" .v)
  rm -rf "$build"
  mkdir -p "$build"
else
  build=$root/build/four_state/rtl
  rm -rf "$build"
  mkdir -p "$build"
  netlist=$build/bonobo_iwf.rtl.v
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --ignore-assertions --top bonobo_iwf -G LINE_FIFO_DEPTH=${LINE_FIFO_DEPTH:-6} $sources
    hierarchy -check -top bonobo_iwf
    proc
    simplemap t:\$bwmux
    opt_clean
    write_verilog -noattr $netlist" \
    > /dev/null 2>&1 || { tail -n 20 "$build/yosys.log"; echo "four-state FAIL: yosys"; exit 1; }
fi
echo "netlist: $netlist"

# The bondpads of a placed netlist are metal only, and the kit has no Verilog view of them.
cat > "$build/bondpad.v" <<'END'
module bondpad_70x70 (pad);
  inout pad;
endmodule
END

# Build and run
# The kit's timing checks stay off: this is a zero-delay run, and Icarus only warns about their ifnone paths.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state_tb.vvp" \
  "$bench" "$netlist" "${models[@]}" "$build/bondpad.v" > "$build/iverilog.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/iverilog.log" | head -n 20; echo "four-state FAIL: iverilog"; exit 1; }

start=$SECONDS
status=0
timeout 600 vvp -n "$build/four_state_tb.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
echo "simulation: $((SECONDS - start)) s"
if [[ $status -ne 0 ]] || ! grep -q '^four_state_tb PASS' "$build/run.log"; then
  [[ $status -eq 0 ]] || echo "vvp exit status $status"
  echo "four-state FAIL"
  exit 1
fi
echo "four-state PASS"
