# Hold path ends and the figures behind them at one corner in one mode, for hold_report.py
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT)
source flow/supplies.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1

# A constraint that matches nothing is only a warning in the timer, so any message fails the session.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    error "hold paths: $::env(SDC_FILE) does not read cleanly: $line"
  }
}

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set out [open $::env(OUTPUT) w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc ref_of {pin} {
  set cell [instance_of $pin]
  if {$cell eq ""} {
    return port
  }
  return [get_property $cell ref_name]
}

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pad_on {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [string match sg13g2_IOPad* [ref_of $pin]]} {
      return [instance_of $pin]
    }
  }
  error "hold paths: no pad cell on the path to [get_full_name [get_property $path endpoint]]"
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# every hold path end, one path per endpoint
set sram_launch {}
set receive {}
set transmit {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set end_ref [ref_of $end]
  set start_ref [ref_of $start]
  puts $out [format "path %.4f %s %s %s %s %s %s %s" [get_property $path slack] \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] \
    [get_full_name $end] $end_ref [expr {$end_ref eq "port" ? "-" : [get_property $end lib_pin_name]}] \
    [get_full_name $start] $start_ref]
  if {[string match RM_IHPSG13_* $end_ref] && $start_ref ne "port"} {
    set key "[get_full_name [instance_of $end]] [string index [get_property $end lib_pin_name] 0] [get_full_name [instance_of $start]]"
    dict set sram_launch $key [instance_of $start]
  }
  if {$start_ref eq "port" && $end_ref ne "port"} {
    lappend receive [list $start [instance_of $end] [pad_on $path]]
  }
  if {$end_ref eq "port" && $start_ref ne "port"} {
    set chain_in ""
    set chain_out ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match *g_stage*u_cell/A [get_full_name $pin]] && $chain_in eq ""} {
        set chain_in [get_property $point arrival]
      }
      if {[string match *g_stage*u_cell/X [get_full_name $pin]]} {
        set chain_out [get_property $point arrival]
      }
    }
    set chain_delay [expr {$chain_in eq "" || $chain_out eq "" ? "none" : [format %.4f [expr {$chain_out - $chain_in}]]}]
    lappend transmit [list $end [instance_of $start] [pad_on $path] $chain_delay]
  }
}

# Clock arrivals are taken without the derates, so that they compare the trees alone.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

# SRAM clock pins and the registers that launch into their inputs
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
    puts $out [format "sram_clock %s %s %.4f" [get_full_name $cell] [get_property $pin lib_pin_name] \
      [get_property $pin arrival_max_rise]]
  }
}
dict for {key cell} $sram_launch {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *CLK"]
  if {[llength $pin] == 1} {
    puts $out [format "sram_launch %s %.4f" $key [get_property $pin arrival_max_rise]]
  }
}

# line pads against their capture and launch registers
foreach item $receive {
  lassign $item port cell pad
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *CLK"]
  set arrival [expr {[llength $clock_pin] == 1 ? [format %.4f [get_property $clock_pin arrival_max_rise]] : "none"}]
  puts $out [format "receive %s %s %.1f %s" [get_full_name $port] [get_full_name $cell] [distance $pad $cell] $arrival]
}
foreach item $transmit {
  lassign $item port cell pad chain_delay
  puts $out [format "transmit %s %s %.1f %s" [get_full_name $port] [get_full_name $cell] [distance $pad $cell] $chain_delay]
}
puts $out "lockups [llength [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" *]]"
puts $out end
close $out
