# Lane constraints for the flow

source $::env(INFL_ROOT)/constraints/infl_lane_func.sdc

# Free the scan enable again so that repair sees its paths and the shift paths. Its
# setup here, at the functional 6.0 ns budget, keeps the lane's share of the top's
# 20 ns shift budget small. test_mode stays held, since it is constant in both modes.
unset_case_analysis [get_ports scan_en]

# Repair hold against the shift mode's minimum input delay of 0.0 ns, the smaller of the
# two modes', because the functional 0.1 ns left shift-mode hold misses at the ring inputs.
set_input_delay {*}$outside -min 0.0 [concat $ring_inputs $other_inputs]
