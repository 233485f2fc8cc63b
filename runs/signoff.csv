name,figure,value
fbc,bench_six_pass_interval_cycles,24.488
fbc,bench_tile_interval_cycles,7.998
fbc,cell_area_um2,17416.1
fbc,core_area_um2,46378.8
fbc,die_area_um2,49273
fbc,excepted_endpoints,1047
fbc,exceptions,8
fbc,hold_slack_ns,-0.000593
fbc,max_delays_ns,11
fbc,period_ns,1
fbc,power_mw,77.8626
fbc,setup_slack_ns,0.010253
fbc,synth_cells,111899
fbc,timed_endpoints,92686
fbc,wire_length_um,920247
