name,figure,value
bonobo_iwf,hold_slack_ns,0.018481
bonobo_iwf,period_ns,7.2338
bonobo_iwf,setup_slack_ns,-0.867042
bonobo_iwf,synth_cells,42323
