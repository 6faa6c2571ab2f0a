# Functional constraints without the RP3 receive budgets, so the receive pins of that line have no hold path
set sdc_mode func
foreach part {clocks rp3_tx cpri_rx cpri_tx spi_and_misc crossings} {
  source constraints/$part.tcl
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
