# The functional constraints' hold exceptions between clocks (constraints/crossings.tcl), which scan
# shift times: open_crossing_hold lifts them, so that a repair weighs each path between domains against
# its functional setup, and close_crossing_hold sets them again. The caller sets crossing_hold.
proc crossing_hold_pairs {} {
  set name [file join [file dirname $::env(SDC_FILE)] crossings.tcl]
  set file [open $name]
  set pairs {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\S+)\]\s+-to\s+\[get_clocks\s+(\S+)\]\s*$} $line -> from to]} {
      lappend pairs $from $to
    } elseif {[regexp {^\s*set_false_path} $line]} {
      error "crossing_hold: cannot read the exception in $name: $line"
    }
  }
  close $file
  if {[llength $pairs] == 0} {
    error "crossing_hold: no hold exception between clocks in $name"
  }
  return $pairs
}
proc open_crossing_hold {} {
  global crossing_hold
  foreach {from to} $crossing_hold {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
proc close_crossing_hold {} {
  global crossing_hold
  foreach {from to} $crossing_hold {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
