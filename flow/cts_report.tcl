# Timing after the tree, on the functional constraints as written
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/6_cts_timing.txt
source flow/timing_report.tcl
utl::teeFileEnd
