# Antenna diodes at the SRAMs, global routing, and repair on its parasitics
source flow/load.tcl
source flow/sram_hold.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# antenna diodes at the SRAMs
# The SRAM abstracts carry no antenna figures, so nets across their edges can break the rule in the
# GDS while the router's own check passes. Every SRAM input and every gate that an SRAM drives gets a
# diode beside its pin.
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {iterm} {
  upvar block block diode diode diodes diodes
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block $diode antenna_sram_$diodes]
  # the SRAM pin nets are dont_touch for the repair, not for their diodes
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      add_diode $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "grt: $diodes antenna diodes at the SRAMs"
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
check_placement -verbose
global_connect

# The lower layers keep part of their capacity in reserve, because crowding them slows detailed routing.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeFileBegin $::env(REPORTS)/7_grt_congestion.txt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORTS)/7_grt_congestion.rpt -verbose
utl::teeFileEnd

# repair on the routes
# Setup reads worse on global-route parasitics than after the tree, so the repair runs again here
# with the test inputs held, and the changed nets are routed incrementally.
estimate_parasitics -global_routing
utl::teeFileBegin $::env(REPORTS)/7_grt_repair.txt
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Hold exception on the transmit pins, for the repair only: their output hold comes from the
# delay cells of each pin in output_delay, and they are timed against the forwarded clocks, which this
# two-corner session reads with slow clock latency at fast too. The repair would add buffers for a miss
# that sign-off, one corner at a time, does not see. Sign-off times these pins in full.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
# Sign-off reads slow with 12% more wire capacitance than these estimates, and the SRAM pins'
# slew and load limits are tight, so the limits and hold keep a margin here.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_hold_at_srams -hold_margin $::env(GRT_HOLD_MARGIN)
# Scan shift times hold on the paths between domains, which the tree's shift repair judged on placement
# estimates only. On the routes those at the RP3 receive crossing FIFO came to -0.042 ns, and the 47
# cells that the ECO stage then added there left the global grid over capacity. They are repaired here,
# with the functional case analysis and only the crossings' hold checks added, so that each cell is
# weighed against the path's functional setup, and are routed with the rest.
source flow/crossing_hold.tcl
set crossing_hold [crossing_hold_pairs]
open_crossing_hold
puts "grt: hold repair on the [expr {[llength $crossing_hold] / 2}] clock pairs between domains that shift times"
repair_hold_at_srams -hold_margin $::env(GRT_HOLD_MARGIN)
close_crossing_hold
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/7_grt_congestion_incremental.rpt

# antenna repair on the global routes
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd

write_db $::env(OUTPUT)

# timing on the routes, with the designed hold ports timed again
unset_path_exceptions -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]
estimate_parasitics -global_routing -spef_file [file rootname $::env(OUTPUT)].spef
utl::teeFileBegin $::env(REPORTS)/7_grt_timing.txt
source flow/timing_report.tcl
utl::teeFileEnd
