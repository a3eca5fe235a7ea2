# Lane pin placement

source $::env(INFL_FLOORPLAN_TCL)
set block [ord::get_db_block]

# Group ring ports by bus, the same bus on both edges
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^([we])_([a-z_]+?)(?:\[(\d+)\])?$} $name -> side bus bit]} continue
  if {$bit eq ""} { set bit 0 }
  dict set buses $bus $side $bit $name
}

# Count the slots each bus needs: the wider of its two edges
set slots 0
foreach bus [lsort [dict keys $buses]] {
  set width 0
  foreach side {w e} {
    if {[dict exists $buses $bus $side]} {
      set width [expr {max($width, [dict size [dict get $buses $bus $side]])}]
    }
  }
  dict set widths $bus $width
  incr slots $width
}

# Spread the slots over the band's height, alternating layers, with the same
# height for a bit on both edges so that neighbouring lanes meet straight across.
lassign $::infl_fp(ring_pins) y0 y1
lassign $::infl_fp(core) core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set pitch [expr {($y1 - $y0) / $slots}]
puts "Ring pins: [dict size $buses] buses, $slots slots at $pitch um"
if {$pitch < 0.84} {
  utl::error FLW 902 "ring pins need $slots slots, more than the band's height holds"
}
set slot 0
foreach bus [lsort [dict keys $buses]] {
  for {set bit 0} {$bit < [dict get $widths $bus]} {incr bit} {
    set y [expr {$y0 + ($slot + 0.5) * $pitch}]
    set layer [lindex $::infl_fp(ring_layers) [expr {$slot % 2}]]
    foreach side {w e} x [list 0 $die_x1] {
      if {![dict exists $buses $bus $side $bit]} continue
      place_pin -pin_name [dict get $buses $bus $side $bit] -layer $layer \
        -location [list $x $y] -pin_size {0.6 0.28} -force_to_die_boundary
    }
    incr slot
  }
}

# Put clock, reset and test ports on the south edge, in the gap between the
# south banks, with the clock in the middle.
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^[we]_} $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name ne "clk"} { lappend south $name }
}
set south [lsort -dictionary $south]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]
lassign $::infl_fp(south_pins) x0 x1
set step [expr {($x1 - $x0) / [llength $south]}]
if {$step < 0.96} {
  utl::error FLW 903 "[llength $south] south pins do not fit between $x0 and $x1"
}
for {set index 0} {$index < [llength $south]} {incr index} {
  set name [lindex $south $index]
  set x [expr {$x0 + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer [lindex $::infl_fp(south_layers) 0] \
    -location [list $x 0] -pin_size {0.28 0.6} -force_to_die_boundary
}
puts "South pins: [join $south { }]"
