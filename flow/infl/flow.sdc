# Top constraints for the flow

source $::env(INFL_ROOT)/constraints/infl_func.sdc

# Free the scan enable again so that repair sees its paths and the shift paths. It
# changes only in shift mode, where sign-off times it against 20 ns of a 40 ns period,
# so give its setup two functional periods here (17.2 ns after its 5.88 ns budget),
# less than shift allows, and keep its hold at the same edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Bound scan_en into the register port's scan registers by the same two periods. The
# crossing bound would apply there, which ignores the capture clock's latency while the
# port's delay counts from the mean clk arrival, and no buffering can meet that.
set_max_delay 23.52 -from [get_ports scan_en] -to [get_clocks reg_clk]

# Free test_mode too, because repair leaves a held net as it is, and this one runs from
# the south edge to the clock gates and the reset logic (2.7 ns of slew at sign-off
# unbuffered). It is constant in both modes, so none of its paths is timed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Repair hold at the inputs with room for the metal fill, which sign-off's extraction
# leaves out. On run "Closure 6" the drawn fill delayed the capture clock of the input
# paths by up to 0.142 ns, most of it on the clock spine, against 0.053 ns of hold slack
# (implementation flow, Fill capacitance bound). Sign-off keeps the minimum of 0.
set fill_hold_margin 0.15
set_input_delay {*}$core -min -$fill_hold_margin [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core -min -$fill_hold_margin [get_ports m_axis_tready]
set_input_delay {*}$core -min -$fill_hold_margin [get_ports [concat $core_chains scan_en]]
set_input_delay {*}$register -min -$fill_hold_margin \
  [get_ports reg_* -filter "direction == input && name != reg_clk && name != reg_rst_n"]
set_input_delay {*}$register -min -$fill_hold_margin [get_ports {scan_in[10]}]
