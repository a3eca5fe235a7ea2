# Lane constraints, functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 11.76 [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls
# Hold scan and test off in functional mode, because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ring ports
# Each side of a lane-to-lane hop keeps 5.43 ns of the 11.43 ns after uncertainty,
# and the channel between them gets the remaining 0.57 ns.
set outside [at_mean_arrival clk]
set ring_inputs [get_ports {w_* e_*} -filter "direction == input"]
set ring_outputs [get_ports {w_* e_*} -filter "direction == output"]
set_input_delay {*}$outside -max 6.0 $ring_inputs
set_input_delay {*}$outside -min 0.1 $ring_inputs
set_output_delay {*}$outside -max 6.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# reset pipeline and scan ports, on the same budget as the ring
set other_inputs [get_ports {rst_n scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 6.0 $other_inputs
set_input_delay {*}$outside -min 0.1 $other_inputs
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
