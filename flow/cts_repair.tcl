# Timing repair after the tree and legal placement
source flow/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The transmit pins' hold is set by their placed delay cells, which the repair must not touch.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]

# setup at slow, hold at fast
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legal placement
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
