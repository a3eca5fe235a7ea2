# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 11.76 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.33 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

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

# input stream, from the adjacent channel controllers
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.4 [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core -max 4.4 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# output stream, to the host interface across the chip
set_output_delay {*}$core -max 5.0 [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# register port, half of its period
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 20.0 [get_ports reg_* -filter "direction == input && name != reg_clk && name != reg_rst_n"]
set_input_delay {*}$register -min 0.0 [get_ports reg_* -filter "direction == input && name != reg_clk && name != reg_rst_n"]
set_output_delay {*}$register -max 20.0 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$register -min 0.0 [get_ports reg_* -filter "direction == output"]

# scan ports
# Chains 0 to 9 run on clk and chain 10 on reg_clk.
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}
set_input_delay {*}$core -max 5.88 [get_ports [concat $core_chains scan_en test_mode]]
set_input_delay {*}$core -min 0.0 [get_ports [concat $core_chains scan_en test_mode]]
set_output_delay {*}$core -max 5.88 [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_chain_outputs]
set_input_delay {*}$register -max 20.0 [get_ports {scan_in[10]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$register -max 20.0 [get_ports {scan_out[10]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[10]}]

# Drop the scan outputs' paths in functional mode. They show each chain's last flop,
# which no receiver samples in functional use (see the interface's scan ports), and
# shift mode times them at 40 ns. A lane's chain end meets the lane's own 6.0 ns budget,
# which with the top's half period leaves nothing for the wire to the port.
set_false_path -to [get_ports [concat $core_chain_outputs {scan_out[10]}]]

# asynchronous resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer,
# so bound the assertion path and drop its hold check. The bound counts from the mean
# clock arrival, as the port's delay does, which the lanes' latency puts well after the
# edge. One core period is far inside the resets' 160 ns minimum length.
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 0.0 [get_ports reg_rst_n]
set_max_delay 11.76 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# Every transfer between reg_clk and clk is a synchronized request with held data, so bound
# the held data to one core period and drop the hold check, which the handshake makes moot.
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 11.76 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
