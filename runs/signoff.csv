name,figure,value
fbc,bench_six_pass_interval_cycles,24.488
fbc,bench_stride2_interval,7.996
fbc,bench_stride49_interval,8.553
fbc,bench_stride63_interval,7.996
fbc,bench_stride64_interval,7.996
fbc,bench_stride8_interval,7.996
fbc,bench_tile_interval_cycles,7.998
fbc,cell_area_um2,17000.1
fbc,core_area_um2,46378.8
fbc,die_area_um2,49273
fbc,excepted_endpoints,1047
fbc,exceptions,8
fbc,hold_slack_ns,0.004146
fbc,max_delays_ns,11
fbc,period_ns,1
fbc,power_mw,76.2507
fbc,setup_slack_ns,0.025434
fbc,synth_cells,112256
fbc,timed_endpoints,93311
fbc,wire_length_um,923529
