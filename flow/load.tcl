# Database, slow and fast corners, wire parasitics and the functional constraints

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT)
source flow/supplies.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
# Sign-off extracts one nominal set of parasitics and reads it with the capacitance unit scaled per
# corner (CAP_SCALE: 1.12 at slow, 0.88 at fast, the *C_UNIT line of its SPEF). The platform's wire
# estimates are scaled alike, so that every repair before routing sees the capacitance that sign-off
# will time: on unscaled estimates the first release build read its clock-gating checks +0.062 ns at
# global route and sign-off found -0.272 ns on the routed database.
proc scale_wire_rc {file scales} {
  set in [open $file r]
  set lines [split [read $in] "\n"]
  close $in
  set scaled 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command cap]} {
      continue
    }
    foreach {corner scale} $scales {
      regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}] -corner $corner" scaled_line
      eval $scaled_line
    }
    incr scaled
  }
  if {$scaled == 0} {
    error "load: no wire capacitance found in $file to scale"
  }
  puts "load: $scaled wire capacitances scaled per corner ($scales)"
}
scale_wire_rc $::env(PLATFORM_DIR)/setRC.tcl $::env(CAP_SCALE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# An SDC line that matches nothing is only a warning in the timer, so every message of the read fails the stage.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    puts "constraints: $line"
    set sdc_failed 1
  }
}
if {[info exists sdc_failed]} {
  error "constraints: $::env(SDC_FILE) does not read cleanly"
}
