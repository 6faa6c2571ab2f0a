# Repair, detailed placement and the placement reports
source flow/load.tcl
set block [ord::get_db_block]

# repair
# The delay cells and port nets keep the do-not-touch mark from global placement.
estimate_parasitics -placement
# repair_design passes over nets under case analysis, and scan_en drives every scan flop, so
# the test inputs are free for the repair and held low again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# spare groups
# They come after the tie repair, which would give every spare input a tie cell of its own.
source flow/spares.tcl

# legal placement
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

# boxes for the picture
source flow/boxes.tcl
write_boxes $::env(REPORTS)/5_place.boxes 1

# timing at the slow corner, by clock, and hold at fast
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS)/5_place_timing.txt
report_design_area
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -path_group $name]
    if {[llength $paths]} {
      puts [format "worst %s slack of %s at %s: %.3f ns" $delay $name $corner [get_property [lindex $paths 0] slack]]
    } else {
      puts "worst $delay slack of $name at $corner: no path"
    }
  }
}
source flow/gating_report.tcl
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "\n$::env(REPORT_PATHS) worst setup paths at slow"
set worst [find_timing_paths -path_delay max -corner slow -group_path_count $::env(REPORT_PATHS) -sort_by_slack]
sta::report_path_ends [lrange $worst 0 [expr {$::env(REPORT_PATHS) - 1}]]
puts "\n5 worst hold paths at fast"
set worst [find_timing_paths -path_delay min -corner fast -group_path_count 5 -sort_by_slack]
sta::report_path_ends [lrange $worst 0 4]
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
