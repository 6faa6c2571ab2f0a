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

# enable nets
# The gate copies multiply the fanout of every enable and of scan_en, which repair_design buffers here.
# It passes over nets under case analysis, so the test inputs are freed for it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# tree roots
# Every clock gate and level buffer now sits among its own loads, so only the nets ahead of them get a tree.
proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}
set roots {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [lsearch -exact {CLK GATE_N A_CLK B_CLK} $pin] < 0} {
      continue
    }
    if {$pin eq "CLK" && ![is_clock_gate $inst] && ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ([is_clock_gate [$driver getInst]] || [regexp {^clkbuf_(level|gate)_} [[$driver getInst] getName]])} {
      continue
    }
    dict set roots [$net getName] $net
  }
}
puts "cts: tree roots [dict keys $roots]"

# SRAM clock pins off the roots
# The tree builder gives macros a branch of their own that arrives well ahead of the flops.
# We take the SRAM clock pins on the roots off before the tree and hang each on a leaf of its own
# net's tree after it. Those behind a clock gate stay with the gate.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
        && [dict exists $roots [[$iterm getNet] getName]]} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# tree
# The kit's fanout limit of 8 binds the clock nets too, so every leaf cluster stays at 8 or under.
# The tree gets no non-default rule, because timing repair after the tree can stop on one (ODB-0445).
clock_tree_synthesis \
  -clk_nets [dict keys $roots] \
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

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the nearest leaf buffer that drives flops or gates of its own net's tree, on that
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
    set registers 0
    foreach load [[$output getNet] getITerms] {
      if {[regexp {^sg13g2_(sdfrbp|slgcp)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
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

source flow/sram_pins.tcl

# legal placement of the tree
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
