# Repeaters of nets across the strip

# x extent of a net's pins
proc infl_net_span {net} {
  set x0 {}
  set x1 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x0 eq "" || $x < $x0} { set x0 $x }
    if {$x1 eq "" || $x > $x1} { set x1 $x }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set x [[$pin getBBox] xCenter]
      if {$x0 eq "" || $x < $x0} { set x0 $x }
      if {$x1 eq "" || $x > $x1} { set x1 $x }
    }
  }
  if {$x0 eq ""} { return 0 }
  return [expr {$x1 - $x0}]
}

# Move each buffer or inverter that stands in a channel above the corridor, on a net that
# reaches more than corridor_span um in x, down to the corridor under it, and return how
# many moved. The lanes leave a top net no room over them, so such a net crosses a lane
# only in the corridor. A repeater that placement repair puts at the channel's middle
# therefore costs two climbs of Metal4 in the channel, which the placement estimate never
# sees, and whose dense wiring carried 35% to 43% more capacitance after detailed routing
# than global routing had estimated (run "Mend 3", bytes_west[2]). Each moved repeater
# also gets at least min_drive units of drive, because it drives a lane's length of
# corridor wire, some 0.3 pF, whatever its path's slack (Weak drivers on long nets).
proc infl_move_corridor_repeaters {corridor_span min_drive} {
  source $::env(INFL_FLOORPLAN_TCL)
  source $::env(INFL_FLOW)/scripts/weak_drivers.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($corridor_span * $dbu)}]
  set corridor_y1 [expr {round([lindex $::infl_fp(corridor) 3] * $dbu)}]
  set moved 0
  set sized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] < $corridor_y1} continue
    set inside 0
    foreach channel $::infl_fp(channels) {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x >= round($cx0 * $dbu) && $x < round($cx1 * $dbu)} { set inside 1 }
    }
    if {!$inside} continue

    # only repeaters of nets that run along the strip
    set far 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[infl_net_span $net] > $span} { set far 1 }
    }
    if {!$far} continue
    $inst setLocation [$box xMin] [expr {$corridor_y1 - [$box getDY]}]
    incr moved

    # size it up
    regexp {^(.*)_(\d+)$} [$master getName] -> stem drive
    if {$drive >= $min_drive} continue
    set twin [infl_weak_driver_pick [infl_weak_driver_cells ${stem}_1] $min_drive]
    if {$twin eq "" || [lindex $twin 0] <= $drive} continue
    replace_cell [get_cells [$inst getName]] [lindex $twin 1]
    incr sized
  }
  utl::info FLW 980 "Moved $moved repeaters of nets across the strip from the channels to the corridor, $sized of them sized up."
  return $moved
}
