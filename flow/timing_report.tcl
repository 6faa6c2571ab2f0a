# Slack by clock, the worst paths, hold buffers and the electrical limits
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

# hold buffers against the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

puts "\n$::env(REPORT_PATHS) worst setup paths at slow"
set worst [find_timing_paths -path_delay max -corner slow -group_path_count $::env(REPORT_PATHS) -sort_by_slack]
sta::report_path_ends [lrange $worst 0 [expr {$::env(REPORT_PATHS) - 1}]]
puts "\n5 worst hold paths at fast"
set worst [find_timing_paths -path_delay min -corner fast -group_path_count 5 -sort_by_slack]
sta::report_path_ends [lrange $worst 0 4]
report_check_types -max_slew -max_capacitance -max_fanout -violators
