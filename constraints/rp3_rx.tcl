# RP3 receive: SDR on the rising edge of rp3_rx_clk, figures at the pins
set rp3_rx_inputs [get_ports {rp3_rx_data[*] rp3_rx_k}]

set_driving_cell -lib_cell $board_driver -pin X $rp3_rx_inputs
set_input_delay -clock rp3_rx_clk -max 5.2 $rp3_rx_inputs
set_input_delay -clock rp3_rx_clk -min 1.0 $rp3_rx_inputs
