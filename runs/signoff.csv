name,figure,value
infl,bench_cycles,42545
infl,bench_large_out_bytes_per_cycle,2.691
infl,bench_out_bytes_per_cycle,6.162
infl,cell_area_um2,904937
infl,core_area_um2,1.75053e+07
infl,die_area_um2,1.75892e+07
infl,excepted_endpoints,1039
infl,exceptions,17
infl,hold_slack_ns,0.052618
infl,max_delays_ns,51.76
infl,period_ns,11.76
infl,power_mw,294.922
infl,setup_slack_ns,1.25209
infl,synth_cells,38983
infl,timed_endpoints,33033
infl,wire_length_um,2.59416e+06
infl_lane,bench_cycles,42545
infl_lane,bench_large_out_bytes_per_cycle,2.691
infl_lane,bench_out_bytes_per_cycle,6.162
infl_lane,cell_area_um2,1.08003e+06
infl_lane,core_area_um2,3.82231e+06
infl_lane,die_area_um2,3.8561e+06
infl_lane,excepted_endpoints,0
infl_lane,exceptions,3
infl_lane,hold_slack_ns,0.059745
infl_lane,period_ns,11.76
infl_lane,power_mw,65.539
infl_lane,setup_slack_ns,0.253564
infl_lane,synth_cells,44553
infl_lane,timed_endpoints,53722
infl_lane,wire_length_um,4.52108e+06
