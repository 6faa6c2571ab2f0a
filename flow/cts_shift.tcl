# Hold repair in scan shift
# Functional mode holds scan_en low, so the scan hops get their hold buffers here, on the shift constraints.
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

# The flops' hold check on D holds in every state of SCE, so the paths that reach D across
# the line and core trees get their buffers here too. They cross asynchronous clocks in functional
# mode, where their bound is a core period.
estimate_parasitics -placement
report_worst_slack -min
repair_hold_at_srams -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

write_db $::env(OUTPUT)
