# Clocks of both modes, by sdc_mode

# Periods
if {$sdc_mode eq "func"} {
  array set period {
    core_clk    7.2338
    rp3_rx_clk  13.0208
    rp3_tx_clk  13.0208
    cpri_rx_clk 16.2760
    cpri_tx_clk 16.2760
  }
  array set setup_uncertainty {
    core_clk    0.2170
    rp3_rx_clk  0.3906
    rp3_tx_clk  0.3906
    cpri_rx_clk 0.4883
    cpri_tx_clk 0.4883
  }
} else {
  array set period {
    core_clk    50.0
    rp3_rx_clk  50.0
    rp3_tx_clk  50.0
    cpri_rx_clk 50.0
    cpri_tx_clk 50.0
  }
  array set setup_uncertainty {
    core_clk    1.5
    rp3_rx_clk  1.5
    rp3_tx_clk  1.5
    cpri_rx_clk 1.5
    cpri_tx_clk 1.5
  }
}

# Clock pads
foreach clock {core_clk rp3_rx_clk rp3_tx_clk cpri_rx_clk cpri_tx_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Board drivers
# Every input is driven by the strongest cell that the limits allow. Its sharp edge gives the
# earliest pad output, which is the harder case for the 1.0 ns input minimum at the fast corner.
set board_driver sg13g2_buf_8
set_driving_cell -lib_cell $board_driver -pin X [get_ports {core_clk rp3_rx_clk rp3_tx_clk cpri_rx_clk cpri_tx_clk}]

# Forwarded clocks
create_generated_clock -name rp3_tx_fwd_clk -source [get_ports rp3_tx_clk] -divide_by 1 [get_ports rp3_tx_fwd_clk]
create_generated_clock -name cpri_tx_fwd_clk -source [get_ports cpri_tx_clk] -divide_by 1 [get_ports cpri_tx_fwd_clk]
set setup_uncertainty(rp3_tx_fwd_clk) $setup_uncertainty(rp3_tx_clk)
set setup_uncertainty(cpri_tx_fwd_clk) $setup_uncertainty(cpri_tx_clk)

# Uncertainty
foreach clock [array names setup_uncertainty] {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Ideal before the tree, propagated after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits of the kit
set_max_fanout 8 [current_design]
