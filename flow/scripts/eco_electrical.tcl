# Electrical misses on the extraction, mended one pin at a time

# repair_design in the ECO sees no wire (EST-0027: it works on wire-load models, not on
# the extraction that is read), so a drive-1 gate on a long net stays over its
# capacitance limit, and an edge diode counts as a load for the timer but not for the
# repair, which leaves a fanout buffer with nine loads (run "Closure 4": u_control's
# and2 on boundary_error at 308.7 fF against 300 fF, and a fanout buffer with 8 loads
# and a diode; at the top a drive-1 buffer on 2.3 mm of a net across lane 3, at
# 660 fF against its 300 fF). The timer's
# own checks, on the extraction, list them here.

# Violating pins of one check, parsed from the timer's report
proc infl_electrical_violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex $line 0]
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}

# The next drive of a cell's family, or "" at the strongest
proc infl_stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master all stem drive]} { return "" }
  set best ""
  set best_drive 1000
  foreach lib [get_libs *] {
    foreach cell [get_lib_cells -quiet "[get_name $lib]/${stem}*"] {
      set name [get_name $cell]
      if {![regexp "^[string map {. \\.} $stem](\\d+)$" $name all d]} continue
      if {[get_property $cell dont_use]} continue
      if {$d > $drive && $d < $best_drive} { set best $name; set best_drive $d }
    }
  }
  return $best
}

proc infl_mend_electrical {block buffer_cell prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set sized 0
  set buffered 0
  # Capacitance and slew: the driver steps up its family's drives until the timer
  # lists it no more, and gets a buffer at its pin once it is the strongest
  set buffered_drivers {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set drivers {}
    foreach kind {max_capacitance max_slew} {
      foreach pin [infl_electrical_violators $kind] {
        set p [get_pins -quiet $pin]
        if {$p eq ""} continue
        if {[get_property $p direction] ne "output"} {
          # a load pin with a slow slew: mend its net's driver
          set net [get_nets -quiet -of_objects $p]
          if {$net eq ""} continue
          set p [get_pins -quiet -of_objects $net -filter "direction == output"]
          if {$p eq ""} continue
        }
        set name [get_full_name $p]
        if {[lsearch -exact $drivers $name] < 0} { lappend drivers $name }
      }
    }
    set changed 0
    foreach name $drivers {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      set dbinst [$block findInst [get_full_name $inst]]
      if {$dbinst eq "NULL" || [[$dbinst getMaster] isBlock]} continue
      if {[$dbinst isDoNotTouch]} {
        if {$pass == 0} { utl::warn FLW 994 "Electrical mend leaves $name: its cell is held." }
        continue
      }
      set master [get_property $inst ref_name]
      set stronger [infl_stronger_master $master]
      if {$stronger ne ""} {
        replace_cell $inst $stronger
        utl::info FLW 990 "Sized [get_full_name $inst] from $master to $stronger for $name."
        incr sized
        incr changed
      } elseif {[lsearch -exact $buffered_drivers $name] < 0} {
        lappend buffered_drivers $name
        set net [get_nets -of_objects $pin]
        if {[[$block findNet [get_full_name $net]] isDoNotTouch]} {
          utl::warn FLW 994 "Electrical mend leaves $name: its net is held."
          continue
        }
        set loc [$dbinst getLocation]
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] \
          -buffer_name "${prefix}_$buffered" -net_name "${prefix}_$buffered" \
          -location [list [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
        utl::info FLW 991 "Buffered $name, $master has no stronger drive."
        incr buffered
        incr changed
      }
    }
    if {$changed == 0} break
  }
  # Fanout: the farther half of the loads move behind a buffer at their middle
  foreach name [infl_electrical_violators max_fanout] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set dbnet [$block findNet [get_full_name $net]]
    if {[$dbnet isDoNotTouch]} {
      utl::warn FLW 994 "Electrical mend leaves $name: its net is held."
      continue
    }
    lassign [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm \
      [get_property $pin lib_pin_name]] getAvgXY] ok dx dy
    # Diodes stay with the gate beside them: the farther half of the other loads moves,
    # with each diode within 20 um of a moved load
    set loads {}
    set diodes {}
    foreach iterm [$dbnet getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      set load [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $load
      } else {
        lappend loads $load
      }
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    foreach diode $diodes {
      lassign $diode d x y
      foreach load $moved {
        if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) <= 20 * $dbu} {
          lappend moved $diode
          break
        }
      }
    }
    set total [expr {[llength $loads] + [llength $diodes]}]
    set sx 0
    set sy 0
    set names {}
    foreach load $moved {
      lassign $load d x y n
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend names $n
    }
    set count [llength $moved]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $names] \
      -buffer_name "${prefix}_$buffered" -net_name "${prefix}_$buffered" \
      -location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
    utl::info FLW 992 "Buffered $count of $total loads of $name."
    incr buffered
  }
  utl::info FLW 993 "Electrical mend: sized $sized drivers, added $buffered buffers."
}
