# Configuration port, reset, interrupt and test inputs
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set host_outputs [get_ports {spi_miso irq}]

set_driving_cell -lib_cell $board_driver -pin X $async_inputs
set_driving_cell -lib_cell $board_driver -pin X [get_ports {test_mode scan_en}]
set_load 10.0 $host_outputs

# The SPI pins and rst_n have no clock and are synchronized where they are used, so every path from them is held to one core period.
set_max_delay -ignore_clock_latency $period(core_clk) -from $async_inputs
# Their arrival against any clock edge is unknown, so no hold check applies to them.
set_false_path -hold -from $async_inputs

# spi_miso changes at most three core cycles after a falling SCLK edge and must be valid 45 ns after it, so its register-to-pin path gets 15 ns. irq has no pin budget and gets the same.
set_max_delay 15.0 -to $host_outputs
