name,figure,value
isonzo-base,bench_sample_cycles,42
isonzo-base,bench_strobe_cycles,47
isonzo-base,cell_area_um2,571184
isonzo-base,core_area_um2,3.59114e+06
isonzo-base,die_area_um2,3.67406e+06
isonzo-base,excepted_endpoints,3836
isonzo-base,exceptions,13
isonzo-base,hold_slack_ns,0.130941
isonzo-base,max_delays_ns,10
isonzo-base,period_ns,12
isonzo-base,power_mw,73.6718
isonzo-base,setup_slack_ns,0.164942
isonzo-base,strobe_cycles_spread,0
isonzo-base,synth_cells,39285
isonzo-base,timed_endpoints,59191
isonzo-base,wire_length_um,3.29899e+06
isonzo-eco,bench_sample_cycles,42
isonzo-eco,bench_strobe_cycles,47
isonzo-eco,cell_area_um2,571184
isonzo-eco,core_area_um2,3.59114e+06
isonzo-eco,die_area_um2,3.67406e+06
isonzo-eco,excepted_endpoints,3854
isonzo-eco,exceptions,13
isonzo-eco,hold_slack_ns,0.135095
isonzo-eco,max_delays_ns,10
isonzo-eco,period_ns,12
isonzo-eco,power_mw,73.676
isonzo-eco,setup_slack_ns,0.164942
isonzo-eco,strobe_cycles_spread,0
isonzo-eco,synth_cells,39133
isonzo-eco,timed_endpoints,59243
isonzo-eco,wire_length_um,3.30545e+06
