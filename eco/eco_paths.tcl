# The timing of the nets that the ECO changed, read from a sign-off run's own layout and parasitics:
# for each spare cell that the ECO used, and for the moved clock branch, the worst setup and hold
# slack of the paths through its output, in one mode at one corner. A report for the release record,
# not a check: the slack check of sign-off judges every path.
# Run by openroad with SIGNOFF_OUT (the run's folder), MODE, CORNER, NETLIST_REPORT (the ECO netlist
# step's report) and OUTPUT (a tab-separated table). The Liberty files and constraints are the ones
# that the run's own timing script of that mode and corner names.
set here $::env(SIGNOFF_OUT)/timing/$::env(MODE)/$::env(CORNER)
set file [open $here/sta.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs] || ![regexp {set ::so::sdc \[list ([^\]]*)\]} $script -> sdcs]} {
  error "eco_paths: no Liberty or constraint list in $here/sta.tcl"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SIGNOFF_OUT)/layout/final.odb
set spef $::env(SIGNOFF_OUT)/parasitics/$::env(CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}

# the used spare cells, as the netlist step reports them
set cells {}
set file [open $::env(NETLIST_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(spare_\d+_\d+_\d+) (\S+) at .* drives (\S+)} $line -> cell master net]} {
    lappend cells $cell $net
  }
}
close $file
if {[llength $cells] == 0} {
  error "eco_paths: no used spare cell in $::env(NETLIST_REPORT)"
}
lappend cells clkbuf_level_14 clknet_level_14

proc slack_text {value} {
  # OpenSTA gives the slack in ns, and a huge value where no path is constrained
  if {$value eq "" || abs($value) > 1e20} {
    return "none"
  }
  return [format %.3f $value]
}

set out [open $::env(OUTPUT) w]
puts $out "cell\tnet\tmode\tcorner\tsetup_ns\thold_ns"
foreach {cell net} $cells {
  set pins [get_pins -quiet $cell/* -filter "direction == output"]
  if {[llength $pins] == 0} {
    error "eco_paths: no output pin on $cell"
  }
  set setup ""
  set hold ""
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$setup eq "" || $max < $setup} {
      set setup $max
    }
    if {$hold eq "" || $min < $hold} {
      set hold $min
    }
  }
  puts $out "$cell\t$net\t$::env(MODE)\t$::env(CORNER)\t[slack_text $setup]\t[slack_text $hold]"
}
close $out
puts "eco_paths: [expr {[llength $cells] / 2}] cells in $::env(OUTPUT)"
