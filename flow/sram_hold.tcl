# Hold repair that keeps each SRAM input's driver at its pin
# The short nets from the pin drivers are dont_touch, so the repair cannot reach the SRAM inputs
# through them. They are freed for the repair, and any delay cells that it puts between a pin
# driver and its pin are then moved ahead of the driver, so that the driver stays beside the pin.
proc sram_input_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_in_buf_* [$inst getName]]} {
      lappend nets $inst
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_pin_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

proc repair_hold_at_srams {args} {
  # the SRAM pins reached from each pin driver before the repair
  set pins {}
  foreach buffer [sram_input_nets] {
    set net [[$buffer findITerm X] getNet]
    set pin [sram_pin_of $net]
    if {$pin eq "NULL"} {
      error "sram hold: [$buffer getName] drives no SRAM pin"
    }
    lappend pins $buffer $pin
    $net setDoNotTouch 0
  }

  repair_timing -hold {*}$args

  set moved 0
  foreach {buffer pin} $pins {
    set pin_net [$pin getNet]
    set chain {}
    set cell [driver_of $pin_net]
    while {$cell ne $buffer} {
      if {$cell eq "NULL" || [llength $chain] > 20} {
        error "sram hold: no path from [$buffer getName] to [[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
      lappend chain $cell
      set cell [driver_of [[$cell findITerm A] getNet]]
    }
    if {[llength $chain]} {
      # buffer -> first -> ... -> last -> pin becomes first -> ... -> last -> buffer -> pin
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      set first [lindex $chain end]
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      [$first findITerm A] disconnect
      [$first findITerm A] connect $input
      $pin disconnect
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $output
      $pin connect $output
      incr moved [llength $chain]
    }
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
  puts "sram hold: $moved delay cells moved ahead of the SRAM pin drivers"
}
