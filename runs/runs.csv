run,commit,stage,wns_core_ns,wns_rp3_ns,wns_cpri_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,notes
synth_first,02b7bd2,synth,,,,,,,,882313,34309,,LINE_FIFO_DEPTH=8; logic cells as the size check counts them; 46042 standard cells with ties; 12093 flops; top RTL not yet committed
place_first,4f83567,detailed placement,0.571,4.704,6.868,-15.38,-0.169,,,999181,32686,54.0,LINE_FIFO_DEPTH=6; ideal clocks; TNS and the forwarded-clock figures -1.802 (rp3) and -0.084 (cpri) include an ideal-clock artifact; die 2412 um
cts_first,d092202,clock tree,0.073,5.61,7.62,-8.64,0.019,,,1160670,,60,setup/hold per own clock after repair; hold buffers 2199 (3.09%); core insertion 4.82 ns and skew 3.80 ns at slow miss their limits
grt_first,d092202,global route,-0.318,5.59,7.37,-18.73,-0.223,0,,1160670,,60,no overflow; core setup miss is a clock-gating check; TNS includes the two-corner forwarded-clock artifact
place_second,40969bd,detailed placement,0.069,5.094,7.120,,-0.160,,,,,55.0,test inputs buffered; ideal clocks
cts_second,40969bd,clock tree,0.060,5.609,7.632,-8.40,0.015,,,1173931,,61,hold buffers 2182 (3.03%); slew violators only the 24 pad pins; TNS includes the forwarded-clock artifact
