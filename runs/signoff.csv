name,figure,value
soapberry,bench_fir_cycles,4124
soapberry,cell_area_um2,1.55703e+06
soapberry,core_area_um2,4.69631e+06
soapberry,die_area_um2,4.79435e+06
soapberry,excepted_endpoints,22254
soapberry,exceptions,12
soapberry,hold_slack_ns,0.135348
soapberry,max_delays_ns,7.69
soapberry,period_ns,7.69
soapberry,power_mw,107.97
soapberry,setup_slack_ns,0.277228
soapberry,synth_cells,87416
soapberry,timed_endpoints,56516
soapberry,wire_length_um,9.65339e+06
soapberry_eco,bench_fir_cycles,4124
soapberry_eco,cell_area_um2,1.55727e+06
soapberry_eco,cells_changed,43
soapberry_eco,core_area_um2,4.69631e+06
soapberry_eco,die_area_um2,4.79435e+06
soapberry_eco,excepted_endpoints,22254
soapberry_eco,exceptions,12
soapberry_eco,hold_slack_ns,0.115732
soapberry_eco,max_delays_ns,7.69
soapberry_eco,period_ns,7.69
soapberry_eco,power_mw,107.968
soapberry_eco,setup_slack_ns,0.277188
soapberry_eco,synth_cells,87416
soapberry_eco,timed_endpoints,56516
soapberry_eco,wire_length_um,9.65023e+06
soapberry_fix,bench_fir_cycles,4124
soapberry_fix,cell_area_um2,1.55727e+06
soapberry_fix,core_area_um2,4.69631e+06
soapberry_fix,die_area_um2,4.79435e+06
soapberry_fix,excepted_endpoints,22256
soapberry_fix,exceptions,12
soapberry_fix,hold_slack_ns,0.115726
soapberry_fix,max_delays_ns,7.69
soapberry_fix,period_ns,7.69
soapberry_fix,power_mw,107.971
soapberry_fix,rerouted_nets,16
soapberry_fix,setup_slack_ns,0.248677
soapberry_fix,synth_cells,87166
soapberry_fix,timed_endpoints,56520
soapberry_fix,wire_length_um,9.65299e+06
