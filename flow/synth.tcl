# Synthesis of the flat top, run from the project root: yosys -c flow/synth.tcl
yosys -import

set depth 8
if {[info exists ::env(LINE_FIFO_DEPTH)]} {
  set depth $::env(LINE_FIFO_DEPTH)
}
set netlist build/flow/synth/bonobo_iwf.synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist $::env(SYNTH_NETLIST)
}
set out [file dirname $netlist]
file mkdir $out

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]

read_liberty -lib $stdcell_lib
read_liberty -lib $io_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# Sources in the order of design.json
set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -D SYNTHESIS --ignore-assertions --top bonobo_iwf -G LINE_FIFO_DEPTH=$depth {*}$sources

# Don't-use cells: the platform's list and the pad cells
set dont_use {}
set config [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk]
regexp {DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} [read $config] -> listed
close $config
foreach cell [string map {\\ { }} $listed] {
  lappend dont_use -dont_use $cell
}
lappend dont_use -dont_use sg13g2_IOPad*

# Generic synthesis
hierarchy -check -top bonobo_iwf
# FSM extraction is off: on the builder's 21-input slot counter it ran for an
# hour and wrote gigabytes of log, and recoded states gain nothing here.
synth -flatten -top bonobo_iwf -noabc -nofsm

# Clock gates on register enables
# The test enable is tied low here and moved to scan_en by the scan swap.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
yosys rename -enumerate -pattern enable_gate_% t:sg13g2_slgcp_1 {n:$auto$clockgate*} %i

# Registers named after their outputs, for the equivalence proofs
splitnets
yosys rename -wire t:*DFF*

# Registers and logic
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt -purge

# ABC maps for delay at 7.0 ns and leaves out its own buffering, which placement and repair redo.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constr
abc -liberty $stdcell_lib {*}$dont_use -D 7000 -constr $out/abc.constr \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c}

# ABC still buffers a few of its outputs that equal an input: turn those back into wires.
set unbuffer [open $out/abc_buffers.v w]
puts $unbuffer "module sg13g2_buf_1 (input A, output X);\n  assign X = A;\nendmodule"
close $unbuffer
techmap -map $out/abc_buffers.v t:sg13g2_buf_1 {n:$abc$*} %i

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# Netlist and reports
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
set stat_libs {}
foreach lib [list $stdcell_lib $io_lib {*}$sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_libs

# Standard cells alone, for the floorplan's utilization
select -set stdcells t:sg13g2_* t:sg13g2_IOPad* %d
tee -q -a $out/stat.txt stat -liberty $stdcell_lib @stdcells

# Cells as the size check counts them: pads, macros, buffers, ties and delay cells aside
select -set counted t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_dlygate* %d
tee -q -a $out/stat.txt select -count @counted
