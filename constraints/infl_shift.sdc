# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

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

# core ports, half the shift period
set core [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_* m_axis_tready scan_en test_mode} -filter "direction == input"]
set core_outputs [get_ports {s_axis_tready m_axis_*} -filter "direction == output"]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# register port, half the shift period
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports reg_* -filter "direction == input && name != reg_clk && name != reg_rst_n"]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$register -min 0.0 [get_ports reg_* -filter "direction == output"]

# scan chains
# Chains 0 to 9 shift on clk and chain 10 on reg_clk.
set_input_delay {*}$core -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$register -max 20.0 [get_ports {scan_in[10]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$register -max 20.0 [get_ports {scan_out[10]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[10]}]

# asynchronous resets
# Both resets stay asynchronous in shift, as in the functional mode. They reach only the
# synchronizers' registers there, whose release is synchronized, so bound the assertion
# path and drop its removal check.
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 0.0 [get_ports reg_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings
# The two clocks come from separate tester pins with no phase relation, and every chain
# stays in one domain, so bound what crosses to one shift period and drop its hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
