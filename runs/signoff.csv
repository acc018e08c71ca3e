name,figure,value
soapberry,bench_fir_cycles,4124
soapberry,cell_area_um2,1.54623e+06
soapberry,core_area_um2,4.69631e+06
soapberry,die_area_um2,4.79435e+06
soapberry,excepted_endpoints,22254
soapberry,exceptions,12
soapberry,hold_slack_ns,0.142617
soapberry,max_delays_ns,7.69
soapberry,period_ns,7.69
soapberry,power_mw,106.116
soapberry,setup_slack_ns,0.31922
soapberry,synth_cells,87416
soapberry,timed_endpoints,56294
soapberry,wire_length_um,9.49989e+06
soapberry_eco,bench_fir_cycles,4124
soapberry_eco,cell_area_um2,1.54643e+06
soapberry_eco,cells_changed,41
soapberry_eco,core_area_um2,4.69631e+06
soapberry_eco,die_area_um2,4.79435e+06
soapberry_eco,excepted_endpoints,22254
soapberry_eco,exceptions,12
soapberry_eco,hold_slack_ns,0.122617
soapberry_eco,max_delays_ns,7.69
soapberry_eco,period_ns,7.69
soapberry_eco,power_mw,106.107
soapberry_eco,setup_slack_ns,0.31923
soapberry_eco,synth_cells,87416
soapberry_eco,timed_endpoints,56294
soapberry_eco,wire_length_um,9.49319e+06
