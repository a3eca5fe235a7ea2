# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which is known only
# once the tree is built: read the constraints again with the built tree, so that
# at_mean_arrival adds its reference pin, then repair setup to the tree stage's margin
# and hold to the flow's hold margin. ORFS has unset SDC_FILE by this stage, so the
# path comes under the project's own name.
set ::clock_tree_built 1
source $::env(INFL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each register that hangs on a trunk net of the tree a leaf buffer of its own
source $::env(INFL_FLOW)/scripts/trunk_registers.tcl
infl_buffer_trunk_registers
estimate_parasitics -placement

# Clock the lane's banks ahead of their capture registers
if {[info exists ::env(INFL_BANK_CLOCK_LEAD)]} {
  source $::env(INFL_FLOW)/scripts/bank_clock.tcl
}

# Delay the top's region roots to the lanes' latency
if {[info commands infl_balance_top_clock] ne ""} {
  infl_balance_top_clock
}

# Setup first, with the delay cells barred; then hold, with them free, since they
# serve hold repair only.
set saved_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(INFL_SETUP_MARGIN_CTS)
repair_timing_helper -setup
source $::env(INFL_FLOW)/scripts/repair_chains.tcl
infl_remove_buffer_chains
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
set ::env(SETUP_SLACK_MARGIN) $saved_margin

# Size up weak drivers on long nets before hold repair, which reads their delay
source $::env(INFL_FLOW)/scripts/weak_drivers.tcl
estimate_parasitics -placement
infl_size_weak_drivers $::env(INFL_WEAK_DRIVER_LOAD) $::env(INFL_WEAK_DRIVER_SLACK) \
  $::env(INFL_WEAK_DRIVER_BUFFERS) cts

# Estimate again, because hold repair stops on the parasitics that the resized cells
# leave stale (EST-0104 on a trial of the top with corridor repeaters)
estimate_parasitics -placement
set hold_cells $::env(INFL_DELAY_CELLS)
if {[info exists ::env(INFL_HOLD_CELLS)]} {
  set hold_cells $::env(INFL_HOLD_CELLS)
}
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $::env(INFL_DELAY_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
puts "Tree-stage timing written to $report"
report_worst_slack -max
report_worst_slack -min
