name,figure,value
golconda_abd,bench_cycles_per_offset,40
golconda_abd,cell_area_um2,1.55144e+06
golconda_abd,core_area_um2,4.51765e+06
golconda_abd,die_area_um2,4.61226e+06
golconda_abd,excepted_endpoints,1824
golconda_abd,exceptions,9
golconda_abd,hold_slack_ns,0.078403
golconda_abd,max_delays_ns,23
golconda_abd,period_ns,8.51
golconda_abd,power_mw,36.1932
golconda_abd,setup_slack_ns,0.93537
golconda_abd,synth_cells,59966
golconda_abd,timed_endpoints,57554
golconda_abd,wire_length_um,4.87791e+06
golconda_abd_130,bench_cycles_per_offset,40
golconda_abd_130,cell_area_um2,1.54908e+06
golconda_abd_130,core_area_um2,4.51765e+06
golconda_abd_130,die_area_um2,4.61226e+06
golconda_abd_130,excepted_endpoints,1824
golconda_abd_130,exceptions,9
golconda_abd_130,hold_slack_ns,0.055756
golconda_abd_130,max_delays_ns,23
golconda_abd_130,period_ns,7.69
golconda_abd_130,power_mw,39.2207
golconda_abd_130,setup_slack_ns,0.524436
golconda_abd_130,synth_cells,60129
golconda_abd_130,timed_endpoints,57554
golconda_abd_130,wire_length_um,4.75657e+06
golconda_abd_compact,bench_cycles_per_offset,40
golconda_abd_compact,cell_area_um2,1.54153e+06
golconda_abd_compact,core_area_um2,3.59758e+06
golconda_abd_compact,die_area_um2,3.68217e+06
golconda_abd_compact,excepted_endpoints,1824
golconda_abd_compact,exceptions,9
golconda_abd_compact,hold_slack_ns,0.061126
golconda_abd_compact,max_delays_ns,23
golconda_abd_compact,period_ns,8.51
golconda_abd_compact,power_mw,35.3201
golconda_abd_compact,setup_slack_ns,0.814828
golconda_abd_compact,synth_cells,59966
golconda_abd_compact,timed_endpoints,57554
golconda_abd_compact,wire_length_um,4.64564e+06
golconda_abd_mbist,bench_cycles_per_offset,40
golconda_abd_mbist,bench_mbist_done_ns,546227
golconda_abd_mbist,bench_mbist_start_ns,12148
golconda_abd_mbist,cell_area_um2,1.61868e+06
golconda_abd_mbist,core_area_um2,4.51765e+06
golconda_abd_mbist,die_area_um2,4.61226e+06
golconda_abd_mbist,excepted_endpoints,2212
golconda_abd_mbist,exceptions,9
golconda_abd_mbist,hold_slack_ns,0.073097
golconda_abd_mbist,max_delays_ns,23
golconda_abd_mbist,period_ns,8.51
golconda_abd_mbist,power_mw,35.6302
golconda_abd_mbist,setup_slack_ns,0.531283
golconda_abd_mbist,synth_cells,62399
golconda_abd_mbist,timed_endpoints,61376
golconda_abd_mbist,wire_length_um,5.3195e+06
