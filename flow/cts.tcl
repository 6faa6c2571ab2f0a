# Clock trees
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# forwarded clocks
# Each forwarded clock pad hangs on its reference pad's net and must stay there, pad to pad.
set forwarded {}
foreach port $::env(FORWARDED_CLOCKS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      lappend forwarded [$pad findITerm c2p] [[$pad findITerm c2p] getNet]
    }
  }
}
if {[llength $forwarded] != 2 * [llength $::env(FORWARDED_CLOCKS)]} {
  error "cts: forwarded clock pads not found"
}

# SRAM clock pins off their nets
# The tree builder gives macros a branch of their own that arrives well ahead of the flops.
# We take the SRAM clock pins off before the tree and hang each on a leaf of its own net's tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# die-wide clock gates
# A gate whose registers span the die gets its own tree across the die. We move it to its sinks' centre
# and, once the trees are built, feed it from the core trunk, so that the die is not crossed twice.
set trunk_gates {}
foreach name $::env(CTS_TRUNK_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  lappend trunk_gates $gate [[$gate findITerm CLK] getNet]
}

# tree
# The kit's fanout limit of 8 binds the clock nets too, so every leaf cluster stays at 8 or under.
# The tree gets no non-default rule, because timing repair after the tree can stop on one (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none

# forwarded clocks back on their reference nets
foreach {iterm net} $forwarded {
  if {[$iterm getNet] ne $net} {
    puts "cts: [[$iterm getInst] getName] moved back onto [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
}

# die-wide clock gates onto the trunk
foreach {gate net} $trunk_gates {
  set root [$block findInst clkbuf_0_[$net getName]]
  if {$root eq "NULL"} {
    error "cts: no tree root on [$net getName]"
  }
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect [[$root findITerm A] getNet]
  puts "cts: [$gate getName] on [[[$root findITerm A] getNet] getName]"
}

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the nearest leaf buffer that drives flops of its own net's tree, on that
# buffer's input net, so that it sees the flops' arrival while no leaf grows past eight loads.
proc tree_leaf_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set flops 0
    foreach load [[$output getNet] getITerms] {
      if {[string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend buffers $inst
    }
    lappend buffers {*}[tree_leaf_buffers [$output getNet]]
  }
  return $buffers
}

set dbu [$block getDbUnitsPerMicron]
set count 0
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach buffer [tree_leaf_buffers $net] {
    set parent [[$buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  if {$best ne ""} {
    lassign $best distance buffer
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_sram_$count]
    set leaf [odb::dbNet_create $block clknet_sram_$count]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $leaf
    $iterm connect $leaf
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "cts: %s/%s on a copy of %s, which stands %.0f um from the pin" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [expr {$distance / double($dbu)}]]
    incr count
    continue
  }

  # every parent is full, so the pin joins the nearest leaf that has room
  foreach buffer [tree_leaf_buffers $net] {
    set leaf [[$buffer findITerm X] getNet]
    if {[llength [$leaf getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best distance leaf
  $iterm connect $leaf
  puts [format "cts: %s/%s on %s, whose driver stands %.0f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}

# clock fanout
# The tree builder can leave up to 16 loads on a register tree's root. Each such driver gets a
# copy beside it on the same input, and the copy takes the loads on the far side of their middle.
set split 0
foreach net [$block getNets] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE) || $driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ordered [list $x $y $iterm]
  }
  lassign [$driver getLocation] x y
  set index [expr {[llength $ordered] / 2}]
  set xs [lsort -integer [lmap item $ordered {lindex $item 0}]]
  set ys [lsort -integer [lmap item $ordered {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $ordered]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
  set half [odb::dbNet_create $block clknet_split_$split]
  $half setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $half
  foreach item [lrange $ordered $index end] {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $half
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "cts: [$net getName] split, [llength $loads] loads"
  incr split
}

# legal placement of the tree
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
