name,figure,value
bonobo_iwf,bench_core_cycles_per_sample,36
bonobo_iwf,cell_area_um2,1.20811e+06
bonobo_iwf,core_area_um2,2.78132e+06
bonobo_iwf,die_area_um2,5.80328e+06
bonobo_iwf,excepted_endpoints,8886
bonobo_iwf,exceptions,25
bonobo_iwf,hold_slack_ns,0.058224
bonobo_iwf,max_delays_ns,88.5098
bonobo_iwf,period_ns,7.2338
bonobo_iwf,power_mw,83.8372
bonobo_iwf,setup_slack_ns,0.281971
bonobo_iwf,synth_cells,41945
bonobo_iwf,timed_endpoints,52965
bonobo_iwf,wire_length_um,3.2708e+06
bonobo_iwf_eco1,bench_core_cycles_per_sample,36
bonobo_iwf_eco1,cell_area_um2,1.2004e+06
bonobo_iwf_eco1,core_area_um2,2.78132e+06
bonobo_iwf_eco1,die_area_um2,5.80328e+06
bonobo_iwf_eco1,excepted_endpoints,8788
bonobo_iwf_eco1,exceptions,25
bonobo_iwf_eco1,hold_slack_ns,0.035163
bonobo_iwf_eco1,max_delays_ns,88.5098
bonobo_iwf_eco1,period_ns,7.2338
bonobo_iwf_eco1,power_mw,83.5603
bonobo_iwf_eco1,setup_slack_ns,0.19444
bonobo_iwf_eco1,synth_cells,41758
bonobo_iwf_eco1,timed_endpoints,52651
bonobo_iwf_eco1,wire_length_um,3.37732e+06
bonobo_iwf_small,bench_core_cycles_per_sample,36
bonobo_iwf_small,cell_area_um2,1.1919e+06
bonobo_iwf_small,core_area_um2,2.44879e+06
bonobo_iwf_small,die_area_um2,5.22122e+06
bonobo_iwf_small,excepted_endpoints,8788
bonobo_iwf_small,exceptions,25
bonobo_iwf_small,hold_slack_ns,0.055607
bonobo_iwf_small,max_delays_ns,88.5098
bonobo_iwf_small,period_ns,7.2338
bonobo_iwf_small,power_mw,82.2997
bonobo_iwf_small,setup_slack_ns,0.212489
bonobo_iwf_small,synth_cells,41758
bonobo_iwf_small,timed_endpoints,52478
bonobo_iwf_small,wire_length_um,3.21407e+06
