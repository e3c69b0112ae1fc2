name,figure,value
golconda_abd,bench_cycles_per_offset,40
golconda_abd,cell_area_um2,1.54846e+06
golconda_abd,core_area_um2,4.51765e+06
golconda_abd,die_area_um2,4.61226e+06
golconda_abd,excepted_endpoints,1812
golconda_abd,exceptions,9
golconda_abd,hold_slack_ns,0.060127
golconda_abd,max_delays_ns,23
golconda_abd,period_ns,8.51
golconda_abd,power_mw,35.6905
golconda_abd,setup_slack_ns,0.862987
golconda_abd,synth_cells,59878
golconda_abd,timed_endpoints,57482
golconda_abd,wire_length_um,4.96369e+06
golconda_abd-base,bench_cycles_per_offset,40
golconda_abd-base,cell_area_um2,1.54846e+06
golconda_abd-base,core_area_um2,4.51765e+06
golconda_abd-base,die_area_um2,4.61226e+06
golconda_abd-base,excepted_endpoints,1812
golconda_abd-base,exceptions,9
golconda_abd-base,hold_slack_ns,0.060127
golconda_abd-base,max_delays_ns,23
golconda_abd-base,period_ns,8.51
golconda_abd-base,power_mw,35.6903
golconda_abd-base,setup_slack_ns,0.869814
golconda_abd-base,synth_cells,59930
golconda_abd-base,timed_endpoints,57482
golconda_abd-base,wire_length_um,4.96355e+06
golconda_abd_130,bench_cycles_per_offset,40
golconda_abd_130,cell_area_um2,1.55494e+06
golconda_abd_130,core_area_um2,4.51765e+06
golconda_abd_130,die_area_um2,4.61226e+06
golconda_abd_130,excepted_endpoints,1812
golconda_abd_130,exceptions,9
golconda_abd_130,hold_slack_ns,0.071569
golconda_abd_130,max_delays_ns,23
golconda_abd_130,period_ns,7.69
golconda_abd_130,power_mw,39.8049
golconda_abd_130,setup_slack_ns,0.453909
golconda_abd_130,synth_cells,60060
golconda_abd_130,timed_endpoints,57482
golconda_abd_130,wire_length_um,4.85157e+06
golconda_abd_compact,bench_cycles_per_offset,40
golconda_abd_compact,cell_area_um2,1.53719e+06
golconda_abd_compact,core_area_um2,3.59758e+06
golconda_abd_compact,die_area_um2,3.68217e+06
golconda_abd_compact,excepted_endpoints,1812
golconda_abd_compact,exceptions,9
golconda_abd_compact,hold_slack_ns,0.059526
golconda_abd_compact,max_delays_ns,23
golconda_abd_compact,period_ns,8.51
golconda_abd_compact,power_mw,35.8067
golconda_abd_compact,setup_slack_ns,0.745
golconda_abd_compact,synth_cells,59878
golconda_abd_compact,timed_endpoints,57482
golconda_abd_compact,wire_length_um,4.66967e+06
golconda_abd_mbist,bench_cycles_per_offset,40
golconda_abd_mbist,bench_mbist_done_ns,546227
golconda_abd_mbist,bench_mbist_start_ns,12148
golconda_abd_mbist,cell_area_um2,1.6291e+06
golconda_abd_mbist,core_area_um2,4.51765e+06
golconda_abd_mbist,die_area_um2,4.61226e+06
golconda_abd_mbist,excepted_endpoints,2200
golconda_abd_mbist,exceptions,9
golconda_abd_mbist,hold_slack_ns,0.066784
golconda_abd_mbist,max_delays_ns,23
golconda_abd_mbist,period_ns,8.51
golconda_abd_mbist,power_mw,36.6709
golconda_abd_mbist,setup_slack_ns,0.63488
golconda_abd_mbist,synth_cells,62112
golconda_abd_mbist,timed_endpoints,61304
golconda_abd_mbist,wire_length_um,5.38649e+06
