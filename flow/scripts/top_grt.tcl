# Before the top's global routing

source $::env(INFL_FLOW)/scripts/pre_global_route.tcl

# The strip between each lane's north edge and the die's holds no rows. A net that
# crosses a lane could still be routed around the lane's north end through it, and the
# repair after global routing then buffers it at a corner over the lane, where no row
# is in reach of detailed placement (run "Closure 4": merger_busy, DPL-0036). Blocking
# the strip for signal routing leaves the south corridor, whose rows take such buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set layers {}
set routing 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set routing 1 }
  if {$routing} { lappend layers $layer }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { break }
}
if {[llength $layers] == 0} {
  error "top_grt.tcl: no routing layers between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
}
set row_top 0
foreach row [$block getRows] { set row_top [expr {max($row_top, [[$row getBBox] yMax])}] }
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "infl_lane"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $row_top || [$box yMax] >= [$die yMax]} continue
  foreach layer $layers {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [$die yMax]
  }
  incr strips
}
if {$strips != 4} {
  error "top_grt.tcl: found $strips lanes with a strip to the die's north edge, expected 4"
}
puts [format "top_grt.tcl: blocked %d strips of %.2f um above the lanes on %s" $strips \
  [expr {([$die yMax] - $row_top) / double($dbu)}] [join [lmap l $layers {$l getName}] ", "]]
