name,figure,value
isonzo-base,bench_sample_cycles,42
isonzo-base,bench_strobe_cycles,47
isonzo-base,cell_area_um2,583983
isonzo-base,core_area_um2,3.59114e+06
isonzo-base,die_area_um2,3.67406e+06
isonzo-base,excepted_endpoints,3832
isonzo-base,exceptions,13
isonzo-base,hold_slack_ns,0.099642
isonzo-base,max_delays_ns,10
isonzo-base,period_ns,12
isonzo-base,power_mw,74.4445
isonzo-base,setup_slack_ns,0.054738
isonzo-base,strobe_cycles_spread,0
isonzo-base,synth_cells,39328
isonzo-base,timed_endpoints,59214
isonzo-base,wire_length_um,3.45088e+06
isonzo-eco,bench_sample_cycles,42
isonzo-eco,bench_strobe_cycles,47
isonzo-eco,cell_area_um2,583983
isonzo-eco,core_area_um2,3.59114e+06
isonzo-eco,die_area_um2,3.67406e+06
isonzo-eco,excepted_endpoints,3850
isonzo-eco,exceptions,13
isonzo-eco,hold_slack_ns,0.099591
isonzo-eco,max_delays_ns,10
isonzo-eco,period_ns,12
isonzo-eco,power_mw,74.4505
isonzo-eco,setup_slack_ns,0.095511
isonzo-eco,strobe_cycles_spread,0
isonzo-eco,synth_cells,39066
isonzo-eco,timed_endpoints,59266
isonzo-eco,wire_length_um,3.45744e+06
