# Scan shift mode of bonobo_iwf
set sdc_mode shift
set constraints [file dirname [info script]]

source [file join $constraints clocks.tcl]
source [file join $constraints rp3_rx.tcl]
source [file join $constraints rp3_tx.tcl]
source [file join $constraints cpri_rx.tcl]
source [file join $constraints cpri_tx.tcl]
source [file join $constraints spi_and_misc.tcl]

# Test inputs
# Shift holds test mode and scan enable high. The clocks run in phase here, so paths between
# domains are timed like any other and crossings.tcl is not read.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
