# Top lane placement

source $::env(INFL_FLOORPLAN_TCL)
set block [ord::get_db_block]

# Find the lane copies and place them west to east in name order
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::infl_fp(lane_master)} { lappend lanes [$inst getName] }
}
if {[llength $lanes] != [llength $::infl_fp(lane_slots)]} {
  utl::error FLW 940 "expected [llength $::infl_fp(lane_slots)] lanes, found [llength $lanes]"
}
foreach name [lsort -dictionary $lanes] slot $::infl_fp(lane_slots) {
  lassign $slot index x y orient
  puts "Placing $name in slot $index ($x, $y) $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Keep logic out of the channels with soft blockages, which still admit repair buffers,
# because the ring hops cross them straight and only repeaters belong there.
set dbu [$block getDbUnitsPerMicron]
foreach channel $::infl_fp(channels) {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts "Channel ($x0, $y0) to ($x1, $y1) kept for repeaters"
}

# Keep logic out of the corridor under the lanes in the same way, so that the clock trunk,
# the reset stages and repair buffers find room there. Filled with logic, it left 73
# clock buffers and flops without a legal site after the clock tree.
lassign $::infl_fp(corridor) x0 y0 x1 y1
set west_x1 [lindex $::infl_fp(west) 2]
set east_x0 [lindex $::infl_fp(east) 0]
set blockage [odb::dbBlockage_create $block \
  [expr {round($west_x1 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($east_x0 * $dbu)}] [expr {round($y1 * $dbu)}]]
$blockage setSoft
puts "Corridor ($west_x1, $y0) to ($east_x0, $y1) kept for the clock trunk and repeaters"
