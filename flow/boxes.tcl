# Boxes of the die, core, cells, SRAMs, pads, blockages and top straps, for flow/picture.py
proc box_line {kind box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc write_boxes {path straps} {
  set block [ord::get_db_block]
  set boxes [open $path w]
  puts $boxes [box_line die [$block getDieArea]]
  puts $boxes [box_line core [$block getCoreArea]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[$master isPad] || [$master isCover]} {
      set kind pad
    } elseif {[$master isFiller]} {
      continue
    } else {
      set kind cell
    }
    puts $boxes [box_line $kind [$inst getBBox]]
  }
  foreach blockage [$block getBlockages] {
    puts $boxes [box_line blockage [$blockage getBBox]]
  }
  if {$straps} {
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [string match TopMetal* [[$shape getTechLayer] getName]]} {
            puts $boxes [box_line strap $shape]
          }
        }
      }
    }
  }
  close $boxes
}
