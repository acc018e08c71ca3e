name,figure,value
soapberry,bench_fir_cycles,4124
soapberry,cell_area_um2,1.58152e+06
soapberry,core_area_um2,4.69631e+06
soapberry,die_area_um2,4.79435e+06
soapberry,excepted_endpoints,16326
soapberry,exceptions,12
soapberry,hold_slack_ns,0.100914
soapberry,max_delays_ns,7.14
soapberry,period_ns,7.14
soapberry,power_mw,94.2229
soapberry,setup_slack_ns,0.074663
soapberry,synth_cells,87219
soapberry,timed_endpoints,54270
soapberry,wire_length_um,1.05495e+07
soapberry_eco,bench_fir_cycles,4124
soapberry_eco,cell_area_um2,1.58312e+06
soapberry_eco,cells_changed,276
soapberry_eco,core_area_um2,4.69631e+06
soapberry_eco,die_area_um2,4.79435e+06
soapberry_eco,excepted_endpoints,16326
soapberry_eco,exceptions,12
soapberry_eco,hold_slack_ns,0.082615
soapberry_eco,max_delays_ns,7.14
soapberry_eco,period_ns,7.14
soapberry_eco,power_mw,94.2413
soapberry_eco,setup_slack_ns,0.07518
soapberry_eco,synth_cells,87219
soapberry_eco,timed_endpoints,54270
soapberry_eco,wire_length_um,1.0543e+07
