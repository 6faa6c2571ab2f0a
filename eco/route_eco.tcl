# Routing of the nets that the ECO netlist step touched, on the release 1.2 routes
# No cell moves and no filler comes out, so the base layers stay as they were.
source flow/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An SRAM's supply pins run upright on Metal4 over its whole area, but the global router still
# finds capacity there, and the new nets sent across it met only shorts with those pins in the
# detailed route. Metal4 over each SRAM is blocked while the ECO routes, and given back after.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

utl::teeFileBegin $::env(REPORTS)/2_route.txt
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_eco: [llength $names] nets to route, $destroyed old wires removed"

# A whole global route gives every net its guides; the detailed router keeps the wires that exist
# and routes the nets that have none. The incremental global route sent the new nets straight across
# the SRAMs, blockage or not.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORTS)/2_route_congestion.rpt

utl::teeFileEnd

detailed_route \
  -output_drc $::env(REPORTS)/2_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
global_connect
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# A rerouted net can break an antenna rule again. A diode would be a new cell, so the nets over the
# limit are routed again with layer jumpers alone, and the stage stops if any is left.
proc antenna_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return $names
}
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/2_route_antenna_$round.txt]
  puts "route_eco: antenna round $round, $violations nets over the limit"
  if {$violations == 0 || $round > $::env(ANTENNA_ROUNDS)} {
    break
  }
  global_route -start_incremental
  foreach name [antenna_nets $::env(REPORTS)/2_route_antenna_$round.txt] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -output_drc $::env(REPORTS)/2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
}
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT)]_antenna.odb
  error "route_eco: $violations nets over the antenna limit, database kept as [file rootname $::env(OUTPUT)]_antenna.odb"
}
write_db $::env(OUTPUT)
