# Hold repair in scan shift
# Functional mode holds scan_en low, so the scan hops get their hold buffers here, on the shift constraints.
source flow/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# repair scope
# A scan flop captures SCD in shift, and its D pin has a hold check in every state of SCE. The D paths
# between the line and core trees miss hold by up to the trees' difference, and no buffer there would
# change what is shifted, so this repair leaves the D pins out.
set data_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *]] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend data_pins $pin
  }
}
set_false_path -hold -to $data_pins
# The transmit pins' hold is set by their placed delay cells, which the repair must not touch.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

write_db $::env(OUTPUT)
