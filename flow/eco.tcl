# Last repair on the routed database, on extracted parasitics
# The stage repairs only what falls below its margins on the extracted routes (setup SETUP_SLACK_MARGIN,
# hold ECO_HOLD_MARGIN), routes and extracts what it changed, and
# stops with an error rather than write a database with any figure worse than the one it started from.
source flow/load.tcl
source flow/sram_hold.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Sign-off reads the same nominal extraction with its capacitance unit scaled (CAP_SCALE): 1.12 pF at
# slow and 0.88 pF at fast (the *C_UNIT line of its SPEF). The stage judges and repairs on the same figures,
# since on nominal capacitance the first release build read the clock-gating checks +0.193 ns at slow
# where sign-off found -0.272 ns on the same routes.
proc scaled_spef {name corner scale} {
  set in [open $name r]
  set text [read $in]
  close $in
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "eco: $name has no '*C_UNIT 1 PF' line to scale"
  }
  set scaled [file rootname $name]_$corner.spef
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
  return $scaled
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $name
  foreach {corner scale} $::env(CAP_SCALE) {
    read_spef -corner $corner [scaled_spef $name $corner $scale]
  }
}
define_process_corner -ext_model_index 0 nominal

# Setup and hold exceptions on the transmit pins, for the figures and the repair only: their output
# hold comes from the delay cells of each pin in output_delay, and they are timed against the
# forwarded clocks, which this two-corner session reads with the slow clock latency at fast too.
# Sign-off times these pins in full, one corner at a time.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
set_false_path -setup -to [get_ports $::env(DESIGNED_HOLD_PORTS)]

# Scan shift in the same session
# Sign-off times both modes. Shift holds both test inputs high and times hold on the paths between
# domains, which the functional constraints leave without a hold check (the nine set_false_path -hold
# lines of crossings.tcl, beside their set_max_delay bounds); the shift hold repair after the tree ran
# on placement estimates, and the first routed database of this flow missed shift hold by 0.019 ns on
# three such paths. For hold, the two constraint files differ only in that case analysis and those nine
# exceptions: their clocks' periods differ, but every clock rises at zero in both, so each hold check
# between domains is made against the same edge. The session switches between the modes by them.
source flow/crossing_hold.tcl
set crossing_hold [crossing_hold_pairs]
puts "eco: [expr {[llength $crossing_hold] / 2}] hold exceptions between clocks in the functional mode"

proc set_test_inputs {value} {
  foreach port {test_mode scan_en} {
    unset_case_analysis [get_ports $port]
    set_case_analysis $value [get_ports $port]
  }
}
proc to_shift {} {
  set_test_inputs 1
  open_crossing_hold
}
proc to_func {} {
  set_test_inputs 0
  close_crossing_hold
}
proc shift_figures {} {
  to_shift
  set result [dict create shift_hold [sta::worst_slack -min] shift_hold_tns [sta::total_negative_slack -min]]
  to_func
  return $result
}

# Sign-off counts an antenna diode's pin as capacitance and not as fanout, and so does the stage: a
# fanout violator counts only when its loads other than diodes pass the limit. Counted with the
# diodes, the routed database of the second release build had six fanout violators that sign-off
# passed, and the buffers that split them put an sg13g2_buf_1 with 0.95 ns of delay on a core path
# that then missed setup by 0.757 ns.
proc over_logic_fanout {line} {
  lassign $line name limit
  if {![string is double -strict $limit]} {
    error "eco: cannot read the fanout line: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no pin $name for the fanout line: $line"
  }
  set net [get_nets -of_objects $pin]
  set loads [llength [get_ports -quiet -of_objects $net]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne $::env(ANTENNA_CELL)} {
      incr loads
    }
  }
  return [expr {$loads > $limit}]
}

# Worst and total slack, and the electrical violators apart from the output pads, whose board
# load lies above their Liberty limit by design.
proc figures {} {
  set result [dict create \
    setup [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min] \
    slew 0 capacitance 0 fanout 0]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      set kind $section
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$kind eq ""} {
        error "eco: violator outside a section: $line"
      }
      if {![string match */pad [lindex $line 0]] && ($kind ne "fanout" || [over_logic_fanout $line])} {
        dict incr result $kind
      }
    }
  }
  return [dict merge $result [shift_figures]]
}

proc print_figures {title values} {
  puts [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), shift hold %.3f ns (TNS %.3f), %d slew, %d capacitance and %d fanout violators" \
    $title [dict get $values setup] [dict get $values setup_tns] [dict get $values hold] [dict get $values hold_tns] \
    [dict get $values shift_hold] [dict get $values shift_hold_tns] \
    [dict get $values slew] [dict get $values capacitance] [dict get $values fanout]]
}

# figures need a string redirect of their own, so they come ahead of the report file's
extract [file rootname $::env(OUTPUT)]_before.spef
set before [figures]
utl::teeFileBegin $::env(REPORTS)/10_eco.txt
print_figures "before the repair" $before
source flow/gating_report.tcl
set repair_setup [expr {[dict get $before setup] < $::env(SETUP_SLACK_MARGIN)}]
set repair_hold [expr {[dict get $before hold] < $::env(ECO_HOLD_MARGIN)}]
set repair_shift_hold [expr {[dict get $before shift_hold] < $::env(ECO_HOLD_MARGIN)}]
set repair_electrical [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]
utl::teeFileEnd

if {!$repair_setup && !$repair_hold && !$repair_shift_hold && !$repair_electrical} {
  utl::teeFileBegin $::env(REPORTS)/10_eco_after.txt
  puts "eco: nothing fails on the extracted routes, so the routed database stands unchanged"
  print_figures "after the repair" $before
  utl::teeFileEnd
  # The extraction drops the router's patches from the wires in memory, so the routed file stands as it is.
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}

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

utl::teeFileAppendBegin $::env(REPORTS)/10_eco.txt
remove_fillers
set before_cells [cell_states]
global_route -start_incremental

# The limits and hold keep a margin over the extraction's noise.
if {$repair_electrical} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
# Hold repair here takes only the endpoints close to failing. The new delay cells' nets have no
# parasitics until they are routed, so the repair sees their paths too fast: with a 0.1 ns margin a
# trial put 52 cells on 59 endpoints, and one path lost 0.29 ns of setup once they were routed.
if {$repair_hold} {
  repair_hold_at_srams -hold_margin $::env(ECO_HOLD_MARGIN)
}
# The shift misses lie on the paths between domains. Their repair keeps the functional case analysis
# and only adds the crossings' hold checks, so that each delay cell is weighed against the path's
# functional setup. Run in the shift case analysis, where the test inputs change which paths are
# active, the repair put two delay cells on an in-domain core path (to word_message[43]) whose
# functional setup then missed by 0.757 ns, and the stage stopped. The final comparison judges true
# shift hold in both directions.
if {$repair_shift_hold} {
  open_crossing_hold
  puts "eco: hold repair on the paths between domains that shift times"
  repair_hold_at_srams -hold_margin $::env(ECO_HOLD_MARGIN)
  close_crossing_hold
}

# Only new and resized cells move in the legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_states_of $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after_cells [cell_states]
set changed 0
dict for {name state} $after_cells {
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $state} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"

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

# buffers at the gates that the diodes leave over the limit
# A diode counts only for the piece of wire that it joins below the layer in question. A long Metal2
# run that the router reaches through Metal3 at both ends keeps its ratio however many diodes are
# added, so a strong buffer beside the gate ends that run on its own, larger input instead.
proc antenna_gate_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        error "eco: antenna violation outside a pin in $report"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $file
  return $pins
}

proc antenna_buffer_rounds {stage} {
  global buffers
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::env(ANTENNA_BUFFER_ROUNDS)} {incr round} {
    set report $::env(REPORTS)/10_eco_antenna_${stage}_$round.txt
    set violations [check_antennas -report_file $report]
    puts "eco: antenna buffer round $round after the $stage, $violations nets over the limit"
    if {$violations == 0} {
      break
    }
    set pins [antenna_gate_pins $report]
    if {![llength $pins]} {
      error "eco: $violations antenna violations but no gate pin in $report"
    }

    remove_fillers
    set before_cells [cell_states]
    global_route -start_incremental
    foreach name $pins {
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "eco: antenna pin $name is not one pin of the design"
      }
      set net [get_nets -of_objects $pin]
      # The database names carry no escapes, so the objects are mapped, not looked up by name.
      set wire [[sta::sta_to_db_net $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer_$buffers -net_name antenna_net_$buffers
      puts "eco: $::env(ANTENNA_BUFFER) antenna_buffer_$buffers ahead of [get_full_name $pin]"
      incr buffers
    }

    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_states_of $inst]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental

    detailed_route \
      -output_drc $::env(REPORTS)/10_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  }
}

set buffers 0
antenna_buffer_rounds diodes

# fanout after the diodes
# A diode's pin is a load, so the antenna rounds can take a net past the fanout limit. Those nets
# are split again and routed, and any antenna fault that brings is taken by buffers, not diodes.
proc fanout_violators {} {
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set text [utl::teeStringEnd]
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line] && ![string match */pad [lindex $line 0]] && [over_logic_fanout $line]} {
      incr count
    }
  }
  return $count
}

for {set round 1} {$round <= 2} {incr round} {
  set violators [fanout_violators]
  puts "eco: fanout round $round, $violators nets over the limit"
  if {$violators == 0} {
    break
  }
  remove_fillers
  set before_cells [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_states_of $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [llength $touched] cells added or resized for fanout"
  global_route -end_incremental

  detailed_route \
    -output_drc $::env(REPORTS)/10_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  antenna_buffer_rounds fanout_$round
}
puts "eco: $buffers antenna buffers"
check_antennas -report_file $::env(REPORTS)/10_eco_antenna.txt

# before and after on the same extraction
# A slack counts as worse when it falls below both zero and its value before, with 5 ps for the
# extraction's noise. Any new electrical violator counts as worse.
# The extraction drops the router's patches (min-area and spacing fixes) from the wires in memory,
# so the database is written ahead of it and kept only if nothing got worse.
write_db $::env(OUTPUT).new
extract [file rootname $::env(OUTPUT)]_after.spef
set after [figures]
utl::teeFileBegin $::env(REPORTS)/10_eco_after.txt
print_figures "before the repair" $before
print_figures "after the repair" $after
source flow/gating_report.tcl
set worse {}
foreach figure {setup setup_tns hold hold_tns shift_hold shift_hold_tns} {
  set floor [expr {min([dict get $before $figure], 0.0) - 0.005}]
  if {[dict get $after $figure] < $floor} {
    lappend worse $figure
  }
}
foreach figure {slew capacitance fanout} {
  if {[dict get $after $figure] > [dict get $before $figure]} {
    lappend worse $figure
  }
}
if {[llength $worse]} {
  puts "\nworst setup path at slow and hold path at fast after the repair"
  report_checks -path_delay max -corner slow -format full_clock_expanded
  report_checks -path_delay min -corner fast -format full_clock_expanded
}
utl::teeFileEnd
if {[llength $worse]} {
  file delete $::env(OUTPUT).new
  error "eco: the repair left $worse worse than the routed database, which stands; no database written"
}

file rename -force $::env(OUTPUT).new $::env(OUTPUT)
