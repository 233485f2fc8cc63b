name,figure,value
fbc,bench_six_pass_interval_cycles,24.488
fbc,bench_tile_interval_cycles,7.998
fbc,cell_area_um2,16887.8
fbc,core_area_um2,46378.8
fbc,die_area_um2,49273
fbc,excepted_endpoints,1047
fbc,exceptions,8
fbc,hold_slack_ns,0.002054
fbc,max_delays_ns,11
fbc,period_ns,1
fbc,power_mw,76.6999
fbc,setup_slack_ns,0.026578
fbc,synth_cells,111899
fbc,timed_endpoints,93157
fbc,wire_length_um,928369
fbc_busy_index,bench_six_pass_interval_cycles,24.488
fbc_busy_index,bench_stride2_interval,7.996
fbc_busy_index,bench_stride49_interval,8.553
fbc_busy_index,bench_stride63_interval,7.996
fbc_busy_index,bench_stride64_interval,7.996
fbc_busy_index,bench_stride8_interval,7.996
fbc_busy_index,bench_tile_interval_cycles,7.998
fbc_busy_index,cell_area_um2,16908.9
fbc_busy_index,core_area_um2,46378.8
fbc_busy_index,die_area_um2,49273
fbc_busy_index,excepted_endpoints,1047
fbc_busy_index,exceptions,8
fbc_busy_index,hold_slack_ns,0.002127
fbc_busy_index,max_delays_ns,11
fbc_busy_index,period_ns,1
fbc_busy_index,power_mw,76.7122
fbc_busy_index,setup_slack_ns,0.024946
fbc_busy_index,synth_cells,112368
fbc_busy_index,timed_endpoints,93157
fbc_busy_index,wire_length_um,930281
