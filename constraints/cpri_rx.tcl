# CPRI receive: SDR on the rising edge of cpri_rx_clk, figures at the pins
set cpri_rx_inputs [get_ports {cpri_rx_data[*] cpri_rx_k}]

set_driving_cell -lib_cell $board_driver -pin X $cpri_rx_inputs
set_input_delay -clock cpri_rx_clk -max 6.5 $cpri_rx_inputs
set_input_delay -clock cpri_rx_clk -min 1.0 $cpri_rx_inputs
