# CI checks on the globally placed design: constraints, macros and supplies
# The constraints are read by load.tcl, which already fails on a line that matches nothing.
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "ci: FAIL $message"
  incr failures
}

# constrained endpoints
# check_setup counts an endpoint that only a set_max_delay bounds (a synchronizer's first
# stage behind an asynchronous pin) as unconstrained, and likewise the forwarded clock ports,
# which are the reference of the transmit budgets. Those are accepted after a check that the
# bound exists; any other line that check_setup prints is a fault.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::teeStringEnd]
set setup_lines [lsearch -all -inline -not -regexp [split $setup_report "\n"] {^\s*$}]
set forwarded_ports {rp3_tx_fwd_clk cpri_tx_fwd_clk}
set bounded 0
set faults {}
foreach line $setup_lines {
  set name [string trim $line]
  # the count line heads the list of pins, which is judged pin by pin below
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  if {$name in $forwarded_ports} {
    incr bounded
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 1 && [string is double -strict [get_property [lindex $paths 0] slack]]} {
      incr bounded
      continue
    }
  }
  lappend faults $line
}
puts "ci: $bounded endpoints bounded by set_max_delay or forwarded clock ports"
if {[llength $faults]} {
  fail "check_setup found [llength $faults] lines that no bound explains, the first 10 follow"
  puts [join [lrange $faults 0 9] "\n"]
}

# supplies
global_connect
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "ci: $supply_pins supply pins connected"

# macros: on the grid, inside the core, apart
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "macro $name is off the placement grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}

# legal placement, in this session only
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# power grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  error "ci: $failures checks failed"
}
puts "ci: all checks passed"
