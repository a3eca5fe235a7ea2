# Abstract views of a level

# Write one Liberty view of the level INFL_ABSTRACT_DESIGN for the corner in
# INFL_ABSTRACT_CORNER, and its LEF, from the database in INFL_ABSTRACT_ODB. One corner per
# session, since with several loaded the fast view gets the slow corner's clock-to-output.
set design $::env(INFL_ABSTRACT_DESIGN)
set corner $::env(INFL_ABSTRACT_CORNER)
set out $::env(INFL_ABSTRACT_DIR)
foreach lib $::env(INFL_ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(INFL_ABSTRACT_ODB)

# Choose the level's layer RC table, since make runs this outside ORFS without DESIGN_NAME
set ::env(DESIGN_NAME) $design

set routed [expr {[info exists ::env(INFL_ABSTRACT_SPEF)] && $::env(INFL_ABSTRACT_SPEF) ne ""}]
set tree [string match "*4_cts*" [file tail $::env(INFL_ABSTRACT_ODB)]]

# Read the routed block's extracted wires, or estimate them after the tree, before the
# constraints, because port budgets count from the measured clock arrival. Views from
# the tree stage let the top build its own tree before the lane is routed; their
# latency is an estimate.
if {$routed} {
  read_spef $::env(INFL_ABSTRACT_SPEF)
  set ::clock_tree_built 1
} elseif {$tree} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
}

# Read the constraints without port drivers, because write_timing_model counts the
# clock port's driving cell into every arc
set source [open $::env(INFL_ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set copy [file join $out ${design}_abstract_$corner.sdc]
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink
read_sdc $copy

if {$routed || $tree} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree the lane's clock net is one unbuffered net of some 8,000 pins, so the
  # view is written with an ideal clock: clock wires carry no RC and the clock gates,
  # each driving thousands of flops, no delay. Otherwise the view holds about 13 ns of
  # false insertion delay.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance 0.0 -capacitance 0.0
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ *gcp*"] {
    set name [get_full_name $gate]
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
    set_assigned_transition 0.15 [get_pins $name/GCLK]
  }
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "Wrote $out/${design}_$corner.lib"

# Write the LEF under a name of its own until its pins carry their antenna values, which
# write_abstract_lef leaves out, so that make never takes a LEF without them
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_bare.lef
  set ::env(INFL_ANTENNA_ABSTRACT) $out/${design}_bare.lef
  source $::env(INFL_ROOT)/flow/scripts/pin_antenna.tcl
  file rename -force $out/${design}_bare.lef $out/$design.lef
  puts "Wrote $out/$design.lef"
}
