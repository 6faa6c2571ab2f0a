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

# synchronizer pairs
# Each first stage must feed its second stage alone and close by. The timing-driven placer pulls the
# first stage to its line-side driver and the second to its core-side loads, and its repair then
# buffers the net between them (600 um apart, with a buffer, on 65a5731). So that net is held from
# the repair during the placement, the first stage is then moved beside its second, and the detailed
# placement legalizes it.
set sync_pairs {}
foreach inst [$block getInsts] {
  if {![string match *.stage1_q* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "global_place: synchronizer first stage [$inst getName] feeds [llength $loads] flops, not one"
  }
  $net setDoNotTouch 1
  lappend sync_pairs [list $inst [lindex $loads 0] $net]
}

set options [list -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_GLOBAL) -pad_right $::env(CELL_PAD_GLOBAL)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options
global_connect

set moved 0
set farthest 0.0
foreach pair $sync_pairs {
  lassign $pair first second net
  $net setDoNotTouch 0
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
  if {[$first getPlacementStatus] eq "PLACED"} {
    $first setLocation [expr {$x2 + [[$second getMaster] getWidth]}] $y2
    incr moved
  }
}
puts [format "global_place: %d synchronizer first stages moved beside their second stages, the farthest from %.0f um" $moved $farthest]

write_db $::env(OUTPUT)
