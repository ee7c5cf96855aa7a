name,figure,value
sorsogon_acq,bench_search_cycles,5208
sorsogon_acq,cell_area_um2,644905
sorsogon_acq,core_area_um2,3.46426e+06
sorsogon_acq,die_area_um2,3.54181e+06
sorsogon_acq,excepted_endpoints,478
sorsogon_acq,exceptions,16
sorsogon_acq,hold_slack_ns,0.133204
sorsogon_acq,max_delays_ns,12.218
sorsogon_acq,period_ns,12.218
sorsogon_acq,power_mw,99.7196
sorsogon_acq,setup_slack_ns,0.747963
sorsogon_acq,synth_cells,52497
sorsogon_acq,timed_endpoints,39126
sorsogon_acq,wire_length_um,3.26998e+06
sorsogon_acq_dual,bench_search_cycles,5208
sorsogon_acq_dual,cell_area_um2,774010
sorsogon_acq_dual,core_area_um2,4.33075e+06
sorsogon_acq_dual,die_area_um2,4.41741e+06
sorsogon_acq_dual,excepted_endpoints,538
sorsogon_acq_dual,exceptions,16
sorsogon_acq_dual,hold_slack_ns,0.146967
sorsogon_acq_dual,max_delays_ns,12.218
sorsogon_acq_dual,period_ns,12.218
sorsogon_acq_dual,power_mw,113.028
sorsogon_acq_dual,setup_slack_ns,0.381269
sorsogon_acq_dual,synth_cells,63723
sorsogon_acq_dual,timed_endpoints,45826
sorsogon_acq_dual,wire_length_um,3.93717e+06
sorsogon_acq_dual_eco,bench_search_cycles,5208
sorsogon_acq_dual_eco,cell_area_um2,774010
sorsogon_acq_dual_eco,core_area_um2,4.33075e+06
sorsogon_acq_dual_eco,die_area_um2,4.41741e+06
sorsogon_acq_dual_eco,eco_cells_touched,34
sorsogon_acq_dual_eco,excepted_endpoints,538
sorsogon_acq_dual_eco,exceptions,16
sorsogon_acq_dual_eco,hold_slack_ns,0.146967
sorsogon_acq_dual_eco,max_delays_ns,12.218
sorsogon_acq_dual_eco,period_ns,12.218
sorsogon_acq_dual_eco,power_mw,113.028
sorsogon_acq_dual_eco,setup_slack_ns,0.241029
sorsogon_acq_dual_eco,synth_cells,63723
sorsogon_acq_dual_eco,timed_endpoints,45826
sorsogon_acq_dual_eco,wire_length_um,3.93612e+06
sorsogon_acq_dual_eco_flag,bench_search_cycles,5208
sorsogon_acq_dual_eco_flag,cell_area_um2,774010
sorsogon_acq_dual_eco_flag,core_area_um2,4.33075e+06
sorsogon_acq_dual_eco_flag,die_area_um2,4.41741e+06
sorsogon_acq_dual_eco_flag,excepted_endpoints,542
sorsogon_acq_dual_eco_flag,exceptions,16
sorsogon_acq_dual_eco_flag,hold_slack_ns,0.147049
sorsogon_acq_dual_eco_flag,max_delays_ns,12.218
sorsogon_acq_dual_eco_flag,period_ns,12.218
sorsogon_acq_dual_eco_flag,power_mw,113.029
sorsogon_acq_dual_eco_flag,setup_slack_ns,0.240874
sorsogon_acq_dual_eco_flag,synth_cells,64056
sorsogon_acq_dual_eco_flag,timed_endpoints,45829
sorsogon_acq_dual_eco_flag,wire_length_um,3.93674e+06
sorsogon_acq_dual_eco_port_reset,bench_search_cycles,5208
sorsogon_acq_dual_eco_port_reset,cell_area_um2,774010
sorsogon_acq_dual_eco_port_reset,core_area_um2,4.33075e+06
sorsogon_acq_dual_eco_port_reset,die_area_um2,4.41741e+06
sorsogon_acq_dual_eco_port_reset,excepted_endpoints,542
sorsogon_acq_dual_eco_port_reset,exceptions,16
sorsogon_acq_dual_eco_port_reset,hold_slack_ns,0.146967
sorsogon_acq_dual_eco_port_reset,max_delays_ns,12.218
sorsogon_acq_dual_eco_port_reset,period_ns,12.218
sorsogon_acq_dual_eco_port_reset,power_mw,113.031
sorsogon_acq_dual_eco_port_reset,setup_slack_ns,0.241029
sorsogon_acq_dual_eco_port_reset,synth_cells,64650
sorsogon_acq_dual_eco_port_reset,timed_endpoints,45829
sorsogon_acq_dual_eco_port_reset,wire_length_um,3.93652e+06
sorsogon_acq_dual_flag,bench_search_cycles,5208
sorsogon_acq_dual_flag,cell_area_um2,774010
sorsogon_acq_dual_flag,core_area_um2,4.33075e+06
sorsogon_acq_dual_flag,die_area_um2,4.41741e+06
sorsogon_acq_dual_flag,excepted_endpoints,542
sorsogon_acq_dual_flag,exceptions,16
sorsogon_acq_dual_flag,hold_slack_ns,0.147049
sorsogon_acq_dual_flag,max_delays_ns,12.218
sorsogon_acq_dual_flag,period_ns,12.218
sorsogon_acq_dual_flag,power_mw,113.028
sorsogon_acq_dual_flag,setup_slack_ns,0.381458
sorsogon_acq_dual_flag,synth_cells,64056
sorsogon_acq_dual_flag,timed_endpoints,45829
sorsogon_acq_dual_flag,wire_length_um,3.9378e+06
sorsogon_acq_dual_port_reset,bench_search_cycles,5208
sorsogon_acq_dual_port_reset,cell_area_um2,774010
sorsogon_acq_dual_port_reset,core_area_um2,4.33075e+06
sorsogon_acq_dual_port_reset,die_area_um2,4.41741e+06
sorsogon_acq_dual_port_reset,excepted_endpoints,542
sorsogon_acq_dual_port_reset,exceptions,16
sorsogon_acq_dual_port_reset,hold_slack_ns,0.146967
sorsogon_acq_dual_port_reset,max_delays_ns,12.218
sorsogon_acq_dual_port_reset,period_ns,12.218
sorsogon_acq_dual_port_reset,power_mw,113.03
sorsogon_acq_dual_port_reset,setup_slack_ns,0.381269
sorsogon_acq_dual_port_reset,synth_cells,64650
sorsogon_acq_dual_port_reset,timed_endpoints,45829
sorsogon_acq_dual_port_reset,wire_length_um,3.93757e+06
sorsogon_acq_eco,bench_search_cycles,5208
sorsogon_acq_eco,cell_area_um2,644905
sorsogon_acq_eco,core_area_um2,3.46426e+06
sorsogon_acq_eco,die_area_um2,3.54181e+06
sorsogon_acq_eco,eco_cells_touched,34
sorsogon_acq_eco,excepted_endpoints,478
sorsogon_acq_eco,exceptions,16
sorsogon_acq_eco,hold_slack_ns,0.133215
sorsogon_acq_eco,max_delays_ns,12.218
sorsogon_acq_eco,period_ns,12.218
sorsogon_acq_eco,power_mw,99.721
sorsogon_acq_eco,setup_slack_ns,0.747963
sorsogon_acq_eco,synth_cells,52497
sorsogon_acq_eco,timed_endpoints,39126
sorsogon_acq_eco,wire_length_um,3.2733e+06
sorsogon_acq_eco_flag,bench_search_cycles,5208
sorsogon_acq_eco_flag,cell_area_um2,644905
sorsogon_acq_eco_flag,core_area_um2,3.46426e+06
sorsogon_acq_eco_flag,die_area_um2,3.54181e+06
sorsogon_acq_eco_flag,excepted_endpoints,482
sorsogon_acq_eco_flag,exceptions,16
sorsogon_acq_eco_flag,hold_slack_ns,0.133599
sorsogon_acq_eco_flag,max_delays_ns,12.218
sorsogon_acq_eco_flag,period_ns,12.218
sorsogon_acq_eco_flag,power_mw,99.7227
sorsogon_acq_eco_flag,setup_slack_ns,0.748246
sorsogon_acq_eco_flag,synth_cells,52569
sorsogon_acq_eco_flag,timed_endpoints,39129
sorsogon_acq_eco_flag,wire_length_um,3.27499e+06
sorsogon_acq_eco_port_reset,bench_search_cycles,5208
sorsogon_acq_eco_port_reset,cell_area_um2,644905
sorsogon_acq_eco_port_reset,core_area_um2,3.46426e+06
sorsogon_acq_eco_port_reset,die_area_um2,3.54181e+06
sorsogon_acq_eco_port_reset,excepted_endpoints,482
sorsogon_acq_eco_port_reset,exceptions,16
sorsogon_acq_eco_port_reset,hold_slack_ns,0.133215
sorsogon_acq_eco_port_reset,max_delays_ns,12.218
sorsogon_acq_eco_port_reset,period_ns,12.218
sorsogon_acq_eco_port_reset,power_mw,99.7262
sorsogon_acq_eco_port_reset,setup_slack_ns,0.747963
sorsogon_acq_eco_port_reset,synth_cells,52328
sorsogon_acq_eco_port_reset,timed_endpoints,39129
sorsogon_acq_eco_port_reset,wire_length_um,3.27476e+06
sorsogon_acq_flag,bench_search_cycles,5208
sorsogon_acq_flag,cell_area_um2,644905
sorsogon_acq_flag,core_area_um2,3.46426e+06
sorsogon_acq_flag,die_area_um2,3.54181e+06
sorsogon_acq_flag,excepted_endpoints,482
sorsogon_acq_flag,exceptions,16
sorsogon_acq_flag,hold_slack_ns,0.133599
sorsogon_acq_flag,max_delays_ns,12.218
sorsogon_acq_flag,period_ns,12.218
sorsogon_acq_flag,power_mw,99.7213
sorsogon_acq_flag,setup_slack_ns,0.748246
sorsogon_acq_flag,synth_cells,52569
sorsogon_acq_flag,timed_endpoints,39129
sorsogon_acq_flag,wire_length_um,3.27167e+06
sorsogon_acq_metal,bench_search_cycles,5208
sorsogon_acq_metal,cell_area_um2,644905
sorsogon_acq_metal,core_area_um2,3.46426e+06
sorsogon_acq_metal,die_area_um2,3.54181e+06
sorsogon_acq_metal,excepted_endpoints,478
sorsogon_acq_metal,exceptions,16
sorsogon_acq_metal,hold_slack_ns,0.133204
sorsogon_acq_metal,max_delays_ns,12.218
sorsogon_acq_metal,period_ns,12.218
sorsogon_acq_metal,power_mw,99.7198
sorsogon_acq_metal,setup_slack_ns,0.747963
sorsogon_acq_metal,synth_cells,52497
sorsogon_acq_metal,timed_endpoints,39126
sorsogon_acq_metal,wire_length_um,3.26999e+06
sorsogon_acq_port_reset,bench_search_cycles,5208
sorsogon_acq_port_reset,cell_area_um2,644905
sorsogon_acq_port_reset,core_area_um2,3.46426e+06
sorsogon_acq_port_reset,die_area_um2,3.54181e+06
sorsogon_acq_port_reset,excepted_endpoints,482
sorsogon_acq_port_reset,exceptions,16
sorsogon_acq_port_reset,hold_slack_ns,0.133204
sorsogon_acq_port_reset,max_delays_ns,12.218
sorsogon_acq_port_reset,period_ns,12.218
sorsogon_acq_port_reset,power_mw,99.7248
sorsogon_acq_port_reset,setup_slack_ns,0.747963
sorsogon_acq_port_reset,synth_cells,52328
sorsogon_acq_port_reset,timed_endpoints,39129
sorsogon_acq_port_reset,wire_length_um,3.27144e+06
