name,figure,value
infl,bench_cycles,42545
infl,bench_large_out_bytes_per_cycle,2.691
infl,bench_out_bytes_per_cycle,6.162
infl,cell_area_um2,933919
infl,core_area_um2,1.75053e+07
infl,die_area_um2,1.75892e+07
infl,excepted_endpoints,1217
infl,exceptions,16
infl,hold_slack_ns,0.150016
infl,max_delays_ns,51.76
infl,period_ns,11.76
infl,power_mw,297.382
infl,setup_slack_ns,0.878691
infl,synth_cells,38997
infl,timed_endpoints,39125
infl,wire_length_um,2.68655e+06
infl_lane,bench_cycles,42545
infl_lane,bench_large_out_bytes_per_cycle,2.691
infl_lane,bench_out_bytes_per_cycle,6.162
infl_lane,cell_area_um2,1.08974e+06
infl_lane,core_area_um2,3.82231e+06
infl_lane,die_area_um2,3.8561e+06
infl_lane,excepted_endpoints,0
infl_lane,exceptions,3
infl_lane,hold_slack_ns,0.039588
infl_lane,period_ns,11.76
infl_lane,power_mw,65.4225
infl_lane,setup_slack_ns,0.606924
infl_lane,synth_cells,44698
infl_lane,timed_endpoints,53967
infl_lane,wire_length_um,4.47583e+06
