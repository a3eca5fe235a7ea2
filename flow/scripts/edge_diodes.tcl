# Antenna diodes across the lane's edge

# OpenROAD's abstract of the lane and the SRAM views carry no antenna values, so the
# router's antenna check cannot see the gates behind a lane or macro pin, nor the
# lane's drivers, which the top's wires join only on Metal3 or Metal5. A diode beside
# each such pin or gate, joined on Metal1, protects it whatever the wire above. In the
# lane: each input port and each macro input. At the top: each lane input, and each
# gate that a lane output drives.
proc infl_diode {block master net x y index} {
  set inst [odb::dbInst_create $block $master "edge_diode_$index"]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Cannot add edge_diode_$index: the name is taken."
  }
  [$inst findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc infl_pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc infl_add_edge_diodes {} {
  set block [ord::get_db_block]
  set master [[$block getDataBase] findMaster $::env(INFL_EDGE_DIODE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no master $::env(INFL_EDGE_DIODE_CELL)"
  }
  set targets {}

  # Input ports
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    if {[$bterm getName] in $::env(INFL_EDGE_DIODE_SKIP)} continue
    lappend targets [list $net {*}[infl_pin_centre [$bterm getBBox]]]
  }

  # Macro and block inputs, placed clear of the macro's halo on the pin's side, and
  # the gates that a lane's outputs drive. An SRAM's outputs keep their load.
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(($::env(INFL_HALO) + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lassign [infl_pin_centre [$iterm getBBox]] x y
        set edges [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$master getWidth]}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [$master getHeight]}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        lappend targets [list $net $x $y]
      } elseif {[$iterm isOutputSignal] && ![string match RM_* [[$inst getMaster] getName]]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [[$sink getInst] getMaster] eq [$inst getMaster]} continue
          if {[[[$sink getInst] getMaster] isBlock]} continue
          lappend targets [list $net {*}[infl_pin_centre [[$sink getInst] getBBox]]]
        }
      }
    }
  }

  # One diode a net and place
  set index 0
  set seen {}
  foreach target $targets {
    lassign $target net x y
    set key "[$net getName] $x $y"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    infl_diode $block $master $net $x $y [incr index]
  }
  utl::info FLW 972 "Added $index edge diodes."
  global_connect
  detailed_placement
  check_placement -verbose
}

infl_add_edge_diodes
