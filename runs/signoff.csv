name,figure,value
mvi,bench_cycles,519525
mvi,bench_line_subpixels_per_cycle,3.152
mvi,cell_area_um2,17745.7
mvi,core_area_um2,107811
mvi,die_area_um2,111022
mvi,excepted_endpoints,66940
mvi,exceptions,9
mvi,hold_slack_ns,0.00319
mvi,max_delays_ns,11
mvi,period_ns,1
mvi,power_mw,206.044
mvi,setup_slack_ns,0.071524
mvi,synth_cells,96753
mvi,timed_endpoints,118850
mvi,wire_length_um,1.24759e+06
mvi_eco,bench_cycles,519525
mvi_eco,bench_line_subpixels_per_cycle,3.152
mvi_eco,cell_area_um2,17763.4
mvi_eco,core_area_um2,107811
mvi_eco,die_area_um2,111022
mvi_eco,excepted_endpoints,66940
mvi_eco,exceptions,9
mvi_eco,hold_slack_ns,0.003588
mvi_eco,max_delays_ns,11
mvi_eco,period_ns,1
mvi_eco,power_mw,206.051
mvi_eco,setup_slack_ns,0.071524
mvi_eco,synth_cells,96963
mvi_eco,timed_endpoints,118850
mvi_eco,wire_length_um,1.25118e+06
mvi_fast,bench_cycles,519352
mvi_fast,bench_line_subpixels_per_cycle,3.152
mvi_fast,cell_area_um2,17625.4
mvi_fast,core_area_um2,107811
mvi_fast,die_area_um2,111022
mvi_fast,excepted_endpoints,66940
mvi_fast,exceptions,9
mvi_fast,hold_slack_ns,0.007957
mvi_fast,max_delays_ns,11
mvi_fast,period_ns,0.909
mvi_fast,power_mw,225.99
mvi_fast,setup_slack_ns,0.019214
mvi_fast,std_cell_leakage_mw,0.544997
mvi_fast,std_cell_power_mw,34.3043
mvi_fast,synth_cells,97180
mvi_fast,timed_endpoints,118850
mvi_fast,wire_length_um,1.32769e+06
mvi_fast_eco,bench_cycles,519352
mvi_fast_eco,bench_line_subpixels_per_cycle,3.152
mvi_fast_eco,cell_area_um2,17625.4
mvi_fast_eco,core_area_um2,107811
mvi_fast_eco,die_area_um2,111022
mvi_fast_eco,excepted_endpoints,66940
mvi_fast_eco,exceptions,9
mvi_fast_eco,hold_slack_ns,0.007957
mvi_fast_eco,max_delays_ns,11
mvi_fast_eco,period_ns,0.909
mvi_fast_eco,power_mw,225.99
mvi_fast_eco,setup_slack_ns,0.019214
mvi_fast_eco,std_cell_leakage_mw,0.544997
mvi_fast_eco,std_cell_power_mw,34.305
mvi_fast_eco,synth_cells,97180
mvi_fast_eco,timed_endpoints,118850
mvi_fast_eco,wire_length_um,1.3277e+06
mvi_power,bench_cycles,519525
mvi_power,bench_line_subpixels_per_cycle,3.152
mvi_power,cell_area_um2,17633.5
mvi_power,core_area_um2,107811
mvi_power,die_area_um2,111022
mvi_power,excepted_endpoints,66940
mvi_power,exceptions,9
mvi_power,hold_slack_ns,0.004452
mvi_power,max_delays_ns,11
mvi_power,period_ns,1
mvi_power,power_mw,205.407
mvi_power,setup_slack_ns,0.047483
mvi_power,std_cell_leakage_mw,0.505701
mvi_power,std_cell_power_mw,30.8578
mvi_power,synth_cells,96963
mvi_power,timed_endpoints,118850
mvi_power,wire_length_um,1.25016e+06
mvi_rdata,bench_cycles,519352
mvi_rdata,bench_line_subpixels_per_cycle,3.152
mvi_rdata,cell_area_um2,17625.5
mvi_rdata,core_area_um2,107811
mvi_rdata,die_area_um2,111022
mvi_rdata,excepted_endpoints,66940
mvi_rdata,exceptions,9
mvi_rdata,hold_slack_ns,0.007835
mvi_rdata,max_delays_ns,11
mvi_rdata,period_ns,0.909
mvi_rdata,power_mw,225.99
mvi_rdata,setup_slack_ns,0.019214
mvi_rdata,std_cell_leakage_mw,0.544998
mvi_rdata,std_cell_power_mw,34.305
mvi_rdata,synth_cells,97869
mvi_rdata,timed_endpoints,118850
mvi_rdata,wire_length_um,1.3277e+06
