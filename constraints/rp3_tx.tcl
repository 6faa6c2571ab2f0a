# RP3 transmit: data against the forwarded clock at its pin, 10 pF board loads
set rp3_tx_outputs [get_ports {rp3_tx_data[*] rp3_tx_k}]

set_load 10.0 $rp3_tx_outputs
set_load 10.0 [get_ports rp3_tx_fwd_clk]
set_output_delay -clock rp3_tx_fwd_clk -max 5.9 $rp3_tx_outputs
set_output_delay -clock rp3_tx_fwd_clk -min -1.0 $rp3_tx_outputs
