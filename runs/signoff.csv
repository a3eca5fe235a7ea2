name,figure,value
infl_lane,cell_area_um2,1.06959e+06
infl_lane,core_area_um2,3.85558e+06
infl_lane,die_area_um2,3.89076e+06
infl_lane,hold_slack_ns,0.045364
infl_lane,period_ns,11.76
infl_lane,power_mw,66.1693
infl_lane,setup_slack_ns,0.162738
infl_lane,synth_cells,56421
infl_lane,wire_length_um,4.32182e+06
