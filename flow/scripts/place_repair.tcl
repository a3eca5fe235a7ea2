# Placement timing repair

# Repair setup to the placement stage's margin, then legalize again. Delay cells stay
# barred here, because they serve hold repair only. The first pass leaves out buffer
# removal: on run "Closure 1" it removed no buffer and took 80 of the step's 89 minutes,
# estimating the slew of every fanout cone behind each candidate.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(INFL_FLOW)/scripts/repair_chains.tcl

# Put the top's repeaters of nets across the strip in the corridor
if {[info exists ::env(INFL_CORRIDOR_SPAN)]} {
  source $::env(INFL_FLOW)/scripts/corridor_repeaters.tcl
  infl_move_corridor_repeaters $::env(INFL_CORRIDOR_SPAN) $::env(INFL_CORRIDOR_DRIVE)
  detailed_placement
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(INFL_SETUP_MARGIN_PLACE) -repair_tns 100 \
  -skip_last_gasp -sequence "sizeup,swap,buffer,clone,split"

# Take out series buffers, then repair again without new buffers
infl_remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(INFL_SETUP_MARGIN_PLACE) -repair_tns 100 \
  -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"

# Size up weak drivers on long nets
source $::env(INFL_FLOW)/scripts/weak_drivers.tcl
estimate_parasitics -placement
infl_size_weak_drivers $::env(INFL_WEAK_DRIVER_LOAD) $::env(INFL_WEAK_DRIVER_SLACK) \
  $::env(INFL_WEAK_DRIVER_BUFFERS) place
detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Report the placed timing, worst over both corners (setup binds at the slow one)
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $report
report_design_area >> $report
puts "Placed timing written to $report"
report_worst_slack -max
report_tns
