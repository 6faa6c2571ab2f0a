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

# The detailed router also takes up release 1.2 nets beside the new ones and routes them again, and
# in trials one of them came out over the antenna limit, where jumpers found nothing to mend. So a
# copy of every other net's wire is kept: a net that is over the limit after routing gets its
# release 1.2 wire back and is held there as special wiring, which the router takes as fixed, while
# it routes its neighbours again; then it becomes an ordinary net again. Holding every net at once
# left 15 to 17 Metal2 shorts and spacing errors at the new nets' pins after 64 rounds.
set touched [dict create]
foreach name $names {
  dict set touched $name 1
}
set saved [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set saved [$net getName] $copy
}
puts "route_eco: [dict size $saved] other wires kept"

proc hold_net {net copy} {
  set current [$net getWire]
  if {$current ne "NULL"} {
    odb::dbWire_destroy $current
  }
  $copy attach $net
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $copy
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  $copy detach
  # its guides would be read as work to do for a special net
  $net clearGuides
  $net setSpecial
}
proc release_net {net copy} {
  $net destroySWires
  $net clearSpecial
  $copy attach $net
}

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

# A rerouted net can break an antenna rule again. A diode would be a new cell, so a new net over the
# limit is routed again with layer jumpers alone, and a release 1.2 net gets its own wire back (above).
# The stage stops if any net is left over the limit.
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
set held {}
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/2_route_antenna_$round.txt]
  puts "route_eco: antenna round $round, $violations nets over the limit"
  if {$violations == 0 || $round > $::env(ANTENNA_ROUNDS)} {
    break
  }
  set new_nets {}
  foreach name [antenna_nets $::env(REPORTS)/2_route_antenna_$round.txt] {
    if {[dict exists $saved $name]} {
      hold_net [$block findNet $name] [dict get $saved $name]
      lappend held $name
      puts "route_eco: $name gets its release 1.2 wire back and is held"
    } else {
      lappend new_nets $name
    }
  }
  if {[llength $new_nets] > 0} {
    global_route -start_incremental
    foreach name $new_nets {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  }
  detailed_route \
    -output_drc $::env(REPORTS)/2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
}
foreach name $held {
  release_net [$block findNet $name] [dict get $saved $name]
  dict unset saved $name
}
dict for {name copy} $saved {
  odb::dbWire_destroy $copy
}
# The router does not see every conflict with a special net (a held wire that ran along a new net's
# pin was shorted to it in a trial), so once the held nets are ordinary again it runs once more and
# mends what it now finds, and the antenna rule is judged on that.
if {[llength $held] > 0} {
  detailed_route \
    -output_drc $::env(REPORTS)/2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  set violations [check_antennas -report_file $::env(REPORTS)/2_route_antenna.txt]
  puts "route_eco: $violations nets over the antenna limit with [llength $held] held nets ordinary again"
}
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT)]_antenna.odb
  error "route_eco: $violations nets over the antenna limit, database kept as [file rootname $::env(OUTPUT)]_antenna.odb"
}
write_db $::env(OUTPUT)
