# Hold repair in scan shift
# Functional mode holds scan_en low, so the scan hops get their hold buffers here, on the shift constraints.
source flow/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The transmit pins' hold is set by their placed delay cells, which the repair must not touch.
set_false_path -hold -to [get_ports $::env(DESIGNED_HOLD_PORTS)]

# The flops' hold check on D holds in every state of SCE, so the paths that reach D across
# the line and core trees get their buffers here too. They cross asynchronous clocks in functional
# mode, where their bound is a core period.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min

write_db $::env(OUTPUT)
