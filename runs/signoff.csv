name,figure,value
fbc,bench_six_pass_interval_cycles,23.289
fbc,bench_stride2_interval,7.998
fbc,bench_stride49_interval,8.717
fbc,bench_stride63_interval,7.998
fbc,bench_stride64_interval,7.998
fbc,bench_stride8_interval,7.998
fbc,bench_tile_interval_cycles,7.998
fbc,bench_wide_rows_alternate_interval,7.998
fbc,bench_wide_rows_single_interval,7.998
fbc,cell_area_um2,17020.2
fbc,core_area_um2,46378.8
fbc,die_area_um2,49273
fbc,excepted_endpoints,890
fbc,exceptions,8
fbc,hold_slack_ns,0.005521
fbc,max_delays_ns,11
fbc,period_ns,1
fbc,power_mw,76.0194
fbc,setup_slack_ns,0.027844
fbc,synth_cells,112586
fbc,timed_endpoints,93203
fbc,wire_length_um,923092
