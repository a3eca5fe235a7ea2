# Top pin placement

source $::env(INFL_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::top_die_x1 [expr {[$die xMax] / double($dbu)}]
lassign $::infl_fp(core) core_x0 core_y0 core_x1 core_y1
lassign $::infl_fp(west) west_x0 west_y0 west_x1 west_y1

# Spread a list of ports along an edge between two coordinates, alternating layers
proc spread_pins {names edge from to layers} {

  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  if {$step < 0.84} { utl::error FLW 941 "$count pins do not fit on the $edge edge" }
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position]; set size {0.6 0.28} }
      east  { set location [list $::top_die_x1 $position]; set size {0.6 0.28} }
      south { set location [list $position 0]; set size {0.28 0.6} }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts "[llength $names] pins on the $edge edge from $from to $to"
}

# Place each lane's scan ports on the south edge straight below the lane's own scan pins.
# Under the west region, the east lanes' chains would cross the die, some 6 mm, which
# cost 4.6 ns at placement in the functional mode.
lassign $::env(INFL_BLOCK_CHAINS) lane_master lane_chains
set master [[$block getDataBase] findMaster $lane_master]
set lane_ports {}
foreach slot $::infl_fp(lane_slots) {
  lassign $slot lane slot_x slot_y orient
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set port_index [expr {$lane * $lane_chains + $chain}]
    foreach kind {scan_in scan_out} {
      set mterm [$master findMTerm "$kind\[$chain\]"]
      if {$mterm eq "NULL"} { utl::error FLW 942 "$lane_master has no pin $kind\[$chain\]" }
      set pin_box [[lindex [$mterm getMPins] 0] getBBox]
      set pin_x [expr {$slot_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set name "$kind\[$port_index\]"
      place_pin -pin_name $name -layer $layer -location [list $pin_x 0] -pin_size {0.28 0.6} \
        -force_to_die_boundary
      lappend lane_ports $name
    }
  }
}
puts "[llength $lane_ports] lane scan pins below their lanes"

# Sort the remaining ports by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $lane_ports} continue
  if {[string match s_axis_* $name]} {
    lappend west $name
  } elseif {[string match m_axis_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# Input stream on the west edge, output stream on the east edge, both across the lanes' band
spread_pins [lsort -dictionary $west] west [expr {$core_y0 + 40}] [expr {$core_y1 - 40}] $::infl_fp(side_layers)
spread_pins [lsort -dictionary $east] east [expr {$core_y0 + 40}] [expr {$core_y1 - 40}] $::infl_fp(side_layers)

# Register port, clocks, resets and test on the south edge under the west region
spread_pins [lsort -dictionary $south] south [expr {$west_x0 + 5}] [expr {$west_x1 - 5}] $::infl_fp(south_layers)
