name,figure,value
sorsogon_acq,bench_search_cycles,5208
sorsogon_acq,cell_area_um2,628806
sorsogon_acq,core_area_um2,3.46426e+06
sorsogon_acq,die_area_um2,3.54181e+06
sorsogon_acq,excepted_endpoints,478
sorsogon_acq,exceptions,16
sorsogon_acq,hold_slack_ns,0.144989
sorsogon_acq,max_delays_ns,12.218
sorsogon_acq,period_ns,12.218
sorsogon_acq,power_mw,98.8825
sorsogon_acq,setup_slack_ns,0.934492
sorsogon_acq,synth_cells,52497
sorsogon_acq,timed_endpoints,38838
sorsogon_acq,wire_length_um,3.12612e+06
sorsogon_acq_eco,bench_search_cycles,5208
sorsogon_acq_eco,cell_area_um2,628806
sorsogon_acq_eco,core_area_um2,3.46426e+06
sorsogon_acq_eco,die_area_um2,3.54181e+06
sorsogon_acq_eco,eco_cells_touched,34
sorsogon_acq_eco,excepted_endpoints,478
sorsogon_acq_eco,exceptions,16
sorsogon_acq_eco,hold_slack_ns,0.144989
sorsogon_acq_eco,max_delays_ns,12.218
sorsogon_acq_eco,period_ns,12.218
sorsogon_acq_eco,power_mw,98.8832
sorsogon_acq_eco,setup_slack_ns,0.934492
sorsogon_acq_eco,synth_cells,52497
sorsogon_acq_eco,timed_endpoints,38838
sorsogon_acq_eco,wire_length_um,3.12962e+06
