# Global routing and timing on its parasitics
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The lower layers keep part of their capacity in reserve, because crowding them slows detailed routing.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeFileBegin $::env(REPORTS)/7_grt_congestion.txt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORTS)/7_grt_congestion.rpt -verbose
utl::teeFileEnd

write_db $::env(OUTPUT)

# timing on the routes
estimate_parasitics -global_routing -spef_file [file rootname $::env(OUTPUT)].spef
utl::teeFileBegin $::env(REPORTS)/7_grt_timing.txt
source flow/timing_report.tcl
utl::teeFileEnd
