# Top clock roots

# Split the top's clock below its port into three roots: one for the lanes' clock pins,
# one for the west region and one for the east region, each with its own tree. Built
# as one tree, the clock spanned the whole strip (7.3 mm) from a root in the middle of
# the lane row: 11.1 to 14.9 ns of latency and 3.7 ns of skew.
source $::env(INFL_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set root_net [$port getNet]
set buffer [[$block getDataBase] findMaster sg13g2_buf_16]
set west_x1 [expr {round([lindex $::infl_fp(west) 2] * $dbu)}]
set east_x0 [expr {round([lindex $::infl_fp(east) 0] * $dbu)}]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set corridor_y [expr {round(([lindex $::infl_fp(corridor) 1] + [lindex $::infl_fp(corridor) 3]) / 2 * $dbu)}]

# Make a root buffer at a place, driving a new net. The hook runs inside a procedure, so
# what the procedure shares is global.
set ::clock_block $block
set ::clock_buffer $buffer
set ::clock_root_net $root_net
proc clock_root {name x y} {
  set inst [odb::dbInst_create $::clock_block $::clock_buffer "${name}_root"]
  set net [odb::dbNet_create $::clock_block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $::clock_root_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Sort the port's sinks by where they stand
set lane_sinks {}
set west_sinks {}
set east_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend lane_sinks $iterm
  } elseif {[$box xMin] >= $east_x0} {
    lappend east_sinks $iterm
  } else {
    lappend west_sinks $iterm
  }
}

set lane_net [clock_root clk_lanes $port_x $corridor_y]
set west_net [clock_root clk_west $port_x $corridor_y]
set east_net [clock_root clk_east $port_x $corridor_y]
foreach {net sinks} [list $lane_net $lane_sinks $west_net $west_sinks $east_net $east_sinks] {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock root [$net getName]: [llength $sinks] sinks"
}


# Reconnected after the tree by flow/scripts/cts_repair.tcl
source $::env(INFL_FLOW)/scripts/top_clock_join.tcl
