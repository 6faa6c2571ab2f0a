# Spare cell groups for metal-only fixes, sourced by place.tcl between repair and legal placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# grid
# A tile's centre lies within half the tile's width plus half its height of every point of the
# tile. The group may sit up to the search window off the centre.
set window [expr {4 * $dbu}]
set columns $::env(SPARE_GRID)
set rows $::env(SPARE_GRID)
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
if {($tile_width + $tile_height) / 2 + $window > $::env(SPARE_DISTANCE) * $dbu} {
  error "spares: tiles of a $columns by $rows grid reach past SPARE_DISTANCE"
}
puts [format "spares: %d by %d groups, tiles of %.1f by %.1f um" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]

# pins of one group
# Active-low set and reset pins are tied high, every other input low, so the flops hold in reset
# with their clocks low. A tie cell drives no more than the kit's default fanout limit of 8.
set tie_fanout 8
set masters {}
set low_pins 0
set high_pins 0
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend masters $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getName] in {RESET_B SET_B}} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]

# group footprint, two rows
# Widest cells first, each into the row with less in it.
set cells {}
foreach master $masters {
  lappend cells [list [llength $cells] $master]
}
for {set index 0} {$index < $low_ties} {incr index} {
  lappend cells [list tielo$index $tie_low]
}
for {set index 0} {$index < $high_ties} {incr index} {
  lappend cells [list tiehi$index $tie_high]
}
set filled {0 0}
set layout {}
foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells] {
  set line [expr {[lindex $filled 1] < [lindex $filled 0] ? 1 : 0}]
  lappend layout [list {*}$cell $line [lindex $filled $line]]
  lset filled $line [expr {[lindex $filled $line] + [[lindex $cell 1] getWidth]}]
}
set footprint_width [expr {max([lindex $filled 0], [lindex $filled 1])}]
set footprint_height [expr {2 * $row_height}]
set group_area 0.0
foreach cell $cells {
  set master [lindex $cell 1]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# keep-outs: SRAMs with their halos, and the capture flops fixed at the pads
# The capture flops' hold at the receive pads rests on their short input wires, so no group is
# put among them.
set capture_clearance [expr {20 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } elseif {[$master isCore] && [$inst getPlacementStatus] eq "FIRM"} {
    lappend keepouts [list [expr {[$box xMin] - $capture_clearance}] [expr {[$box yMin] - $capture_clearance}] \
      [expr {[$box xMax] + $capture_clearance}] [expr {[$box yMax] + $capture_clearance}]]
  }
}

# row segments by height
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# cell area of the global placement in bins, to find free rows
set bin [expr {20 * $dbu}]
set occupied {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set box [$inst getBBox]
  dict lappend occupied "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc row_segment {segments y x0 x1} {
  if {[dict exists $segments $y]} {
    foreach segment [dict get $segments $y] {
      if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
        return $segment
      }
    }
  }
  return {}
}

# sites
# Each group goes to the least filled legal footprint whose centre lies within the window around
# its grid point, or, where a keep-out covers the point, in the nearest ring of that width that holds one.
set spare_cells {}
set spare_nets {}
set farthest 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set target_x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
    set target_y [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]
    set best {}
    for {set reach $window} {$best eq "" && $reach <= [$core dx] + [$core dy]} {incr reach $window} {
      foreach y [dict keys $segments] {
        set offset_y [expr {abs($y + $row_height - $target_y)}]
        if {$offset_y > $reach} {
          continue
        }
        set spread [expr {$reach - $offset_y}]
        for {set x [expr {$target_x - $spread}]} {$x <= $target_x + $spread} {incr x [expr {4 * $site_width}]} {
          set x0 [expr {$x - $footprint_width / 2}]
          set lower [row_segment $segments $y $x0 [expr {$x0 + $footprint_width}]]
          if {$lower eq ""} {
            continue
          }
          set x0 [expr {[lindex $lower 0] + (($x0 - [lindex $lower 0]) / $site_width) * $site_width}]
          set box [list $x0 $y [expr {$x0 + $footprint_width}] [expr {$y + $footprint_height}]]
          if {[row_segment $segments [expr {$y + $row_height}] $x0 [lindex $box 2]] eq ""} {
            continue
          }
          set blocked 0
          foreach keepout $keepouts {
            if {[overlap $box $keepout] > 0} {
              set blocked 1
              break
            }
          }
          if {$blocked} {
            continue
          }
          set used 0.0
          for {set i [expr {[lindex $box 0] / $bin - 1}]} {$i <= [lindex $box 2] / $bin} {incr i} {
            for {set j [expr {[lindex $box 1] / $bin - 1}]} {$j <= [lindex $box 3] / $bin} {incr j} {
              if {[dict exists $occupied "$i $j"]} {
                foreach other [dict get $occupied "$i $j"] {
                  set used [expr {$used + [overlap $box $other]}]
                }
              }
            }
          }
          set distance [expr {abs($x0 + $footprint_width / 2 - $target_x) + $offset_y}]
          if {$best eq "" || $used < [lindex $best 0] || ($used == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $used $distance $x0 $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free rows for group $column $row"
    }
    lassign $best used distance x0 y
    set farthest [expr {max($farthest, $distance)}]

    # cells, ties and their nets
    set group spare_${column}_${row}
    set members {}
    foreach cell $layout {
      lassign $cell label master line offset
      set y_line [expr {$y + $line * $row_height}]
      set inst [odb::dbInst_create $block $master ${group}_$label]
      $inst setOrient [lindex [row_segment $segments $y_line $x0 [expr {$x0 + 1}]] 2]
      $inst setLocation [expr {$x0 + $offset}] $y_line
      $inst setPlacementStatus PLACED
      dict set members $label $inst
    }

    # tie nets, every output left open
    # A net named like its instance stops Verilator in the scan shift simulation.
    set nets {}
    foreach label [dict keys $members tie*] {
      set net [odb::dbNet_create $block ${group}_[string map {tielo low tiehi high} $label]]
      [[dict get $members $label] findITerm [expr {[string match tielo* $label] ? "L_LO" : "L_HI"}]] connect $net
      dict set nets $label $net
    }
    set loads {tielo 0 tiehi 0}
    foreach index [lsort -integer [dict keys $members {[0-9]*}]] {
      foreach iterm [[dict get $members $index] getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set tie [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? "tiehi" : "tielo"}]
        $iterm connect [dict get $nets $tie[expr {[dict get $loads $tie] / $tie_fanout}]]
        dict incr loads $tie
      }
    }
    lappend spare_cells {*}[dict values $members]
    lappend spare_nets {*}[dict values $nets]
    puts [format "spares: %s at (%.1f, %.1f) um, %.0f um from its grid point, %.0f um2 of cells under it" $group \
      [expr {($x0 + $footprint_width / 2.0) / $dbu}] [expr {($y + $row_height) / double($dbu)}] \
      [expr {$distance / double($dbu)}] [expr {$used / ($dbu * double($dbu))}]]
  }
}

# dont_touch keeps the repairs off the groups. It comes after the supply connections, which
# global_connect skips on a dont_touch cell (ODB-0383). The flops take it too, because cts.tcl
# gives the tree builder only clock nets as roots and never reaches their tied clock pins. The
# database refuses to connect, disconnect or remove a pin of a dont_touch cell or net, so a
# metal-only fix clears the mark on the spares and tie nets that it uses.
global_connect
foreach object [concat $spare_cells $spare_nets] {
  $object setDoNotTouch 1
}

set groups [expr {$columns * $rows}]
puts [format "spares: %d groups, %d cells, each group %s, %d tielo and %d tiehi, %.1f um2; %.0f um2 in all, %.2f%% of %.0f um2 of standard cells; farthest move %.0f um" \
  $groups [llength $spare_cells] $::env(SPARE_CELLS) $low_ties $high_ties $group_area [expr {$groups * $group_area}] \
  [expr {100 * $groups * $group_area / $cell_area}] $cell_area [expr {$farthest / double($dbu)}]]
