# Top constraints for the flow

source $::env(INFL_ROOT)/constraints/infl_func.sdc

# Free the scan enable again so that repair sees the shift paths for hold. Its own
# setup is judged in shift mode at 40 ns, so drop it here, where the clock is 11.76 ns.
# test_mode stays held, since it is constant in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
