# Clock sink arrivals and transmit pin slack at one corner, for clock_report.py
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT)
source flow/supplies.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set out [open $::env(OUTPUT) w]

# transmit pins against the forwarded clocks, with the constraints' derates
foreach port [get_ports $::env(DESIGNED_HOLD_PORTS)] {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $port]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $out [format "port %s %s %.4f %s" [get_full_name $port] $delay [get_property $path slack] \
        [get_name [get_property $path endpoint_clock]]]
    } else {
      puts $out "port [get_full_name $port] $delay none"
    }
  }
}

# clock sinks, traced from each clock port through pads, buffers, inverters and clock gates
# Arrivals are taken without the derates, so that skew is the tree's own.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
proc trace {clock net depth} {
  if {$depth > 64} {
    error "clock_arrivals: $clock loops"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    set kind ""
    set onward {}
    if {[regexp {^sg13g2_s?dfrbp} $master] && $name eq "CLK"} {
      # scan flops, and the plain spare flops that a metal fix may put on a tree
      set kind flop
    } elseif {[string match sg13g2_dllrq* $master] && $name eq "GATE_N"} {
      set kind latch
    } elseif {[string match RM_IHPSG13_* $master] && [regexp {^[AB]_CLK$} $name]} {
      set kind sram
    } elseif {[string match sg13g2_slgcp* $master] && $name eq "CLK"} {
      set kind gate
      set onward GCLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $master]} {
      set onward [expr {[string match sg13g2_IOPadIn $master] ? "p2c" : "Y X"}]
    } elseif {$master eq "bondpad_70x70" || $master eq "sg13g2_antennanp"} {
      # bond pads and antenna diodes load the clock but take no edge
      continue
    } elseif {[string match sg13g2_IOPadOut* $master] && $name eq "c2p"} {
      puts $::out [format "forwarded %s %s %.4f" $clock [get_full_name $cell] [get_property $pin arrival_max_rise]]
      continue
    } else {
      error "clock_arrivals: $clock reaches [get_full_name $pin] ($master)"
    }
    if {$kind ne ""} {
      puts $::out [format "sink %s %s %.4f %.4f %s" $clock $kind [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_full_name $pin]]
    }
    foreach output $onward {
      set next [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $output"]
      if {[llength $next]} {
        set next_net [get_nets -quiet -of_objects $next]
        if {[llength $next_net]} {
          trace $clock $next_net [expr {$depth + 1}]
        }
      }
    }
  }
}
foreach clock $::env(CLOCKS) {
  trace $clock [get_nets $clock] 0
}
close $out
