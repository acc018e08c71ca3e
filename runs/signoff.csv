name,figure,value
soapberry,bench_fir_cycles,4124
soapberry,cell_area_um2,1.56419e+06
soapberry,core_area_um2,4.69631e+06
soapberry,die_area_um2,4.79435e+06
soapberry,excepted_endpoints,16312
soapberry,exceptions,12
soapberry,hold_slack_ns,0.10203
soapberry,max_delays_ns,7.14
soapberry,period_ns,7.14
soapberry,power_mw,88.0328
soapberry,setup_slack_ns,0.098858
soapberry,synth_cells,88206
soapberry,timed_endpoints,54223
soapberry,wire_length_um,9.10317e+06
soapberry_eco,bench_fir_cycles,4124
soapberry_eco,cell_area_um2,1.56482e+06
soapberry_eco,cells_changed,110
soapberry_eco,core_area_um2,4.69631e+06
soapberry_eco,die_area_um2,4.79435e+06
soapberry_eco,excepted_endpoints,16312
soapberry_eco,exceptions,12
soapberry_eco,hold_slack_ns,0.101151
soapberry_eco,max_delays_ns,7.14
soapberry_eco,period_ns,7.14
soapberry_eco,power_mw,88.0432
soapberry_eco,setup_slack_ns,0.099299
soapberry_eco,synth_cells,88206
soapberry_eco,timed_endpoints,54223
soapberry_eco,wire_length_um,9.10354e+06
