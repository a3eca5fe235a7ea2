# Top constraints for the flow

source $::env(INFL_ROOT)/constraints/infl_func.sdc

# Free the scan enable again so that repair sees the shift paths for hold. Its own
# setup is judged in shift mode at 40 ns, so drop it here, where the clock is 11.76 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Free test_mode too, because repair leaves a held net as it is, and this one runs from
# the south edge to the clock gates and the reset logic (2.7 ns of slew at sign-off
# unbuffered). It is constant in both modes, so none of its paths is timed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
