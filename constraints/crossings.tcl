# Crossings between the asynchronous clocks, functional mode
# Each pair that carries a path gets the period of its faster clock, without the clock trees.

# rp3_rx to core: FIFO words and write pointer, group toggle with its held number, status and error counts, all synchronized or qualified in the core.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks rp3_rx_clk] -to [get_clocks core_clk]
# rp3_rx to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks rp3_rx_clk] -to [get_clocks core_clk]

# core to rp3_rx: FIFO read pointer into its synchronizer and the soft reset into the reset synchronizer.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks core_clk] -to [get_clocks rp3_rx_clk]
# core to rp3_rx: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rp3_rx_clk]

# core to cpri_tx: FIFO words and write pointer, frame mark with held HFN and BFN, static settings and the soft reset.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks core_clk] -to [get_clocks cpri_tx_clk]
# core to cpri_tx: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_tx_clk]

# cpri_tx to core: FIFO read pointer, request toggle with its held position, aligned status and reset release.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks cpri_tx_clk] -to [get_clocks core_clk]
# cpri_tx to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks cpri_tx_clk] -to [get_clocks core_clk]

# cpri_rx to core: FIFO words and write pointer, hyperframe toggle with held HFN and in-band words, sync and error counts.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks cpri_rx_clk] -to [get_clocks core_clk]
# cpri_rx to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks cpri_rx_clk] -to [get_clocks core_clk]

# core to cpri_rx: FIFO read pointer into its synchronizer and the soft reset into the reset synchronizer.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks core_clk] -to [get_clocks cpri_rx_clk]
# core to cpri_rx: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_rx_clk]

# core to rp3_tx: FIFO words and write pointer, frame mark with its held group and the soft reset.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks core_clk] -to [get_clocks rp3_tx_clk]
# core to rp3_tx: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rp3_tx_clk]

# rp3_tx to core: FIFO read pointer, request toggle with its held group and slot, aligned status and reset release.
set_max_delay -ignore_clock_latency $period(core_clk) -from [get_clocks rp3_tx_clk] -to [get_clocks core_clk]
# rp3_tx to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks rp3_tx_clk] -to [get_clocks core_clk]

# cpri_rx to cpri_tx: loss of frame into the transmitter's synchronizer; both clocks have the CPRI period.
set_max_delay -ignore_clock_latency $period(cpri_tx_clk) -from [get_clocks cpri_rx_clk] -to [get_clocks cpri_tx_clk]
# cpri_rx to cpri_tx: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks cpri_rx_clk] -to [get_clocks cpri_tx_clk]
