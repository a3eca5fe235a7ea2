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

# Sort the ports by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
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
