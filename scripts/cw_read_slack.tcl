# Setup slack of the downlink control-word buffer's read paths at slow (make cw-read-slack)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT)
source flow/supplies.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![file isfile $::env(SPEF)]} {
  error "cw read slack: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)

# The buffer's read port feeds the 2:1 select into the cpri_tx register within one cycle.
set outputs [get_pins -quiet u_core.u_dl_cwbuf.u_macro/B_DOUT*]
if {[llength $outputs] != 16} {
  error "cw read slack: found [llength $outputs] read data pins, not 16"
}
set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "cw read slack: no timed path from the read port"
}
set path [lindex $paths 0]
puts [format "control-word buffer read at slow: worst setup slack %.3f ns over %d endpoints, clock %s" \
  [get_property $path slack] [llength $paths] [get_name [get_property $path endpoint_clock]]]
sta::report_path_ends [lrange $paths 0 0]
