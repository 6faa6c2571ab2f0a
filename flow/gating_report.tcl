# clock-gating checks
# The gate copies see the clock ahead of their registers, so their enables get a group of their own.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
if {[llength $gate_pins] == 0} {
  error "timing report: no clock gate found"
}
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -to $gate_pins -path_delay $delay -corner $corner -group_path_count 100000 -sort_by_slack]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  if {[llength $paths]} {
    puts [format "worst %s slack of the clock-gating checks at %s: %.3f ns, %d of %d below zero" \
      $delay $corner [get_property [lindex $paths 0] slack] $failing [llength $paths]]
  } else {
    error "timing report: no clock-gating check at $corner"
  }
}
