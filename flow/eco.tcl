# Last repair on the routed database, on extracted parasitics
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $name
  foreach corner {slow fast} {
    read_spef -corner $corner $name
  }
}
define_process_corner -ext_model_index 0 nominal
extract [file rootname $::env(OUTPUT)]_before.spef

# The cell list before the repair, to find what it changes
proc cell_states_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_states_of $inst]
  }
  return $states
}

utl::teeFileBegin $::env(REPORTS)/10_eco.txt
puts "before the repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

remove_fillers
set before [cell_states]
global_route -start_incremental

# functional repair
# The extraction is nominal, while sign-off reads slow with 12% more and fast with 12% less
# capacitance, so the limits and hold keep a margin.
# The transmit pins are timed against their forwarded clocks, which this two-corner session reads
# wrongly (see the clock tree stage), so the repair leaves them to sign-off.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
set_false_path -setup -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move in the legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_states_of $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on new, resized or moved cells get new guides.
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed, [dict size $touched] nets with new guides"
# The router does not read back some of its own wires (DRT-1010, non-orthogonal segments at SRAM
# pins and on clock nets), so every signal net is routed again from its guides.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::teeFileEnd

detailed_route \
  -output_drc $::env(REPORTS)/10_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# antenna repair, as after the first detailed route
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/10_eco_antenna_$round.txt]
  puts "eco: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $::env(REPORTS)/10_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/10_eco_antenna.txt

write_db $::env(OUTPUT)

utl::teeFileBegin $::env(REPORTS)/10_eco_after.txt
puts "after the repair"
unset_path_exceptions -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
extract [file rootname $::env(OUTPUT)]_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
