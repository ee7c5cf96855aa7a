name,figure,value
sorsogon_acq,bench_search_cycles,5208
sorsogon_acq,cell_area_um2,624139
sorsogon_acq,core_area_um2,3.46426e+06
sorsogon_acq,die_area_um2,3.54181e+06
sorsogon_acq,excepted_endpoints,478
sorsogon_acq,exceptions,16
sorsogon_acq,hold_slack_ns,0.130861
sorsogon_acq,max_delays_ns,12.218
sorsogon_acq,period_ns,12.218
sorsogon_acq,power_mw,99.5619
sorsogon_acq,setup_slack_ns,0.622794
sorsogon_acq,synth_cells,52497
sorsogon_acq,timed_endpoints,38838
sorsogon_acq,wire_length_um,3.12984e+06
sorsogon_acq_eco,bench_search_cycles,5208
sorsogon_acq_eco,cell_area_um2,624139
sorsogon_acq_eco,core_area_um2,3.46426e+06
sorsogon_acq_eco,die_area_um2,3.54181e+06
sorsogon_acq_eco,eco_cells_touched,34
sorsogon_acq_eco,excepted_endpoints,478
sorsogon_acq_eco,exceptions,16
sorsogon_acq_eco,hold_slack_ns,0.130861
sorsogon_acq_eco,max_delays_ns,12.218
sorsogon_acq_eco,period_ns,12.218
sorsogon_acq_eco,power_mw,99.564
sorsogon_acq_eco,setup_slack_ns,0.622794
sorsogon_acq_eco,synth_cells,52497
sorsogon_acq_eco,timed_endpoints,38838
sorsogon_acq_eco,wire_length_um,3.13056e+06
