# Global placement
source flow/load.tcl

# fixed structure
# The transmit delay cells set the output hold, and the pad nets must stay one wire from port to pad.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *g_stage*u_cell [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
# A synchronizer's first stage must drive its second stage alone, so the placer's timing repair may
# not buffer that net. Scan stitching connects to it afterwards, so the hold ends with the placement.
set synchronizer_nets {}
foreach inst [$block getInsts] {
  if {[string match *.stage1_q* [$inst getName]]} {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
      [$output getNet] setDoNotTouch 1
      lappend synchronizer_nets [$output getNet]
    }
  }
}

# receive capture flops at their pads
# The 1.0 ns input minimum is a fast-corner hold path, so each capture flop is fixed in the core's
# first rows level with its pad before the rest of the logic is placed around it.
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set inset [expr {round($::env(CAPTURE_INSET) * [$block getDbUnitsPerMicron])}]
foreach port [get_ports $::env(CAPTURE_PORTS)] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pad_output ""
  foreach iterm [[$bterm getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
      set pad [$iterm getInst]
      set pad_output $output
    }
  }
  if {$pad_output eq ""} {
    error "global_place: no input pad on [get_full_name $port]"
  }
  set flops {}
  foreach iterm [[$pad_output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] != 1} {
    error "global_place: [get_full_name $port] reaches [llength $flops] capture flops, not one"
  }
  set flop [lindex $flops 0]

  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  if {$pad_x < [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
    set y [expr {$pad_y - $height / 2}]
  } elseif {$pad_x > [$core xMax]} {
    set x [expr {[$core xMax] - $inset - $width}]
    set y [expr {$pad_y - $height / 2}]
  } elseif {$pad_y < [$core yMin]} {
    set x [expr {$pad_x - $width / 2}]
    set y [expr {[$core yMin] + $inset}]
  } else {
    set x [expr {$pad_x - $width / 2}]
    set y [expr {[$core yMax] - $inset - $height}]
  }

  set placed 0
  foreach row $rows {
    set row_box [$row getBBox]
    if {$y >= [$row_box yMin] && $y < [$row_box yMax] && $x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$row_box yMin]
      $flop setPlacementStatus FIRM
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "global_place: no row for the capture flop of [get_full_name $port]"
  }
  lassign [$flop getLocation] x y
  set distance [expr {(abs($x + $width / 2 - $pad_x) + abs($y + $height / 2 - $pad_y)) / double([$block getDbUnitsPerMicron])}]
  puts [format "global_place: %s captured by %s, %.0f um from its pad" [get_full_name $port] [$flop getName] $distance]
}

# receive line domains beside their clock pads
# The receive trees must reach every flop within 0.85 ns at fast and 0.5 ns of skew. Left to the placer,
# the write side of each receive FIFO drifted up to 1,180 um from its clock pad towards the readers, so
# the framer and FIFO write-side flops are set out on a grid in a box beside the clock pad and held
# there while the rest is placed around them. The detailed placer may move them afterwards.
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach {clock_port patterns} $::env(LINE_REGIONS) {
  set pad ""
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "global_place: no input pad on $clock_port"
  }
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    foreach pattern [split $patterns ,] {
      if {[string match $pattern [$inst getName]]} {
        lappend members [list [$inst getName] $inst]
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "global_place: no instance matches the region of $clock_port"
  }

  # box beside the pad, LINE_REGION_DEPTH into the core
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set depth [expr {round($::env(LINE_REGION_DEPTH) * $dbu)}]
  set length [expr {round($area / ($::env(LINE_REGION_DENSITY) * $depth))}]
  set skip [expr {round(2 * $::env(CAPTURE_INSET) * $dbu)}]
  if {$pad_x < [$core xMin] || $pad_x > [$core xMax]} {
    set low [expr {max([$core yMin], min([$core yMax] - $length, $pad_y - $length / 2))}]
    set high [expr {min([$core yMax], $low + $length)}]
    if {$pad_x < [$core xMin]} {
      lassign [list [expr {[$core xMin] + $skip}] $low [expr {[$core xMin] + $depth}] $high] x0 y0 x1 y1
    } else {
      lassign [list [expr {[$core xMax] - $depth}] $low [expr {[$core xMax] - $skip}] $high] x0 y0 x1 y1
    }
  } else {
    set low [expr {max([$core xMin], min([$core xMax] - $length, $pad_x - $length / 2))}]
    set high [expr {min([$core xMax], $low + $length)}]
    if {$pad_y < [$core yMin]} {
      lassign [list $low [expr {[$core yMin] + $skip}] $high [expr {[$core yMin] + $depth}]] x0 y0 x1 y1
    } else {
      lassign [list $low [expr {[$core yMax] - $depth}] $high [expr {[$core yMax] - $skip}]] x0 y0 x1 y1
    }
  }

  # members in name order, so that the bits of one FIFO entry lie together, on an even grid
  set members [lsort -index 0 $members]
  set count [llength $members]
  set columns [expr {max(1, round(sqrt(double($count) * ($x1 - $x0) / ($y1 - $y0))))}]
  set lines [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach member $members {
    set inst [lindex $member 1]
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns}]
    set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / double($columns))}]
    set y [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / double($lines))}]
    set placed 0
    foreach row $rows {
      set row_box [$row getBBox]
      if {$y >= [$row_box yMin] && $y < [$row_box yMax]} {
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "global_place: no row at [expr {$y / double($dbu)}] um for [$inst getName]"
    }
    incr index
  }
  puts [format "global_place: %d flops of %s held in %.0f x %.0f um beside its pad" $count $clock_port \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

set options [list -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_GLOBAL) -pad_right $::env(CELL_PAD_GLOBAL)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net $synchronizer_nets {
  $net setDoNotTouch 0
}
global_connect

write_db $::env(OUTPUT)
