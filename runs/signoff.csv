name,figure,value
mvi,bench_cycles,519525
mvi,bench_line_subpixels_per_cycle,3.152
mvi,cell_area_um2,17931.9
mvi,core_area_um2,107811
mvi,die_area_um2,111022
mvi,excepted_endpoints,604
mvi,exceptions,8
mvi,hold_slack_ns,0.006302
mvi,max_delays_ns,1
mvi,period_ns,1
mvi,power_mw,205.537
mvi,setup_slack_ns,0.103591
mvi,synth_cells,96753
mvi,timed_endpoints,96738
mvi,wire_length_um,1.19412e+06
