name,figure,value
fbc,bench_six_pass_interval_cycles,24.488
fbc,bench_stride2_interval,7.996
fbc,bench_stride49_interval,8.553
fbc,bench_stride63_interval,7.996
fbc,bench_stride64_interval,7.996
fbc,bench_stride8_interval,7.996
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
fbc,synth_cells,112256
fbc,timed_endpoints,93157
fbc,wire_length_um,928369
