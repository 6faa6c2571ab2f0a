# Functional mode of bonobo_iwf
set sdc_mode func
set constraints [file dirname [info script]]

source [file join $constraints clocks.tcl]
source [file join $constraints rp3_rx.tcl]
source [file join $constraints rp3_tx.tcl]
source [file join $constraints cpri_rx.tcl]
source [file join $constraints cpri_tx.tcl]
source [file join $constraints spi_and_misc.tcl]
source [file join $constraints crossings.tcl]

# Test inputs
# Functional mode holds both test inputs low, in the flow as in sign-off. Shift mode
# has its own file, and its hold repair is a pass of its own on shift.sdc.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
