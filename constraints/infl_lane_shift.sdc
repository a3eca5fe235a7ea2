# Lane constraints, scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.33 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls
# Open the clock gates, as the tester does throughout shift. Leave scan_en free, so that
# its paths to every scan register are timed against its half-period budget, and the
# registers' data paths with it.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port at half the shift period
set outside [at_mean_arrival clk]
set timed_inputs [get_ports {w_* e_* rst_n scan_in* scan_en test_mode} -filter "direction == input"]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 20.0 $timed_outputs
set_output_delay {*}$outside -min 0.0 $timed_outputs
