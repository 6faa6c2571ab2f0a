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

set options [list -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_GLOBAL) -pad_right $::env(CELL_PAD_GLOBAL)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options
global_connect

write_db $::env(OUTPUT)
