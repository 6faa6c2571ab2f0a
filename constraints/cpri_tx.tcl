# CPRI transmit: data against the forwarded clock at its pin, 10 pF board loads
set cpri_tx_outputs [get_ports {cpri_tx_data[*] cpri_tx_k}]

set_load 10.0 $cpri_tx_outputs
set_load 10.0 [get_ports cpri_tx_fwd_clk]
set_output_delay -clock cpri_tx_fwd_clk -max 7.3 $cpri_tx_outputs
set_output_delay -clock cpri_tx_fwd_clk -min -1.0 $cpri_tx_outputs
