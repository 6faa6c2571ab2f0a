# Timing of one mode on the global-route parasitics, for judging a trial before detailed routing
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
utl::teeFileBegin $::env(REPORT)
puts "mode constraints: $::env(SDC_FILE)"
source flow/timing_report.tcl
utl::teeFileEnd
