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
