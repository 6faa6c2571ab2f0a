# Timing repair after the tree and legal placement
source flow/load.tcl
source flow/sram_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Hold exception on the transmit pins, for the repair only: their output hold comes from the
# delay cells of each pin in output_delay, and they are timed against the forwarded clocks, which this
# two-corner session reads with slow clock latency at fast too. The repair would add buffers for a miss
# that sign-off, one corner at a time, does not see. Sign-off times these pins in full.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]

# setup at slow, hold at fast
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_hold_at_srams -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legal placement
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
