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
# Sign-off holds both test inputs low. The flow reads this file without SIGNOFF_MODE and leaves
# them free, so that placement and repair also see the scan and test-mux paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow the test inputs are static pins with no clock, so their paths get the bound of the other asynchronous inputs.
  set_max_delay -ignore_clock_latency $period(core_clk) -from [get_ports {test_mode scan_en}]
  # Their arrival against any clock edge is unknown, so no hold check applies to them.
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}
