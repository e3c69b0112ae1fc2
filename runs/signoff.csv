name,figure,value
golconda_abd,bench_cycles_per_offset,40
golconda_abd,cell_area_um2,1.5086e+06
golconda_abd,core_area_um2,4.51765e+06
golconda_abd,die_area_um2,4.61226e+06
golconda_abd,excepted_endpoints,1756
golconda_abd,exceptions,9
golconda_abd,hold_slack_ns,0.026179
golconda_abd,max_delays_ns,23
golconda_abd,period_ns,8.51
golconda_abd,power_mw,46.2069
golconda_abd,setup_slack_ns,0.637409
golconda_abd,synth_cells,65618
golconda_abd,timed_endpoints,56444
golconda_abd,wire_length_um,5.3036e+06
