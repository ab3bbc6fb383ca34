name,figure,value
epi_slice,bench_cycles,25798
epi_slice,bench_lanes,16
epi_slice,bench_psums_per_cycle,16
epi_slice,bench_results_per_cycle,16
epi_slice,cell_area_um2,8535.83
epi_slice,core_area_um2,34196.5
epi_slice,die_area_um2,34196.5
epi_slice,excepted_endpoints,0
epi_slice,exceptions,2
epi_slice,hold_slack_ns,0.011059
epi_slice,period_ns,0.87
epi_slice,power_mw,66.4804
epi_slice,setup_slack_ns,0.022835
epi_slice,synth_cells,48390
epi_slice,timed_endpoints,43392
epi_slice,wire_length_um,387110
epi_top,bench_cycles,25798
epi_top,bench_lanes,16
epi_top,bench_psums_per_cycle,16
epi_top,bench_results_per_cycle,16
epi_top,cell_area_um2,9159.2
epi_top,core_area_um2,210935
epi_top,die_area_um2,210935
epi_top,excepted_endpoints,284
epi_top,exceptions,14
epi_top,hold_slack_ns,0.009433
epi_top,lane_efficiency,1
epi_top,max_delays_ns,0.87
epi_top,period_ns,0.87
epi_top,power_mw,310.027
epi_top,setup_slack_ns,0.009214
epi_top,synth_cells,46840
epi_top,timed_endpoints,55148
epi_top,wire_length_um,1.13673e+06
